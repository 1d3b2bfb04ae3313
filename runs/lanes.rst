Lane count and issue groups
===========================

The lane count was set from the sustained workload and the cell counts, as
the specification's Size section asks. The workload runs on the RTL at every
``LANES`` from 3 to 6 with ``scripts/lanes_sweep.sh``, which builds the
testbench against a copy of the top with another default, and the cells come
from synthesis at each value (``make synth LANES=N SYNTH_DIR=...``).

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

"Before" is the testbench at commit f7c466e. "After" is
``scripts/lanes_sweep.sh`` at commit ee95472 with the bench of a69b6cb. The
cell counts are from synthesis at ee95472. At ``LANES`` 5 and 6 the four-word
cap and the one-beat groups leave lanes idle, as the design review's fifth finding expected.

Only 3 and 4 keep 80% of the lanes busy, and 4 lies nearer the 50,000 cells
of the requirements, so ``LANES`` stays 4. The planned size is corrected to
the 42,166 cells of synthesis at that value. The sign-off bench run of
a69b6cb measured 91.06% (``bench_lane_busy_pct``) with the committed seed.
