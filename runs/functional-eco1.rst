Functional ECO 1
================

Release 1.4 turns factor code 14 into SRC_ALPHA_SATURATE by an ECO on the
block's routed database of release 1.3 (specification, Functional ECO 1:
source alpha saturate). The level is ``rop_blender_eco1`` and builds with
``make final ECO=eco1``. Its start is the block's ``5_route.odb``, which this
machine rebuilt from the release-1.3 flow: the block's final netlist and DEF
equal release 1.3's byte for byte, and its GDS with the dates zeroed
(``b1929aac``).

Bank read class before the edit
-------------------------------

``make factor-report`` times stage R's factor and destination registers on
the block's final DEF and SPEF, one corner a session. On the release-1.3
layout the factor registers had the least slack of the class. Their worst
paths start at the lane's bank select register (``read_crossbar.lane_bank``)
and run through the crossbar's word mux to the factor select::

   factor_paths: lane 2 factor registers            setup    101.3 ps,   64 endpoints
   factor_paths: lane 0 destination alpha registers setup    214.7 ps,    8 endpoints
   factor_paths: worst factor register hold 40.1 ps at FF in mode func

The plan expected about +220 ps for the class at 941 ps. That holds for the
destination alpha registers, whose D net is where the edit reads d_a, but
the saturate term is added behind d_a, so the room for the carry and its
select is the +215 ps of the alpha registers less the factor pin's own cell.

Edit, four layouts
------------------

Each layout below is ``make final ECO=eco1`` with one version of
``eco/eco1/eco1.tcl``. "Before" is the flow's own timer at SS on the edited,
routed database, ahead of the timing ECO stage. "After" is after that stage.

.. list-table:: Edits tried, setup at SS in the flow's timer
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - Edit
     - Cells
     - Before
     - After
     - Start cells changed by the timing ECO
   * - e1: RVT, eight shared saturate selects, d_a taken at the D net
     - 464
     - -277.7 ps
     - -26.7 ps
     - 125 resized
   * - e2: LVT, d_a taken behind repair inverters, a buffer per tap, carry
       buffered
     - 500
     - -28.0 ps
     - +4.2 ps
     - 13 resized, 85 moved to RVT
   * - e3: LVT, products and an AO221 at each colour pin, a tap inverter per
       bit
     - 572
     - -5.0 ps
     - +4.4 ps
     - 5 resized
   * - e4: e3 with stronger pair propagates, start cells held by the timing
       ECO
     - 572
     - -5.7 ps
     - +2.1 ps
     - none

e1 missed by far. Its worst path (lane 0) reached d_a at 950 ps, behind two
INVx1 of timing repair that drive five loads, and then spent 451 ps in the
new cells: the carry's OAI21x1 drove nine loads at 188 ps slew (98 ps), the
carry's complement 86 ps, the OAI22 select with six loads 96 ps and the AO21
57 ps. e2 read d_a ahead of the repair inverters (809.8 ps instead of 950.4
ps on the same path), moved every new cell to LVT and gave the carry its own
drivers. The select stage then still cost 58 ps at 130 ps slew, so e3 folded
it into the pins: each colour field ANDs its select with s_a and with the
complement of d_a ahead of the carry, and the carry picks one product in the
AO221 at the pin. The timing ECO closed e2 and e3, but by resizing start
cells of the block, three to 125 of them. e4 holds every start cell from
resizing and Vt moves in the timing ECO (``ECO_KEEP_CELLS``), so only the
new cells are sized.

On the e4 layout the flow's worst path, lane 2's ``r_source_factor[2]``,
ends at +1.9 ps, and ``make factor-report`` (OpenROAD on the router's SPEF)
reads it at +2.2 ps. The whole sign-off extracts the layout itself and reads
the same path at +12.8 ps, which is the figure that counts. A first
``signoff run --only slack`` on the e4 layout had read +26.6 ps, on the
block's own worst path; why that partial run missed the new path was not
traced.

``make factor-report`` first built each D pin's name from the register's
name, whose brackets the timer reads as a pattern. On the ECO it then missed
the worst endpoints and read +44.5 ps for the factor registers. It now takes
the pin from the cell's own pins; on the release-1.3 layout both versions
give the same figures.

The e4 layout
-------------

.. image:: images/rop_blender_eco1_routed.png
   :width: 320
   :alt: Routed ECO layout, the block's with the new cells in the lanes

.. list-table:: Bank read class, release 1.3 against the ECO (make factor-report)
   :header-rows: 1

   * - Group, worst of the four lanes
     - Release 1.3
     - ECO (e4)
   * - Factor registers, setup at SS
     - +101.3 ps (lane 2)
     - +2.2 ps (lane 2)
   * - Factor registers from the banks' Q pins, setup at SS
     - +165.3 ps (lane 2)
     - +84.3 ps (lane 3)
   * - Destination registers, setup at SS
     - +214.7 ps (lane 0)
     - +193.8 ps (lane 0)
   * - Factor registers, hold at FF
     - +40.1 ps (lane 0)
     - +53.3 ps (lane 1)
   * - Destination registers, hold at FF
     - +66.8 ps (lane 0)
     - +68.6 ps (lane 0)

These figures come from the router's SPEF. The sign-off's own extraction
reads the worst factor path at +12.8 ps (below).

The sign-off's [frozen] check compares the final layout with the block's
final DEF and keeps ports, pins, pin order, outline, clock tree and
placement:

.. list-table:: [frozen] figures (sign-off)
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 604: the edit's 572, 2 slew buffers of the timing ECO's setup step and
       30 hold buffers
   * - cells_removed, cells_resized, cells_moved
     - 0, 0, 0
   * - nets_rerouted
     - 1,123

.. list-table:: Cells of the edit by type (5_eco1_edit.rpt)
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - AO221x1
     - 192
     - colour factor pins
   * - OR2x2
     - 64
     - alpha factor pins
   * - NOR2x1
     - 100
     - generate (32), nibble propagate (4), products with s_a (64)
   * - NAND2x1, NAND2x2
     - 40, 12
     - propagate (32), colour decodes inverted (8), pair propagate (12)
   * - AND2x2, AND2x4
     - 64, 16
     - products with the complement of d_a, decodes
   * - AOI21x1, OAI21x1
     - 20, 8
     - pairs and the carry, nibbles
   * - NOR3x1
     - 16
     - decodes
   * - INVx3
     - 32
     - d_a taps
   * - INVx8, BUFx12f
     - 4, 4
     - carry drivers

All 572 were placed as LVT. The timing ECO's Vt step moved 147 of them, on
the early paths from the decodes and s_a, to RVT, and its setup repair sized
one carry driver up to INVx6 SLVT. No filler counts in [frozen]: 645 filler
and decap cells of the start layout are gone or changed in the final DEF,
because the edit removes them all and the fill stage places them again.

Hold
----

The timing ECO padded 17 endpoints in functional mode and 13 in shift mode,
none at a factor register. Fifteen sit at ``tile_streams.load_data``
registers behind ``ld_tdata``, the others at scan inputs and one
``fragment_port`` register. These paths stood at the flow's 12 ps margin in
the block, and the step found the design's worst hold at 11.3 ps before it
padded. Which change of the edit moved them (the rerouted neighbours of the
new nets, or the register from which the port budgets count) was not
traced. The pads move the ECO's
Liberty at those ports: against the block's models (``make compare-liberty
ECO=eco1``) the largest change is 29.9 ps in the SS setup constraint of
``ld_tdata[113]``, 26.4 ps in an SS hold constraint and 44.5 ps in the FF
minimum period, which the new factor paths set.

Sign-off
--------

The whole sign-off of the e4 layout (``signoff run
signoff/rop_blender_eco1.toml -j 8 --record``, run eco1-w1) ended
``SIGNOFF PASS`` with 29 checks passed, among them frozen (6 of 6), equiv,
rtl, gatesim (24 of 24), bench (16 of 16), coverage and mutants, and every
goal (10 of 10)::

   PASS  slack        setup/func/SS 0.012767 ns, read_crossbar.lane_bank[6]$_SDFF_PP0_/QN
                      to lanes[2].blend.r_source_factor[2]$_DFF_P_/D
   PASS  slack        hold/func/FF 0.010992 ns, lanes[0].blend.b1_bypass[20]$_DFF_P_/QN
                      to lanes[0].blend.b2_bypass[20]$_DFF_P_/D
   SIGNOFF PASS rop_blender_eco1: 29 passed

Setup at SS fell from the block's +26.6 ps to +12.8 ps, on a new path. Hold
at FF stays on the block's own worst path. Power at TT on the workload is
49.67 mW (block 49.53 mW) and the SS leakage 1.249 mW (block 1.245 mW),
both estimates. The clock tree's cells, places and sinks are the block's,
but its arrivals are not exactly: ``make insertion`` reads the latest sink
at 285.4 ps against the block's 285.0 ps and the flop skew at 43.6 ps
against 43.3 ps, because the router rerouted clock wires beside the new
nets.

Equivalence
-----------

``make equiv ECO=eco1 NETLIST=build/flow-eco1/final/rop_blender.v`` proved
the routed netlist equal to the patched RTL (exit 0, registers free, scan_en
held at 0). The whole sign-off's equiv check proved it equal to the copy's
synthesized netlist.

DRC and release runs
--------------------

Fourteen draws of the drc check on this layout checked 185 of the die's 270
windows, all 23 that hold the edit's cells among them, and every draw passed
(run record DRC windows). From a clean checkout of commit ``5e8f2de``,
``make -j8 signoff ECO=eco1`` (run rel14-e) rebuilt this layout byte for
byte (netlist, DEF and SPEF, the GDS with its dates zeroed) and ended
``SIGNOFF PASS`` with 29 checks, and ``signoff run --release`` (rel14-er)
did too, nothing open.

Not checked
-----------

The factor paths end 10.6 ps apart between the router's SPEF (+2.2 ps) and
the sign-off's own extraction (+12.8 ps); the cause was not traced in
release 1.4 (run record Revision B closure compares the two extractions on
revision B's block). No hand-made mutant of the routed netlist was
simulated: the bench ran on it only as the sign-off's gate-level runs. The
whole die was not checked for DRC.

Port hold pads, traced in release 1.5
-------------------------------------

Release 1.4 left open why the ECO's timing ECO padded port paths far from
the edit. Release 1.5 traced it on release 1.4's databases, which were still
at hand.

The timing ECO of the ECO 1 level padded 30 hold endpoints at FF. The functional step padded 17: the D
pins of 16 ``tile_streams.load_data`` registers behind ``ld_tdata`` and the scan input of
``read_crossbar.lane_source[57]``. The shift step padded 13: 7 more behind ``ld_tdata`` and 6
``fragment_port`` registers behind ``frag_data``. So 23 of the 30 start at ``ld_tdata``, 6 at
``frag_data`` and one is an internal scan hop. The ``load_data`` registers are placed at x 131 to
139 um, at least 55 um east of the 572 new cells (x 21 to 77 um).

The port paths themselves did not change. Between the end of the block's own timing ECO and the
edited database, the data path delay of every padded port path changed by at most 0.001 ps and its
capture clock arrival by 0.029 ps (``ld_tdata``) or 0.111 ps (``frag_data``). The launch time
moved instead. The functional and shift constraints give every core_clk input a minimum input delay
of 0 ps against a reference pin, which ``at_mean_arrival`` takes as the register whose mid clock
arrival (midway between early and late) lies nearest the mean of all core_clk registers. The timer
then launches the port data at that register's early arrival. Between 19 and 28 registers lie within
0.01 ps of the mean, and their early arrivals span 1.27 to 1.29 ps, because their early to late
spread differs (21.0 ps at ``operation_expander.x2_address[46]``, 23.5 ps at
``tile_streams.load_data[8]``). A routing change that moves the mean by a femtosecond can therefore
hand the reference to another register and move the launch of every core_clk input by up to 1.3 ps
in one step.

That happened three times. The fill stage moved the block's register arrivals by 0.012 ps on average
(at most 0.042 ps), and the reference went from ``x2_address[46]`` (early 123.579 ps) to
``load_data[8]`` (122.327 ps). The block's own ``5_route.odb`` therefore reads 32 endpoints under
12 ps (worst 10.861 ps) with the set-up of ``eco.tcl``, although no stage times it that way after
fill. The ECO edit removed the fill and routed 956 nets, which moved the mean 0.091 ps later and
gave the reference to ``write_crossbar.words[4].history_entries[0].entry_data[38]`` (122.892 ps).
That is 0.687 ps earlier than in the block's timing ECO, and it put the 16 ``ld_tdata`` endpoints
that stood between 12.042 and 12.615 ps under the margin. The 17 functional pads then moved the mean
by 0.0001 ps, the reference changed to ``tile_streams.load_data[3]`` (122.398 ps), and the 13
endpoints padded in the shift step fell under 12 ps. Shift mode gives the same slack and the same
parts as functional mode on all 30 endpoints, because both modes give these ports a minimum input
delay of 0 ps from the same reference. The scan hop into ``lane_source[57]`` is the one real change:
its capture clock arrives 0.334 ps later on the edited database, which took it from 12.115 to
11.903 ps.

Three other causes were checked. Clock arrivals did move with the edit (mean 0.091 ps, up to 0.742 ps
in ``lanes[0].blend``), but the padded port registers' capture clocks moved by at most 0.112 ps, and a
launch that followed the mean would have moved by 0.091 ps rather than 0.687 ps. The signal nets of
the padded paths kept their delay to within 0.001 ps. The extraction and corner set-up are the same
at both levels: one script that repeats the set-up of ``eco.tcl`` reproduces the logged figures of
every step of both levels exactly (for example 5.978 ps and 88 endpoints, 11.966 ps and 1, 12.042 ps
and 0 in the block, 11.327 ps and 17, 11.571 ps and 13, 12.063 ps and 0 at the ECO level). The
block's hold repair did not pad to exactly 12.0 ps either. Its 99 padded endpoints end at 17.890 ps or
more (median 26.07 ps). The endpoints just above the margin are unpadded port paths of one shape
(input buffer, AND2, flop). At the end of the block's timing ECO, 16 core_clk input endpoints lay
between 12.0 and 12.687 ps and 31 between 12.0 and 13.252 ps.

.. list-table:: Reference pin of the port budgets, FF, functional mode
   :header-rows: 1

   * - Database
     - Mean (ps)
     - Reference register
     - Early (ps)
     - Late (ps)
     - Hold WNS (ps)
     - Under 12 ps
   * - Block, routed (``5_2_routed.odb``)
     - 134.20747
     - ``operation_expander.x2_pixels[3]``
     - 123.741
     - 144.673
     - 5.651
     - 331
   * - Block, timing ECO done, before fill (``5_2_route.odb``)
     - 134.07250
     - ``operation_expander.x2_address[46]``
     - 123.579
     - 144.566
     - 12.042
     - 0
   * - Block, final (``5_route.odb``)
     - 134.08422
     - ``tile_streams.load_data[8]``
     - 122.327
     - 145.842
     - 10.861
     - 32
   * - ECO 1, edited (``5_2_routed.odb``)
     - 134.16305
     - ``write_crossbar.words[4].history_entries[0].entry_data[38]``
     - 122.892
     - 145.434
     - 11.327
     - 17
   * - ECO 1, after functional pads (``5_2_eco_func.odb``)
     - 134.16297
     - ``tile_streams.load_data[3]``
     - 122.398
     - 145.928
     - 11.571
     - 13
   * - ECO 1, final (``5_route.odb``)
     - 134.17434
     - ``tile_streams.backlog_entries[1].stored[37]``
     - 123.680
     - 144.667
     - 12.052
     - 0

The early arrival of the reference is the launch time of every core_clk input. The change in data
path and capture clock is taken from the block before fill to the edited database. The hold time of
these endpoints is the same on both databases.

.. list-table:: Padded endpoints, hold slack at FF (ps)
   :header-rows: 1

   * - Endpoint
     - Step
     - Block before fill
     - Block final
     - ECO 1 edited
     - After functional pads
     - Data change
     - Capture change
   * - ``load_data[91]/D`` from ``ld_tdata[91]``
     - functional
     - 12.088
     - 10.861
     - 11.373
     - 22.345
     - +0.001
     - +0.029
   * - ``load_data[19]/D`` from ``ld_tdata[19]``
     - functional
     - 12.042
     - 10.869
     - 11.327
     - 22.152
     - +0.001
     - +0.029
   * - ``load_data[1]/D`` from ``ld_tdata[1]``
     - functional
     - 12.320
     - 11.143
     - 11.605
     - 22.325
     - 0.000
     - +0.029
   * - ``load_data[31]/D`` from ``ld_tdata[31]``
     - functional
     - 12.615
     - 11.386
     - 11.900
     - 22.731
     - +0.001
     - +0.029
   * - ``lane_source[57]/SI`` from ``x2_lane_source[76]``
     - functional
     - 12.115
     - 12.119
     - 11.903
     - 25.490
     - 0.000
     - +0.334
   * - ``load_data[104]/D`` from ``ld_tdata[104]``
     - shift
     - 12.993
     - 11.684
     - 12.278
     - 11.753
     - 0.000
     - +0.029
   * - ``load_data[127]/D`` from ``ld_tdata[127]``
     - shift
     - 13.166
     - 11.947
     - 12.451
     - 11.957
     - +0.001
     - +0.029
   * - ``spare_data[188]/D`` from ``frag_data[188]``
     - shift
     - 12.864
     - 11.642
     - 12.066
     - 11.571
     - +0.001
     - +0.112
   * - ``spare_data[182]/D`` from ``frag_data[182]``
     - shift
     - 13.252
     - 11.997
     - 12.455
     - 11.960
     - +0.001
     - +0.111

For ``ld_tdata[19]`` the 0.715 ps loss from the block before fill to the edited database is the
reference's 0.687 ps earlier launch, 0.029 ps later capture and 0.001 ps more data delay. The port
budgets, as the constraints define them, therefore decide which endpoints a metal-only fix on a new
base will see under 12 ps, and no physical change is needed for that. Every database above reads
at least 10.861 ps on these endpoints. With the earliest register within 0.01 ps of the mean as the
reference, ``ld_tdata[19]`` would read 10.776 ps on the block before fill (computed from the table,
not timed).

The figures come from timing sessions that repeat the set-up of ``eco.tcl``
at the fast corner on every database of both levels, in both modes, with
four threads. Those sessions and their scripts were not kept in the
repository.

Not checked: the 29.9 ps change of the port timing models was not measured. Sign-off's own timing of
these ports and its choice of reference were not run, nor was the SS corner. The apb_clk reference
also changed at fill (``registers.apb_prdata[26]`` to ``registers.u_acknowledge_sync.q[1]``), but no
apb_clk endpoint was padded and it was not examined further. Output port endpoints, whose hold
budgets use the same reference, were not examined one by one. Why the early to late spread differs
between registers with the same mid arrival was not traced.

For revision B this means that a metal-only fix, which can add no hold
buffer beyond the spare cells, must not judge port hold against a reference
register that its own reroute may move. Such a fix times its ports with the
base's reference register named in its constraints, or takes the roughly
1.3 ps that a change of reference can move every core_clk input as part of
the flow's 12 ps margin rather than padding it away.
