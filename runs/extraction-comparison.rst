Extraction comparison
=====================

Revision B of rop_blender (the block's layout of run b4, commit ``567cc03``) was timed on the router's
final DEF (the file that the sign-off also read) twice per corner, once with the router's SPEF and once with the SPEF of the sign-off's extraction.
Both sessions used the functional constraints at CORE_PERIOD_PS=941 and the project's SS or FF
libraries, with setup timed at SS and hold at FF, one corner per session. The sign-off of this
layout passed with setup_slack_ns=0.030375 and hold_slack_ns=0.009362, and the sessions on its SPEF
give 30.38 ps and 9.36 ps. With the router's SPEF the flow's timer reads 24.03 ps and 10.76 ps.

How the two extractions are set up
----------------------------------

Both extractions take the platform's rcx_patterns.rules with one process corner. The flow hands that
file to the router's extraction through RCX_RULES in eco.tcl and in the final report. The router's
log does not name the file, but its wire resistance per micron matches the file's values within 0.2%
on every layer. Both are given the same via resistance. The technology LEF has none, so
parasitics.tcl sets 17.2, 11.8 and 8.2 ohm per cut through setRC.tcl, and in OpenROAD set_layer_rc
writes these values into the database's cut layers (V1 reads 0.0 before and 17.2 after). The
sign-off's extraction sets the same values on its own copy of the layout. The fitted values per cut
below differ by about 0.5 ohm between the two files, which was not traced further.

Corner handling does not differ either. The sign-off's SS, TT and FF SPEF files are byte for byte
the same (one SHA-256), and the router writes one SPEF that the flow reads at both corners. Neither
side applies a maximum RC at SS or a minimum RC at FF. The lines below are from the sign-off's
extraction log, the router's final report log and the sign-off record.

::

   [INFO RCX-0435] Reading extraction model file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules ...
   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
   [INFO RCX-0045] Extract 50194 nets, 516518 rsegs, 516518 caps, 699120 ccs

   [INFO RCX-0045] Extract 50124 nets, 663371 pieces of metal, 369867 ccs

   PASS  corners      11 of 11 items passed, 152 s
           note: one set of RC rules serves the slow and the fast corner

Capacitance and resistance
--------------------------

The difference is in capacitance. Over the 50,118 nets in both files the router's extraction gives
76.49 pF and the sign-off's extraction 70.30 pF, a ratio (sign-off over router) of 0.919. Total
resistance is 17.84 and 18.16 Mohm, a ratio of 1.017. The per-layer figures below come from a
least-squares fit of each net's total against its wire length per layer and its cut count from the
DEF. The resistance fit is exact for both files (R squared 1.0000), and the capacitance fit reaches
0.97.

=====  ==================  ==================  ========  ===============  ===============
Layer  C router (fF/um)    C sign-off (fF/um)  C ratio   R router (ohm)   R sign-off (ohm)
=====  ==================  ==================  ========  ===============  ===============
M2     0.231               0.197               0.853     29.68 per um     29.74 per um
M3     0.176               0.165               0.936     31.28 per um     31.30 per um
M4     0.158               0.148               0.934     18.03 per um     18.02 per um
M5     0.156               0.146               0.933     18.99 per um     18.99 per um
M6     0.137               0.137               1.003     11.88 per um     11.88 per um
M7     0.130               0.138               1.062     12.51 per um     12.51 per um
V1                                                       17.1 per cut     17.6 per cut
V4                                                       11.7 per cut     12.2 per cut
V6                                                       8.1 per cut      8.6 per cut
=====  ==================  ==================  ========  ===============  ===============

Grouped by the layer that carries most of each net's wire, the capacitance ratio is 0.822 for M2
nets, 0.884 for M3, 0.914 for M4, 0.931 for M5, 0.965 for M6 and 0.985 for M7. Clock nets follow the
signal nets (0.914, and 0.983 on the 72 nets with the tree's wide rule). The router's extraction
therefore gives 7 to 17% more capacitance per micron than the sign-off's extraction on M2 to M5, the
same on M6 and 6% less on M7.

Both files carry coupling capacitance, but the router's extraction keeps 369,867 coupling pairs
where the sign-off's extraction keeps 699,120. Coupling is 28% of the router's total and 49% of the
sign-off's (6.5% against 36% on M2 nets), and the router puts the rest to ground (54.94 pF of ground
capacitance against 36.14 pF). The split does not reach the timer. The project's loader, the flow's
ECO and the sign-off all call read_spef without -keep_capacitive_coupling, so coupling is grounded
at factor 1. When every coupling capacitor in the sign-off's SPEF was rewritten as a ground
capacitor on the net's own node, the 4,445 listed setup endpoints at SS moved by 0.0000 ps. Only the
total capacitance and where it sits on the net matter, and no crosstalk is timed on either side.

Setup at SS
-----------

The table holds the worst 10 endpoints by the sign-off's slack and the largest differences among the
22 endpoints that are in the worst 20 of either extraction. Slacks are in ps. Diff is the sign-off's
slack less the router's, and the four parts add up to it (the capture part holds the clock
reconvergence credit and Check holds the change of the library's setup time).

====================================================  ======  ========  ======  ======  ======  =======  =====
Endpoint                                              Router  Sign-off  Diff    Launch  Data    Capture  Check
====================================================  ======  ========  ======  ======  ======  =======  =====
lanes[0].blend.b3_result[0]/D                          24.03     30.38   +6.34   +1.88   +6.32    -1.95  +0.10
lanes[0].blend.b3_result[27]/D                         28.22     34.49   +6.27   +1.76   +6.47    -1.97  +0.01
lanes[1].blend.b2_source_term[7]/D                     34.62     39.48   +4.86   +3.33   +4.14    -2.60  -0.01
lanes[3].blend.b3_result[16]/D                         35.61     40.96   +5.35   +2.39   +6.06    -2.99  -0.11
lanes[2].blend.b2_destination_term[30]/D               39.18     43.69   +4.51   +2.61   +4.67    -2.55  -0.22
lanes[2].blend.b3_result[3]/D                          37.29     43.77   +6.48   +2.68   +5.42    -1.43  -0.19
lanes[1].blend.b3_result[24]/D                         37.57     46.22   +8.65   +2.77   +8.36    -2.56  +0.08
lanes[0].blend.b3_result[24]/D                         42.51     47.41   +4.89   +1.76   +5.10    -1.97  +0.00
tile_streams.backlog_entries[1].entry_gate.u_icg/ENA   45.59     47.96   +2.37   +1.69   +2.24    -1.70  +0.15
tile_streams.backlog_entries[2].entry_gate.u_icg/ENA   44.52     48.08   +3.56   +1.69   +2.80    -1.58  +0.65
operation_expander.x1_remaining[29]/D                  46.68     57.85  +11.18   +1.92  +11.90    -2.46  -0.19
operation_expander.x1_remaining[8]/D                   48.49     58.23   +9.73   +1.90  +10.54    -2.48  -0.22
====================================================  ======  ========  ======  ======  ======  =======  =====

Over all 22 endpoints the sign-off reads 1.54 to 11.18 ps more slack (mean 5.79 ps). The data path
gives 1.60 to 11.90 ps of it (mean 5.71 ps) and the launch clock 1.66 to 3.33 ps, while the capture
clock takes back 1.43 to 2.99 ps. On the largest case (operation_expander.x1_remaining[29]) the 20
data nets carry 18.56 fF with the router's extraction and 16.36 fF with the sign-off's (0.881), on
M2 to M4 only, with 1.8% more resistance. The cell delays along the path fall by 11.94 ps and the
wire delays change by 0.04 ps, so the whole difference is driver delay into a smaller load. Over the
4,420 setup endpoints that both sessions list, the sign-off reads a mean of 5.44 ps more slack
(median 4.26 ps, at most 21.68 ps). The bank input pins gain most (mean 9.84 ps).

Hold at FF
----------

The hold table is built the same way from 31 endpoints, with the router's own three worst added.

=================================  ======  ========  =====  ======  =====  =======  =====
Endpoint                           Router  Sign-off  Diff   Launch  Data   Capture  Check
=================================  ======  ========  =====  ======  =====  =======  =====
banks[4].memory.macro/wd_in[31]     13.17      9.36  -3.81   -0.66  -1.44    -1.72  -0.00
configuration.stall_cycles[22]/SI   12.29      9.97  -2.31   -0.80  -0.86    -0.65  +0.00
fragment_port.spare_data[212]/D     11.34     10.25  -1.08   -0.80  -0.31    +0.02  +0.01
fragment_port.spare_data[79]/D      11.33     10.38  -0.94   -0.80  -0.34    +0.17  +0.01
fragment_port.spare_data[0]/D       11.40     10.48  -0.92   -0.80  -0.32    +0.18  +0.01
fragment_port.spare_data[216]/D     11.68     10.61  -1.07   -0.80  -0.30    +0.02  +0.01
fragment_port.spare_data[84]/D      11.51     10.62  -0.90   -0.80  -0.28    +0.17  +0.01
tile_streams.load_data[106]/D       10.86     10.63  -0.23   -0.80  -0.13    +0.67  +0.03
banks[4].memory.macro/wd_in[58]     14.81     10.65  -4.16   -0.68  -1.75    -1.72  -0.00
fragment_port.head_data[154]/D      11.20     10.68  -0.52   -0.80  -0.25    +0.13  +0.40
tile_streams.load_data[82]/D        10.76     10.86  +0.10   -0.80  -0.50    +0.98  +0.41
tile_streams.load_data[53]/D        10.80     11.19  +0.39   -0.80  -0.23    +0.96  +0.46
tile_streams.load_data[1]/D         10.81     10.80  -0.01   -0.80  -0.33    +0.85  +0.26
fragment_port.spare_data[43]/D      12.10     10.94  -1.16   -0.80  -0.55    +0.17  +0.02
fragment_port.spare_data[99]/D      11.60     10.78  -0.82   -0.80  -0.21    +0.17  +0.02
=================================  ======  ========  =====  ======  =====  =======  =====

Over the 31 endpoints the sign-off reads 4.16 ps less to 0.58 ps more hold slack (mean 0.56 ps
less). On the port paths the launch part of 0.80 ps is the port reference. Each SPEF puts a
different register nearest the mean clock arrival, so the port data launch at another register's
clock. The worst case is the write data of bank 4. Its data nets run mostly on M6 and M7, and along
the data path the cell delays fall by 2.05 ps while the wire delay rises by 0.61 ps. Its capture
clock reaches the bank's request gate over bank_clock_buffer_4_net (58.6 um of M6 and 73.3 um of
M7), which carries 17.47 fF with the router's extraction and 18.13 fF with the sign-off's. The two
reports give the following lines at the gate's clock pin and the bank's data pin (router first).

::

                   49.4726   16.1171  128.2950 ^ banks[4].memory.request_gate.u_icg/CLK (ICGx5_ASAP7_75t_L)
                   54.0900   17.6903  129.6254 ^ banks[4].memory.request_gate.u_icg/CLK (ICGx5_ASAP7_75t_L)
                   63.5112   18.8071  223.7456 v banks[4].memory.macro/wd_in[31] (fakeram_256x64)
                   64.0613   19.4248  221.6519 v banks[4].memory.macro/wd_in[31] (fakeram_256x64)

Over the 3,579 hold endpoints that both sessions list, 3,472 read less slack under the sign-off's
extraction. The mean change is 0.74 ps less, and the largest is 5.03 ps less at
banks[4].memory.macro/wd_in[55]. The bank input pins lose a mean of 3.32 ps, the paths from input
ports 1.14 ps and the register paths 0.49 ps.

Session order
-------------

The tables come from sessions that read the SPEF before and after the constraints, as the sign-off
and eco.tcl do. These sessions match the sign-off's own slack on every one of the 3,677 listed hold
endpoints and on its worst 40 setup endpoints. The project's read_layout.tcl reads the constraints
first, so at_mean_arrival picks the port reference before any parasitics are read. On the sign-off's
own SPEF that order gives every path from a core_clk input port 6.50 ps more hold slack than the
sign-off does (configuration.stall_cycles[22]/SI at 16.47 against 9.97 ps) and the APB inputs 0.77
ps less. At SS it gives the core_clk inputs 6.03 ps and the APB inputs 1.21 ps more setup slack, and
the output ports 1.21 to 6.03 ps less. Register paths and bank pins read exactly the same in both
orders. With that order the router's SPEF gives a worst hold slack of 11.16 ps. This is an error of
the report loader, not of either extraction. With the sign-off's patched sequential libraries the
listed slacks did not change.

Conclusion
----------

On revision B the flow's timer on the router's extraction is pessimistic for setup at SS and
optimistic for hold at FF. For setup it reads 6.35 ps less on the worst endpoint, 1.5 to 11.2 ps
less on the worst 22, and most on the lanes' blend stages, the operation expander and the bank
inputs. Its worst hold slack is 1.40 ps higher than the sign-off's (10.76 against 9.36 ps), and it
reads up to 5.03 ps more hold slack on the write data of bank 4. The cause is the router's
capacitance, about 9% high overall, 17% high per micron on M2 and 6% low on M7. Resistance, via
resistance, coupling treatment in the timer and RC corners agree. Release 1.4 was not timed here,
but its 10.6 ps, with the sign-off reading more slack than the flow's timer, has the same sign as
the setup result on revision B.

Recommendation
--------------

The flow's extraction should be corrected rather than covered by a margin. A single scale of 0.919
on the router's capacitance was tried. It moved the mean setup difference to 0.40 ps but left up to
19.52 ps of setup optimism on bank write data at SS and 3.96 ps of hold optimism at FF, because the
error depends on the layer. The timing ECO and the final SPEF should use the sign-off's extraction
(the same rules file and cut resistances on the routed database), or the router's extraction must be
calibrated per layer against it. Until then ECO_HOLD_MARGIN should rise from 12 to 16 ps (10 ps plus
the 5.03 ps measured, rounded up). The router's extraction reads banks[4].memory.macro/wd_in[31] at
13.17 ps, above the ECO's 12 ps, while the sign-off reads it at 9.36 ps, below the 10 ps that
config.mk expects sign-off to read. The setup pessimism costs repair effort and area but carries no
sign-off risk. read_layout.tcl should read the SPEF before the constraints as well as after them.

Not checked
-----------

Only the endpoints in the worst 2,000 paths of each path group were compared (4,420 for setup and
3,579 for hold of about 21,000). The layer figures come from fits over whole nets, and no resistor
of either SPEF was traced to a DEF wire. How the router's extraction builds its capacitance (its
coupling threshold and context model) was not examined. At SS, 784 endpoints with at least 290 ps of
slack differ between these sessions and the sign-off's own, and the reason was not traced. The TT
corner, shift mode, crosstalk and the typical-only timing of the banks were not looked at. Release
1.4's layout was not re-timed, so its 10.6 ps is not measured here. The copied netlist was not
read, because read_layout.tcl takes the connectivity from the DEF.

Correction
----------

The timing ECO now pads hold to 16 ps (``ECO_HOLD_MARGIN``, commit
``11c7357``), and the reports' layout loader reads the SPEF before and after
the constraints. The extraction itself was not calibrated. On the released
layouts (runs b5, c5 and f5) sign-off reads hold at FF at +11.88 ps on the
block, +14.62 ps on the compact outline and +13.85 ps on the grade, above
the flow's 10 ps margin, for 454, 894 and 878 more hold buffers than the
12 ps pad had placed. Setup moved by 0.1 ps at most.
