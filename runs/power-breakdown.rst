Power of release 1.0
====================

Release 1.0 of ``rop_blender`` is the layout of commit ``d63205a``, signed off
in run ``run-l``. The sign-off gives 69.37 mW at TT with the activity of the
sustained-workload bench run (``test=workload``, seed 1, eight tiles), which it
simulates on the final netlist for 39,503 cycles of ``core_clk`` at 0.941 ns
(37,172.323 ns). This record breaks that figure down and adds the leakage at
SS.

The banks have a typical-only Liberty view (``fakeram_256x64``, 0.7 V, 25 C),
and the limits add 3.0 mW per bank. Every figure that rests on either is an
estimate and is marked so. Together they make 48.74 mW (estimate), 70% of the
total, and the 69.37 mW is therefore an estimate as well.

Method
------

The figures come from ``flow/power_breakdown.py``, which reads the sign-off's
own outputs in the run folder ``build/signoff/run-l``:

- ``power/instances.tsv``, the power of every instance at TT
- ``activity/activity.tcl``, the toggle rate and static probability of each
  pin that the power was computed with
- ``report.json``, ``layout/final.v`` and the banks' view ``power/macro0.lib``

The script computes no cell power of its own. It sorts the timer's figures
into groups and counts edges and toggles from the activity. It stops with exit
code 1 on input that it cannot parse or place, and when the groups or the
split differ from the sign-off's figures by more than 0.1%.

Attribution to units
~~~~~~~~~~~~~~~~~~~~

The banks are the eight ``fakeram_256x64`` macros, and fill, tap and decap
cells are recognized by their masters. The clock gates are the 64 ICG cells.
The clock tree is every buffer and inverter that ``core_clk`` or ``apb_clk``
reaches through buffers, inverters and gates. Its 528 cells are the
``clkbuf_*`` cells and the eight ``bank_clock_buffer_*``. The flow's buffers
go by their names, as in the run record Hold buffers by class.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Cells
   * - Hold buffers
     - ``hold<n>`` and ``eco_<step>_hold_<n>``
     - 747
   * - Port buffers
     - ``input<n>`` and ``output<n>``
     - 629
   * - Repair buffers
     - ``rebuffer<n>`` and ``load_slew<n>``
     - 2,418
   * - Scan buffers
     - buffers that ``scan_en`` reaches through buffers
       (``scan_enable_buffer_*`` and 299 ``rebuffer<n>``), and
       ``scan_out_buffer_<n>``
     - 599

Every other cell with a hierarchical name, including the tie cells that the
repair names after their load, goes to the unit that the first part of its
name gives (``lanes[i]`` for lane i). The configuration holds both
``configuration`` and ``registers``, and the resets and idle flag hold the two
reset synchronizers and ``idle_status``.

The 31,960 cells without a unit name (``_<n>_`` from synthesis and
``remap<n>`` from repair) are traced forward through combinational cells to
the D and SI pins of flops, the enables of clock gates and the input pins of
the banks. Bank pins count for the scheduler, whose ``always_comb`` drives
them. A cell goes to the unit that owns most of the endpoints it reaches, or
the first by name among equals. Of these cells, 31,797 reach an endpoint. The
other 163, inverters and two NOR gates, reach only output ports and go to the
unit of the registers that drive them (129 to the streams, 34 to the
configuration). On average the unit taken owns 98.2% of the endpoints counted,
so the attribution is rarely a close call. The same trace gives the unit that
each hold, repair and port buffer serves.

The split follows the timer. Clock is every cell on a clock net (tree and
gates), sequential is every flop, combinational is the rest, and macro is the
banks with the limits' power.

Banks
~~~~~

The view charges 1.345 pJ on each rise and fall of ``clk``, whether ``ce_in``
is high or not, and 0.013 pJ on each toggle of the other input pins. The
clock-pin power of a bank is the toggle rate of its ``clk`` pin times 1.345
pJ, and the rest of its internal power is the access energy. Reads, writes and
idle cycles follow from the static probabilities of ``ce_in`` and ``we_in``,
because ``we_in`` cannot be high while ``ce_in`` is low. In the RTL of
``d63205a``, ``bank_scheduler`` and ``tile_io`` raise a bank's ``bank_write``
only together with its ``bank_enable``, and the script checks this on the
activity.

Part of the access energy is missing from the sign-off's figure. For each
bank, the view's internal power less the clock pin equals the toggles of
``ce_in`` and ``we_in`` times 0.013 pJ to within 1%, and holds nothing for
``addr_in`` and ``wd_in``, whose ``internal_power`` groups sit in ``bus``
groups. One instance of the view read alone in OpenROAD 26Q2 confirmed this,
since 1e9 toggles per second gave 0.013 mW on ``ce_in`` and 0 on
``addr_in[0]``, ``wd_in[0]`` or all of ``addr_in``. The script prints the
energy of those toggles apart, as not charged.

The annotation gives a toggle rate per pin but not the cycle of each toggle,
so the share of toggles that falls outside writes can only be bounded. The RTL
holds ``wd_in`` at zero outside writes, and the script checks that no bit is
high for longer than ``we_in``. A ``wd_in`` bit can then change outside a
write only by falling after a run of writes. That is at most half its toggles
and one per run, and at least half its toggles less the write cycles that
follow a write. An ``addr_in`` bit toggles at most once a cycle, so its share
lies between its toggles less the write cycles and the lesser of its toggles
and the cycles that are not writes.

Clock gates and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

A register group is an instance name without the flow's ``$_...`` suffix and
the bit index. Each clock gate is named by the largest group that its ``GCLK``
reaches.

Leakage
~~~~~~~

SS leakage comes from ``make leakage-report`` (``tools/power.mk``), which runs
``flow/scripts/leakage_report.tcl`` in the router with the hand-off's SS
libraries of all three flavours and the banks' view. The router (0.25) refuses
the sign-off's ``final.odb`` (schema 0.129, where it reads 0.139), so
``layout/final.def`` is read with the LEFs. No constraints, parasitics or
activity are read. The kit's cells weight their leakage by input state, and
the SS figures are at the timer's default state probabilities rather than the
workload's. The same script at TT gave 1.0740 mW against the sign-off's 1.0742
mW, with LVT 2% lower, RVT 4% lower and SLVT 7% higher. The state weighting
thus moves a flavour by a few percent.

Tables
------

You can regenerate the SS leakage and the tables with these two commands,
which take about 3 s and 5 s:

::

   make leakage-report POWER_RUN=build/signoff/run-l
   make power-breakdown POWER_RUN=build/signoff/run-l \
     POWER_SS_LEAKAGE=build/reports/leakage_ss.tsv LAYOUT_COMMIT=d63205a LAYOUT_RUN=run-l \
     POWER_FORMAT=text

The tables below are generated by ``flow/power_breakdown.py``. To update them,
replace the block with ``build/reports/power_breakdown.txt``
(``POWER_FORMAT=rst`` writes list-tables instead).

::

   The tables below are generated by flow/power_breakdown.py from build/signoff/run-l (layout commit
   d63205a, run run-l). Regenerate them with make leakage-report power-breakdown
   POWER_RUN=build/signoff/run-l LEAKAGE_TSV=build/reports/leakage_ss.tsv
   POWER_SS_LEAKAGE=build/reports/leakage_ss.tsv LAYOUT_COMMIT=d63205a LAYOUT_RUN=run-l
   POWER_FORMAT=text.

   == Power by group and unit, mW, TT, workload activity (leakage: none) ==
   Group                                              Cells  Internal  Switching  Leakage   Total  Sequential  Combinational  Clock  Share %
   banks, clock pins (estimate)                           8    22.869      0.000    0.000  22.869       0.000          0.000  0.000     33.0
   banks, access pins and leakage (estimate)                    0.070      0.769    1.031   1.870       0.000          0.000  0.000      2.7
   lane 0                                             3,513     0.794      0.430    0.002   1.226       0.681          0.545  0.000      1.8
   lane 1                                             3,497     0.790      0.427    0.002   1.219       0.676          0.543  0.000      1.8
   lane 2                                             3,484     0.765      0.407    0.002   1.174       0.648          0.526  0.000      1.7
   lane 3                                             3,485     0.737      0.397    0.002   1.136       0.626          0.510  0.000      1.6
   read crossbar                                      1,287     0.308      0.112    0.001   0.421       0.334          0.087  0.000      0.6
   write crossbar                                    11,235     5.637      0.832    0.011   6.480       5.790          0.690  0.000      9.3
   expander                                           3,406     0.693      0.305    0.005   1.003       0.631          0.373  0.000      1.4
   scheduler                                          3,924     0.734      0.496    0.002   1.232       0.599          0.633  0.000      1.8
   configuration                                      4,551     0.088      0.006    0.006   0.100       0.092          0.009  0.000      0.1
   streams                                            2,296     0.442      0.223    0.002   0.667       0.325          0.342  0.000      1.0
   fragment port                                      1,418     0.143      0.027    0.002   0.171       0.144          0.027  0.000      0.2
   resets and idle flag                                  14     0.006      0.000    0.000   0.006       0.006          0.000  0.000      0.0
   clock tree                                           528     1.740      2.631    0.003   4.374       0.000          0.000  4.374      6.3
   clock gates                                           64     0.030      0.019    0.000   0.050       0.000          0.000  0.050      0.1
   hold buffers                                         747     0.037      0.022    0.000   0.059       0.000          0.059  0.000      0.1
   repair buffers                                     2,418     0.138      1.075    0.002   1.215       0.000          1.215  0.000      1.8
   port buffers                                         629     0.045      0.054    0.000   0.100       0.000          0.100  0.000      0.1
   scan buffers                                         599     0.000      0.002    0.000   0.002       0.000          0.002  0.000      0.0
   fill, tap and decap                               69,670     0.000      0.000    0.000   0.000       0.000          0.000  0.000      0.0
   instances (estimate)                             116,773    36.067      8.233    1.074  45.374      10.551          5.660  4.424     65.4
   banks, added by the limits (8 x 3.00, estimate)                                         24.000                                       34.6
   sign-off total (estimate)                                                               69.374                                      100.0
   Combinational cells without a unit name go to the unit that owns most of the registers, clock gate
   enables and bank pins (counted for the scheduler) in their forward cone, or, when they reach none,
   most of the registers that drive them. The split follows the timer's rule: clock for buffers,
   inverters and gates on clock nets, sequential for flops, combinational for the rest; the banks are
   macros. The limits add their bank power at full activity, apart from the view.

   == Split against the sign-off's figures, mW, TT, workload activity ==
   Part                               This script  Sign-off  Difference %
   clock                                    4.424     4.424        +0.000
   sequential                              10.551    10.551        +0.000
   combinational                            5.660     5.660        +0.000
   macro (view and limits, estimate)       48.740    48.740        -0.000
   total (estimate)                        69.374    69.374        -0.000

   == Hold, repair and port buffers by the unit they serve, mW, TT, workload activity ==
   Unit                  hold buffers  repair buffers  port buffers  Total
   write crossbar               0.005           0.616         0.000  0.621
   scheduler                    0.022           0.364         0.000  0.386
   streams                      0.001           0.014         0.053  0.068
   fragment port                0.016           0.024         0.014  0.054
   lane 2                       0.004           0.042         0.000  0.046
   lane 3                       0.000           0.037         0.000  0.038
   output ports only            0.000           0.000         0.033  0.033
   lane 1                       0.005           0.026         0.000  0.031
   read crossbar                0.003           0.027         0.000  0.030
   expander                     0.000           0.028         0.000  0.029
   lane 0                       0.001           0.027         0.000  0.028
   configuration                0.001           0.010         0.000  0.011
   resets and idle flag         0.000           0.000         0.000  0.000
   A buffer serves the unit that owns most of the registers, clock gate enables and bank pins (for the
   scheduler) in its forward cone.

   == Banks on the workload (39,503 cycles), view power in mW, TT, workload activity (estimates) ==
   Bank        Reads  Writes     Idle  Idle %  Clock pin  On idle cycles  Access pins  Switching  Leakage  View total  Not charged
   banks[0]    8,013   8,013   23,477    59.4      2.859           1.699        0.008      0.092    0.129       3.087        0.213
   banks[1]    8,039   8,039   23,425    59.3      2.859           1.695        0.009      0.093    0.129       3.090        0.215
   banks[2]    8,040   8,040   23,423    59.3      2.859           1.695        0.008      0.071    0.129       3.067        0.213
   banks[3]    8,072   8,072   23,359    59.1      2.859           1.690        0.009      0.090    0.129       3.087        0.217
   banks[4]    8,056   8,056   23,391    59.2      2.859           1.693        0.008      0.115    0.129       3.111        0.215
   banks[5]    8,058   8,058   23,387    59.2      2.859           1.692        0.009      0.121    0.129       3.118        0.216
   banks[6]    8,062   8,062   23,379    59.2      2.859           1.692        0.008      0.088    0.129       3.084        0.213
   banks[7]    8,056   8,056   23,391    59.2      2.859           1.693        0.009      0.098    0.129       3.095        0.216
   all banks  64,396  64,396  187,232    59.2     22.869          13.549        0.070      0.769    1.031      24.740        1.718
   Reads, writes and idle cycles are the static probabilities of ce_in and we_in times the cycles;
   we_in is never high while ce_in is low. The clock pin takes 1.345 pJ on each edge, selected or not.
   Access pins are the view's internal power less the clock pin, 0.013 pJ per toggle of the pins that
   the timer charged; not charged is the view's energy of the addr_in and wd_in toggles when the timer
   left it out (it is then in no sign-off figure). Switching is that of the rd_out nets; leakage has no
   activity.

   == Bank data and address toggles, TT, workload activity (estimates) ==
   Bank       wd_in toggles  wd_in nJ  wd_in not on writes %  addr_in toggles  addr_in nJ  addr_in not on writes %
   banks[0]         553,302     7.193               19 to 50           55,200       0.718                19 to 100
   banks[1]         574,034     7.462               23 to 50           41,748       0.543                20 to 100
   banks[2]         552,266     7.179               18 to 50           55,419       0.720                19 to 100
   banks[3]         580,050     7.541               24 to 50           41,770       0.543                20 to 100
   banks[4]         558,996     7.267               19 to 50           55,469       0.721                19 to 100
   banks[5]         575,466     7.481               23 to 50           41,795       0.543                20 to 100
   banks[6]         553,692     7.198               18 to 50           55,676       0.724                19 to 100
   banks[7]         576,756     7.498               24 to 50           41,537       0.540                20 to 100
   all banks      4,524,562    58.819               21 to 50          388,614       5.052                19 to 100
   Shares are bounds from the toggle counts, the write cycles and the we_in runs; the annotation does
   not tell on which cycle a toggle falls.

   == Clock gates on the workload, TT, workload activity ==
   Gate                                                     Serves (largest register group)  Flops  Open %  Gate mW  Tree behind mW  Flops mW
   configuration.g_active_gate[0]                                 configuration.active_set0    248     0.1    0.000           0.000     0.001
   configuration.g_active_gate[1]                                 configuration.active_set1    248     0.1    0.000           0.000     0.001
   configuration.g_active_gate[2]                                configuration.active_clear    256     0.1    0.000           0.000     0.001
   configuration.g_counter_gate[0]                                  configuration.fragments     32    10.5    0.001           0.002     0.005
   configuration.g_counter_gate[1]                                 configuration.operations     32    55.6    0.002           0.030     0.026
   configuration.g_counter_gate[2]                               configuration.stall_cycles     32     0.1    0.000           0.000     0.000
   configuration.g_counter_gate[3]                                configuration.busy_cycles     32    56.3    0.002           0.010     0.026
   configuration.u_snapshot_gate                                     configuration.snapshot    128     0.0    0.000           0.000     0.002
   fragment_port.head_gate                               fragment_port.head_data and 1 more    278    10.5    0.001           0.020     0.070
   fragment_port.spare_gate                             fragment_port.spare_data and 1 more    278    10.4    0.001           0.018     0.067
   lanes[0].blend.u_b1_gate                    lanes[0].blend.b1_destination_sum and 6 more    249    56.1    0.002           0.084     0.301
   lanes[0].blend.u_b2_gate                             lanes[0].blend.b2_bypass and 4 more    105    56.1    0.002           0.041     0.133
   lanes[0].blend.u_b3_gate                             lanes[0].blend.b3_result and 1 more     33    56.1    0.002           0.019     0.052
   lanes[0].blend.u_r_gate                          lanes[0].blend.r_destination and 5 more    141    56.1    0.002           0.052     0.195
   lanes[1].blend.u_b1_gate                    lanes[1].blend.b1_destination_sum and 6 more    249    55.7    0.002           0.085     0.302
   lanes[1].blend.u_b2_gate                             lanes[1].blend.b2_bypass and 4 more    105    55.7    0.002           0.042     0.133
   lanes[1].blend.u_b3_gate                             lanes[1].blend.b3_result and 1 more     33    55.7    0.002           0.020     0.049
   lanes[1].blend.u_r_gate                          lanes[1].blend.r_destination and 5 more    141    55.7    0.002           0.052     0.192
   lanes[2].blend.u_b1_gate                    lanes[2].blend.b1_destination_sum and 6 more    249    53.3    0.002           0.081     0.289
   lanes[2].blend.u_b2_gate                             lanes[2].blend.b2_bypass and 4 more    105    53.3    0.002           0.041     0.128
   lanes[2].blend.u_b3_gate                             lanes[2].blend.b3_result and 1 more     33    53.3    0.002           0.020     0.044
   lanes[2].blend.u_r_gate                          lanes[2].blend.r_destination and 5 more    141    53.3    0.002           0.050     0.186
   lanes[3].blend.u_b1_gate                         lanes[3].blend.b1_source_sum and 6 more    249    51.4    0.002           0.077     0.278
   lanes[3].blend.u_b2_gate                             lanes[3].blend.b2_bypass and 4 more    105    51.4    0.002           0.038     0.124
   lanes[3].blend.u_b3_gate                             lanes[3].blend.b3_result and 1 more     33    51.4    0.002           0.019     0.044
   lanes[3].blend.u_r_gate                          lanes[3].blend.r_destination and 5 more    141    51.4    0.002           0.047     0.180
   operation_expander.x1_beat_gate                  operation_expander.x1_colors and 5 more    274    10.5    0.001           0.020     0.086
   operation_expander.x1_group_gate              operation_expander.x1_remaining and 8 more    109    56.1    0.002           0.041     0.116
   operation_expander.x2_gate                  operation_expander.x2_lane_source and 7 more    241   100.0    0.002           0.211     0.424
   read_crossbar.i_gate                                read_crossbar.lane_source and 4 more    284    55.6    0.002           0.142     0.329
   registers.g_shadow_gate[0]                      registers.g_shadow_target[0].set0_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[10]                     registers.g_shadow_target[1].set1_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[11]                     registers.g_shadow_target[2].set1_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[12]                     registers.g_shadow_target[3].set1_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[13]                     registers.g_shadow_target[4].set1_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[14]                     registers.g_shadow_target[5].set1_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[15]                     registers.g_shadow_target[6].set1_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[16]                     registers.g_shadow_target[7].set1_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[17]                                      registers.set1_constant     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[18]                     registers.g_shadow_target[0].clear_color     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[19]                     registers.g_shadow_target[1].clear_color     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[1]                      registers.g_shadow_target[1].set0_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[20]                     registers.g_shadow_target[2].clear_color     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[21]                     registers.g_shadow_target[3].clear_color     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[22]                     registers.g_shadow_target[4].clear_color     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[23]                     registers.g_shadow_target[5].clear_color     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[24]                     registers.g_shadow_target[6].clear_color     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[25]                     registers.g_shadow_target[7].clear_color     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[2]                      registers.g_shadow_target[2].set0_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[3]                      registers.g_shadow_target[3].set0_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[4]                      registers.g_shadow_target[4].set0_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[5]                      registers.g_shadow_target[5].set0_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[6]                      registers.g_shadow_target[6].set0_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[7]                      registers.g_shadow_target[7].set0_target     27     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[8]                                       registers.set0_constant     32     0.0    0.000           0.000     0.000
   registers.g_shadow_gate[9]                      registers.g_shadow_target[0].set1_target     27     0.0    0.000           0.000     0.000
   tile_streams.backlog_entries[0].entry_gate        tile_streams.backlog_entries[0].stored    129     0.1    0.000           0.000     0.028
   tile_streams.backlog_entries[1].entry_gate        tile_streams.backlog_entries[1].stored    129     0.1    0.000           0.000     0.028
   tile_streams.backlog_entries[2].entry_gate        tile_streams.backlog_entries[2].stored    129     0.1    0.000           0.000     0.028
   tile_streams.load_gate                                 tile_streams.load_data and 1 more    129    20.8    0.001           0.018     0.097
   tile_streams.output_gate                                tile_streams.fl_tdata and 1 more    129    20.8    0.001           0.018     0.075
   write_crossbar.b1_gate                                write_crossbar.b1_other and 2 more    164    55.6    0.002           0.065     0.197
   write_crossbar.b2_gate                                write_crossbar.b2_other and 2 more    164    55.6    0.002           0.066     0.196
   write_crossbar.b3_gate                                write_crossbar.b3_other and 1 more    192    56.1    0.002           0.070     0.250
   Open share: toggle rate of GCLK over that of CLK. The tree ahead of the gates and the ungated sinks
   takes 2.849 mW on core_clk (bank clock buffers included) and 0.025 mW on apb_clk.

   == Register groups by sequential power, the 15 largest, TT, workload activity ==
   Register group                      Flops                       Clock  Clock edges  QN changes  Edges that change nothing %  Sequential mW
   write_crossbar.history_data         2,048                    core_clk   80,902,201  14,475,336                         82.1          3.453
   write_crossbar.write_data             512                    core_clk   20,225,550   3,618,834                         82.1          0.867
   scheduler.table_address               320                    core_clk   12,640,969     738,678                         94.2          0.441
   write_crossbar.history_address        256                    core_clk   10,112,775     590,904                         94.2          0.350
   write_crossbar.r_other                128                    core_clk    5,056,388   1,443,071                         71.5          0.237
   operation_expander.x2_lane_source     128  operation_expander.x2_gate    5,056,388   1,350,444                         73.3          0.232
   read_crossbar.lane_source             128        read_crossbar.i_gate    2,812,297   1,344,496                         52.2          0.199
   write_crossbar.b3_other               128      write_crossbar.b3_gate    2,836,730   1,222,257                         56.9          0.184
   write_crossbar.b1_other               128      write_crossbar.b1_gate    2,812,297   1,222,257                         56.5          0.161
   write_crossbar.b2_other               128      write_crossbar.b2_gate    2,812,297   1,222,257                         56.5          0.160
   scheduler.table_pixels                 80                    core_clk    3,160,242     746,750                         76.4          0.157
   tile_streams.load_data                128      tile_streams.load_gate    1,054,081     524,612                         50.2          0.097
   operation_expander.x2_address          64  operation_expander.x2_gate    2,528,194     147,750                         94.2          0.090
   write_crossbar.write_address           64                    core_clk    2,528,194     147,726                         94.2          0.088
   read_crossbar.lane_state              108        read_crossbar.i_gate    2,372,876      57,372                         97.6          0.085
   groups on an ungated clock (61)     3,636                              141,450,031  22,476,767                         84.1          5.862
   groups behind a clock gate (161)    6,501                               81,954,369  27,862,580                         66.0          4.689
   all groups (222)                   10,137                              223,404,400  50,339,347                         77.5         10.551
   Clock edges are the rising edges at the CLK pins (half the toggles), changes the toggles of QN, both
   summed over the bits of the group over the workload.

   == Leakage by Vt flavour, mW (no activity) ==
   Flavour                Cells     TT     SS  SS / TT  Flops at SS
   LVT                   12,796  0.033  0.307      9.4        0.261
   RVT                   33,412  0.003  0.041     13.6        0.000
   SLVT                     887  0.007  0.048      6.5        0.000
   banks (estimate)           8  1.031  1.031      1.0        0.000
   fill, tap and decap   69,670  0.000  0.000        -        0.000
   all (estimate)       116,773  1.074  1.427      1.3        0.261
   TT (0.7 V, 25 C) from the sign-off's instances.tsv, whose state-dependent leakage the timer weighted
   with the workload's static probabilities; SS (0.63 V, 100 C) from flow/scripts/leakage_report.tcl
   (build/reports/leakage_ss.tsv), at the timer's default probabilities. The banks' view is typical
   only, so their leakage is the same at both.

Findings
--------

B1. The bank clock pins take 22.87 mW at TT (estimate), 33.0% of the total
and nearly all of the view's 24.74 mW (estimate). Of that, 13.55 mW (59.2%,
estimate) falls on idle cycles, because the view charges 1.345 pJ on every
edge whether ``ce_in`` is high or not.

B2. Each bank is idle on 59.1% to 59.4% of the 39,503 cycles and reads and
writes about 8,050 words each, 64,396 reads and 64,396 writes in all.
``we_in`` is never high while ``ce_in`` is low, in the RTL and in the
activity.

B3. The sign-off's timer (OpenROAD 26Q2) charges 0.07 mW of access energy on
``ce_in`` and ``we_in`` (estimate) but none on the bus pins. The 1.72 mW of
``addr_in`` and ``wd_in`` energy (estimate), 1.58 mW on ``wd_in`` and 0.14 mW
on ``addr_in``, is in no sign-off figure.

B4. Between 21% and 50% of the 4.52 million ``wd_in`` toggles fall on cycles
that are not writes, because the data returns to zero after each run of
writes. ``addr_in`` follows the next read address on idle cycles, and its
share can only be bounded to 19% to 100%.

B5. The limits add 24.00 mW (8 x 3.0 mW at full activity, estimate), 34.6% of
the total, whatever the workload does. With the view, the banks take 48.74 mW
(estimate).

B6. The 0.77 mW of switching on the ``rd_out`` nets (estimate) follows the
project's SRAM model, which drives X on a cycle after an idle one. The
two-state simulator gives that X a value of its own. These toggles and the
activity of the read-data registers behind them therefore rest on the
simulator, not on the macro.

R1. ``write_crossbar.history_data`` (2,048 flops) shifts on every cycle on the
ungated ``core_clk`` and takes 3.45 mW, a third of all sequential power. Of
its clock edges, 82.1% change nothing.

R2. The 61 register groups on an ungated clock (3,636 flops) take 5.86 mW, and
84.1% of their clock edges change nothing. The 161 groups behind a gate take
4.69 mW, and 66.0% of their edges change nothing.

R3. After the history, the largest ungated groups are
``write_crossbar.write_data`` (0.87 mW, 82.1% of edges change nothing),
``scheduler.table_address`` (0.44 mW, 94.2%),
``write_crossbar.history_address`` (0.35 mW, 94.2%) and
``write_crossbar.r_other`` (0.24 mW, 71.5%).

C1. The X2 gate (``operation_expander.x2_gate``) is open on 100% of the
cycles, because its enable is the inverse of the stall and the stall register
never changes on the workload. Its 241 flops (0.42 mW) and the 0.21 mW of tree
behind it are clocked on every cycle.

C2. The gates of the lanes, both crossbars, the X1 group and the operation and
busy counters are open on 51% to 56% of the cycles. That matches the blend
work, 22,184 cycles or 56.2% of the run in ``activity/run.log``. The fragment
port, X1 beat and fragment counter gates are open on 10.4% to 10.5% and the
stream gates on 20.8%. The active-set,
snapshot, stall counter, backlog and 26 APB shadow gates are open on 0.1% or
less, and their registers cost next to nothing.

C3. The clock tree takes 4.37 mW. Of this, 2.85 mW lies ahead of the gates on
``core_clk``, where the free-running registers and the eight bank clock
buffers hang, 1.50 mW lies behind the gates and 0.03 mW is on ``apb_clk``. The
64 gates themselves take 0.05 mW.

U1. The standard cells take 20.63 mW, of which 4.42 mW is clock, 10.55 mW
sequential and 5.66 mW combinational. The write crossbar is the largest unit
with 6.48 mW (9.3% of the total), and 5.79 mW of it is sequential. The four
lanes take 4.76 mW together.

U2. Repair buffers take 1.22 mW, 1.08 mW of it switching. Of this, 0.98 mW
serves the write crossbar (0.62 mW) and the scheduler (0.36 mW).

U3. The 747 hold buffers take 0.06 mW and the 629 port buffers 0.10 mW.

L1. Leakage at TT is 1.074 mW (estimate), of which the banks' view takes 1.031
mW (estimate) and the standard cells 0.043 mW.

L2. At SS the standard cells leak 0.396 mW, nine times their TT figure. LVT
leaks 0.307 mW, SLVT 0.048 mW and RVT 0.041 mW. The flops, which synthesis
keeps in LVT, leak 0.261 mW, two thirds of the standard-cell figure. With the
banks at their typical figure, the SS total is 1.427 mW (estimate), about 2%
of the block's power.

M1. The groups and the split reproduce the sign-off's figures to the last
digit printed, with 4.424 mW clock, 10.551 mW sequential, 5.660 mW
combinational and 48.740 mW macro (estimate).

Run and not run
---------------

Both ``make`` targets were run in both formats, and the test of the view's
pins (B3) and the leakage script at TT by hand. On bad input the script
stopped with exit code 1 (``make`` exit 2):

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - ``power/instances.tsv`` cut at 5,000,000 bytes
     - ``power_breakdown: FAIL, ... instances.tsv line 81953 is not parsed``
   * - ``power/instances.tsv`` cut at 100,000 whole lines
     - ``instances.tsv and final.v differ in 16774 instances``
   * - ``power/instances.tsv`` missing
     - ``no file``
   * - 0.1 mW added to one flop
     - ``the instances' total, 45.4740 mW, against 45.3740 mW from the
       sign-off, beyond 0.1%``

No new simulation or power analysis was run. The power is the sign-off's at
TT, with the activity of a simulation without cell delays, so glitch power is
left out. There is no power at SS or FF with activity, and no parasitics were
read for leakage. No other model of the macro was looked at, the sign-off's
figure was not recomputed with the bus pins charged, and the cycles outside
the blend work were not broken down.
