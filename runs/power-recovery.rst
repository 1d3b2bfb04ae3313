Power recovery for release 1.1
==============================

Release 1.0 drew 69.37 mW at TT on the sustained workload (run-l), against
62 mW asked of release 1.1. The run record Power of release 1.0 gives the
reasons by finding, and each change below names the finding behind it. Every
power figure holds the limits' 3 mW per bank and rests on the banks'
typical-only view, so it is an estimate.

Bank clock gates
----------------

Findings B1 and B2 show that the banks' view charges 22.9 mW on the clock
pins, 13.6 mW of it on the 59% of cycles in which a bank is idle. Each bank
now has a clock gate in ``tile_bank`` that follows its request. The pre-tree
hook takes the gates, not the macros, off the clock, and the post-tree hook
hangs them on the register tree.

The first layout hung the wrapper's ``ICGx1_ASAP7_75t_R`` at the depth of
the nearest leaf buffer. Into the macro's 25 fF clock pin the gate took over
200 ps at SS, so the tree stage reported::

   Clock core_clk
    437.01 source latency banks[5].memory.macro/clk ^
   -214.62 target latency tile_streams.backlog_entries[2].stored[40]$_SDFF_PP0_/CLK ^
   hold_classes: before repair, 1294 endpoints below 10 ps
     banks                590      -96.8

and the repair added 5,101 hold buffers. The hook now sizes each bank gate to
``ICGx5_ASAP7_75t_L``, which left 109 bank endpoints at worst -10.3 ps and
839 hold buffers in all.

Global routing then left one M2 edge, and in the next layout three M3 and M7
edges, one track over capacity at the read crossbar in the centre of the
band (tightest window 108% of what detailed routing can fill). M3 was 24%
and M7 23% used over the die, so M3 keeps back 20% of its tracks like M2, and
M7, which carries no cell pins, 15% like M4 and M6. The first try of that
change routed exactly as before, because the flow sets the adjustments at the
floorplan and the build hashed them with the global route's inputs. The
floorplan now hashes them, and with the new adjustments global routing ended
with no edge over capacity.

Leakage by Vt swap
------------------

Finding L2 shows the LVT cells, mostly flops, taking 0.307 of the 0.396 mW
that the standard cells leak at SS. The slow-corner ECO step now moves every
LVT cell whose pins keep 200 ps of setup slack at SS, and every SLVT cell with
300 ps, to the RVT cell of the same footprint, and leaves clock drivers alone.
RVT is about 1.25 times as slow as LVT at SS and 1.5 times as slow as SLVT
(``INVx2`` at the smallest load: 7.4, 9.2 and 6.3 ps), so a path of at most
913 ps with that slack stays positive even if every cell on it moves. A first
bound of 300 ps for both moved 9,656 cells, and the two bounds 12,110. No wire
changes, and the step's own setup figure did not move (+21.3 ps).

Write history and W
-------------------

Findings R1 and R3 show ``write_crossbar.history_data`` taking 3.45 mW and
``write_data`` 0.87 mW, with 82% of their clock edges changing nothing, and
B4 shows a fifth to a half of the write-data toggles at the banks falling
outside writes. W's address and data and each history entry now load
through a gate that opens only for a write, and an idle bank's write data
follows W's held word. The write crossbar fell from 6.48 to 2.55 mW and the
write-data toggles at the banks from 4.52 to 1.86 million.

W's registers then sat in a shallow gated branch, clocked 52 ps before their
banks at FF, and the macro's 50 ps of hold took 1,481 buffers at the bank
inputs (2,309 hold buffers in all). The worst path of run-p::

   0.1192 ^ write_crossbar.words[4].w_data[34]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.2329 v banks[4].memory.macro/wd_in[34] (fakeram_256x64)
   0.1714 ^ banks[4].memory.macro/clk (fakeram_256x64)
   0.0500    0.2249   library hold time
   0.0080   slack (MET)

Each bank gate now hangs two levels above the nearest leaf buffer. The bank
clock pins moved from 290 to 296 ps to 233 to 249 ps at SS, the bank class
fell to 1,000 buffers at one level up and to 552 at two, and the layout
needs 1,463 hold buffers in all, against 747 in release 1.0.

Results
-------

.. list-table:: Sign-off figures at each step (power at TT on the workload, estimates)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure
     - run-l (1.0)
     - run-n
     - run-o
     - run-q
     - Change
     - Target
   * - Power, mW
     - 69.37
     - 54.67
     - 49.49
     - 49.46
     - -28.7%
     - 62
   * - Banks (view and limits), mW
     - 48.74
     - 34.98
     - 34.91
     - 34.91
     -
     -
   * - Sequential, mW
     - 10.55
     - 10.18
     - 6.61
     - 6.62
     -
     -
   * - Clock network, mW
     - 4.42
     - 3.93
     - 2.99
     - 3.01
     -
     -
   * - Combinational, mW
     - 5.66
     - 5.57
     - 4.98
     - 4.92
     -
     -
   * - Leakage at TT, mW
     - 1.074
     - 1.053
     - 1.056
     - 1.053
     -
     -
   * - Setup at SS, ps
     - +31.8
     - +27.2
     - +30.3
     - +30.3
     -
     - 0
   * - Hold at FF, ps
     - +8.7
     - +6.9
     - +8.0
     - +9.7
     -
     - 0
   * - Static IR drop
     - 1.40%
     - 1.03%
     - 0.99%
     - 0.99%
     -
     - 3%

run-n is the layout with the bank gates and the Vt swap, run-o adds the gated
write history, and run-q hangs the bank gates two levels up. run-n and run-o
ran the slack, electrical, clocks, power and ir checks only. run-p, the whole
sign-off of the run-o layout, and run-q, that of the final layout, both ended
``SIGNOFF PASS``.

At SS the standard cells now leak 0.206 mW against 0.396 mW, and the block
1.237 mW against 1.427 mW with the banks' typical figure (``make
leakage-report``, final layout of run-q against run-l).

Not changed
-----------

- The clock tree (finding C3) keeps its BUFx12f buffers. The gates already
  took it from 4.37 to 2.85 mW, and resizing it would move the insertion,
  skew and hold figures that the other targets rest on.
- The X2 gate (finding C1) stays open on every cycle of the workload, because
  the stall never rises there. Gating X2 by its group's valid bit was not
  tried.
- Placing the crossbar slices by bank row (finding U2) was not tried. The
  repair buffers fell from 1.22 to 0.99 mW with the gated history.
- An idle bank's address is not held still. Its toggles cost 0.14 mW in
  release 1.0 (finding B3, estimate), which the sign-off's timer does not
  charge, against a hold register or select on every address bit.
- The banks' ``addr_in`` and ``wd_in`` energy, which the sign-off's timer
  does not charge (finding B3), stays out of every figure here. With the held
  write data it is 0.79 mW on the workload, against 1.72 mW in release 1.0.

Breakdown of the final layout
-----------------------------

The tables below are an excerpt of those that ``flow/power_breakdown.py``
wrote for run-q, generated by ``make leakage-report POWER_RUN=build/signoff/run-q
LEAKAGE_TSV=build/reports/leakage_ss_run-q.tsv`` and ``make power-breakdown
POWER_RUN=build/signoff/run-q POWER_SS_LEAKAGE=build/reports/leakage_ss_run-q.tsv
POWER_FORMAT=text``. The bank rows and every total rest on the banks'
typical-only view and the limits' 3 mW per bank, and are estimates. The
clock pins now take power only on the 41% of cycles with an access, and no
edge falls on an idle cycle::

   == Power by group and unit, mW, TT, workload activity (leakage: none) ==
   Group                                              Cells  Internal  Switching  Leakage   Total  Sequential  Combinational  Clock  Share %
   banks, clock pins (estimate)                           8     9.320      0.000    0.000   9.320       0.000          0.000  0.000     18.8
   banks, access pins and leakage (estimate)                    0.070      0.488    1.031   1.589       0.000          0.000  0.000      3.2
   lane 0                                             3,502     0.776      0.426    0.001   1.203       0.665          0.539  0.000      2.4
   lane 1                                             3,506     0.770      0.430    0.001   1.201       0.658          0.543  0.000      2.4
   lane 2                                             3,477     0.743      0.405    0.001   1.149       0.629          0.521  0.000      2.3
   lane 3                                             3,464     0.717      0.399    0.001   1.118       0.609          0.508  0.000      2.3
   read crossbar                                      1,445     0.300      0.099    0.000   0.400       0.318          0.081  0.000      0.8
   write crossbar                                    11,382     1.988      0.555    0.004   2.547       2.011          0.536  0.000      5.1
   expander                                           3,494     0.681      0.289    0.004   0.974       0.618          0.356  0.000      2.0
   scheduler                                          3,493     0.636      0.247    0.001   0.884       0.585          0.300  0.000      1.8
   configuration                                      4,525     0.086      0.005    0.002   0.092       0.084          0.008  0.000      0.2
   streams                                            2,167     0.376      0.215    0.001   0.592       0.301          0.291  0.000      1.2
   fragment port                                      1,416     0.138      0.026    0.000   0.165       0.138          0.027  0.000      0.3
   resets and idle flag                                  13     0.006      0.000    0.000   0.006       0.006          0.000  0.000      0.0
   clock tree                                           611     1.198      1.658    0.004   2.860       0.000          0.000  2.860      5.8
   clock gates                                          112     0.074      0.071    0.000   0.146       0.000          0.000  0.146      0.3
   hold buffers                                       1,463     0.074      0.034    0.000   0.109       0.000          0.109  0.000      0.2
   repair buffers                                     2,195     0.125      0.880    0.001   1.006       0.000          1.006  0.000      2.0
   port buffers                                         629     0.045      0.053    0.000   0.098       0.000          0.098  0.000      0.2
   scan buffers                                         589     0.000      0.001    0.000   0.002       0.000          0.002  0.000      0.0
   fill, tap and decap                               68,884     0.000      0.000    0.000   0.000       0.000          0.000  0.000      0.0
   instances (estimate)                             116,375    18.124      6.284    1.053  25.461       6.622          4.925  3.006     51.5
   banks, added by the limits (8 x 3.00, estimate)                                         24.000                                       48.5
   sign-off total (estimate)                                                               49.461                                      100.0
   Combinational cells without a unit name go to the unit that owns most of the registers, clock gate
   enables and bank pins (counted for the scheduler) in their forward cone, or, when they reach none,
   most of the registers that drive them. The split follows the timer's rule: clock for buffers,
   inverters and gates on clock nets, sequential for flops, combinational for the rest; the banks are
   macros. The limits add their bank power at full activity, apart from the view.

   == Banks on the workload (39,503 cycles), view power in mW, TT, workload activity (estimates) ==
   Bank        Reads  Writes     Idle  Idle %  Clock pin  On idle cycles  Access pins  Switching  Leakage  View total  Not charged
   banks[0]    8,013   8,013   23,477    59.4      1.160           0.000        0.008      0.050    0.129       1.347        0.101
   banks[1]    8,039   8,039   23,425    59.3      1.163           0.000        0.009      0.046    0.129       1.348        0.096
   banks[2]    8,040   8,040   23,423    59.3      1.164           0.000        0.008      0.054    0.129       1.354        0.101
   banks[3]    8,072   8,072   23,359    59.1      1.168           0.000        0.009      0.060    0.129       1.366        0.096
   banks[4]    8,056   8,056   23,391    59.2      1.166           0.000        0.008      0.070    0.129       1.373        0.101
   banks[5]    8,058   8,058   23,387    59.2      1.166           0.000        0.009      0.067    0.129       1.371        0.096
   banks[6]    8,062   8,062   23,379    59.2      1.167           0.000        0.008      0.069    0.129       1.373        0.101
   banks[7]    8,056   8,056   23,391    59.2      1.166           0.000        0.009      0.073    0.129       1.377        0.095
   all banks  64,396  64,396  187,232    59.2      9.320           0.000        0.070      0.488    1.031      10.909        0.786
   Reads, writes and idle cycles are the static probabilities of ce_in and we_in times the cycles;
   we_in is never high while ce_in is low. The clock pin takes 1.345 pJ on each edge, selected or not.
   Access pins are the view's internal power less the clock pin, 0.013 pJ per toggle of the pins that
   the timer charged; not charged is the view's energy of the addr_in and wd_in toggles when the timer
   left it out (it is then in no sign-off figure). Switching is that of the rd_out nets; leakage has no
   activity.

   == Leakage by Vt flavour, mW (no activity) ==
   Flavour                Cells     TT     SS  SS / TT  Flops at SS
   LVT                    4,493  0.011  0.099      8.9        0.055
   RVT                   42,324  0.005  0.073     13.3        0.031
   SLVT                     666  0.006  0.034      6.0        0.000
   banks (estimate)           8  1.031  1.031      1.0        0.000
   fill, tap and decap   68,884  0.000  0.000        -        0.000
   all (estimate)       116,375  1.053  1.237      1.2        0.085
   TT (0.7 V, 25 C) from the sign-off's instances.tsv, whose state-dependent leakage the timer weighted
   with the workload's static probabilities; SS (0.63 V, 100 C) from flow/scripts/leakage_report.tcl
   (build/reports/leakage_ss_run-q.tsv), at the timer's default probabilities. The banks' view is
   typical only, so their leakage is the same at both.
