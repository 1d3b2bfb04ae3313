Integration notes
=================

The tile blender is a hard macro that you place once in each of the four
render backends. It is one flat level with no partition of its own. This
document covers what you need at the top level: the pins and their edges,
the clocks and their balance, the budgets at the ports, power, test, and the
rules that software must follow. The behaviour at the ports and registers is
in the interface document (Tile blender interface).

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``frag_*``
     - M4
   * - East
     - ``ld_*``, ``fl_*``
     - M4
   * - South
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``scan_*``, ``test_mode``
     - M5
   * - North, centre
     - ``core_clk``, ``core_rst_n``
     - M5

Place the macro with the rasterizer abutting its west edge. The writeback unit
may sit across a routing channel on the east side, and the port budgets allow
for that. The macro must not be rotated, because the SRAM banks' supply pins
and the straps above them run in fixed directions. Signals of the macro use M1
to M7. M8 and M9 carry the supply mesh, and the M9 straps are the supply pins.
Keep top-level signal routing off M8 and M9 over the macro.

Clocks and budgets
------------------

``core_clk`` runs at 1.0625 GHz (941 ps) and ``apb_clk`` at 100 MHz. They are
asynchronous to each other. The insertion delay from the ``core_clk`` pin to
every flop and SRAM clock pin is at most 350 ps at the slow corner, so that
the block balances with the rasterizer and the writeback unit. Balance your
tree to the block's mean arrival, which is given for each corner under
Figures of the signed-off block below.

Port budgets count from the mean clock arrival at the block's registers. The
input and output delays below are the time your logic may use outside the
block in one cycle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Fragment port
     - ``core_clk``
     - 380 ps
     - 380 ps
   * - Load and flush streams
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - APB
     - ``apb_clk``
     - 4.5 ns
     - 4.5 ns
   * - Scan (shift mode, 5 ns)
     - either clock
     - 2.0 ns
     - 2.0 ns

Every output comes from a register. The block's timing assumes a
``BUFx2_ASAP7_75t_R`` driver on every input (``BUFx4_ASAP7_75t_R`` on clock
pins), 4 fF on every output, and 10 fF on the east outputs.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous active-low inputs, each for
its own domain. You may assert either at any time. Hold it low for at least
three edges of its own clock, since the block synchronizes assertion as well
as release. The handshake outputs fall at a clock edge, so a neighbour never
sees them change between edges. The clock of a domain must run while its reset
is asserted, because every register is reset synchronously. At power-up keep
``core_rst_n`` low until ``apb_rst_n`` has been low for at least five
``apb_clk`` edges.

Software rules
--------------

- Write every register of a blend-state set or of the clear colours before
  its first commit, since the shadow registers have no reset.
- Commit set k once the last beat of the draw that used the old set k has been
  accepted. Start the next draw on set k only once ``SETk_PENDING`` has
  cleared.
- After any core reset, commit every group again and load or clear the tile
  before blending into it.
- Read the counter snapshot only when ``SNAPSHOT_PENDING`` is clear.

Test
----

The block has full scan in eight chains, seven on ``core_clk`` and one on
``apb_clk``. In shift mode hold ``scan_en`` and ``test_mode`` high and run both
clocks at 200 MHz. ``test_mode`` also bypasses the reset synchronizers, so the
reset ports control the internal resets directly during test. The scan chain view
of the hand-off (``rop_blender_scan.txt``) gives each chain's ports, clock,
length and flops in shift order, with the polarity at which each flop loads
and unloads. The SDFH scan flops invert, so take the polarities from the view
rather than from the chain length.

Hand-off views
--------------

``make handoff`` builds the views that you integrate into ``build/handoff``
from the routed and streamed block, and then checks them. A view is rebuilt
only when the content of its inputs changes. To build one view alone, use
``make handoff-lef``, ``handoff-lib-ss``, ``handoff-lib-ff``,
``handoff-netlist``, ``handoff-spef``, ``handoff-gds``, ``handoff-sdc`` or
``handoff-scan``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - View
     - File
     - How it is made
     - What it assumes
   * - Layout
     - ``rop_blender.gds``
     - Copy of the streamed final layout
     - Nothing beyond the layout itself
   * - Abstract
     - ``rop_blender.lef``
     - Written from the final DEF with every used layer blocked, then cut
       back so that M1 to M7 are blocked over the whole die, the M8 straps
       are obstructions as drawn, and the M9 straps are the ``VDD`` and
       ``VSS`` pins
     - No top-level signal crosses the macro, and your M9 mesh lands on the
       block's M9 straps
   * - Slow model
     - ``rop_blender_ss.lib``
     - Timing model written from the final layout and its parasitics in a
       session that holds the SS libraries (0.63 V, 100 C) alone, under the
       functional constraints without ``set_driving_cell``
     - Functional mode, propagated clocks, the loads and derates of the
       functional constraints
   * - Fast model
     - ``rop_blender_ff.lib``
     - As the slow model, with the FF libraries alone
     - As the slow model
   * - Netlist
     - ``rop_blender.v``
     - Copy of the final netlist
     - Flat, with the scan chains stitched
   * - Parasitics
     - ``rop_blender.spef``
     - Copy of the final extraction, which both models read
     - One extraction for both corners
   * - Constraints
     - ``rop_blender_func.sdc``, ``rop_blender_shift.sdc``
     - Each mode's constraints read on the final layout at the slow corner
       and written out again as one file
     - Port budgets count from one register near the mean clock arrival,
       which the file names as the reference pin (see Reference registers
       below). Times are in ps and loads in fF.
   * - Scan chains
     - ``rop_blender_scan.txt``
     - Traced in the final netlist from each ``scan_in`` port through the
       SI pins, buffers and inverters to its ``scan_out`` port, with the
       netlist's SHA-256
     - Shift mode, ``scan_en`` and ``test_mode`` high. The first flop listed
       is the one nearest ``scan_in``.

Time your top at SS for setup and at FF for hold, each with the model of that
corner and the cell libraries of the same corner. The arcs of a model start at
the block's pins, so the timer of your top adds the delay of your own drivers
and wires. Each model is written in a session with only its own corner loaded,
because a session with both corners gives the fast model the slow
clock-to-output and would hide hold misses at the top. The models are cut from
a copy of the functional constraints that the build makes without the
``set_driving_cell`` lines, because the model would otherwise count the clock
driver's delay into every arc.

The models describe functional mode only. For the scan shift mode, use the
shift constraints with the netlist and the SPEF. The bounds and hold
exclusions between ``core_clk`` and ``apb_clk`` are not carried into the
models, so a port path that crosses the two domains is timed as a plain
single-cycle path, which is never looser than the block's own constraints.

Figures that rest on the SRAM macro are estimates, because its Liberty view is
typical only and is derated by 10% at the corners.

``make handoff-check`` runs the checks below on the views in
``build/handoff``, and fails if any of them fails or cannot run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Check
   * - Abstract
     - The size equals the die in the floorplan settings. The signal pins
       equal the netlist's ports in name and direction, and lie on M4 at the
       west and east edges and on M5 at the others. ``VDD`` and ``VSS`` are
       supply pins on M9. M1 to M7 are blocked over
       the whole die, the M8 straps are blocked, and M9 holds no obstruction.
       For the 1.2 GHz grade, every pin's shapes, layers and direction must
       also equal those of the block's LEF, which is built first.
   * - Models
     - Each file is read by OpenROAD in a fresh session. Its pins equal the
       netlist's ports, ``core_clk`` and ``apb_clk`` are clock pins, and
       ``frag_ready`` has a rising-edge arc from ``core_clk``. Every
       clock-to-output delay of ``frag_ready`` at SS, from the smallest to
       the largest, is larger than the one at FF.
   * - Constraints
     - Each mode's file holds the clock periods of its mode (``core_clk``'s
       functional period is the grade's) and sources no other file.
   * - Scan chains
     - The netlist is traced again, backwards from each ``scan_out``, and
       every chain's ports, clock, order and polarities must equal the
       view's. Every scan flop of the netlist must be on a chain.
   * - Copies
     - The SPEF describes ``rop_blender`` and the GDS starts with a stream
       header.

Reference registers
~~~~~~~~~~~~~~~~~~~

Every port delay of a clock names the same reference register, but the
hand-off constraints and the sign-off's own constraints name different ones.
The hand-off file of each mode is written in one session at SS on the DEF
without parasitics, while the sign-off picks the register nearest the mean in
a session of each corner on its own extraction, so at SS, TT and FF it names a
register other than the hand-off's. Both modes use the same registers, with
the same arrivals. The table gives the arrival of the reference register of
each file in OpenROAD sessions on the router's SPEF, one corner and mode each,
on the release 1.3 layout of commit ``73fa7c6`` (run ``b7``), with the
functional mode's figures (shift mode's are the same).

.. list-table:: Reference registers and their clock arrival in ps, layout of 73fa7c6 (release 1.3, run b7)
   :header-rows: 1
   :widths: 12 8 12 14 14 12 28

   * - Clock
     - Corner
     - Mean of the flops
     - Hand-off register
     - Sign-off register
     - Shift
     - Registers, hand-off and sign-off
   * - ``core_clk``
     - SS
     - 239.6
     - 234.0
     - 240.1
     - -6.2
     - ``write_crossbar.words[2].history_entries[2].entry_address[0]``,
       ``write_crossbar.words[6].history_entries[3].entry_data[28]``
   * - ``core_clk``
     - FF
     - 134.1
     - 132.1
     - 134.5
     - -2.4
     - ``write_crossbar.words[2].history_entries[2].entry_address[0]``,
       ``write_crossbar.words[0].history_entries[2].entry_data[44]``
   * - ``apb_clk``
     - SS
     - 153.8
     - 155.8
     - 154.3
     - +1.5
     - ``registers.g_shadow_target[3].set0_target[11]``,
       ``registers.g_shadow_target[4].set1_target[12]``
   * - ``apb_clk``
     - FF
     - 83.3
     - 84.5
     - 83.1
     - +1.4
     - ``registers.g_shadow_target[3].set0_target[11]``,
       ``registers.apb_prdata[17]``

Against the sign-off's register of the same corner, the hand-off file counts
the ``core_clk`` budgets from an arrival 6.2 ps earlier at SS and 2.4 ps
earlier at FF, and the ``apb_clk`` budgets from one 1.5 ps later at SS and
1.4 ps later at FF. When you time the block with the hand-off file, the
``core_clk`` inputs therefore show 6.2 ps more setup slack and 2.4 ps less
hold slack than at sign-off, and the ``core_clk`` outputs the reverse.
Release 1.2 (run b6) counted the ``core_clk`` budgets from an arrival 2.3 ps
earlier at SS and 2.2 ps earlier at FF, release 1.1 (run-q) from one 5.8 ps
later at SS and 2.8 ps later at FF, and release 1.0 (run-m) from one 3.9 ps
earlier at SS and 2.5 ps earlier at FF. The grade's and the compact
outline's registers were not compared. Use the hand-off file to time the
block with the netlist and the SPEF at your top, in either mode. Where you
need the port slacks exactly as signed off, read the sign-off's constraints
of that mode and corner instead
(``timing/<mode>/<corner>/effective.sdc`` in the sign-off run, times in ns).
Count your own logic's budgets from the sign-off's mean arrivals under Clock
arrival below, not from either register. ``make reference-pins`` compares the
files, measures the registers again on the layout that ``REPORT_LAYOUT`` names
and the sign-off run that ``REFERENCE_SIGNOFF`` names, and writes
``build/reports/reference_pins.rpt``. Pass ``LAYOUT_COMMIT`` and
``LAYOUT_RUN`` so that the record names the layout.

Releases and views
------------------

Release 1.5 (revision B) builds every level again from one RTL in which
factor code 14 is SRC_ALPHA_SATURATE (Tile blender interface, Blend
arithmetic), and each base carries spare cells for metal-only fixes (Tile
blender specification, Revision B: code 14 in the base, and spare cells).
The block, the compact outline and the 1.2 GHz grade keep their names,
outlines, pins, pin order, modes and budgets, so each drops into the place of
its earlier views. Their netlists, layouts and timing models are new, so
every view has a new digest, and the grade's LEF pins are still checked equal
to the block's.

Check which release's views you hold before software programs code 14. The
views of release 1.3, which release 1.4 kept for these three levels, read
code 14 as ZERO. The views of release 1.5 decode it on every level. Take the
netlist, SPEF and timing models of the release that you integrate, and time
your top again when you move to release 1.5. The figures in the sections
below belong to the release-1.3 layouts that their titles name.

Balance ``core_clk`` and ``apb_clk`` of release 1.5 to the sign-off's mean
arrivals in functional mode (runs b5, c5 and f5, layouts of commit
``a7d3c26``):

.. list-table:: Mean clock arrival at the registers, release 1.5, in ps
   :header-rows: 1

   * - Level
     - core_clk SS, TT, FF
     - apb_clk SS, TT, FF
   * - Block
     - 244.5, 176.3, 139.3
     - 148.2, 104.7, 81.3
   * - Compact outline
     - 243.6, 175.2, 137.8
     - 145.2, 102.6, 79.7
   * - Grade
     - 245.1, 178.3, 141.5
     - 157.2, 110.9, 85.8

The timing models moved from release 1.3's, as ``make compare-liberty``
shows against the release-1.3 views of the same level. The largest changes
lie at the far corners of the tables, and several output tables now span
other loads, so the comparison reads them at points that one of the two
models extrapolates (``scan_out[5]``'s output transition on the block reads
355 ps apart at 184 fF). The setup constraints of the APB inputs, whose
budget is 4.5 ns, moved by up to 225 ps, and the clock-to-output delays by up
to 118 ps. The port buffers are held after the clock tree in release 1.5, so
they keep the size that placement gave them: ``ld_tready`` on the grade is
driven by a BUFx2 where release 1.3 had a BUFx6f, and its rising output
transition at SS rose from 32 to 66 ps at 11.5 fF and from 112 to 257 ps at
46 fF.

.. list-table:: Largest change of the timing models against release 1.3, SS and FF, in ps
   :header-rows: 1

   * - Level
     - Setup constraint
     - Hold constraint
     - Clock to output
     - Minimum period
   * - Block
     - 224.9, 110.2
     - 125.2, 55.9
     - 108.1, 88.9
     - 91.1, 43.7
   * - Compact outline
     - 224.1, 110.0
     - 75.2, 33.5
     - 117.7, 52.0
     - 33.0, 24.1
   * - Grade
     - 225.1, 104.6
     - 98.8, 48.6
     - 86.4, 47.6
     - 20.5, 27.0

The port budgets of every level count from a reference register whose mid
clock arrival is nearest the mean, and registers within 0.01 ps of the mean
differ by about 1.3 ps in their early arrival (run record Functional ECO 1,
Port hold pads, traced in release 1.5). A metal-only fix can therefore move
the launch of every ``core_clk`` input by about 1.3 ps with no physical
change. The spare cells carry no hold buffers for that, so judge the ports of
such a fix against the base's reference register.

Hold buffers by class, stage R and B1 slack against release 1.3, and the
spare cells of each level are in the run records Revision B closure and
Spare cells.

Figures of the signed-off block
-------------------------------

The figures in this section belong to the routed layout of release 1.3,
commit ``73fa7c6`` (run ``b7``), which ended ``SIGNOFF PASS``, and the
power, drop, throughput and clock means are those of the sign-off report of
run b7. ``make integration-figures`` rebuilds every table from the layout in
``build/flow/final`` and the sign-off report that ``SIGNOFF_REPORT`` names
(here ``build/signoff/block-b7/report.json``), writes
``build/reports/integration_figures.rpt`` and fails if the report was made
from another DEF. Where a figure here and the sign-off report differ, the
sign-off report rules.

Clock arrival
~~~~~~~~~~~~~

Balance ``core_clk`` to the sign-off's mean arrival of 240.4 ps at SS,
172.0 ps at TT and 134.8 ps at FF, and ``apb_clk`` to 152.8 ps at SS,
107.5 ps at TT and 82.8 ps at FF (run b7, functional mode). These are the
means that the port budgets count from.

The table below gives the spread around those means. It comes from
OpenROAD sessions on the router's SPEF, one corner each, under the
functional constraints with their 5% OCV derates. A sink arrives at the
midpoint of its early and late arrival. Clock gates are not sinks. The banks
are listed apart, because each bank is clocked through its own clock gate in
``tile_bank``, which hangs on a tap of the tree chosen from the bank's timing
(Tile blender specification, Clock tree and routing). The banks therefore
arrive on average 44 ps before the flops at SS and 24 ps before them at FF,
which the macro's 50 ps of hold time at its inputs asks for. The sign-off
extracts its own parasitics, so the means differ slightly. For the
``core_clk`` flops at SS these sessions give 239.6 ps against the sign-off's
240.4 ps.

.. list-table:: Clock arrival in ps, layout of 73fa7c6 (run b7)
   :header-rows: 1

   * - Sinks
     - Corner
     - Count
     - Mean
     - Earliest
     - Latest
   * - ``core_clk`` flops
     - SS
     - 9,324
     - 239.6
     - 222.2
     - 260.8
   * - ``core_clk`` banks
     - SS
     - 8
     - 195.3
     - 162.7
     - 236.9
   * - ``apb_clk`` flops
     - SS
     - 813
     - 153.8
     - 143.2
     - 160.7
   * - ``core_clk`` flops
     - FF
     - 9,324
     - 134.1
     - 123.6
     - 145.0
   * - ``core_clk`` banks
     - FF
     - 8
     - 110.3
     - 91.0
     - 132.6
   * - ``apb_clk`` flops
     - FF
     - 813
     - 83.3
     - 77.1
     - 87.5

.. list-table:: Clock arrival at each bank in ps, layout of 73fa7c6 (run b7)
   :header-rows: 1

   * - Bank clock pin
     - SS
     - FF
   * - ``banks[0].memory.macro/clk``
     - 201.3
     - 114.7
   * - ``banks[1].memory.macro/clk``
     - 199.6
     - 113.2
   * - ``banks[2].memory.macro/clk``
     - 196.6
     - 110.5
   * - ``banks[3].memory.macro/clk``
     - 198.5
     - 112.3
   * - ``banks[4].memory.macro/clk``
     - 236.9
     - 132.6
   * - ``banks[5].memory.macro/clk``
     - 203.0
     - 116.0
   * - ``banks[6].memory.macro/clk``
     - 162.7
     - 91.0
   * - ``banks[7].memory.macro/clk``
     - 163.9
     - 92.0

Power and supply
~~~~~~~~~~~~~~~~

The block takes 49.53 mW at TT (0.70 V) on the sustained workload, as the
sign-off's power check measures it on the final netlist with its parasitics
at the signed-off period (run b7). Your grid must therefore carry 70.8 mA
into ``VDD`` and out of ``VSS`` for each placed block, and four times that
for the four blocks of the die. The banks take 34.91 mW of the total. Of
that, 10.91 mW comes from the SRAM's Liberty view, which is typical only, and
the rest is the 3.0 mW per bank that the requirements add for a bank at full
activity. Both parts are estimates. Power at SS and FF was not measured.

The requirements allow a static drop of 3% of the supply (21.0 mV) on each
rail. The sign-off solves the drop inside the block with ideal supplies at
the 21 M9 pin shapes of each rail, which lie on its seven straps, so whatever
your grid drops above those straps comes on top of it and must stay within
what is left.

.. list-table:: Static drop per rail at TT, layout of 73fa7c6 (run b7)
   :header-rows: 1

   * - Rail
     - Current
     - Drop in the block
     - Left for your grid
     - Worst point in the block
   * - ``VDD``
     - 70.8 mA
     - 6.36 mV (0.91%)
     - 14.64 mV (2.09%)
     - ``banks[2].memory.macro``
   * - ``VSS``
     - 70.8 mA
     - 6.94 mV (0.99%)
     - 14.06 mV (2.01%)
     - ``banks[2].memory.macro``

Throughput
~~~~~~~~~~

On the sustained workload (the bench's ``workload`` test on the RTL at
0.941 ns) the block completes 3.642 pixel-targets per cycle, 3.870 per ns,
with 91.06% of the lanes busy. These figures are from the sign-off bench of
run b7.

Pin positions
~~~~~~~~~~~~~

Every signal pin is a shape of 0.024 x 0.240 um at the die edge. The table
gives the centres of each group, measured along its edge from the south-west
corner of the 144.288 x 172.800 um die, so from the south for the west and
east edges and from the west for the others. The pins of a bus are in bit
order. The hand-off LEF (``build/handoff/rop_blender.lef``) holds every pin
shape.

.. list-table:: Pin groups, layout of 73fa7c6 (run b7)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
   * - West
     - ``frag_data[287:0]``
     - M4
     - 46.284 to 125.916
   * - West
     - ``frag_ready``, ``frag_valid``
     - M4
     - 126.204 to 126.492
   * - North
     - ``core_clk``, ``core_rst_n``
     - M5
     - 71.628 and 72.636
   * - East
     - ``ld_tdata[127:0]``
     - M4
     - 46.284 to 85.308
   * - East
     - ``ld_tlast``, ``ld_tready``, ``ld_tvalid``
     - M4
     - 85.596 to 86.220
   * - East
     - ``fl_tdata[127:0]``
     - M4
     - 86.508 to 125.532
   * - East
     - ``fl_tlast``, ``fl_tready``, ``fl_tvalid``
     - M4
     - 125.868 to 126.444
   * - South
     - ``scan_in[7:0]``, ``test_mode``
     - M5
     - 51.756 to 55.020
   * - South
     - ``apb_pwdata[31:0]``
     - M5
     - 55.452 to 68.076
   * - South
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_rst_n``,
       ``scan_en``, ``apb_clk``
     - M5
     - 68.460 to 70.476
   * - South
     - ``apb_paddr[11:0]``
     - M5
     - 70.908 to 75.372
   * - South
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - M5
     - 75.804 to 89.196
   * - South
     - ``scan_out[7:0]``
     - M5
     - 89.628 to 92.460
   * - Top
     - ``VDD``, seven straps 1.60 um wide over the full height
     - M9
     - x = 8.86 to 138.46, every 21.60
   * - Top
     - ``VSS``, seven straps 1.60 um wide over the full height
     - M9
     - x = 5.66 to 135.26, every 21.60

Compact outline
---------------

Release 1.2 added the same block on a smaller outline for area (specification,
Compact outline). It has the same netlist, ports, edges, layers, clocks,
modes and budgets, so everything above holds for it, but the die, the pin
positions, the clock arrivals and the supply figures below. You build its
views with ``make handoff OUTLINE=compact`` into ``build/handoff-compact``,
under the same file names, and sign it off as ``rop_blender_compact``. The
figures are those of the release-1.3 layout of commit ``73fa7c6`` and its
whole sign-off (run ``c7``), which ended ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Block
     - Compact
   * - Die
     - 144.288 x 172.800 um (24,933 um2)
     - 130.896 x 157.680 um (20,640 um2)
   * - Core, 2.16 um inside the die
     - 139.968 x 168.480 um
     - 126.576 x 153.360 um
   * - M9 straps of each rail
     - seven
     - six

Balance ``core_clk`` to the sign-off's mean arrival of 230.3 ps at SS,
165.9 ps at TT and 130.9 ps at FF, and ``apb_clk`` to 146.5 ps at SS,
103.4 ps at TT and 80.0 ps at FF (run c7, functional mode).

.. list-table:: Clock arrival in ps, compact layout of 73fa7c6 (run c7)
   :header-rows: 1

   * - Sinks
     - Corner
     - Count
     - Mean
     - Earliest
     - Latest
   * - ``core_clk`` flops
     - SS
     - 9,324
     - 229.6
     - 193.1
     - 253.4
   * - ``core_clk`` banks
     - SS
     - 8
     - 176.1
     - 156.5
     - 202.3
   * - ``apb_clk`` flops
     - SS
     - 813
     - 146.4
     - 141.4
     - 149.6
   * - ``core_clk`` flops
     - FF
     - 9,324
     - 130.2
     - 107.2
     - 144.1
   * - ``core_clk`` banks
     - FF
     - 8
     - 98.0
     - 85.1
     - 115.3
   * - ``apb_clk`` flops
     - FF
     - 813
     - 79.9
     - 76.2
     - 83.9

The compact block takes 49.28 mW at TT on the sustained workload (run c7),
70.4 mA on each rail, of which the banks take 34.87 mW (estimates, as for
the block).

.. list-table:: Static drop per rail at TT, compact layout of 73fa7c6 (run c7)
   :header-rows: 1

   * - Rail
     - Current
     - Drop in the block
     - Left for your grid
     - Worst point in the block
   * - ``VDD``
     - 70.4 mA
     - 8.55 mV (1.22%)
     - 12.45 mV (1.78%)
     - ``banks[3].memory.macro``
   * - ``VSS``
     - 70.4 mA
     - 10.40 mV (1.49%)
     - 10.57 mV (1.51%)
     - ``banks[3].memory.macro``

.. list-table:: Pin groups of the compact outline, layout of 73fa7c6 (run c7)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
   * - West
     - ``frag_data[287:0]``
     - M4
     - 46.236 to 110.940
   * - West
     - ``frag_ready``, ``frag_valid``
     - M4
     - 111.180 to 111.372
   * - North
     - ``core_clk``, ``core_rst_n``
     - M5
     - 64.908 and 65.916
   * - East
     - ``ld_tdata[127:0]``
     - M4
     - 46.284 to 77.964
   * - East
     - ``ld_tlast``, ``ld_tready``, ``ld_tvalid``
     - M4
     - 78.204 to 78.684
   * - East
     - ``fl_tdata[127:0]``
     - M4
     - 78.924 to 110.604
   * - East
     - ``fl_tlast``, ``fl_tready``, ``fl_tvalid``
     - M4
     - 110.892 to 111.372
   * - South
     - ``scan_in[7:0]``, ``test_mode``
     - M5
     - 51.708 to 53.916
   * - South
     - ``apb_pwdata[31:0]``
     - M5
     - 54.204 to 62.700
   * - South
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_rst_n``,
       ``scan_en``, ``apb_clk``
     - M5
     - 62.940 to 64.332
   * - South
     - ``apb_paddr[11:0]``
     - M5
     - 64.620 to 67.596
   * - South
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - M5
     - 67.884 to 76.956
   * - South
     - ``scan_out[7:0]``
     - M5
     - 77.196 to 79.116
   * - Top
     - ``VDD``, six straps 1.60 um wide over the full height
     - M9
     - x = 8.86 to 116.86, every 21.60
   * - Top
     - ``VSS``, six straps 1.60 um wide over the full height
     - M9
     - x = 5.66 to 113.66, every 21.60

``make integration-figures OUTLINE=compact`` rebuilds these figures into
``build/reports-compact``.

Speed grade at 1.2 GHz
----------------------

Release 1.3 adds the block at 833 ps (1.2 GHz) at SS (specification, Speed
grade at 1.2 GHz). It drops into the block's place on the die: the outline,
the pins (their LEF shapes are checked equal to the block's), the layers, the
supply straps, the ports, resets, modes, drivers and loads are the block's,
and so are the outside budgets in picoseconds. You build its views with
``make handoff GRADE=fast`` into ``build/handoff-fast``, under the same file
names, and sign it off as ``rop_blender_fast``. The figures are those of the
layout of commit ``73fa7c6`` and its whole sign-off (run ``fast-f2``), which
ended ``SIGNOFF PASS``.

What differs from the block:

- ``core_clk`` runs at 833 ps, so your side of each port path keeps its
  budget (380 ps west, 470 ps east), and the block's own share shrinks to
  425 ps and 335 ps. APB and the 5 ns scan shift are unchanged. In
  functional mode the scan ports of chains 0 to 6 keep 40% of the period
  (333.2 ps).
- The netlist is synthesized at 833 ps (42,207 cells against 42,007), so the
  Liberty models and the SPEF are the grade's own. Take the grade's SS and
  FF models, never the block's, for a top at 1.2 GHz.
- Power and drop follow the clock: the limits charge each bank 3.39 mW at
  full activity instead of 3.0 mW.

Balance ``core_clk`` to the sign-off's mean arrival of 248.3 ps at SS,
181.4 ps at TT and 144.5 ps at FF, and ``apb_clk`` to 159.0 ps at SS,
113.2 ps at TT and 88.4 ps at FF (run fast-f2, functional mode).

.. list-table:: Clock arrival in ps, grade layout of 73fa7c6 (run fast-f2)
   :header-rows: 1

   * - Sinks
     - Corner
     - Count
     - Mean
     - Earliest
     - Latest
   * - ``core_clk`` flops
     - SS
     - 9,324
     - 247.9
     - 212.6
     - 262.9
   * - ``core_clk`` banks
     - SS
     - 8
     - 203.3
     - 166.8
     - 232.7
   * - ``apb_clk`` flops
     - SS
     - 813
     - 159.6
     - 156.4
     - 163.3
   * - ``core_clk`` flops
     - FF
     - 9,324
     - 143.7
     - 121.1
     - 154.9
   * - ``core_clk`` banks
     - FF
     - 8
     - 118.9
     - 97.1
     - 135.1
   * - ``apb_clk`` flops
     - FF
     - 813
     - 88.6
     - 85.9
     - 94.1

The grade takes 56.18 mW at TT on the sustained workload at 833 ps (run
fast-f2), 80.3 mA on each rail, of which the banks take 39.29 mW: 8 x
3.39 mW of the limits and 12.17 mW from the typical-only view (estimates).
Its leakage at SS is 1.377 mW (``make leakage-report GRADE=fast``), against
the block's 1.245 mW. The sustained workload completes 3.642 pixel-targets
per cycle, 4.372 per ns.

.. list-table:: Static drop per rail at TT, grade layout of 73fa7c6 (run fast-f2)
   :header-rows: 1

   * - Rail
     - Current
     - Drop in the block
     - Left for your grid
     - Worst point in the block
   * - ``VDD``
     - 80.3 mA
     - 7.18 mV (1.03%)
     - 13.82 mV (1.97%)
     - ``banks[2].memory.macro``
   * - ``VSS``
     - 80.3 mA
     - 7.83 mV (1.12%)
     - 13.17 mV (1.88%)
     - ``banks[2].memory.macro``

``make integration-figures GRADE=fast`` rebuilds these figures into
``build/reports-fast``.

Functional ECO 1 (release 1.4)
------------------------------

Release 1.4 shipped code 14 on the block alone, as the level
``rop_blender_eco1`` (specification, Functional ECO 1: source alpha
saturate). It was an edit of the block's routed database of release 1.3 that
kept the block's outline, pins, pin order, clock tree and placement, and its
views were a set of their own. The level left the head with revision B, and
release 1.4's commit ``8231990`` still builds it. In its whole sign-off (run
eco1-w1) the edit added 572 cells in the lanes, the timing ECO added 32
buffers and padded 30 hold paths, and the port timing of its models moved by
up to 29.9 ps at SS against the block's. If your die carries release 1.4's
ECO views, take their figures from the release notes of release 1.4.
