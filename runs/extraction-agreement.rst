Extraction agreement
====================

The flow's timing ECO and its final report time the routed layout on the router's own extraction, and
sign-off times the same DEF on OpenROAD's extraction. Both read the platform's
``rcx_patterns.rules`` with one process corner and the same cut resistances. On the three released
layouts of release 1.6 (b5, c5 and f5) the router read 8.9% more capacitance than sign-off in total,
18% more per micron on M2, 7% more on M3 to M5, the same on M6 and 6 to 7% less on M7. This run traced
the difference to the router's extraction engine, took an older engine, and scaled the rules per layer
for what remained. It also fitted the wire values of the placement and global-route estimates and
measured how far the two extractions still disagree per endpoint.

Every figure below comes from the released files of b5, c5 and f5: the router's final database and
SPEF, the final DEF, and the SS SPEF of sign-off's extraction (its SS, TT and FF files are the same).

What each extraction runs
-------------------------

Sign-off's extraction runs in OpenROAD on one thread. It reads the database made from the DEF, sets
17.2 ohm per cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8 and V9, defines
process corner 0 and calls ``extract_parasitics -ext_model_file rcx_patterns.rules`` with no other
option. OpenROAD's defaults then apply, which its own ``extract_parasitics`` procedure sets as
``-max_res 50``, ``-coupling_threshold 0.1``, ``-cc_model 10`` and ``-context_depth 5``. Its log
confirms two of them::

   [INFO RCX-0436] RC segment generation rop_blender (max_merge_res 50.0) ...
   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
   [INFO RCX-0045] Extract 50648 nets, 518109 rsegs, 518109 caps, 700906 ccs

The router's extraction in ``eco.tcl`` and in the stock final report gets the same rules file and
process corner, and no option. It runs on eight threads at the default effort, with the libraries and
the constraints loaded and ``parasitics.tcl`` sourced. Its log gives only the counts, which on b5 are
50,578 nets, 664,785 pieces of metal and 369,877 couplings.

Extracting b5's final database again in a session loaded the same way gave the flow's SPEF byte for
byte, on four threads as well as on one, so the study below starts from the flow's own result.

What made the difference
------------------------

Each setting below was tried alone on b5. The ratios are sign-off's capacitance per micron over the
router's, fitted per layer against the DEF's wire length per layer and cut counts, as in the run
record Extraction comparison.

.. list-table:: Router settings on b5, sign-off over router
   :header-rows: 1

   * - Setting
     - Total
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - As the flow runs it
     - 0.919
     - 0.852
     - 0.936
     - 0.934
     - 0.933
     - 1.003
     - 1.062
   * - Older engine version
     - 0.941
     - 0.892
     - 0.949
     - 0.950
     - 0.947
     - 0.995
     - 1.057
   * - Low effort (selective pricing)
     - 0.905
     - 0.847
     - 0.931
     - 0.922
     - 0.924
     - 0.996
     - 1.054
   * - ``-context_depth 4``
     - 0.921
     - 0.858
     - 0.936
     - 0.935
     - 0.933
     - 1.004
     - 1.064
   * - ``-context_depth 2``
     - 0.936
     - 0.887
     - 0.942
     - 0.946
     - 0.945
     - 1.017
     - 1.072
   * - ``-context_depth 1``
     - 0.980
     - 0.971
     - 0.968
     - 1.009
     - 0.977
     - 1.048
     - 1.098
   * - ``-context_depth 0``
     - 1.139
     - 1.141
     - 1.087
     - 1.182
     - 1.122
     - 1.203
     - 1.239
   * - ``-cc_model 3``
     - 0.924
     - 0.854
     - 0.939
     - 0.941
     - 0.940
     - 1.010
     - 1.066
   * - ``-cc_model 1``
     - 0.980
     - 0.890
     - 0.965
     - 1.000
     - 0.994
     - 1.086
     - 1.155
   * - ``-cc_model 0``
     - 1.298
     - 1.480
     - 1.439
     - 1.295
     - 1.272
     - 1.208
     - 1.281
   * - Older engine, ``-context_depth 1``
     - 1.002
     - 1.009
     - 0.979
     - 1.030
     - 0.994
     - 1.038
     - 1.096

These changed no capacitance at all: context depth 5, 6 and 8, coupling reach 10 and 20 (at 5 the total
fell by 0.01 pF), coupling threshold 0, 0.1 and 1 fF (only the number of couplings kept, 2,244,126,
369,877 and 34,353), ``-max_res`` 50 and 0 (1,205,560 pieces of metal at 0), high and top effort, exact
pricing asked for by name, the router's second engine name (with which it warns and runs the same
engine), a file of widenings, the thread count, and the DEF read in place of the database. The router's
defaults therefore equal OpenROAD's at normal effort. Context depth and coupling reach only lower the
router's capacitance below those defaults, where sign-off does not run, and they lower it unevenly
across the layers. At depth 1 the older engine reaches sign-off's total, but it reads M7 9% and M4 3%
under sign-off and M3 2% over.

The engine version is the one setting that brings the capacitance closer at sign-off's own options. The
three older versions that the router offers gave the same totals on b5 (74.735 pF against 76.550 pF),
and the fourth name it accepts gave the default's result. The older engine takes a fifth to a third of
the excess off M2 to M5 and leaves M6 and M7 much as they were.

The per-layer factor below can take up the rest only as far as the error is a layer's own. Fitted to
each engine in the same way, the factor left a per-net rms difference of 4.46% with the default engine
and 2.82% with the older one, over the nets of all three levels above 0.5 fF. The older engine is
therefore the one chosen.

The libraries and constraints must be loaded when the router extracts. Without them the router wrote
the same capacitance for every net of b5, but 9.22 Mohm of summed resistance against the flow's 17.88
(sign-off's is 18.19).

Settings chosen
---------------

``tools/extraction.tcl`` holds the settings. ``tools/extraction_spef.tcl`` sources it before it
extracts, and a flow script that extracts can do the same.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Engine version
     - The older engine that ``tools/extraction.tcl`` selects
   * - Context depth
     - 5 (``-context_depth 5``)
   * - Coupling reach
     - 10 tracks (``-cc_model 10``)
   * - Coupling threshold
     - 0.1 fF (``-coupling_threshold 0.1``)
   * - Resistance limit
     - 50 ohm (``-max_res 50``)
   * - Pricing
     - Every net exactly, at any effort
   * - Rules
     - The platform's, with the layer factors below
   * - Session
     - Libraries of both corners, the stage's constraints and ``parasitics.tcl`` loaded

Capacitance factor
------------------

The factor of each layer was fitted from the nets themselves. For each level the older engine
extracted the final database six more times, each time with one layer's tables raised by a tenth, so
that each net's rise gives its capacitance on that layer. The six layers account for all of the
router's capacitance (220.257 pF over the three levels, 0.011 pF left over). The factors were then
fitted to the nets of all three levels at once, by least squares on the difference relative to each
net's sign-off capacitance, over the nets above 0.5 fF.

.. list-table:: Capacitance factor per layer
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Factor
     - 0.874
     - 0.951
     - 0.944
     - 0.935
     - 0.963
     - 1.022

``flow/scripts/scaled_rules.py`` writes a copy of the rules with these factors into the build folder.
In each table row of a layer the rules give the distance, the coupling capacitance, the fringe
capacitance and the resistance. The script scales the second and third columns of every row of the
layer's OVER, UNDER, OVERUNDER and DIAGUNDER tables and leaves the RESOVER tables and the resistance
column alone. It stops at any line that it cannot read. With factors of 1 its copy extracts to the
same SPEF as the platform's file.

Resistance needs no factor. The fitted wire resistance per micron agrees within 0.5% on every layer.
Sign-off's fitted cut resistance is 0.2 to 0.5 ohm higher on V1 to V4 and V6 and 0.4 ohm lower on V5,
and the summed resistance of all nets is 1.1% higher than the router's.

The table gives sign-off's capacitance per micron over the router's, fitted over the three levels
together. The ratios of each level lie within 0.010 of these before and within 0.009 after.

.. list-table:: Sign-off over router, all three levels
   :header-rows: 1

   * - Layer
     - Sign-off (fF/um)
     - As the flow runs it
     - Older engine
     - Older engine and factor
   * - M2
     - 0.1995
     - 0.849
     - 0.891
     - 0.998
   * - M3
     - 0.1590
     - 0.935
     - 0.954
     - 1.002
   * - M4
     - 0.1507
     - 0.935
     - 0.949
     - 1.005
   * - M5
     - 0.1462
     - 0.932
     - 0.947
     - 1.013
   * - M6
     - 0.1398
     - 1.001
     - 0.992
     - 1.032
   * - M7
     - 0.1395
     - 1.068
     - 1.064
     - 1.034
   * - Total
     - 207.183 pF
     - 0.918
     - 0.941
     - 0.998
   * - Per-net rms, nets above 1 fF
     - (reference)
     - 11.34%
     - 7.22%
     - 2.41%

The length fit gives M6 and M7 3% less than sign-off after the factor, although the nets do not read
so. The fit charges part of each net to its cuts, and the router gives the cuts to M5 to M7 more
capacitance than sign-off does (136.8 against 118.1 aF for V5 and 116.7 against 90.1 aF for V6). For
nets grouped by the layer that carries most of their wire, sign-off's capacitance over the router's is
0.986 to 1.008 on every level after the factor, and 1.001 to 1.008 for the 678 to 766 clock nets. Two
groups of clock nets stay low. The 72 nets of the tree's double-spaced rule on b5 read 2.6% under
sign-off (1.7% over before), and the 24 bank clock nets read 0.883 to 1.008 of sign-off's capacitance
over the three levels (0.934 to 1.068 before).

To use the calibration in the flow, ``eco.tcl`` and the final report must extract with
``RCX_RULES`` set to the scaled copy (``make extraction-rules``), and source ``tools/extraction.tcl``
first. In ``eco.tcl`` the call takes ``{*}$extraction_options``. The stock final report calls the
extraction itself, so there the settings file goes in through ``PRE_FINAL_REPORT_TCL``, and the
router's defaults stand in for the options, which equal them at normal effort. The released layouts
were built without the calibration.

Estimates
---------

The placement estimate's wire values were fitted to sign-off's total resistance and capacitance of each
net against its routed length on M2 to M7. The slope is fitted through zero and so follows the long
nets. The sums give the total over total length, which counts the cuts of the many short nets.

.. list-table:: Wire values per micron, all three levels
   :header-rows: 1

   * - Nets
     - R slope (kohm/um)
     - R sums
     - R fit, R squared
     - C slope (fF/um)
     - C sums
     - C fit, R squared
     - C rms, nets of 10 um or more
   * - 151,392 signal
     - 0.0286
     - 0.0422
     - 0.724
     - 0.1643
     - 0.1638
     - 0.968
     - 19.3%
   * - 2,137 clock
     - 0.0366
     - 0.0438
     - 0.151
     - 0.1381
     - 0.1376
     - 0.978
     - 8.9%

The slopes of single levels lie within 0.0011 kohm/um and 0.0051 fF/um of these. For estimates on
placement this gives ``set_wire_rc -signal -resistance 2.86E-02 -capacitance 1.643E-01`` and
``set_wire_rc -clock -resistance 3.66E-02 -capacitance 1.381E-01``. The clock resistance fits poorly.
The tree's nets mix M4 and M5 with M6 and M7, which have 1.6 times less resistance per micron.

For timing on global-route parasitics the layer capacitance was fitted to the global routes' own length
per layer, which the router's estimate gives when it prices one layer at 1 fF/um. Global routes on these
levels carry 0.88 times the detailed routes' wire on M2, 1.05 on M3, 1.10 on M4, 0.84 on M5, 1.21 on M6
and 1.36 on M7, so values fitted to the detailed routes read 4.8% more signal capacitance on global
routes than sign-off does. The fit is plain least squares over the 54,677 nets above 0.5 fF of the three
levels (R squared 0.978). The resistance per micron and per cut is sign-off's own, fitted exactly
against the detailed routes.

.. list-table:: Layer values for global-route parasitics
   :header-rows: 1

   * - Layer
     - Resistance (kohm/um)
     - Capacitance (fF/um)
     - Cut below
     - Cut resistance (kohm)
   * - M2
     - 2.9755E-02
     - 1.5370E-01
     - V1
     - 1.762E-02
   * - M3
     - 3.1296E-02
     - 1.5751E-01
     - V2
     - 1.774E-02
   * - M4
     - 1.8025E-02
     - 1.6189E-01
     - V3
     - 1.770E-02
   * - M5
     - 1.8991E-02
     - 1.6460E-01
     - V4
     - 1.224E-02
   * - M6
     - 1.1880E-02
     - 1.5493E-01
     - V5
     - 1.221E-02
   * - M7
     - 1.2510E-02
     - 1.5296E-01
     - V6
     - 8.571E-03

On the global routes of the three levels these values read 1.008 of sign-off's signal capacitance on
the final layouts, with an rms of 10.6% over nets above 5 fF, and 1.156 of its clock capacitance. The
platform's values read 1.084 and 1.237.

Agreement per endpoint
----------------------

Each level was timed in OpenROAD with the functional constraints, setup at SS and hold at FF, one
corner per session, on sign-off's SPEF, on the flow's SPEF (before) and on the SPEF of the chosen
settings and factor (after). Each session read the SPEF before and after the constraints. The sessions
on sign-off's SPEF read the sign-off's own worst slack on every level (30.35, 35.47 and 12.46 ps setup,
11.88, 14.62 and 13.85 ps hold). Differences are the flow's slack less sign-off's, so a positive one is
optimistic. The worst 100 are the union of each side's 100 worst endpoints (101 to 141 endpoints).

.. list-table:: Setup at SS in ps
   :header-rows: 1

   * - Level
     - Worst, sign-off
     - Worst, before
     - Worst, after
     - Mean of all, before
     - Mean of all, after
     - Mean of worst 100, before
     - Mean of worst 100, after
     - Most optimistic of worst 100, before
     - Most optimistic of worst 100, after
   * - b5
     - 30.35
     - 24.08
     - 29.56
     - -3.95
     - +0.45
     - -6.93
     - -1.20
     - -2.12
     - +0.26
   * - c5
     - 35.47
     - 27.61
     - 32.60
     - -3.90
     - -0.00
     - -7.10
     - -1.45
     - -2.18
     - +1.08
   * - f5
     - 12.46
     - 10.61
     - 13.43
     - -3.24
     - +0.50
     - -5.01
     - -0.93
     - -0.53
     - +1.44

.. list-table:: Hold at FF in ps
   :header-rows: 1

   * - Level
     - Worst, sign-off
     - Worst, before
     - Worst, after
     - Mean of all, before
     - Mean of all, after
     - Mean of worst 100, before
     - Mean of worst 100, after
     - Most optimistic of worst 100, before
     - Most optimistic of worst 100, after
   * - b5
     - 11.88
     - 14.22
     - 13.67
     - +0.94
     - -0.04
     - +0.49
     - +0.45
     - +5.03
     - +2.21
   * - c5
     - 14.62
     - 15.88
     - 14.40
     - +0.89
     - +0.02
     - +0.44
     - -0.03
     - +1.72
     - +0.98
   * - f5
     - 13.85
     - 16.00
     - 13.68
     - +0.87
     - +0.01
     - +0.59
     - +0.03
     - +3.90
     - +1.38

Over all endpoints the setup difference after correction spans -7.89 to +11.69 ps, but every endpoint
beyond +1.44 ps has at least 60 ps of sign-off slack. The hold difference spans -6.64 to +3.12 ps. The
most optimistic hold endpoints of all are bank inputs on every level
(``banks[6].memory.macro/wd_in[60]`` on b5 at +3.04 ps, ``banks[6].memory.macro/wd_in[51]`` on c5 at
+3.12 ps and ``banks[1].memory.macro/ce_in`` on f5 at +2.96 ps). The banks take their clock through the
bank clock nets, which stay low.

The port budgets count from the register that each session puts nearest the mean clock arrival of
core_clk. The table names it for the hold sessions at FF.

.. list-table:: Reference register of core_clk at FF
   :header-rows: 1

   * - Level
     - SPEF
     - Register
     - Mean arrival (ps)
   * - b5
     - Sign-off
     - ``write_crossbar.words[2].history_entries[2].entry_data[46]``
     - 139.28
   * - b5
     - Before
     - ``lanes[1].blend.b1_destination_sum[7]``
     - 139.75
   * - b5
     - After
     - ``write_crossbar.words[6].w_data[26]``
     - 137.86
   * - c5
     - Sign-off
     - ``write_crossbar.words[7].history_entries[0].entry_address[6]``
     - 137.76
   * - c5
     - Before
     - ``lanes[0].blend.b1_destination_sum[1]``
     - 137.06
   * - c5
     - After
     - ``lanes[2].blend.r_destination[5]``
     - 136.24
   * - f5
     - Sign-off
     - ``lanes[0].blend.b2_operation[4]``
     - 141.49
   * - f5
     - Before
     - ``tile_streams.backlog_entries[1].stored[8]``
     - 140.19
   * - f5
     - After
     - ``configuration.operations[4]``
     - 139.41

At SS sign-off takes ``configuration.active_set0[123]`` on b5, ``lanes[2].blend.r_source_factor[13]``
on c5 and ``configuration.active_clear[126]`` on f5, and the two flow sessions take other registers on
every level. The calibrated extraction reads the mean clock arrival at FF 1.4 to 2.1 ps (about 1%)
earlier than sign-off does, where the flow's SPEF read it 0.5 ps later to 1.3 ps earlier.

Margin terms
------------

The first hold term is the worst hold optimism left after correction among the worst 100 endpoints of
every level at FF. It is 2.21 ps, at ``banks[4].memory.macro/wd_in[55]`` on b5, where the flow's SPEF
gave 5.03 ps. Among all endpoints that sign-off reads under 20 ps of hold slack it is 2.41 ps, at
``fragment_port.spare_data[272]/D`` on b5.

The second hold term is the spread of early clock arrival at FF among the registers that either side can
take as the port reference. Each side's pick lies up to 0.38 ps (b5), 0.08 ps (c5) and 0.86 ps (f5)
from the mean in the other side's ranking. The registers within that reach of the mean, under either
SPEF, differ in early arrival on sign-off's SPEF as follows.

.. list-table:: Early arrival at FF of the candidate registers, sign-off's SPEF
   :header-rows: 1

   * - Level
     - Reach (ps)
     - Registers
     - Full spread (ps)
     - 5 to 95% (ps)
     - Flow's pick against sign-off's (ps)
   * - b5
     - 0.38
     - 1,042
     - 4.21
     - 1.15
     - -0.01
   * - c5
     - 0.08
     - 347
     - 2.24
     - 1.85
     - +0.17
   * - f5
     - 0.86
     - 1,699
     - 3.71
     - 2.58
     - +1.51

The term is therefore 4.21 ps over the full spread. Registers within 0.1 ps of the mean already differ
by 1.1 to 1.9 ps in early arrival. On these layouts the flow's pick arrived at most 1.51 ps later at the
early edge than sign-off's (f5).

The setup term is the worst setup optimism left after correction at SS. It is 1.44 ps, at
``tile_streams.backlog_entries[2].entry_gate.u_icg/ENA`` on f5, both among the worst 100 endpoints and
among all endpoints under 60 ps of sign-off slack. Before correction no endpoint under 60 ps was
optimistic, and the flow read the worst setup slack 1.85 to 7.86 ps lower than sign-off.

Rerunning
---------

You can rerun every figure of one level from the repository root, with ``OUTLINE`` and ``GRADE``
choosing the level as for the other targets. The targets read the level's final or global-routed
database and its sign-off run, and write into ``build/reports/extraction`` (``build/reports-compact``
and ``build/reports-fast`` for the other levels).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make extraction-rules``
     - The scaled rules, ``rcx_scaled.rules``
   * - ``make extraction-spef``
     - The calibrated SPEF of the final database
   * - ``make extraction-agreement``
     - Six timer sessions and ``agreement.txt``, with the endpoint tables and reference registers
   * - ``make extraction-parts``
     - The seven layer-part SPEFs in ``parts``
   * - ``make extraction-routes``
     - The six global-route length estimates in ``routes``

Once all three levels have their folders, ``make extraction-factors`` fits the layer factors, the wire
values and the global-route layer values, and ``make extraction-margins`` derives the margin terms.
``EXTRACTION_BUILD`` (default ``build``) names the folder that holds the levels' flow, sign-off and
report folders. On b5 the per-level targets wrote the same SPEF files and the same endpoint figures as
those behind the tables above, and the two targets over all levels printed the same factors, fits and
terms.

Revision C layouts
------------------

The first layouts that the calibrated flow made (rc1-b, rc1-c and rc1-f of the run record Revision C
closure) were compared in the same way with ``make extraction-agreement``, with
``AGREEMENT_SIGNOFF`` naming the SS SPEF of each layout's ``signoff run --only slack,electrical``.
The flow's SPEF there is already the calibrated one, so the two flow sessions agree. The comparison
now also gives the spread of late arrival at SS among the reference candidates.

.. list-table:: Flow less sign-off on the rc1 layouts, in ps
   :header-rows: 1

   * - Level
     - Setup mean
     - Setup most optimistic, worst 100
     - Setup most optimistic, under 60 ps
     - Hold mean
     - Hold most optimistic, worst 100
     - Hold most optimistic, under 20 ps
   * - rc1-b
     - +0.14
     - +3.71
     - +3.71
     - +0.00
     - +0.66
     - +1.80
   * - rc1-c
     - +0.47
     - +9.39
     - +5.52
     - -0.02
     - +0.56
     - +1.74
   * - rc1-f
     - +0.41
     - +3.81
     - +5.45
     - -0.03
     - +0.45
     - +2.83

.. list-table:: Reference candidates on the rc1 layouts
   :header-rows: 1

   * - Level
     - Early spread at FF (ps)
     - Flow's pick against sign-off's, early at FF (ps)
     - Late spread at SS (ps)
     - Flow's pick against sign-off's, late at SS (ps)
   * - rc1-b
     - 5.50
     - -0.41
     - 5.58
     - +0.94
   * - rc1-c
     - 1.64
     - -0.39
     - 5.71
     - -2.97
   * - rc1-f
     - 3.41
     - -0.14
     - 2.48
     - +0.28

The most optimistic setup endpoints near the limit are the load stream's clock gate enable on rc1-b
(+3.71 ps), a lane register on rc1-c (``lanes[0].blend.b2_source_term[31]``, +5.52 ps) and the
fragment port's clock gate enable on rc1-f (+5.45 ps). The compact outline's +9.39 ps lies at
``write_crossbar.words[1].w_data[40]``, which has 88.5 ps of sign-off slack. The most optimistic
hold endpoint under 20 ps is ``write_crossbar.words[1].history_entries[3].entry_data[47]`` on rc1-f
(+2.83 ps). The mean has no offset left, but near the limits the tail is wider than on release 1.6's
layouts, and the margins were derived again from these figures (specification, Revision C, Margins).

Over the 1,789 to 1,921 nets above 10 fF of each rc1 layout, sign-off read 0.92 to 1.125 times the
flow's capacitance, and 4 to 16 nets per level more than 8% over it.

Not checked
-----------

The margin terms rest on the released layouts and on the rc1 layouts. The double-spaced clock nets and the bank clock nets stay up to 12% under
sign-off's capacitance, and no factor by spacing or by net was tried. Why the router's engines differ
was not traced below the settings. The TT corner and shift mode were not timed, and the apb_clk
reference was recorded but not compared. The placement wire values were not tried in a placement, and
the global-route layer values were fitted and checked on the global routes of b5, c5 and f5 against
sign-off's capacitance of the final nets of the same name, after the ECO had changed some of them.
