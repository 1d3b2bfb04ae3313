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

``make`` builds the views that you integrate: the GDS, the LEF abstract, the
Liberty timing models at the slow and fast corners, the final netlist, the
SPEF and the SDC of each mode. Figures that rest on the SRAM macro are
estimates, because its Liberty view is typical only and is derated by 10% at
the corners.
