DRC windows
===========

ASAP7 has no sign-off DRC deck, so the sign-off runs the flow's KLayout deck
on windows of 10 um. The die of 144.288 x 172.800 um holds 15 x 18 = 270 of
them, and one run checks a fifth, 54 windows, drawn from its seed. Every
sign-off of release 1.0 ran the default seed, so its "0 DRC" covered those 54
windows only.

For release 1.1 the drc check was run again on the final layout of commit
``c37487a`` (the layout of run-q, whose netlists, DEF and GDS contents the
release candidate rebuilt unchanged) with further seeds, one run each::

   signoff run signoff/rop_blender.toml --only drc --seed N -j 6 --out build/signoff/drc-sN

``make drc-windows DRC_RUNS="build/signoff/run-q build/signoff/drc-s1 ..."``
then places the windows of each run on the die's grid (``flow/drc_windows.py``)
and counts the distinct ones. Every run passed with no marker beyond the
rules that stock blocks break.

.. list-table:: Windows checked, final layout of c37487a
   :header-rows: 1
   :widths: 50 25 25

   * - Runs
     - Windows checked
     - Share of the die
   * - run-q (default seed)
     - 54
     - 20.0%
   * - and seed 1
     - 91
     - 33.7%
   * - and seeds 1 to 5
     - 155
     - 57.4%
   * - and seeds 1 to 10
     - 177
     - 65.6%
   * - and seeds 1 to 20
     - 201
     - 74.4%
   * - and seeds 1 to 21 and 101 to 113 (35 runs)
     - 219
     - 81.1%

All 35 runs passed, with no marker beyond the rules that stock blocks break.
The draws favour the windows with the most of the die's own metal. Every
window of the middle band, the nine rows between the bank rows, was checked.
The 51 windows that no draw reached all lie in the bank rows, where the
macros are black boxes with their LEF pins alone, and the last 14 draws added
one window each or none::

   ##.#.#.##...#.#
   .#..######.#...
   ....######.####
   #....########..
   .#############.
   ###############
   ###############
   ###############
   ###############
   ###############
   ###############
   ###############
   ###############
   ###############
   .#.########.#..
   ....######..#..
   #.##.#####.##..
   .#...#####.##.#

(``#`` is a checked window, north at the top.) The whole die was therefore not
checked: 219 of its 270 windows (81.1%) were, and 51 in the bank rows were
not. ``flow/drc_windows.py`` places each window by the grid cell that its
clipped layers overlap most, which agreed with the boxes of the clipped via
layers on all 1,890 window files. It was seen to fail on a run folder with one
window file removed (``has 53 window files for 54 windows``), on a folder
without a report, and, before the placement was made robust, on the draw of
seed 108, whose windows it had placed on 53 cells.

Release 1.2
-----------

Release 1.2 moved the block's layout and added the compact outline, so the
draws were made again on the final layouts of commit ``25dddef`` of both
outlines, the layouts of runs b6 and c6 and of the release runs, whose
netlists, DEF and GDS contents they equal. Each draw is one run of the drc
check alone at ``-j 3``, for example::

   signoff run signoff/rop_blender_compact.toml --only drc --seed 3 -j 3 --out build/signoff/drcc-s3

Seeds 1 to 11 and 101 to 104 were drawn on the compact outline, whose die of
130.896 x 157.680 um holds 14 x 16 = 224 windows, 45 a draw, and seeds 1 to
10 and 101 to 104 on the block. Every draw passed. The draws ended at the
release, while each still added one to five windows.

.. list-table:: Windows checked, final layouts of 25dddef
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Block
     - Compact
   * - The whole sign-off alone (default seed)
     - 54 of 270 (20.0%)
     - 45 of 224 (20.1%)
   * - and seeds 1 to 5
     - 151 (55.9%)
     - 124 (55.4%)
   * - and seeds 1 to 10
     - 175 (64.8%)
     - 145 (64.7%)
   * - and every draw (seeds 101 to 104, and 11 on the compact outline)
     - 189 (70.0%)
     - 163 (72.8%)

``make drc-windows`` now also draws the checked windows (``#``), north at the
top. Block, 15 x 18 windows::

   ........#......
   .#..#.####.....
   .....#####.##.#
   #....########..
   .##...########.
   .#############.
   ###############
   ###############
   ###############
   ###############
   ###############
   ###############
   #############..
   #.#.#########.#
   .#.#.#####.....
   ....######.....
   .....#####.##..
   .#...#.###.##..

Compact outline, 14 x 16 windows::

   ......####.#..
   #....####.###.
   .....####.##.#
   ..#######.##..
   ..###########.
   ##############
   ##############
   ##############
   ##############
   ##############
   ##############
   #############.
   .###.####.##..
   ...######.....
   .....####..##.
   .....####...#.

On the compact outline all 61 windows left overlap the bank rows. On the
block 79 of the 81 left overlap the bank rows, and two lie inside the middle
band at its east edge (x 130 to 144 um, y 50 to 60 um), which release 1.1's
draws had checked on its own layout. The whole die of either outline was
therefore not checked in this release.

Release 1.3
-----------

Release 1.3 moved the layouts of both 941 ps outlines (gate families) and
added the 1.2 GHz grade on the block's outline, so the release-1.2 draws do
not hold for the shipped layouts. The draws were made again on the release
runs' layouts (rel13-b, rel13-c and rel13-f, from a clean checkout of commit
``2e8df7e``), whose views equal those of b7, c7 and fast-f2 and whose GDS
equal theirs with the dates zeroed. Each draw is one run of the drc check
alone at ``-j 3`` with its own seed and folder, for example::

   signoff run signoff/rop_blender_fast.toml --only drc --seed 3 -j 3 --out build/signoff/drcf-s3

counted with ``make drc-windows GRADE=fast DRC_RUNS="..."`` and the same for
each level. Seeds 1 to 12 were drawn on the block, 1 to 13 on the grade and 1
to 10 on the compact outline (run drc-draws-13). Every draw passed with no
marker beyond the rules that stock blocks break.

.. list-table:: Windows checked, release-1.3 layouts
   :header-rows: 1
   :widths: 34 22 22 22

   * - Runs
     - Block (270)
     - Grade (270)
     - Compact (224)
   * - The release sign-off alone (default seed)
     - 54 (20.0%)
     - 54 (20.0%)
     - 45 (20.1%)
   * - and seeds 1 to 5
     - 152 (56.3%)
     - 150 (55.6%)
     - 123 (54.9%)
   * - and seeds 1 to 10
     - 175 (64.8%)
     - 176 (65.2%)
     - 144 (64.3%)
   * - and every draw (seeds to 12 on the block, to 13 on the grade)
     - 182 (67.4%)
     - 186 (68.9%)
     - 144 (64.3%)

The last draws added one to five windows each. Block, 15 x 18 windows, north
at the top::

   #.......#......
   .#..#.####.....
   .....#####.##.#
   .....#####.##..
   ..#...#######..
   ##############.
   ###############
   ###############
   ###############
   ###############
   ######.########
   ##############.
   ##############.
   #.##.########..
   ...#.#####.....
   ....######.....
   .....#####.##..
   .#...#.##..#...

Grade, 15 x 18 windows::

   #.......#......
   .#..#.###......
   ....######.##.#
   ..#..#####.##..
   ..#..########..
   ###############
   ###############
   ###############
   ######.########
   ###############
   ###############
   #######.######.
   ##############.
   #.##.########..
   ...#.#####.....
   ....######.....
   .....#####.##..
   .#...####..#..#

Compact outline, 14 x 16 windows::

   .......##.....
   .....####..#..
   .....####.##..
   ..#######.##..
   ..###########.
   #############.
   ##############
   ##############
   ######.#######
   ##############
   #############.
   #.##.####.###.
   ..##.####..#..
   ...######.....
   .....###....#.
   .....###......

``make drc-windows`` now also reads the level's final DEF and the banks'
LEF, and lists the windows left that lie wholly between the bank rows, where
the logic is. The others overlap a bank row (y 2.16 to 44.16 um, and 128.64
to 170.64 um on the block and grade or 113.52 to 155.52 um on the compact
outline). Left between the rows:

- block: 4 of its 88 (x 134.7 to 144.3 um at y 115.2 to 124.8, 57.6 to 67.2
  and 48.0 to 57.6 um, and x 57.7 to 67.3 um at y 67.2 to 76.8 um);
- grade: 4 of its 84 (x 57.7 to 67.3 um at y 86.4 to 96.0 um, x 67.3 to
  77.0 um at y 57.6 to 67.2 um, and x 134.7 to 144.3 um at y 57.6 to 67.2 and
  48.0 to 57.6 um);
- compact outline: 3 of its 80 (x 121.5 to 130.9 um at y 98.6 to 108.4 and
  49.3 to 59.1 um, and x 56.1 to 65.4 um at y 69.0 to 78.8 um).

No die of this release was checked whole.

Release 1.4
-----------

Functional ECO 1 adds cells in the lanes and reroutes the nets around
them, so the draws were made on its layout (run eco1-w1, equal to the release run rel14-e): seeds 1 to 14, one
run of the drc check each at ``-j 3``. ``make drc-windows ECO=eco1`` also
gives the windows that hold the edit's cells (``--cells eco1_``). Every draw
passed.

.. list-table:: Windows checked, ECO layout of run eco1-w1
   :header-rows: 1
   :widths: 50 25 25

   * - Runs
     - Windows checked
     - Share of the die
   * - eco1-w1 (default seed)
     - 54
     - 20.0%
   * - and seeds 1 to 8
     - 164
     - 60.7%
   * - and seeds 1 to 14
     - 185
     - 68.5%

The 572 cells of the edit lie in 23 windows, and all 23 were checked (13 of
them by the first two draws). Three windows between the bank rows were left,
all at the east edge (x 134.7 to 144.3 um)::

   #.......#......
   .#..#.####.....
   ....######.##..
   .....#####.##..
   ..##..#######..
   ##############.
   ###############
   ###############
   ###############
   ###############
   ###############
   ##############.
   ##############.
   #.##.########..
   ...#.#####.....
   ....######.....
   .....#####.##..
   .#...#.##..#..#

The whole die was not checked: 185 of its 270 windows (68.5%) were.

Release 1.5
-----------

Revision B gives every level a new layout, so the windows were drawn again
on the released layouts of runs b5, c5 and f5 (run drc-draws-15): each
level's whole sign-off and seeds 2 to 5, each with ``signoff run
CONFIG --only drc --seed N``. Every draw passed.

.. list-table:: Windows checked on the release-1.5 layouts
   :header-rows: 1

   * - Level
     - Windows
     - Checked with 5 draws
     - Share
     - Left between the bank rows
   * - Block
     - 270
     - 140
     - 51.9%
     - 23
   * - Compact outline
     - 224
     - 120
     - 53.6%
     - 12
   * - Grade
     - 270
     - 143
     - 53.0%
     - 24

Block, 15 x 18 windows, north at the top::

   ........#......
   .#.....###.....
   ......###...#..
   .....#####.##..
   ..#....#.####..
   .#########.###.
   .###########..#
   #####.#######.#
   ####..#########
   .##.######.###.
   ######.#######.
   ###.##########.
   ###.####..###..
   ..#..#.##.#....
   .....####......
   .....#####.....
   .....#####.....
   .....#..#......

Compact outline, 14 x 16 windows::

   .......##...#.
   .....####..#..
   .....###..##..
   ..#.#.###..#..
   ..######.#.#..
   ##.##.#######.
   ###.##########
   .##.#########.
   ######.#####.#
   ###.##########
   ########.####.
   ..#..####.##..
   ..#..####.....
   ...#.####.....
   .....###......
   .....#........

Grade, 15 x 18 windows::

   ........#...#..
   .#.....###.....
   ......####..#..
   .....#####.##..
   ..#...##.####..
   .#########.###.
   .###########.##
   ##.##.#######.#
   ###..#.########
   .##.######.##..
   ######.#######.
   ###.##########.
   ###.####.####..
   ..#..####.#....
   .....####......
   .....#####.....
   .....#####.....
   .....#..#......

No die of release 1.5 was checked whole: about half of each level's
windows were.
