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
- After a reset of either domain, commit every group again. After a core
  reset, also load or clear the tile before blending into it.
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
on the revision C layout of commit ``a5dddbc`` (run ``rec-b``, ``make
reference-pins``), with the functional mode's figures (shift mode's are the
same).

.. list-table:: Reference registers and their clock arrival in ps, layout of a5dddbc (revision C, run rec-b)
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
     - 241.7
     - 236.2
     - 242.0
     - -5.8
     - ``write_crossbar.words[3].history_entries[3].entry_data[0]``,
       ``lanes[0].blend.r_source_factor[5]``
   * - ``core_clk``
     - FF
     - 135.7
     - 132.0
     - 135.8
     - -3.8
     - ``write_crossbar.words[3].history_entries[3].entry_data[0]``,
       ``write_crossbar.words[6].history_entries[2].entry_data[34]``
   * - ``apb_clk``
     - SS
     - 143.6
     - 141.8
     - 143.9
     - -2.0
     - ``registers.g_shadow_target[1].set1_target[0]``,
       ``registers.g_shadow_target[5].clear_color[8]``
   * - ``apb_clk``
     - FF
     - 78.9
     - 77.6
     - 78.8
     - -1.2
     - ``registers.g_shadow_target[1].set1_target[0]``,
       ``registers.g_shadow_target[3].set0_target[5]``

Against the sign-off's register of the same corner, the hand-off file counts
the ``core_clk`` budgets from an arrival 5.8 ps earlier at SS and 3.8 ps
earlier at FF, and the ``apb_clk`` budgets from one 2.0 ps earlier at SS and
1.2 ps earlier at FF. When you time the block with the hand-off file, the
inputs therefore show that much more setup slack and less hold slack than
at sign-off, and the outputs the reverse. Release 1.5 (run b5) counted the
``core_clk`` budgets from an arrival 4.4 ps earlier at SS and 2.9 ps earlier
at FF, release 1.3 (run b7) from one 6.2 ps earlier at SS and 2.4 ps earlier
at FF, release 1.2 (run b6) from one 2.3 ps earlier at SS and 2.2 ps earlier
at FF, release 1.1 (run-q) from one 5.8 ps later at SS and 2.8 ps later at
FF, and release 1.0 (run-m) from one 3.9 ps earlier at SS and 2.5 ps earlier
at FF. The grade's and the compact outline's registers were not compared. Use the hand-off file to time the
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
your top again when you move to release 1.5.

Release 1.7 (revision C) builds every level again from one RTL that carries
ECO 2's load error rule, with ``REVISION`` = 2 in the ID register (Tile
blender specification, Revision C: ECO 2 in the base, and hold recovery at
its cause). The LEF of every level is release 1.5's byte for byte, so the
pins, layers and budgets stay, but the netlists, layouts and timing models
are new. Each output buffer now has one cell on every level, and the outputs
drive faster (Timing models against release 1.5 below). Time your top again
with revision C's views. The figures under Figures of the signed-off levels
belong to revision C's layouts, and so do the reference registers above.

The port budgets of every level count from a reference register whose mid
clock arrival is nearest the mean, and registers within 0.01 ps of the mean
differ by about 1.3 ps in their early arrival (run record Functional ECO 1,
Port hold pads, traced in release 1.5). A metal-only fix can therefore move
the launch of every ``core_clk`` input by about 1.3 ps with no physical
change. The spare cells carry no hold buffers for that, so judge the ports of
such a fix against the base's reference register.

Hold buffers by class, stage R and B1 slack against release 1.3, and the
spare cells of each level are in the run records Revision B closure and
Spare cells, and revision C's hold buffers and margins in the run record
Revision C closure.

Timing models against release 1.5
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

The table gives the largest movement of each arc class, the model of
revision C minus that of release 1.5, at SS and then FF, with the port where
it lies. The reference is each level's views of release 1.5 (commit
``3afbfa9``), rebuilt with the SHA-256 of release 1.5's tables in the release
notes, for example ``make compare-liberty GRADE=fast LIBERTY_REFERENCE=<views
of release 1.5>``. The target prints the largest movement of each class for
every port group and writes it to ``compare_liberty_ss.txt`` and
``compare_liberty_ff.txt`` in the level's report folder. Release 1.6's ECO 2
level is release 1.6's own, and its comparison with release 1.5's block
stands in release 1.6's notes.

.. list-table:: Largest movement of the timing models in ps, SS and FF, revision C against release 1.5
   :header-rows: 1
   :widths: 16 28 28 28

   * - Arc class
     - Block
     - Compact outline
     - Grade
   * - Clock to output
     - -176.7, -68.5 (``ld_tready``)
     - -205.1 (``ld_tready``), -91.9 (``scan_out[1]``)
     - -154.6 (``ld_tready``), -109.6 (``scan_out[0]``)
   * - Output transition
     - -376.9, -142.8 (``ld_tready``)
     - -366.2 (``ld_tready``), -216.9 (``scan_out[5]``)
     - -426.1, -426.0 (``scan_out[0]``)
   * - Setup
     - -111.5, -58.3 (``apb_pwdata[3]``)
     - +192.0, +77.7 (``apb_pwdata[13]``)
     - -236.8, -98.9 (``apb_pwdata[5]``)
   * - Hold
     - -69.6, -30.0 (``frag_valid``)
     - +88.7, +48.0 (``scan_in[6]``)
     - -61.6 (``scan_in[0]``), -25.6 (``apb_pwrite``)
   * - Minimum period
     - -8.6, -6.8 (``core_clk``)
     - -100.2, -48.0 (``apb_clk``)
     - -92.7, -31.6 (``apb_clk``)
   * - Minimum pulse width
     - -34.0 (``apb_clk``), -13.3 (``core_clk``)
     - -17.4, -6.2 (``apb_clk``)
     - -12.1, -12.6 (``apb_clk``)
   * - Clock insertion
     - +23.0, +11.2 (``core_clk``)
     - -21.1, -12.8 (``core_clk``)
     - -21.9, -12.7 (``core_clk``)

Every output buffer now takes the cell of the specification's table on every
level (Revision C, Port buffers), so the outputs drive faster than in release
1.5, most at the largest loads of the tables (92 and 184 fF), where at least
one of the two models drives beyond the pins' 320 ps limit. ``ld_tready`` is
driven by a BUFx6f in SLVT on every level. The setup constraints of the APB
inputs move by up to 237 ps, because placement and repair built the paths
behind them anew, and the 4.5 ns budget leaves the block 5.5 ns of the 10 ns
period. The scan inputs move with the new chain order and their port buffers.
The hold constraints of ``scan_in[6]`` on the compact outline grow by up to
89 ps at SS, and the block's own hold from those pins is met in shift mode.

Figures of the signed-off levels
--------------------------------

The figures in this section belong to the layouts that release 1.7 ships,
the three levels of revision C, commit ``a5dddbc``, whose whole sign-offs
(runs rec-b, rec-c and rec-f) ended ``SIGNOFF PASS`` and whose release runs
rebuilt them byte for byte. Each column names its level, run and commit.
The clock means, power, drop and throughput come from each run's sign-off
report, and the spread of the clock arrival from OpenROAD sessions on the
router's SPEF. Where a figure here and the sign-off report differ, the
sign-off report rules. Release 1.6's figures of its ECO 2 level stand in
release 1.6's notes.

The tables are written by ``make integration-figures``, which reads a level's
layout in its ``build/flow*/final`` folder and the sign-off report that
``SIGNOFF_REPORT`` names (by default the report of the level's sign-off name
in ``build/signoff``), and fails if the report was made from another DEF.
Give ``LAYOUT_COMMIT`` and ``LAYOUT_RUN`` so that the column names the
layout, and ``OUTLINE``, ``GRADE`` or ``ECO`` for a level other than the
block, for example ``make integration-figures GRADE=fast LAYOUT_COMMIT=a5dddbc
LAYOUT_RUN=rec-f``. Each level keeps its figures in its own report folder
(``integration_figures.json`` and ``integration_figures.rpt``), and
``integration_tables.rst`` there holds one column for every level made so far.
The target fails if a column's layout has changed since its figures were
made.

Clock arrival
~~~~~~~~~~~~~

Balance ``core_clk`` and ``apb_clk`` to the sign-off's mean arrival of the
level that you place, in functional mode. The port budgets count from these
means.

.. list-table:: Mean clock arrival by the sign-off in ps, mode func
   :header-rows: 1

   * - Clock
     - Block (run rec-b, ``a5dddbc``)
     - Compact outline (run rec-c, ``a5dddbc``)
     - Grade (run rec-f, ``a5dddbc``)
   * - ``core_clk`` at SS, TT and FF
     - 243.8, 174.8, 137.0
     - 232.6, 166.9, 130.9
     - 242.8, 176.7, 140.1
   * - ``apb_clk`` at SS, TT and FF
     - 143.7, 101.7, 79.0
     - 145.9, 103.0, 79.8
     - 146.7, 103.5, 80.4

The spread comes from one session per corner under the functional
constraints with their 5% OCV derates. A sink arrives at the midpoint of its
early and late arrival, and clock gates are not sinks. The sessions'
extraction differs from the sign-off's, so their means differ slightly (for
the compact outline's ``core_clk`` flops at SS, 229.1 ps against the
sign-off's 232.6 ps). The banks are listed apart, because each bank is clocked through
its own clock gate, which hangs on a tap of the tree chosen from the bank's
timing (Tile blender specification, Clock tree and routing). The macro holds
its inputs for 50 ps, so every bank arrives before most of the flops that
drive it. On the grade, banks 4 and 5 now hang three taps up the tree and
arrive about 63 ps before its latest flop (run record Revision C closure).

.. list-table:: Clock arrival at the sinks in ps, mode func: mean, earliest to latest
   :header-rows: 1

   * - Sinks
     - Block (run rec-b, ``a5dddbc``)
     - Compact outline (run rec-c, ``a5dddbc``)
     - Grade (run rec-f, ``a5dddbc``)
   * - ``core_clk`` flops at SS
     - 241.7, 220.4 to 283.4
     - 229.1, 207.5 to 259.8
     - 241.2, 231.3 to 269.9
   * - ``core_clk`` banks at SS
     - 207.4, 178.7 to 237.1
     - 193.7, 176.9 to 212.2
     - 191.6, 174.6 to 213.1
   * - ``apb_clk`` flops at SS
     - 143.6, 139.9 to 148.7
     - 145.5, 140.7 to 148.0
     - 146.9, 143.7 to 150.1
   * - ``core_clk`` flops at FF
     - 135.7, 123.2 to 160.8
     - 128.8, 116.8 to 147.6
     - 139.0, 130.3 to 155.1
   * - ``core_clk`` banks at FF
     - 116.0, 99.9 to 132.8
     - 109.6, 98.4 to 121.0
     - 110.2, 100.5 to 122.3
   * - ``apb_clk`` flops at FF
     - 78.9, 75.1 to 83.4
     - 79.6, 75.9 to 85.2
     - 80.5, 77.7 to 85.6
   * - ``core_clk`` flops, count
     - 9,404
     - 9,400
     - 9,404
   * - ``apb_clk`` flops, count
     - 813
     - 813
     - 813

.. list-table:: Clock arrival at each bank in ps, SS and FF
   :header-rows: 1

   * - Bank clock pin
     - Block (run rec-b, ``a5dddbc``)
     - Compact outline (run rec-c, ``a5dddbc``)
     - Grade (run rec-f, ``a5dddbc``)
   * - ``banks[0].memory.macro/clk``
     - 237.1, 132.8
     - 194.2, 111.6
     - 197.4, 114.0
   * - ``banks[1].memory.macro/clk``
     - 206.9, 117.1
     - 190.2, 108.4
     - 176.0, 101.8
   * - ``banks[2].memory.macro/clk``
     - 205.7, 115.7
     - 204.2, 115.1
     - 182.3, 106.7
   * - ``banks[3].memory.macro/clk``
     - 178.7, 99.9
     - 183.0, 102.7
     - 175.9, 101.7
   * - ``banks[4].memory.macro/clk``
     - 226.6, 127.2
     - 212.2, 121.0
     - 206.8, 117.0
   * - ``banks[5].memory.macro/clk``
     - 196.7, 109.5
     - 186.1, 105.5
     - 206.9, 117.3
   * - ``banks[6].memory.macro/clk``
     - 216.2, 119.7
     - 203.1, 113.8
     - 213.1, 122.3
   * - ``banks[7].memory.macro/clk``
     - 191.3, 106.4
     - 176.9, 98.4
     - 174.6, 100.5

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
     - Block (run rec-b, ``a5dddbc``)
     - Compact outline (run rec-c, ``a5dddbc``)
     - Grade (run rec-f, ``a5dddbc``)
   * - Power
     - 50.01 mW
     - 49.83 mW
     - 56.55 mW
   * - Banks, of which the typical-only view
     - 34.91 mW, 10.91 mW
     - 34.90 mW, 10.90 mW
     - 39.31 mW, 12.19 mW
   * - Current into ``VDD`` and out of ``VSS``
     - 71.4 mA
     - 71.2 mA
     - 80.8 mA
   * - ``VDD`` drop in the block
     - 6.39 mV (0.91%)
     - 8.60 mV (1.23%)
     - 7.19 mV (1.03%)
   * - ``VDD`` left for your grid
     - 14.61 mV (2.09%)
     - 12.39 mV (1.77%)
     - 13.81 mV (1.97%)
   * - ``VSS`` drop in the block
     - 6.97 mV (1.00%)
     - 10.50 mV (1.50%)
     - 7.85 mV (1.12%)
   * - ``VSS`` left for your grid
     - 14.03 mV (2.00%)
     - 10.50 mV (1.50%)
     - 13.15 mV (1.88%)
   * - Worst point in the block
     - ``banks[2].memory.macro``
     - ``banks[3].memory.macro``
     - ``banks[2].memory.macro``

Throughput
~~~~~~~~~~

The sustained workload is the bench's ``workload`` test on the RTL, run by
each level's sign-off at the level's period. It loads each of eight tiles,
sends four layers of all 128 quads in raster order with no gaps, and flushes
every target. Of the BLEND beats, 60, 15, 15 and 10% have rates 2x2, 2x1, 1x2
and 1x1, 80% cover their footprint fully, 75% select all eight targets and
the rest four, and each uses either state set (source-over on set 0, additive
on set 1). Lanes busy is the operations divided by ``LANES`` times the cycles
from each tile's first BLEND to its last blend write, summed over the tiles,
and pixel-targets per cycle is the same ratio without ``LANES``. The RTL is
the same on every level, so the count per cycle is too.

.. list-table:: Sustained workload of the sign-off bench
   :header-rows: 1

   * - Figure
     - Block (run rec-b, ``a5dddbc``)
     - Compact outline (run rec-c, ``a5dddbc``)
     - Grade (run rec-f, ``a5dddbc``)
   * - Pixel-targets per cycle
     - 3.642
     - 3.642
     - 3.642
   * - Pixel-targets per ns
     - 3.870 at 0.941 ns
     - 3.870 at 0.941 ns
     - 4.372 at 0.833 ns
   * - Lanes busy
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

The LEF of each level of revision C is byte for byte release 1.5's, so the
pin tables below, taken from release 1.5's layouts, hold for revision C.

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
``rop_blender_compact``. The figures are those of revision C's layout of
commit ``a5dddbc`` and its whole sign-off (run rec-c), which ended
``SIGNOFF PASS``.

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
column under Figures of the signed-off levels, from revision C's layout of
commit ``a5dddbc`` and its whole sign-off (run rec-f), which ended
``SIGNOFF PASS``.

What differs from the block:

- ``core_clk`` runs at 833 ps, so your side of each port path keeps its
  budget (380 ps west, 470 ps east), and the block's own share shrinks to
  425 ps and 335 ps. APB and the 5 ns scan shift are unchanged. In
  functional mode the scan ports of chains 0 to 6 keep 40% of the period
  (333.2 ps).
- The netlist is synthesized at 833 ps (43,043 cells against the block's
  42,855), so the Liberty models and the SPEF are the grade's own. Take the
  grade's SS and FF models, never the block's, for a top at 1.2 GHz.
- Power and drop follow the clock: the limits charge each bank 3.39 mW at
  full activity instead of 3.0 mW. Its leakage at SS is 1.443 mW (``make
  leakage-report GRADE=fast``), against the block's 1.261 mW.
- Banks 4 and 5 hang three taps up the tree, like most of the others, and
  the grade carries one bank hold buffer in all (run record Revision C closure).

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
