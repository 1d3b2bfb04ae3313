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
Figures of the signed-off levels below.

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
on the release 1.5 layout of commit ``a7d3c26`` (run ``b5``), with the
functional mode's figures (shift mode's are the same).

.. list-table:: Reference registers and their clock arrival in ps, layout of a7d3c26 (release 1.5, run b5)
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
     - 246.7
     - 242.4
     - 246.8
     - -4.4
     - ``write_crossbar.words[6].history_entries[1].entry_address[0]``,
       ``configuration.active_set0[123]``
   * - ``core_clk``
     - FF
     - 139.8
     - 137.3
     - 140.1
     - -2.9
     - ``write_crossbar.words[6].history_entries[1].entry_address[0]``,
       ``write_crossbar.words[2].history_entries[2].entry_data[46]``
   * - ``apb_clk``
     - SS
     - 148.9
     - 147.6
     - 149.1
     - -1.5
     - ``registers.g_shadow_target[0].clear_color[0]``,
       ``registers.g_shadow_target[1].set0_target[24]``
   * - ``apb_clk``
     - FF
     - 81.6
     - 80.5
     - 81.6
     - -1.2
     - ``registers.g_shadow_target[0].clear_color[0]``,
       ``registers.g_shadow_target[5].set1_target[16]``

Against the sign-off's register of the same corner, the hand-off file counts
the ``core_clk`` budgets from an arrival 4.4 ps earlier at SS and 2.9 ps
earlier at FF, and the ``apb_clk`` budgets from one 1.5 ps earlier at SS and
1.2 ps earlier at FF. When you time the block with the hand-off file, the
inputs therefore show that much more setup slack and less hold slack than
at sign-off, and the outputs the reverse. Release 1.3 (run b7) counted the
``core_clk`` budgets from an arrival 6.2 ps earlier at SS and 2.4 ps earlier
at FF, release 1.2 (run b6) from one 2.3 ps earlier at SS and 2.2 ps earlier
at FF, release 1.1 (run-q) from one 5.8 ps later at SS and 2.8 ps later at
FF, and release 1.0 (run-m) from one 3.9 ps earlier at SS and 2.5 ps earlier
at FF. On the ECO level (run e2-s1) the hand-off files name the block's
registers, and the sign-off picks other registers whose arrivals lie within
0.2 ps of the block's sign-off registers at every corner. The clock nets are
the block's, so the shift comes from the extraction around them, which was
not traced. The grade's and the compact outline's
registers were not compared. Use the hand-off file to time the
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
your top again when you move to release 1.5. The figures under Figures of
the signed-off levels belong to release 1.5's layouts, and so do the
reference registers above.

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

Timing models against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-liberty`` compares a level's SS and FF models with another
set, table by table. The two models of one arc often have different index
values, because each slew axis ends at the pin's own ``max_transition`` and
each load axis starts at the port's own capacitance. Each table is therefore
read at every index value of either model that lies inside both models'
index ranges. There your timer interpolates each model between points that
the model characterizes. A point outside one model's range would be that
model's extrapolation, so it is left out of every figure. Reading only the
index values that both tables share would leave out the ends of the ranges,
where the largest changes lie. The check fails on a table that one model
lacks, on a table whose ranges do not meet, and on a table that it cannot
read.

The table gives the largest movement of each arc class, the model of release
1.5 minus that of release 1.3, at SS and then FF, with the port where it
lies. The reference is each level's views of release 1.3 (commit
``052be53``), as the release runs of release 1.4 rebuilt them with the
SHA-256 of release 1.3's tables in the release notes, for example ``make
compare-liberty GRADE=fast LIBERTY_REFERENCE=<views of release 1.3>``. The
target prints the largest movement of each class for every port group and
writes it to ``compare_liberty_ss.txt`` and ``compare_liberty_ff.txt`` in the
level's report folder.

.. list-table:: Largest movement of the timing models in ps, SS and FF
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Arc class
     - Block, 1.5 against 1.3
     - Compact outline, 1.5 against 1.3
     - Grade, 1.5 against 1.3
     - ECO 2 against the block of 1.5
   * - Clock to output
     - -109.3, -89.6 (``scan_out[5]``)
     - -118.3 (``scan_out[6]``), +52.1 (``scan_out[4]``)
     - +105.1 (``ld_tready``), -47.6 (``scan_out[1]``)
     - +2.25 (``apb_prdata[12]``), +0.96 (``apb_prdata[12]``)
   * - Output transition
     - -354.9, -297.1 (``scan_out[5]``)
     - -188.3 (``scan_out[6]``), +302.6 (``scan_out[4]``)
     - +290.6 (``ld_tready``), -133.2 (``scan_out[1]``)
     - +0.09, +0.03 (``apb_pslverr``)
   * - Setup
     - -224.9, -110.2 (``apb_paddr[4]``)
     - -224.1 (``apb_paddr[4]``), -110.0 (``apb_paddr[3]``)
     - +225.1, +104.6 (``apb_pwdata[5]``)
     - +88.7 (``apb_paddr[8]``), +41.5 (``apb_paddr[9]``)
   * - Hold
     - -124.7, -55.9 (``scan_in[5]``)
     - -75.2, -33.5 (``apb_pwdata[5]``)
     - -98.8, -48.6 (``apb_paddr[10]``)
     - +115.1 (``apb_paddr[11]``), +52.0 (``apb_paddr[5]``)
   * - Minimum period
     - -91.1, -43.7 (``apb_clk``)
     - -33.0 (``apb_clk``), +24.1 (``core_clk``)
     - -20.5, -27.0 (``apb_clk``)
     - +8.4, +3.6 (``apb_clk``)
   * - Minimum pulse width
     - +18.8 (``apb_clk``), +14.5 (``core_clk``)
     - -8.9 (``apb_clk``), -4.6 (``core_clk``)
     - -10.2 (``core_clk``), +12.7 (``apb_clk``)
     - +0.00, +0.02 (``apb_clk``)
   * - Clock insertion
     - +12.4 (``apb_clk``), +6.4 (``core_clk``)
     - +26.5, +14.9 (``core_clk``)
     - +26.8, +12.5 (``core_clk``)
     - +0.01, +0.00 (``apb_clk``)

On the ECO level, the address decode of the ``REVISION`` field adds short
paths from ``apb_paddr`` to a read data register, so the hold constraints of
those inputs grow by up to 115 ps at SS and 52 ps at FF, and their setup
constraints by up to 89 ps. The block's own hold from these ports, with the
budget's minimum input delay of 0 ps, keeps 46.6 ps at FF (run record
Metal-only ECO 2). Every other arc of the ECO level moves by 8.4 ps or less.

The setup constraints of the APB inputs moved by up to 225 ps at points that
both models characterize, and every point of those tables moves by about as
much: ``apb_paddr[4]`` on the block needs 891.9 ps against 1,114.9 ps at
zero slews, and ``apb_pwdata[5]`` on the grade 232.0 ps against 7.4 ps. The
paths behind these pins changed, not the comparison, and the 4.5 ns budget
leaves the block 5.5 ns of the 10 ns period. The largest movements of the
outputs lie at the largest loads of the tables, 92 and 184 fF, where at
least one of the two models drives a transition beyond the pins' 320 ps
limit, so a top that keeps that limit sees less. The port buffers are held
after the clock tree in release 1.5, so they keep the size that placement
gave them: ``ld_tready`` on the grade is driven by a BUFx2 where release 1.3
had a BUFx6f, and its rising output transition at SS rose from 32 to 67 ps
at 11.5 fF and from 112 to 257 ps at 46 fF.

The ECO level of release 1.6 is compared with the block of release 1.5 by
``make compare-liberty ECO=eco2``, which reads the ECO's views in
``build/handoff-eco2`` against the block's in ``build/handoff``. Its largest
movement of each class goes into the last column.

Figures of the signed-off levels
--------------------------------

The figures in this section belong to the layouts that release 1.6 ships:
the three levels of release 1.5, commit ``a7d3c26``, whose whole sign-offs
(runs b5, c5 and f5) ended ``SIGNOFF PASS`` and whose release runs rebuilt
them byte for byte, and the ECO level, whose layout of commit ``569c6d7``
ended ``SIGNOFF PASS`` in its whole sign-off (run e2-s1). Each column names
its level, run and commit. The clock means, power, drop and throughput come from each run's sign-off report,
and the spread of the clock arrival from OpenROAD sessions on the router's
SPEF. Where a figure here and the sign-off report differ, the sign-off report
rules.

The tables are written by ``make integration-figures``, which reads a level's
layout in its ``build/flow*/final`` folder and the sign-off report that
``SIGNOFF_REPORT`` names (by default the report of the level's sign-off name
in ``build/signoff``), and fails if the report was made from another DEF.
Give ``LAYOUT_COMMIT`` and ``LAYOUT_RUN`` so that the column names the
layout, and ``OUTLINE``, ``GRADE`` or ``ECO`` for a level other than the
block, for example ``make integration-figures GRADE=fast LAYOUT_COMMIT=a7d3c26
LAYOUT_RUN=f5``. Each level keeps its figures in its own report folder
(``integration_figures.json`` and ``integration_figures.rpt``), and
``integration_tables.rst`` there holds one column for every level made so far.
The target fails if a column's layout has changed since its figures were
made. The ECO level's column comes from ``make integration-figures
ECO=eco2``, which read ``build/flow-eco2/final`` and its whole sign-off (run
e2-s1).

Clock arrival
~~~~~~~~~~~~~

Balance ``core_clk`` and ``apb_clk`` to the sign-off's mean arrival of the
level that you place, in functional mode. The port budgets count from these
means.

.. list-table:: Mean clock arrival by the sign-off in ps, mode func
   :header-rows: 1

   * - Clock
     - Block (run b5, ``a7d3c26``)
     - Compact outline (run c5, ``a7d3c26``)
     - Grade (run f5, ``a7d3c26``)
     - ECO 2 (run e2-s1, ``569c6d7``)
   * - ``core_clk`` at SS, TT and FF
     - 244.5, 176.3, 139.3
     - 243.6, 175.2, 137.8
     - 245.1, 178.3, 141.5
     - 244.5, 176.3, 139.3
   * - ``apb_clk`` at SS, TT and FF
     - 148.2, 104.7, 81.3
     - 145.2, 102.6, 79.7
     - 157.2, 110.9, 85.8
     - 148.2, 104.7, 81.3

The spread comes from one session per corner under the functional
constraints with their 5% OCV derates. A sink arrives at the midpoint of its
early and late arrival, and clock gates are not sinks. The sessions'
extraction differs from the sign-off's, so their means differ slightly (for
the block's ``core_clk`` flops at SS, 246.7 ps against the sign-off's
244.5 ps). The banks are listed apart, because each bank is clocked through
its own clock gate, which hangs on a tap of the tree chosen from the bank's
timing (Tile blender specification, Clock tree and routing). The macro holds
its inputs for 50 ps, so most banks arrive before the flops that drive them.
On the grade, banks 4 and 5 stay on their leaf and arrive about 35 ps after
the latest flop (run record Grade banks 4 and 5).

.. list-table:: Clock arrival at the sinks in ps, mode func: mean, earliest to latest
   :header-rows: 1

   * - Sinks
     - Block (run b5, ``a7d3c26``)
     - Compact outline (run c5, ``a7d3c26``)
     - Grade (run f5, ``a7d3c26``)
     - ECO 2 (run e2-s1, ``569c6d7``)
   * - ``core_clk`` flops at SS
     - 246.7, 217.0 to 260.1
     - 242.5, 231.2 to 278.7
     - 243.9, 231.2 to 257.1
     - 246.7, 217.0 to 260.1
   * - ``core_clk`` banks at SS
     - 213.6, 166.5 to 262.7
     - 178.0, 162.9 to 213.3
     - 217.3, 173.8 to 292.6
     - 213.6, 166.5 to 262.7
   * - ``apb_clk`` flops at SS
     - 148.9, 144.6 to 152.5
     - 145.6, 141.6 to 149.8
     - 158.0, 152.9 to 164.2
     - 148.9, 144.6 to 152.5
   * - ``core_clk`` flops at FF
     - 139.8, 120.4 to 150.1
     - 137.1, 128.8 to 159.8
     - 140.2, 130.6 to 150.0
     - 139.8, 120.4 to 150.1
   * - ``core_clk`` banks at FF
     - 122.7, 94.1 to 151.8
     - 99.1, 88.6 to 122.4
     - 126.1, 100.1 to 169.0
     - 122.7, 94.1 to 151.8
   * - ``apb_clk`` flops at FF
     - 81.6, 77.5 to 87.0
     - 79.8, 76.1 to 83.6
     - 86.2, 82.4 to 90.9
     - 81.6, 77.5 to 87.0
   * - ``core_clk`` flops, count
     - 9,404
     - 9,400
     - 9,404
     - 9,404
   * - ``apb_clk`` flops, count
     - 813
     - 813
     - 813
     - 813

.. list-table:: Clock arrival at each bank in ps, SS and FF
   :header-rows: 1

   * - Bank clock pin
     - Block (run b5, ``a7d3c26``)
     - Compact outline (run c5, ``a7d3c26``)
     - Grade (run f5, ``a7d3c26``)
     - ECO 2 (run e2-s1, ``569c6d7``)
   * - ``banks[0].memory.macro/clk``
     - 222.1, 128.3
     - 163.2, 89.1
     - 179.1, 105.0
     - 222.1, 128.3
   * - ``banks[1].memory.macro/clk``
     - 191.1, 111.0
     - 162.9, 88.7
     - 215.3, 126.5
     - 191.1, 111.0
   * - ``banks[2].memory.macro/clk``
     - 218.8, 125.8
     - 162.9, 88.6
     - 208.2, 120.6
     - 218.8, 125.8
   * - ``banks[3].memory.macro/clk``
     - 218.0, 124.8
     - 165.5, 91.1
     - 178.2, 104.0
     - 218.0, 124.8
   * - ``banks[4].memory.macro/clk``
     - 262.7, 151.8
     - 213.3, 122.4
     - 292.6, 169.0
     - 262.7, 151.8
   * - ``banks[5].memory.macro/clk``
     - 220.1, 126.6
     - 212.8, 122.1
     - 291.4, 168.2
     - 220.1, 126.6
   * - ``banks[6].memory.macro/clk``
     - 209.1, 119.3
     - 169.7, 93.8
     - 200.1, 115.6
     - 209.1, 119.3
   * - ``banks[7].memory.macro/clk``
     - 166.5, 94.1
     - 173.7, 97.2
     - 173.8, 100.1
     - 166.5, 94.1

Power and supply
~~~~~~~~~~~~~~~~

Each level's power is the sign-off's power check on the sustained workload
at TT (0.70 V), on the final netlist with its parasitics at the level's
period. Your grid must carry the current in the table into ``VDD`` and out
of ``VSS`` for each placed block, and four times that for the four blocks of
the die. The banks' power is the SRAM's typical-only Liberty view plus the
power that the limits add for a bank at full activity (3.0 mW, and 3.39 mW on
the grade at 833 ps), so both parts are estimates. Power at SS and FF was not
measured.

The requirements allow a static drop of 3% of the supply (21.0 mV) on each
rail. The sign-off solves the drop inside the block with ideal supplies at
the M9 pin shapes of each rail (21 on the seven straps of the block and the
grade, 18 on the compact outline's six), so whatever your grid drops above
those straps comes on top of it and must stay within what is left.

.. list-table:: Power on the sustained workload and static drop per rail at TT (estimates)
   :header-rows: 1

   * - Figure
     - Block (run b5, ``a7d3c26``)
     - Compact outline (run c5, ``a7d3c26``)
     - Grade (run f5, ``a7d3c26``)
     - ECO 2 (run e2-s1, ``569c6d7``)
   * - Power
     - 49.98 mW
     - 49.92 mW
     - 56.69 mW
     - 49.98 mW
   * - Banks, of which the typical-only view
     - 34.91 mW, 10.91 mW
     - 34.87 mW, 10.87 mW
     - 39.23 mW, 12.11 mW
     - 34.91 mW, 10.91 mW
   * - Current into ``VDD`` and out of ``VSS``
     - 71.4 mA
     - 71.3 mA
     - 81.0 mA
     - 71.4 mA
   * - ``VDD`` drop in the block
     - 6.37 mV (0.91%)
     - 8.57 mV (1.22%)
     - 7.16 mV (1.02%)
     - 6.37 mV (0.91%)
   * - ``VDD`` left for your grid
     - 14.63 mV (2.09%)
     - 12.43 mV (1.78%)
     - 13.84 mV (1.98%)
     - 14.63 mV (2.09%)
   * - ``VSS`` drop in the block
     - 6.95 mV (0.99%)
     - 10.50 mV (1.49%)
     - 7.82 mV (1.12%)
     - 6.95 mV (0.99%)
   * - ``VSS`` left for your grid
     - 14.05 mV (2.01%)
     - 10.54 mV (1.51%)
     - 13.18 mV (1.88%)
     - 14.05 mV (2.01%)
   * - Worst point in the block
     - ``banks[2].memory.macro``
     - ``banks[3].memory.macro``
     - ``banks[2].memory.macro``
     - ``banks[2].memory.macro``

Throughput
~~~~~~~~~~

The sustained workload is the bench's ``workload`` test on the RTL, run by
each level's sign-off at the level's period. The RTL is the same on every
level, so the count per cycle is too.

.. list-table:: Sustained workload of the sign-off bench
   :header-rows: 1

   * - Figure
     - Block (run b5, ``a7d3c26``)
     - Compact outline (run c5, ``a7d3c26``)
     - Grade (run f5, ``a7d3c26``)
     - ECO 2 (run e2-s1, ``569c6d7``)
   * - Pixel-targets per cycle
     - 3.642
     - 3.642
     - 3.642
     - 3.642
   * - Pixel-targets per ns
     - 3.870 at 0.941 ns
     - 3.870 at 0.941 ns
     - 4.372 at 0.833 ns
     - 3.870 at 0.941 ns
   * - Lanes busy
     - 91.06%
     - 91.06%
     - 91.06%
     - 91.06%

Pin positions
~~~~~~~~~~~~~

Every signal pin is a shape of 0.024 x 0.240 um at the die edge. The table
gives the centres of each group, measured along its edge from the south-west
corner of the 144.288 x 172.800 um die, so from the south for the west and
east edges and from the west for the others. The pins of a bus are in bit
order. The hand-off LEF (``build/handoff/rop_blender.lef``) holds every pin
shape. The grade's pins are the block's, and both equal release 1.3's.

.. list-table:: Pin groups of the block and the grade, layouts of a7d3c26 (runs b5 and f5)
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
modes and budgets, so everything above holds for it, but the die and the pin
positions below, and its own column under Figures of the signed-off levels.
You build its views with ``make handoff OUTLINE=compact`` into
``build/handoff-compact``, under the same file names, and sign it off as
``rop_blender_compact``. The figures are those of release 1.5's layout of
commit ``a7d3c26`` and its whole sign-off (run c5), which ended ``SIGNOFF
PASS``.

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

.. list-table:: Pin groups of the compact outline, layout of a7d3c26 (run c5)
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

The pins equal release 1.3's. ``make integration-figures OUTLINE=compact``
rebuilds its column and this table into ``build/reports-compact``.

Speed grade at 1.2 GHz
----------------------

Release 1.3 adds the block at 833 ps (1.2 GHz) at SS (specification, Speed
grade at 1.2 GHz). It drops into the block's place on the die: the outline,
the pins (their LEF shapes are checked equal to the block's), the layers, the
supply straps, the ports, resets, modes, drivers and loads are the block's,
and so are the outside budgets in picoseconds. You build its views with
``make handoff GRADE=fast`` into ``build/handoff-fast``, under the same file
names, and sign it off as ``rop_blender_fast``. Its figures are in its own
column under Figures of the signed-off levels, from release 1.5's layout of
commit ``a7d3c26`` and its whole sign-off (run f5), which ended ``SIGNOFF
PASS``.

What differs from the block:

- ``core_clk`` runs at 833 ps, so your side of each port path keeps its
  budget (380 ps west, 470 ps east), and the block's own share shrinks to
  425 ps and 335 ps. APB and the 5 ns scan shift are unchanged. In
  functional mode the scan ports of chains 0 to 6 keep 40% of the period
  (333.2 ps).
- The netlist is synthesized at 833 ps (43,104 cells against the block's
  42,841), so the Liberty models and the SPEF are the grade's own. Take the
  grade's SS and FF models, never the block's, for a top at 1.2 GHz.
- Power and drop follow the clock: the limits charge each bank 3.39 mW at
  full activity instead of 3.0 mW. Its leakage at SS is 1.422 mW (``make
  leakage-report GRADE=fast``), against the block's 1.260 mW.
- Banks 4 and 5 are clocked after the latest flop and carry 303 hold
  buffers on their inputs (run record Grade banks 4 and 5).

``make integration-figures GRADE=fast`` rebuilds its column into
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
