Lane count and issue groups
===========================

The lane count was set from the sustained workload and the cell counts, as
the specification's Size section asks. The workload runs on the RTL at every
``LANES`` from 3 to 6, with the testbench built against a copy of the top
with another default, and the cells come from synthesis at each value
(``make synth LANES=N SYNTH_DIR=...``). The sweep now runs in the simulator
with ``tools/lanes_sweep.sh`` (``make lanes``), which also runs the quad rate
at each value. It stays outside CI.

First sweep
-----------

With a fixed issue order, no value reached the 80% goal. The
testbench counted 7,614 stall cycles at ``LANES`` = 4, every one a bank
conflict between a group's read and the write that W presented in the same
cycle. A cycle-level count of the specification's rules in Python gave 75.0%
at ``LANES`` = 4, so the loss came from the rules, not from the RTL.

Fix
---

The expander now skips operations whose bank the B2 group writes, since W
writes those words in the cycle in which the new group issues. An empty group
goes down as a bubble. The stall rules and the hazard window stay as they
were, so the pipeline model still covers the scheduler. The same cycle-level
count gave 91.2% at ``LANES`` = 4 with the group formed two cycles ahead of
issue, as the RTL forms it.

Results
-------

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (synthesis)
     - lane_busy_pct before
     - lane_busy_pct after
     - pixel_targets_per_cycle after
   * - 3
     - 37,791
     - 66.77
     - 89.75
     - 2.692
   * - 4
     - 42,166
     - 72.56
     - 91.28
     - 3.651
   * - 5
     - 46,869
     - 53.92
     - 74.07
     - 3.703
   * - 6
     - 52,068
     - 51.82
     - 72.23
     - 4.334

"Before" is the testbench at commit f7c466e. "After" is the sweep script of
commit ee95472 (then ``scripts/lanes_sweep.sh``, in Verilator) with the bench
of a69b6cb. The
cell counts are from synthesis at ee95472. At ``LANES`` 5 and 6 the four-word
cap and the one-beat groups leave lanes idle, as the design review's fifth finding expected.

Only 3 and 4 keep 80% of the lanes busy, and 4 lies nearer the 50,000 cells
of the requirements, so ``LANES`` stays 4. The planned size is corrected to
the 42,166 cells of synthesis at that value. The sign-off bench run of
a69b6cb measured 91.06% (``bench_lane_busy_pct``) with the committed seed.

Quad rate
---------

The requirements give a fully covered quad on all eight targets
ceil(32 / ``LANES``) cycles, 8 at ``LANES`` = 4. The testbench run
``quad_rate`` checks this rule. It streams 40 BLEND beats of rate 2x2 with
all four coverage bits and all eight targets set, source over destination,
along quad row 5 with ``quad_x`` stepping from 0 to 15 and round again. One
row keeps the stream clear of the groups that a change of row cuts short
(Tile blender interface, Fragment port), and a pixel returns only 16 beats
later, far outside the hazard window. The run takes ``LANES`` from the ``ID``
register, and fails unless each of the 31 beats after the eighth is accepted
exactly ceil(32 / ``LANES``) cycles after the one before. It prints ``FIGURE
quad_cycles`` (the mean) and ``FIGURE quad_cycles_expected``, then checks the
counters and flushes the tile against the model. The sweep passes
``+lanes=N``, and the run fails when ``ID`` reads another value.

The rule counts one beat that covers the quad. At the 1x1 rate a quad takes
four beats, and because a group never holds operations of two beats, they
need at least 4 ceil(8 / ``LANES``) groups (12, 8, 8 and 8), so that stream
cannot meet the rule at 3, 5 or 6.

The first quad rate sweep ran on commit a242d26 with the bench,
``design.json`` and sweep script of this record before they were committed.
At ``LANES`` = 5 every quad took 8 cycles. At ``LANES`` = 3 seven beats in
eight took 11 cycles and the eighth took 12, so 31 beats took 345 cycles
(11.13 each). A count of the issue rule gives a lone quad 11 cycles there, so
only a stream missed the rule.

At ``LANES`` = 5 the seventh group of a beat is formed while the first group
stands in B2, and row-1 target 7 shares its bank with row-0 target 0, which is
always in the first group. In plain target order that word was left for the
seventh group, skipped there, and sent in an eighth. At ``LANES`` = 3 the first
groups of a beat meet the writes of the row-1 groups of the beat before, and
in plain target order one beat in eight needed a twelfth group.

The expander now starts row 1 at target 7 at ``LANES`` = 5 (commit ac50d39)
and at target 3 at ``LANES`` = 3 (commit e883eef), as in the specification's
Issue order. ``LANES`` 4 and 6 start row 1 at target 0. The final sweep ran
on commit e883eef with uncommitted changes, the testbench change below, and
seed 1:

.. code-block:: text

   lanes: LANES = 3: lane_busy_pct 89.35, pixel_targets_per_cycle 2.681, workload PASS, quad cycles 11.00 against 11, quad_rate PASS, PASS
   lanes: LANES = 5: lane_busy_pct 76.81, pixel_targets_per_cycle 3.841, workload PASS, quad cycles 7.00 against 7, quad_rate PASS, PASS
   lanes: PASS at every LANES

.. list-table::
   :header-rows: 1

   * - LANES
     - Row 1 starts at
     - lane_busy_pct
     - pixel_targets_per_cycle
     - Cycles per quad before
     - Cycles per quad
     - ceil(32 / LANES)
     - Quad rule
   * - 3
     - 3
     - 89.35
     - 2.681
     - 11.13 (11 to 12)
     - 11.00
     - 11
     - PASS
   * - 4
     - 0
     - 91.27
     - 3.651
     - 8.00
     - 8.00
     - 8
     - PASS
   * - 5
     - 7
     - 76.81
     - 3.841
     - 8.00
     - 7.00
     - 7
     - PASS
   * - 6
     - 0
     - 72.06
     - 4.324
     - 6.00
     - 6.00
     - 6
     - PASS

The start at target 3 costs the workload at ``LANES`` = 3 about one point of
lane use (90.22% before), and the start at target 7 raises it at ``LANES`` = 5
from 74.00%. ``LANES`` 4 and 6 give the figures of the first quad rate sweep.

Bank conflict run
~~~~~~~~~~~~~~~~~

With row 1 at target 3, the testbench run ``banks`` failed at ``LANES`` = 3
with four errors:

.. code-block:: text

   ERROR at 5473.797 ns: same pixel behind 1 empty beats: first flush transfer at A+20, expected A+19
   ERROR at 5781.504 ns: same pixel behind 3 empty beats: first flush transfer at A+20, expected A+19
   ERROR at 6396.918 ns: same pixel behind 7 empty beats: first flush transfer at A+21, expected A+20
   ERROR at 7707.010 ns: same pixel of target 7 behind 0 to 7 empty beats: 18 stall cycles counted, expected 20

The expectations were wrong, not the RTL. The run blends one pixel of target
t, then the same pixel behind 0 to 7 empty beats. At odd gaps the second beat
holds four operations on targets t and t + 1 in row 0, which take two groups
at ``LANES`` = 3. The second group reads one cycle after the first, so the
last write and the first flush transfer come one edge later at gaps 1, 3 and
7. At gap 5 the first group is planned for the cycle of the write and skips
that bank at every ``LANES``, so the flush does not move. For t = 7 target 0
comes first in the order, and the first group holds only the other pixel of
target 7, which goes ahead. The group with the pixel then comes one cycle
later and stalls one cycle less at gaps 1 and 3, 18 cycles in all against 20.
These beats cover row 0 alone, so the errors do not depend on the row-1 start.

The testbench now plans the groups of these beats from the specification's
rules (issue order, grouping, bank skip and stall), from ``LANES`` and the
accepted edges. It expects the stall cycles of the plan and a first flush
transfer 9 edges after the read of the last group, and checks the flush at
every target instead of target 4 alone. The plan gives 20 stall cycles per
target at every ``LANES`` except 18 for target 7 at ``LANES`` = 3. It gives
the old flush edges except at ``LANES`` = 3, where gaps 1, 3 and 7 move one
edge later (gap 7 alone for target 7).

With that change all twelve bench runs passed in the simulator at every
``LANES`` from 3 to 6, with seed 1 and a copy of the top for each value. At
``LANES`` = 4 the sign-off command (``--only
lock,design,bench,coverage,mutants``) passed: the twelve runs in Verilator,
100% of lines (773) and branches (207), and 30 of 30 mutants and 20 of 20 in
control logic. The sign-off command allows twelve bench runs, so
``quad_rate`` takes the place of the second seed of ``rates``.

.. code-block:: text

   figures: bench_lane_busy_pct=91.06 bench_pixel_targets_per_cycle=3.642 bench_quad_cycles=8 bench_quad_cycles_expected=8

The model tests hold the reference model to the rule at every ``LANES``: a
lone quad takes 11, 8, 7 and 6 groups, with no write in flight and behind its
own writes, and so does each beat of a 40-beat stream along every quad row. The stream is counted
in the tests with the bank skip, since the model has none. Forced back to
row 1 at target 0, the count gives 8 cycles at ``LANES`` = 5 and 11.13 in a
stream at ``LANES`` = 3, and the tests fail. The bench plan was seen to fail
when it grouped four operations at ``LANES`` = 3 (the run stopped at its limit
of 20 errors). The ``quad_rate`` check was seen to fail on a copy of the bench
that expects one cycle more (8 against 9 at ``LANES`` = 4) and on a run given
``+lanes=5`` against the top at 4.

Not checked
~~~~~~~~~~~

The sweep and the bench runs at each ``LANES`` used seed 1 only, and
Verilator ran at ``LANES`` = 4 only. No netlist was simulated. Synthesis with
the row-1 start at target 7 ran at ``LANES`` = 5 alone (commit ac50d39): 47,108
cells, against 47,301 with the old order, and its estimate missed the 941 ps
period by 43 ps (41 ps with the old order). ``LANES`` 3 and 6 were not
synthesized again, so their cell counts above stand from the RTL of ee95472.

The expander skips an operation whose bank W writes and goes on, and closes
the group at the first other operation that does not fit, as the
specification's Issue order now states. A cycle-level count of that rule in
Python gave the expander's groups one for one over both 2x2 streams of the
``banks`` run at ``LANES`` = 5, read from the simulator with seed 1, and it
gives 89 and 84 cycles there. It also gives the figures of the final sweep
(132 and 133, 96 and 102, 72 and 72). The count of 85 had started the step-two
stream with an empty pipeline. The run offers that stream 16 cycles after the
FLUSH behind the step-one stream is accepted, while the last groups of the
step-one stream are still in flight, so the first group skips banks 2, 3 and
4. From an empty pipeline the same rule gives 85. A walk that takes later
operations past one that does not fit gives a 9-cycle beat along a row at
``LANES`` = 5, which the RTL does not show. Two points stay open. The bench
plan also starts from an empty pipeline and is not applied to these streams,
so the ``banks`` run still times them exactly only at ``LANES`` = 4 and bounds
them below elsewhere. The groups were compared one for one at ``LANES`` = 5
only, and the totals alone at 3, 4 and 6.
