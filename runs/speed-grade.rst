Speed grade at 1.2 GHz
======================

Release 1.3 closes the block at 833 ps (``GRADE=fast``, sign-off name
``rop_blender_fast``) on the block's outline and pins, from the same RTL. The
runs below decided how. Each names its layout. The figures come from the
flow's own reports and from ``make stall-report`` on the router's extraction,
unless a sign-off run is named.

Classes at 833 ps on the release-1.2 layout
-------------------------------------------

Before any work for the grade, the block's release-1.2 layout (commit
``25dddef``, the 941 ps netlist) was timed at 833 ps with ``make
stall-report-SS-func CORE_PERIOD_PS=833`` on its own extracted parasitics, with
the bank gate enables as a class of their own (run ``class-12``). Release
1.0's list had every class positive at 941 ps. At 833 ps the lane, issue,
port and crossbar classes missed by 39 to 89 ps, and the bank gate enables,
configuration, bank requests and resets by 18 to 30 ps:

.. list-table:: Worst setup slack by class at SS in ps, functional mode
   :header-rows: 1

   * - Class
     - 1.2 layout at 833 ps (class-12)
     - Grade, first layout (fast-t2)
     - Grade, final layout (fast-f2)
   * - Issue
     - -89.4
     - -0.1
     - +17.0
   * - Lane arithmetic
     - -88.2
     - +5.9
     - +14.2
   * - Port
     - -59.6
     - +13.7
     - +19.7
   * - Crossbar
     - -38.7
     - +79.7
     - +107.2
   * - Bank gate enable
     - -29.5
     - +129.6
     - +112.9
   * - Configuration
     - -21.5
     - +146.6
     - +150.6
   * - Bank request
     - -18.8
     - +61.6
     - +76.1
   * - Reset
     - -17.8
     - +44.0
     - +84.6
   * - Streams
     - +10.4
     - +118.6
     - +105.5
   * - Clock gate enable
     - +29.9
     - +93.7
     - +109.5
   * - Counter
     - +62.3
     - +87.2
     - +83.9
   * - Bank read
     - +112.2
     - +117.1
     - +125.3

The worst lane and issue paths spent 750 to 780 ps in 21 or 22 cells, with
RVT and LVT full adders of 89 to 121 ps each, and their capture clock came
34 to 48 ps ahead of the launch clock once derated. The port class was the
load stream's backlog gate enable, and the reset class the write history's
entry gates, both reached through the synchronized reset.

Synthesis at 833 ps
-------------------

Synthesis at the grade's clock (``make synth GRADE=fast``) mixes LVT, RVT
and SLVT as at 941 ps, and gave 42,215 cells (11,830 um2 with the banks)
against the block's 42,015 (11,806 um2), with a worst slack of -37.5 ps on
ideal clocks and fan-out wires against the block's -24.7 ps at 941 ps. The
synthesized cells fill 53.78% of the block's core, within the outline's
band. The first grade layout (fast-t2) closed every class above at the
router's extraction, so none needed an RTL change: the worst paths came
down from about 760 ps to about 665 ps of data path through SLVT and LVT
cells in the lane and issue cones and the sizing of the repair behind the
tree.

Bank taps at 833 ps
-------------------

Run fast-t1 took the grade through the tree with the block's tap rule (2% of
the period kept at the bank's inputs and gate enable). Banks 0 to 3 went up
three or four taps, but banks 4 to 7 stayed at their leaf, because the
select of their write data from the stream engine's target register kept
only 16.9 to 34.6 ps there, and one tap up takes 20 to 35 ps. At the leaf
the banks were clocked about 170 ps at FF, after the W registers that feed
them, and the repair padded nearly every input of those four banks::

   post_cts: banks[4].memory.macro on tap 0, clock at SS 324.2 ps, at FF 168.7 ps, hold -2.7 ps, setup 16.9 ps
   post_cts: banks[7].memory.macro on tap 0, clock at SS 334.9 ps, at FF 170.4 ps, hold -55.3 ps, setup 17.3 ps
   hold_classes: after repair, 1846 hold buffers (banks 1,283)

The pads sat between the select's last gate and the bank pin, so they also
lengthened the select (bank 7's ``wd_in[48]`` kept 6.8 ps after eight
buffers), and global routing stopped on one edge over capacity.

Run fast-t2 lets a tap take the setup at its bank down to -6% of the period
(``BANK_TAP_SETUP_FLOOR``), and the repair behind the tree then recovers it
by sizing the select. Every bank reached its hold by its tap:

.. list-table:: Tap rule of the grade (placement parasitics)
   :header-rows: 1

   * - Run
     - Floor
     - Taps of banks 0 to 7
     - Bank hold buffers
     - Hold buffers at the tree
     - Global route
   * - fast-t1
     - 2%
     - 4 4 4 3 0 0 0 0
     - 1,283
     - 1,846
     - 1 edge over, stopped
   * - fast-t2
     - -6%
     - 4 4 4 5 3 3 4 4
     - 0
     - 581
     - no overflow, setup -9.5 ps

The 941 ps outlines keep the 2% floor, at which their banks already meet
hold.

First routed layout and sign-off
--------------------------------

The routed ECO of fast-t2 moved 10,546 cells with setup room to RVT, padded
177 hold endpoints and ended at +0.1 ps of setup at SS and +12.0 ps of hold at
FF on its own extraction. A sign-off run of its timing alone (``--only
slack,electrical``, run fast-a1) read +8.75 ps of setup and +11.05 ps of
hold, and passed. The whole sign-off of that layout (run fast-s1) failed its
power check::

   ERROR ir  the workload's power is not known (period/core_clk: the workload
   test=workload runs core_clk at 0.941 ns, and the mode func signs it off at
   0.833 ns; pass the bench that period in power.workload)

The grade's configuration now gives the workload ``+period_ns=0.833``. The run
was stopped there, so its DRC, gate-level simulation and mutants did not run.

Clock gates of one data path
----------------------------

The functional hold class (direct paths between registers of consecutive
stages) grew in release 1.2 to 367 buffers on the block and 459 on the
compact outline. On the block's release-1.2 layout at FF, a lane's B1 and B2
registers and two entries of a write history word showed the cause::

   launch  clkbuf_0 -> clkbuf_leaf_0 -> clkbuf_leaf_4  -> u_b1_gate (16.6 ps) -> 2 buffers -> b1_bypass   121.7 ps
   capture clkbuf_0 -> clkbuf_1_0__f -> clkbuf_leaf_11 -> u_b2_gate (25.8 ps) -> 2 buffers -> b2_bypass   139.3 ps
           clock reconvergence pessimism -4.8 ps, hold slack 12.2 ps
   launch  ... clkbuf_leaf_12 -> history_entries[2] gate ... 120.5 ps
   capture ... clkbuf_leaf_15 -> history_entries[1] gate ... 151.5 ps, after one hold buffer 16.5 ps

The tree builder hung the gates of consecutive stages on leaves that part
at the root buffer, so only 4.8 ps of the two paths counted as common, and
the derates held the rest of each branch apart. The skew of the tree itself
was within its own 18 to 21 ps. The tree is built from BUFx12f alone, which
steps in 15 to 20 ps.

Two ways were tried on the grade's tree (fast-t2 placement):

- ``clock_tree_synthesis -max_skew 10`` (run fast-skew10). The builder kept its
  skew of 20.5 ps and warned that the limit was passed, the functional hold
  buffers at the tree rose from 102 to 209, and global routing stopped on one
  edge over capacity. Not taken.
- Gate families (``flow/scripts/gate_families.tcl``). After the tree, every
  functional hold endpoint below the margin plus 10 ps joins its launch and
  capture gates into one family, and each family's gates move onto the tree
  net that feeds most of them, if its driver lies within a reach. The gates
  then share the tree down to that net.

.. list-table:: Gate families, hold buffers by class on the routed layouts
   :header-rows: 1

   * - Layout
     - Reach
     - Gates moved
     - Functional
     - Ports
     - Scan
     - Banks
     - All
     - Setup at the ECO
   * - Block, release 1.2 (b6)
     - none
     - 0
     - 367
     - 530
     - 261
     - 15
     - 1,177
     - +16.4 ps
   * - Block (fam-block30, the layout of b7)
     - 30 um
     - 12
     - 192
     - 446
     - 245
     - 19
     - 903
     - +20.0 ps
   * - Block, at the tree only (fam-block50)
     - 50 um
     - 17
     - 438
     - 321
     - 242
     - 20
     - 1,022
     - not routed
   * - Compact, release 1.2 (c6)
     - none
     - 0
     - 459
     - 426
     - 221
     - 0
     - 1,108
     - +22.2 ps
   * - Compact (fam-compact30, the layout of c7)
     - 30 um
     - 14
     - 298
     - 432
     - 205
     - 0
     - 938
     - +19.9 ps
   * - Grade (fast-t2)
     - none
     - 0
     - 109
     - 442
     - 204
     - 0
     - 758
     - +0.1 ps
   * - Grade (fast-f2)
     - 30 um
     - 7
     - 59
     - 381
     - 216
     - 0
     - 659
     - +14.2 ps

At 50 um the moved gates drove their own long wires, and the class grew
past the tree's. At 30 um it fell by 35 to 48% on every layout, and the
grade gained 14 ps of setup, because the lane and issue paths now share
more of their clock too. The port class moves with the mean clock arrival,
which the port budgets count from, and is not a measure of the change. The
synchronizer class is 1 to 3 on every layout (3 on the grade), and the banks
take none on the grade. Families are on for every
level (``GATE_FAMILY_REACH`` = 30), so both 941 ps outlines were routed and
signed off again in this release.

Threshold voltage and leakage
-----------------------------

The grade's final layout has 47,292 standard cells: LVT 17.7%, RVT 77.7%
and SLVT 4.6% (``make vt-share GRADE=fast``), against the block's 10.8%, 87.7%
and 1.5% on its release-1.3 layout.
``make leakage-report`` (SS libraries, every instance of the final DEF) gives:

.. list-table:: Leakage at SS in mW (estimate: the banks' view is typical only)
   :header-rows: 1

   * - Layout
     - LVT
     - RVT
     - SLVT
     - Banks
     - All
   * - Block, release 1.3
     - 0.108
     - 0.071
     - 0.035
     - 1.031
     - 1.245
   * - Compact, release 1.3
     - 0.096
     - 0.071
     - 0.041
     - 1.031
     - 1.240
   * - Grade
     - 0.153
     - 0.062
     - 0.131
     - 1.031
     - 1.377

The grade leaks 0.14 mW more than the block's 1.237 mW of releases 1.1 and
1.2, all of it in its standard cells (0.346 against 0.214 mW), since it keeps
about 1,500 more SLVT and 3,300 more LVT cells. Release 1.1's leakage target
(below 1.427 mW) belongs to the 941 ps outlines, which stay within it.

Sign-off
--------

The whole sign-off of the grade's final layout (the flow of commit
``73fa7c6``, run fast-f2, ``--record``) ended ``SIGNOFF PASS`` with 28 checks::

   figures: power_mw=56.177 period_ns=0.833 setup_slack_ns=0.018802 hold_slack_ns=0.009954
   SIGNOFF PASS rop_blender_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The grade against its targets (run fast-f2 and own checks)
   :header-rows: 1

   * - Figure
     - Grade
     - Limit
   * - Setup at SS
     - +18.8 ps (func), +613.6 ps (shift)
     - 833 ps and 5 ns periods
   * - Hold at FF
     - +9.95 ps
     - 0 ps
   * - Insertion delay at SS (``make insertion GRADE=fast``)
     - 288.0 ps latest sink, banks 178.1 to 250.1 ps, flops' skew 56.3 ps
     - 350 ps
   * - Clock skew and port skew (sign-off)
     - 50.1 ps and 33.6 ps
     - clocks check
   * - Power at TT on the workload at 833 ps (estimate)
     - 56.18 mW, banks 39.29 mW (8 x 3.39 mW and 12.17 mW of the view)
     - 70 mW
   * - Static IR drop (estimate), current per rail
     - VDD 1.03% (7.18 mV), VSS 1.12% (7.83 mV), 80.3 mA
     - 3%
   * - Leakage at SS (estimate)
     - 1.377 mW
     - reported against the block's 1.237 mW
   * - SLVT share
     - 4.6% of 47,292 cells
     - 35%
   * - Utilization, synthesized and routed
     - 53.78%, 56.5%
     - 52.5% to 55.5% at synthesis
   * - Placed cells
     - 50,766, with 659 hold buffers, 654 clock tree, 478 scan and 629 port
       buffers
     - about 50,000
   * - DRC, LVS
     - 0 in the run's 54 of 270 windows, LVS 7 of 7
     - none beyond a stock block
   * - Scan shift, reset X check
     - 8 chains, 10,131 flops bit-exact; pass
     - every chain
   * - Coverage, mutants
     - 100% lines and branches, 30 of 30 and 20 of 20
     - 90%, 26 of 30 and 14 of 20
   * - Throughput
     - 3.642 pixel-targets per cycle, 4.372 per ns, 91.06% of lanes busy
     - 80% busy

Hold at FF reads 0.05 ps below the flow's own 10 ps margin, though above the
target of 0 ps. The ECO padded every endpoint to 12 ps on its own extraction,
and sign-off reads up to 2 ps less on the padded paths, as on the block in
release 1.2 (Bank clock taps and hold).

On the grade's layout ``make stall-report GRADE=fast`` finds the stall's worst
setup path at +164.6 ps (X1's last flag), the bank gate enables at +316.7 to
+413.5 ps, the ``ce_in`` pins at +379.3 to +476.9 ps and the blend-state
broadcast at +142.8 ps, and the six exceptions of each mode cover 800
(func) and 796 (shift) endpoints, none of the 1,719 stall and broadcast
endpoints (Stall and broadcast timing, Release 1.3).

.. image:: images/rop_blender_fast_routed.png
   :width: 360
   :alt: Routed grade, the block's outline with its banks in a north and a south row

Not checked
-----------

- Clustering the gates of a family under a leaf of their own, and a tree
  with more than one buffer size, were not tried.
- DRC draws on the grade's layout left part of the die unchecked, four
  windows of them in the middle band (DRC windows, Release 1.3).
