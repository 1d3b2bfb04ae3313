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
   :widths: 40 20 20 20

   * - Runs
     - Windows drawn
     - New windows
     - Checked so far
   * - run-q (default seed)
     - 54
     - 54
     - 54
   * - seed 1
     - 54
     - 37
     - 91
   * - seed 2
     - 54
     - 23
     - 114
   * - seed 3
     - 54
     - 18
     - 132
   * - seed 4
     - 54
     - 12
     - 144
   * - seed 5
     - 54
     - 10
     - 154
   * - seed 6
     - 54
     - 3
     - 157

The draws favour the windows of the middle band. Of the windows not yet
checked, nearly all lie over the bank rows, where the macros are black boxes
with their LEF pins alone and little of the die's own metal is drawn::

   ........#......
   ..#..#.###.....
   ......####..#..
   .....#####.##..
   ..#....######..
   .#############.
   .###########.##
   #############.#
   ####.##########
   ###.######.###.
   ######.########
   ###.##########.
   ########.####..
   ..#..######....
   ...#.#####..#..
   .....#####..#..
   .....#####.....
   .....#..#......

(``#`` is a checked window, north at the top.) The whole die was therefore not
checked. ``flow/drc_windows.py`` was seen to fail on a run folder with one
window file removed (``has 53 window files for 54 windows``) and on a folder
without a report.
