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
     - Every level routed and ended ``SIGNOFF PASS``. Sign-off read the
       block's hold at +9.36 ps, under the flow's own 10 ps margin
   * - b5, f5, c5
     - ``a7d3c26``
     - The timing ECO pads hold to 16 ps, and every stage from the tree on
       hashes the flow settings
     - Every level routed and ended ``SIGNOFF PASS``, the released layouts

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

Sign-off read the block's hold at FF at +9.36 ps on the layout of b4, where
the flow's timing ECO had padded every endpoint to 12 ps on the router's
extraction. The run record Extraction comparison found the router's
capacitance up to 17% high on the lower layers, which makes the flow's hold
at FF up to 5.0 ps optimistic on bank write data. The timing ECO now pads to
16 ps. The first rebuild with the new margin changed nothing, because the
stages after placement hashed only their input database and not the
settings, and those databases were byte for byte the same. Every stage from
the clock tree on now hashes the flow settings too (b5, f5, c5).

Sign-off
--------

The whole sign-off of each released layout, run with ``--record`` (runs b5,
c5 and f5), ended ``SIGNOFF PASS`` with 28 checks, and ``make own-checks``
passed on the same layouts (scan shift through every chain, the reset X
check on the RTL and on the final netlist, insertion delay, SLVT share,
utilization and cell count).

.. list-table:: Sign-off figures of revision B, layouts of commit ``a7d3c26``
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Block (b5)
     - Compact (c5)
     - Grade (f5)
   * - Setup at SS, func and shift
     - +30.4 ps, +554.0 ps
     - +35.5 ps, +567.8 ps
     - +12.5 ps, +590.3 ps
   * - Hold at FF
     - +11.88 ps
     - +14.62 ps
     - +13.85 ps
   * - Insertion at SS, banks, flop skew
     - 283.3 ps, banks 177.2 to 281.3 ps, flop skew 46.8 ps
     - 304.0 ps, banks 174.3 to 229.1 ps, flop skew 52.9 ps
     - 315.0 ps, banks 185.5 to 315.0 ps, flop skew 28.7 ps
   * - Port skew, core_clk at SS
     - 29.7 ps
     - 34.5 ps
     - 13.1 ps
   * - IR drop (estimate)
     - 0.91% VDD, 0.99% VSS
     - 1.22% VDD, 1.49% VSS
     - 1.02% VDD, 1.12% VSS
   * - Power at TT (estimate), leakage at SS
     - 49.98 mW, 1.260 mW
     - 49.92 mW, 1.261 mW
     - 56.69 mW, 1.422 mW
   * - Placed cells (without the spares), hold buffers
     - 52,120 (51,236), 1,122
     - 51,965 (51,133), 1,652
     - 53,815 (52,931), 1,823
   * - SLVT share
     - 1.6%
     - 1.7%
     - 4.7%
   * - Utilization at synthesis, routed
     - 53.99%, 57.0%
     - 65.59%, 69.3%
     - 54.09%, 57.6%
   * - DRC, LVS, router
     - 0, 0 of 50,650 nets open, 0
     - 0, 0 of 50,788 nets open, 0
     - 0, 0 of 52,329 nets open, 0

On the layouts of b4, padded to 12 ps, sign-off had read hold at FF at
+9.36 ps on the block, +10.67 ps on the compact outline and +10.51 ps on the
grade, with 668, 758 and 945 hold buffers. The 16 ps pad raised the hold
buffers to 1,122, 1,652 and 1,823, most of them on port and scan paths, and
left setup within 0.1 ps. A ``signoff run --only slack`` on the block's
layout of b4 (run b4-slack) gave the same 14 slack figures as the whole run,
and its setup and hold reports are byte for byte the whole run's. Release
1.4's partial run that read +26.6 ps on the ECO (eco1-slack-1) had timed
another DEF (SHA-256 ``91add200...``) than the whole run eco1-w1
(``63c4e859...``), as the inputs of its report show, so the command is not
at fault.

Stage R and B1
--------------

``make factor-report`` on each released layout, against the release-1.3
layout of the same level, with the flow's timer on the router's extraction:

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
     - +91.3
     - +112.8
     - +34.2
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
     - +24.5
     - +22.5
     - +26.0
     - +18.4
     - +23.8

The factor registers stayed within 16 ps of release 1.3 on every level, and
the new carry and flag flops have at least +61.3 ps. B1 paid for the select,
56 ps on the block, 69 ps on the compact outline and 79 ps on the grade, and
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
     - 605
     - 432
     - 876
     - 381
     - 774
   * - Scan
     - 245
     - 433
     - 205
     - 561
     - 216
     - 672
   * - Functional
     - 192
     - 77
     - 298
     - 210
     - 59
     - 71
   * - Banks
     - 19
     - 3
     - 0
     - 0
     - 0
     - 303
   * - Synchronizers
     - 1
     - 4
     - 3
     - 5
     - 3
     - 3
   * - All
     - 903
     - 1,122
     - 938
     - 1,652
     - 659
     - 1,823

The port and scan classes grew with the 16 ps pad. The functional class fell
on every level against release 1.3, for a reason that was not traced. The
grade's bank class rose from 0 to 303. The
bank clock tap rule kept banks 4 and 5 on their leaf, because moving their
gates up the tree would have cost setup at their inputs (-23.4 ps and
-8.9 ps at the leaf on the clocked database), so their clocks arrive at
315 ps at SS, 35 ps after the latest flop, and their inputs need hold
padding. The run record Grade banks 4 and 5 traces this to the tree's
coarser taps next to those banks. The insertion stays within 350 ps.

Mutant draws
------------

The sign-off draws 30 mutants over all modules and 20 more in control
logic, and ``--seed`` gives another draw. On the revision B RTL the default
draw and the draws at seeds 2 to 9 were run. Code 14's new logic was drawn
at seven of them (the B1 select, the carry flop, the flags and the adder's
carry bit) and every such mutant was caught. The survivors of the extra
draws got new checks in the existing runs: exact flush timing and stall
counts against the bench's issue plan for lone beats, single pixel columns,
rows, held groups and bursts (``banks``), the other column of a word after
a LOAD or CLEAR and queued commands (``commands``), a lone BLEND of each of
the 32 operations of a quad (``latency``), the counters after a short core
reset (``core_reset``) and the ports from the second edge of each reset
(``apb_reset``, ``core_reset``). The bench stays at 12 runs and about 30 s.

.. list-table:: Mutants caught after the new checks, all and control
   :header-rows: 1

   * - Seed
     - Caught
     - Survivors left
   * - default
     - 30 of 30, 20 of 20
     - none
   * - 2
     - 29 of 30, 20 of 20
     - ``apb_regs.sv:140``, equivalent
   * - 3
     - 30 of 30, 20 of 20
     - none
   * - 4
     - 28 of 30, 20 of 20
     - ``read_xbar.sv:45`` and ``bank_scheduler.sv:122``, equivalent
   * - 5
     - 29 of 30, 20 of 20
     - bit 21 of the fragment counter, not reached
   * - 6
     - 28 of 30, 19 of 20
     - ``bank_scheduler.sv:122`` and ``:123`` and ``apb_regs.sv:188``,
       equivalent
   * - 7
     - 30 of 30, 20 of 20
     - none
   * - 8
     - 30 of 30, 20 of 20
     - none
   * - 9
     - 30 of 30, 19 of 20
     - bit 17 of the stall counter, not reached

The equivalent mutants change nothing at the ports under the
specification's rules: ``apb_regs.sv:140`` differs only for an APB reset
one edge long, where the interface asks for at least three; the extra
I-stage loads of ``read_xbar.sv:45`` and the extra bank reads of
``bank_scheduler.sv:122`` and ``:123`` are never used; and ``pending[1]``
stuck low at ``apb_regs.sv:188`` cannot change a commit, because the request
has already risen with the COMMIT write and the core drops its acknowledge
within one ``apb_clk`` period of an APB reset. The two counter bits need
2^21 fragments or 2^17 stall cycles, and the interface gives no way to
preset the counters, so no short run reaches them.

Not checked
-----------

The compact outline's routing margin was not widened by a placement change,
only by the routing reserve of M4 and M5. The router's extraction was not
calibrated to sign-off's, so the 16 ps pad stands in for that calibration.
