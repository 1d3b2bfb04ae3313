Revision B closure
==================

Revision B rebuilds the block, the compact outline and the 1.2 GHz grade
from the RTL with the saturate carry flop (run record Revision B trial) and
with spare cells in every base (run record Spare cells). Each level kept its
outline, pins, modes and limits. The runs below took the three levels from
the first layouts of the new RTL to the layouts that were signed off. Their
figures at global route come from the flow's readiness check.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Runs
     - Commit
     - Change
     - Result
   * - b-nospare
     - ``09a7dc2``
     - Block with the carry flop, no spare cells
     - Global route left one M3 edge one track over in the middle band
   * - b1, f1, c1
     - ``6acb03a``
     - Spare cells on every level
     - Block and grade routed (setup +19.0 and -12.5 ps at global route).
       The grade's sign-off electrical check failed. The compact outline
       left one M4 edge one track over
   * - b2, f2, c2
     - ``8634310``
     - Port buffers held after the tree, scan enable sinks taken through
       buffers, M4 keeps back 10%
     - Block and grade routed. The compact outline left two M5 edges and
       one M3 edge one track over
   * - b3, f3, c3
     - ``ae1aaf4``
     - Scan enable sinks taken through inverter pairs, M5 keeps back 15%
     - Every level routed. Block sign-off passed every check but the record
       (release 1.3's figures). The grade's electrical check failed on the
       top of the scan enable tree
   * - b4, f4, c4
     - ``567cc03``
     - The scan enable tree closes over groups of six
     - Every level routed and signed off

Faults found on the way
-----------------------

The grade's first layout (f1) failed sign-off's electrical check in both
modes:

::

   fail slew/func/SS: 29 pins over; worst tile_streams.load_gate.u_icg/SE 0.585 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: frag_valid

The clock gates' test enables hung below a chain of four repair buffers,
which hung on a leaf of the held scan enable tree. The repair at the
floorplan had buffered the gates' SE pins from the ``scan_en`` port before
the stitch. The stitch then took those buffers as leaves, so their nets
stayed open to repair, which the flow's timer does not drive by slew because
case analysis holds ``scan_en`` constant. The stitch now removes buffers and
inverter pairs between the port and its sinks, so that every SE pin is a
leaf of the held tree, and stops on an odd count of inverters. In b2 the
block's floorplan repair had used inverter pairs instead of buffers, which
the first form of the fix did not take, so the stitch now takes both.

``frag_valid``'s port buffer disappeared in the repair after the tree, which
folded it into the logic behind it. The port buffers are now held after the
tree.

The grade's third layout (f3) failed once more at the top of the tree:

::

   fail slew/func/SS: 5 pins over; worst scan_enable_buffer_1_0/A 0.3448 ns (at most 0.32)

The 20 buffers of the tree's second level spanned the die, and one repair
buffer on the port net drove 17 of them. The levels above the first that
leaves at most 24 loads now group at most six, so that four buffers at the
top take the port net (b4, f4, c4).

Global route on the compact outline left one to three edges one track over,
first on M4 and then on M5 and M3, all in the write crossbar at the east of
the middle band, where M4 is the most used layer (34%). The spare clusters
add 0.5 points of placed utilization there, and code 14's logic about 0.4
points at synthesis. M4 and M5 carry no cell pins, so they now keep back
10% and 15% of their tracks for detailed routing, where the platform keeps
25%. No level left an edge over capacity after that.

Sign-off
--------

The whole sign-off of each final layout, run with ``--record`` (runs b4, c4
and f4), ended ``SIGNOFF PASS`` with 28 checks, and ``make own-checks``
passed on the same layouts (scan shift through every chain, the reset X
check on the RTL and on the final netlist, insertion delay, SLVT share,
utilization and cell count).

.. list-table:: Sign-off figures of revision B, commit ``567cc03``
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Block (b4)
     - Compact (c4)
     - Grade (f4)
   * - Setup at SS, func and shift
     - +30.4 ps, +554.0 ps
     - +35.4 ps, +567.7 ps
     - +12.4 ps, +590.3 ps
   * - Hold at FF
     - +9.36 ps
     - +10.67 ps
     - +10.51 ps
   * - Insertion at SS, banks, flop skew
     - 283.3 ps, 177.2 to 281.3 ps, 46.8 ps
     - 304.0 ps, 174.3 to 229.1 ps, 53.0 ps
     - 315.0 ps, 185.5 to 315.0 ps, 28.7 ps
   * - Port skew, core_clk at SS
     - 29.7 ps
     - 34.5 ps
     - 13.1 ps
   * - IR drop, VDD and VSS (estimate)
     - 0.91%, 0.99%
     - 1.22%, 1.49%
     - 1.02%, 1.12%
   * - Power at TT (estimate), leakage at SS
     - 49.94 mW, 1.259 mW
     - 49.83 mW, 1.260 mW
     - 56.61 mW, 1.421 mW
   * - Placed cells (without the spares), hold buffers
     - 51,666 (50,782), 668
     - 51,071 (50,239), 758
     - 52,937 (52,053), 945
   * - SLVT share
     - 1.7%
     - 1.7%
     - 4.8%
   * - Utilization at synthesis, routed
     - 53.99%, 56.9%
     - 65.59%, 69.0%
     - 54.09%, 57.4%
   * - DRC, LVS, router
     - 0, 0 of 50,196 nets open, 0
     - 0, 0 of 49,894 nets open, 0
     - 0, 0 of 51,451 nets open, 0

Hold at FF on the block reads +9.36 ps at sign-off, above the 0 ps target but
0.64 ps under the flow's own 10 ps margin; the flow's timing ECO had padded
its endpoints to 12 ps on the router's extraction (run record Extraction
comparison). A ``signoff run --only slack`` on the block's layout (run
b4-slack) gave the same 14 slack figures as the whole run, and its setup
and hold reports are byte for byte the whole run's. Release 1.4's partial
run that read +26.6 ps on the ECO (eco1-slack-1) had timed another DEF
(SHA-256 ``91add200...``) than the whole run eco1-w1 (``63c4e859...``), as
the inputs of its report show, so the command is not at fault.

Stage R and B1
--------------

``make factor-report`` on each final layout, against the release-1.3 layout
of the same level, with the flow's timer on the router's extraction:

.. list-table:: Worst slack by class, setup at SS and hold at FF, in ps
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - Block 1.3
     - Block B
     - Compact 1.3
     - Compact B
     - Grade 1.3
     - Grade B
   * - Factor registers, setup
     - +101.3
     - +110.5
     - +112.4
     - +104.1
     - +94.7
     - +78.9
   * - Carry and flags, setup
     - none
     - +97.6
     - none
     - +61.3
     - none
     - +79.5
   * - B1 registers, setup
     - +156.5
     - +100.3
     - +160.3
     - +92.3
     - +112.8
     - +34.5
   * - Factor registers, hold
     - +40.1
     - +54.1
     - +56.8
     - +55.6
     - +49.1
     - +46.5
   * - Carry and flags, hold
     - none
     - +68.6
     - none
     - +72.3
     - none
     - +63.5
   * - B1 registers, hold
     - +24.2
     - +24.6
     - +22.5
     - +26.0
     - +18.4
     - +23.8

The factor registers stayed within 16 ps of release 1.3 on every level, and
the new carry and flag flops have at least +61.3 ps. B1 paid for the select,
56 ps on the block, 68 ps on the compact outline and 78 ps on the grade, and
on the grade it is now the lane class nearest its limit.

Hold buffers
------------

.. list-table:: Hold buffers by class after the timing ECO (1.3 is the release-1.3 layout)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Class
     - Block 1.3
     - Block B
     - Compact 1.3
     - Compact B
     - Grade 1.3
     - Grade B
   * - Ports
     - 446
     - 394
     - 432
     - 339
     - 381
     - 399
   * - Scan
     - 245
     - 202
     - 205
     - 235
     - 216
     - 227
   * - Functional
     - 192
     - 68
     - 298
     - 180
     - 59
     - 33
   * - Banks
     - 19
     - 1
     - 0
     - 0
     - 0
     - 283
   * - Synchronizers
     - 1
     - 3
     - 3
     - 4
     - 3
     - 3
   * - All
     - 903
     - 668
     - 938
     - 758
     - 659
     - 945

The grade's bank class rose from 0 to 283. The bank clock tap rule kept
banks 4 and 5 on their leaf, because moving their gates up the tree would
have cost setup at their inputs (-23.4 ps and -8.9 ps at the leaf on the
clocked database), so their clocks arrive at 315 ps at SS, 35 ps after the
latest flop, and their inputs need hold padding. Why the inputs of those two
banks are tighter on revision B was not traced. The insertion stays within
350 ps.

Not checked
-----------

The compact outline's routing margin was not widened by a placement change,
only by the routing reserve of M4 and M5. The hold margin of the block under
the flow's own 10 ps was not repaired in this release.
