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
tree to the block's mean arrival, which the sign-off report states.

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
reset ports control the internal resets directly during test. Chain order and
length are in the scan report of the flow. The SDFH scan flops invert, so a
pattern shifted through a chain comes out inverted once per flop.

Hand-off views
--------------

``make handoff`` builds the views that you integrate into ``build/handoff``
from the routed and streamed block, and then checks them. A view is rebuilt
only when the content of its inputs changes. To build one view alone, use
``make handoff-lef``, ``handoff-lib-ss``, ``handoff-lib-ff``,
``handoff-netlist``, ``handoff-spef``, ``handoff-gds`` or ``handoff-sdc``.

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
     - Port budgets count from the register nearest the mean clock arrival,
       which the file names as the reference pin. Times are in ps and loads
       in fF.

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
   * - Models
     - Each file is read by OpenROAD in a fresh session. Its pins equal the
       netlist's ports, ``core_clk`` and ``apb_clk`` are clock pins, and
       ``frag_ready`` has a rising-edge arc from ``core_clk``. Every
       clock-to-output delay of ``frag_ready`` at SS, from the smallest to
       the largest, is larger than the one at FF.
   * - Constraints
     - Each mode's file holds the clock periods of its mode and sources no
       other file.
   * - Copies
     - The SPEF describes ``rop_blender`` and the GDS starts with a stream
       header.
