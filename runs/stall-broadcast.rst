Stall and broadcast timing
==========================

The specification (Stall) requires the paths from the stall register to the
skid buffer, the X1 and X2 register enables and the request pins of all eight
banks to meet timing with no timing exception. This record shows that they do
on the routed layout of commit ``d63205a`` (run ``run-l``, ``SIGNOFF PASS``),
in which the scan chains are ordered by clock net and a timing ECO follows
detailed routing. It adds the blend-state broadcast to the lanes, every
exception of both modes and the worst paths of the block. Every figure below
is from that layout.

How the figures were made
-------------------------

``make stall-report`` runs ``flow/reports/stall_broadcast.tcl`` in four
OpenROAD sessions, one for each corner and mode. Setup is timed at SS and
hold at FF, and each session holds the libraries of its own corner alone. A
session reads the DEF with the platform LEFs and the bank LEF, sources the
mode's constraints behind the tree with the clocks propagated, as the flow
does, and then reads the router's SPEF. The constraints' derates are in
force in every session, 5% OCV on cells and nets and 10% on the banks, and
each session prints them from the timer. For this record the sessions read
the default layout in ``build/flow/final``, whose DEF is the one that the
sign-off of run-l checked, and the record was written to
``build/reports/stall_broadcast.rpt``.

In shift mode the clock gates' falling arc carries a ``when`` condition on
``ENA`` and ``SE``. With ``scan_en`` held high, the timer dropped the rising
edge behind every gate, and the active-set registers had no setup path at
all. The shift sessions therefore read copies of the SEQ libraries without
that line, which the target writes into the report folder. The functional
sessions read the kit's files.

These sessions time the router's extraction, while the sign-off extracts its
own parasitics for each corner. Both find the same worst setup path,
``lanes[3].blend.b2_source_term[0]`` to ``lanes[3].blend.b3_result[3]``,
with +27.8 ps here against the sign-off's +31.8 ps. For hold the sessions
are the more optimistic. Their worst hold slack at FF is +10.0 ps, while
the sign-off finds +8.7 ps from ``lanes[3].blend.b3_result[26]`` to the scan
input of ``lanes[2].blend.b2_source_term[0]``, a path that is not among the
ten worst below. On two scan hops that both list, the sign-off gives +9.9 ps
and +9.5 ps against +10.0 ps here. The sign-off command's own figures rule.

Stall register
--------------

The stall register is ``scheduler.stall$_SDFF_PP0_``, an SDFHx1 found by its
RTL name. The flow's repair built two inverters below it, and an inverter
from synthesis adds a third level::

   buffer tree: 3 buffers and inverters, 3 levels deep, 16 loads
     rebuffer821 (INVx1_ASAP7_75t_L, from the flow's repair) drives 2 pins
       rebuffer822 (INVx2_ASAP7_75t_SL, from the flow's repair) drives 10 pins
         _46495_ (INVx1_ASAP7_75t_L, from synthesis) drives 5 pins
   setup paths from the stall reach 147 endpoints: operation_expander 110, fragment_port 5,
     read_crossbar 5, configuration 1, banks 8, scheduler 18
   worst setup slack from the stall 162.7 ps, at operation_expander.x1_last$_SDFF_PP0_/D

.. list-table:: Worst setup path from the stall, SS, functional mode
   :header-rows: 1

   * - Target
     - Endpoint
     - Cells
     - Slack (ps)
   * - Skid buffer
     - ``fragment_port.head_gate.u_icg/ENA``
     - 9
     - +247.8
   * - X1 beat enable
     - ``operation_expander.x1_beat_gate.u_icg/ENA``
     - 7
     - +296.0
   * - X1 group enable
     - ``operation_expander.x1_group_gate.u_icg/ENA``
     - 8
     - +303.3
   * - X2 enable
     - ``operation_expander.x2_gate.u_icg/ENA``
     - 3
     - +458.2
   * - Bank 0 to bank 3
     - ``banks[0..3].memory.macro/ce_in``
     - 5, 3, 3, 3
     - +584.2, +627.2, +627.2, +618.0
   * - Bank 4 to bank 7
     - ``banks[4..7].memory.macro/ce_in``
     - 4, 5, 4, 4
     - +550.4, +536.9, +546.9, +481.1

The stall reaches ``ce_in`` alone among the request pins. The timer finds no
path from it to ``we_in`` or ``addr_in`` of any bank, since those come from W
and the commands. None of the 147 path ends is bounded or unconstrained.

Blend-state broadcast
---------------------

The broadcast starts at the 496 active-set registers, the 32 registers of
the group's constant colour, the 256 source-colour registers of X1 and the
128 expanded source colours of X2. Their paths reach 1,564 endpoints.

.. list-table:: Worst setup slack of the broadcast paths in ps, SS, functional mode
   :header-rows: 1

   * - From, to
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - Active set, lane state in I
     - +480.6
     - +476.8
     - +483.7
     - +482.3
   * - Constant colour, lane registers in R
     - +188.3
     - +338.1
     - +341.3
     - +186.9
   * - X1 source colours, X2 lane source
     - +593.8
     - +598.1
     - +601.9
     - +594.1
   * - X2 lane source, I lane source
     - +715.4
     - +730.6
     - +725.1
     - +733.8

The active set reaches the constant-colour register with +695.3 ps. The
tightest broadcast is the constant colour into the source factor of lane 3.
Its 7 cells are five inverters, four of them from the flow's repair, and an
AO332 and an OR4 in front of the register. Lane 0 follows with +188.3 ps.

Timing exceptions
-----------------

Each session writes the constraints back from the timer and lists every
exception with the endpoints that it covers. A hold-only exception is
counted on the setup paths that it names.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Mode
     - Exception
     - Endpoints covered
   * - func
     - ``set_max_delay`` 941 ps and ``set_false_path -hold``, ``core_clk``
       to ``apb_clk``
     - 38, all in ``registers``
   * - func
     - The same, ``apb_clk`` to ``core_clk``
     - 756, all in ``configuration``
   * - func
     - The same, from ``core_rst_n`` and ``apb_rst_n``
     - 6, in the two reset synchronizers
   * - shift
     - ``set_max_delay`` 5,000 ps and ``set_false_path -hold`` between the
       clocks, in each direction
     - 38 and 756, as in func
   * - shift
     - The same, from the reset ports to the first flop of each reset
       synchronizer
     - 2

``scan_en`` and ``test_mode`` are held at 0 in func and at 1 in shift. None
of the 1,711 endpoints of the stall and broadcast paths is covered by an
exception in either mode, at either corner::

   set_max_delay -ignore_clock_latency -from [get_clocks {apb_clk}] -to [get_clocks {core_clk}] 940.9999
     covers 756 endpoints of max paths: configuration 756
     none of the 1711 stall and broadcast endpoints
   stall_broadcast: 6 exceptions cover 800 endpoints in mode func, none of them on a stall or broadcast path

Worst paths of the block
------------------------

The class of a path follows from the names of its start and end. What
limits it is read from the timer's report of the path.

.. list-table:: Ten worst setup paths, SS, functional mode
   :header-rows: 1
   :widths: 10 16 44 30

   * - Slack (ps)
     - Class
     - Path
     - Limit
   * - +27.8, +27.8
     - Lane arithmetic
     - ``lanes[3].blend.b2_source_term[0]`` to ``b3_result[3]``, and the
       same term of lane 1 to ``b3_result[0]``
     - Adder of 16 and 14 cells, one full adder up to 141.4 ps
   * - +28.7, +29.3, +31.0
     - Lane arithmetic
     - B2 source term bit 24 to B3 result bit 27 in lanes 1 and 2, and bit 8
       to bit 11 in lane 0
     - Adder of 17 cells, one full adder up to 139.1 ps
   * - +31.5 to +32.6
     - Lane arithmetic
     - Five more B2 source terms (bits 0, 8 and 16) to B3 results in lanes
       1, 2 and 3
     - Adder of 14 to 17 cells, one full adder up to 138.4 ps

All ten take 750.4 to 763.8 ps of data path, with at most 2.3 ps of wire,
and their capture clock arrives 45.7 to 49.5 ps ahead of launch.

.. list-table:: Ten worst hold paths, FF, both modes alike
   :header-rows: 1
   :widths: 10 16 44 30

   * - Slack (ps)
     - Class
     - Path
     - Limit
   * - +10.0
     - Scan
     - Three chain hops, for example ``registers.set1_constant[30]`` to
       ``registers.g_shadow_target[1].set0_target[8]/SI``, and one each in
       ``lanes[1].blend`` and ``tile_streams``
     - Bare wire from QN to SI, 31.9 to 36.9 ps, against 15.7 to 19.6 ps of
       clock skew
   * - +10.1
     - Port
     - ``frag_data`` bits 139, 168, 140 and 137 to the spare entry
     - Three cells from the port, 39.1 to 41.8 ps
   * - +10.1
     - Port
     - ``ld_tdata[97]`` to ``tile_streams.load_data[97]``, and
       ``apb_pwdata[7]`` to two shadow targets
     - Two cells from the port, 30.6 to 30.9 ps

Over the searched endpoints (up to 5,000 for each path group), the worst
setup slack of each class at SS in func is: lane arithmetic +27.8, issue
+61.8, crossbar +68.2, port +68.3, streams +109.3, reset +120.6, bank request
+121.1, clock gate enable +124.3, counter +129.9, configuration +139.0, bank
read +141.4, skid buffer +148.5, scan +256.2, other +345.8, synchronizer
+460.7 and clock crossing +682.1 ps (bounded by the exceptions above). In
shift mode the worst setup path is ``core_rst_n`` to ``frag_ready`` with
+520.8 ps, where the sign-off gives +528.0 ps. At FF the worst hold slack of
each class is: scan +10.0, port +10.1, lane arithmetic +10.2, configuration
+10.4, crossbar +10.6, issue +14.1, synchronizer +14.2 and bank request +14.7
ps. The worst hold slack from the stall is +16.1 ps.

Checks and what was not checked
-------------------------------

The script stops with ``FAIL`` when a register or pin that it looks for is
missing, when a stall or broadcast path is unconstrained, bounded or absent,
when an exception reaches one of their endpoints, and when a section would be
empty. Two bad inputs were run, both on the earlier layout of commit
``54e0f94`` (run ``run-f``). A copy of the functional constraints with
``set_max_delay 2000`` from the stall to ``banks[7].memory.macro/ce_in``
ended with ``FAIL, a stall or broadcast path to banks[7].memory.macro/ce_in
is bounded or unconstrained``. A copy of the DEF with the stall register
renamed ended with ``FAIL, no cell matches scheduler.stall*``.

Not checked here:

- The hold of each stall and broadcast target is not listed. Only their
  endpoints were checked against the exceptions at FF.
- Paths through the banks rest on the SRAM's typical-only view, derated by
  10%, and are estimates.
- The classes come from instance names, so a renamed module falls into
  ``other``.

Release 1.1
-----------

Release 1.1 puts a clock gate in front of each bank, whose enable is the
bank's request, so the stall now reaches eight more endpoints. The same
``make stall-report`` on the final layout of commit ``c37487a`` (run
``run-q``, ``SIGNOFF PASS``) gives the figures below. The stall register still
drives a tree of three inverters and buffers, 3 levels deep, with 16 loads.
Its setup paths reach 155 endpoints, 16 of them at the banks (eight gate
enables and eight ``ce_in`` pins), and the stall reaches no ``we_in`` or
``addr_in`` pin. The worst setup slack from the stall is +156.6 ps at
``operation_expander.x1_last``, and its worst hold slack +20.1 ps.

.. list-table:: Setup slack from the stall at SS, functional mode, layout of c37487a (run-q)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Gate enable, ps
     - ``ce_in``, ps
     - Cells
   * - Skid buffer
     - +282.7
     -
     - 6
   * - X1 beat and group enables
     - +293.1, +374.7
     -
     - 5, 5
   * - X2 enable
     - +437.4
     -
     - 2
   * - Banks 0 and 1
     - +415.1, +406.1
     - +480.3, +464.3
     - 4 to 5
   * - Banks 2 and 3
     - +316.3, +321.8
     - +385.1, +319.6
     - 4 to 6
   * - Banks 4 and 5
     - +221.8, +200.0
     - +301.5, +282.3
     - 6
   * - Banks 6 and 7
     - +222.7, +214.1
     - +305.5, +297.1
     - 5

The gate enables have less slack than the ``ce_in`` pins behind them,
because the gate's latch closes at the rising edge, when the macro samples
its request (design review row 21). The six exceptions of each mode still
cover 800 endpoints in func and 796 in shift, and none lies on a stall or
broadcast path. The broadcast registers reach 1,564 endpoints, and their
worst setup slack at SS is +151.7 ps, from ``read_crossbar.group_constant``
to ``lanes[1].blend.r_source_factor``.

Release 1.3
-----------

Release 1.2 moved the bank clock gates onto taps chosen from the timing, and
release 1.3 hangs the clock gates of each data path on one tree net and adds
the 833 ps grade, so the record was made again on every layout that release
1.3 ships: the block and the compact outline at 941 ps (runs b7 and c7) and
the grade at 833 ps (run fast-f2), all from the flow of commit ``73fa7c6``.
``make stall-report``, ``make stall-report OUTLINE=compact`` and ``make
stall-report GRADE=fast`` each ran the four sessions on their layout. The stall
register is still ``scheduler.stall``, with 15 or 16 loads below a tree of two
to four inverters and buffers. Its setup paths reach 155 endpoints, 16 of
them at the banks (eight gate enables and eight ``ce_in`` pins), and no
``we_in`` or ``addr_in`` pin.

.. list-table:: Setup slack from the stall at SS in ps, functional mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Block (b7)
     - Compact (c7)
     - Grade (fast-f2)
   * - Worst from the stall
     - +107.6
     - +85.9
     - +164.6
   * - Skid buffer
     - +269.1
     - +265.3
     - +180.8
   * - X1 beat and group enables
     - +279.6, +371.7
     - +241.2, +335.8
     - +251.4, +274.8
   * - X2 enable
     - +444.1
     - +474.1
     - +352.4
   * - Bank gate enables
     - +271.9 to +412.4
     - +196.2 to +429.9
     - +316.7 to +413.5
   * - Bank ``ce_in``
     - +332.6 to +460.3
     - +254.9 to +481.6
     - +379.3 to +476.9
   * - Worst hold from the stall at FF
     - +19.0
     - +17.7
     - +16.5
   * - Blend-state broadcast, worst setup
     - +191.3
     - +249.0
     - +142.8

The worst from the stall is X1's last flag on every layout. On each, the six
exceptions of each mode cover 800 endpoints in func and 796 in shift, and
none of the 1,719 stall and broadcast endpoints. The worst setup slack by
class, from the same sessions on the router's extraction:

.. list-table:: Worst setup slack by class at SS in ps, functional mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Block (b7)
     - Compact (c7)
     - Grade (fast-f2)
   * - Lane arithmetic
     - +21.8
     - +23.8
     - +14.2
   * - Issue
     - +51.9
     - +30.6
     - +17.0
   * - Port
     - +47.5
     - +49.7
     - +19.7
   * - Configuration
     - +20.6
     - +40.4
     - +150.6
   * - Counter
     - +68.3
     - +20.5
     - +83.9
   * - Bank request
     - +88.5
     - +74.9
     - +76.1
   * - Bank gate enable
     - +78.9
     - +93.3
     - +112.9
   * - Crossbar
     - +92.2
     - +62.0
     - +107.2
   * - Reset
     - +84.8
     - +133.9
     - +84.6
   * - Streams
     - +118.2
     - +111.4
     - +105.5
   * - Clock gate enable
     - +103.2
     - +137.0
     - +109.5

These sessions read the router's SPEF, and the sign-off extracts its own
parasitics: its worst setup slack is +26.6 ps on the block (b7), +25.5 ps on the
compact outline (c7) and +18.8 ps on the grade (fast-f2).

Release 1.4
-----------

Functional ECO 1 adds cells at the factor registers of stage R and reroutes
the nets around them, so the record was made again on its layout (run
eco1-w1) with ``make stall-report ECO=eco1``. The stall register, its tree
and its 155 endpoints are the block's, and so are the six exceptions of each
mode, which cover 800 endpoints in func and 796 in shift and none of the
1,719 stall and broadcast endpoints.

.. list-table:: Stall and broadcast at SS and FF in ps, block (b7) and ECO (eco1-w1)
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Block (b7)
     - ECO 1 (eco1-w1)
   * - Worst from the stall, setup
     - +107.6
     - +107.7
   * - Bank gate enables, setup
     - +271.9 to +412.4
     - +271.9 to +412.4
   * - Bank ``ce_in``, setup
     - +332.6 to +460.3
     - +332.6 to +460.3
   * - Worst hold from the stall at FF
     - +19.0
     - +19.0
   * - Blend-state broadcast, worst setup
     - +191.3
     - +128.8, constant colour to lane 1's ``r_source_factor[1]``

The broadcast's worst path now ends at a factor register, which the edit's
AO221 delays by one gate. Over all classes the lane arithmetic is the worst,
+2.2 ps at lane 2's ``r_source_factor[2]`` on the router's SPEF (block
+21.8 ps), and every other class reads as on the block to within 0.2 ps. The
sign-off's own extraction gives the ECO +12.8 ps.

Release 1.7
-----------

Revision C builds every level again, so the record was made again on the
three layouts that release 1.7 ships (runs rc3-b, rc3-c and rc3-f, commit
``a5dddbc``) with ``make stall-report``, ``make stall-report
OUTLINE=compact`` and ``make stall-report GRADE=fast``. The stall register
is still ``scheduler.stall``. Its setup paths reach 155 endpoints, 16 of them
at the banks, and no ``we_in`` or ``addr_in`` pin. On every layout the six
exceptions of each mode cover 800 endpoints in func and 796 in shift, and
none of the 1,719 stall and broadcast endpoints.

.. list-table:: Stall and broadcast in ps, setup at SS and hold at FF, functional mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Block (rc3-b)
     - Compact (rc3-c)
     - Grade (rc3-f)
   * - Worst from the stall (X1's last flag)
     - +103.5
     - +121.9
     - +152.0
   * - Skid buffer
     - +162.5
     - +268.2
     - +211.5
   * - X1 beat and group enables
     - +235.9, +231.5
     - +314.7, +326.5
     - +246.3, +244.0
   * - X2 enable
     - +581.0
     - +518.2
     - +395.8
   * - Bank gate enables
     - +372.5 to +605.4
     - +336.2 to +455.3
     - +257.5 to +373.2
   * - Bank ``ce_in``
     - +432.2 to +660.3
     - +396.9 to +512.0
     - +321.5 to +428.5
   * - Worst hold from the stall at FF
     - +20.1
     - +37.3
     - +28.4
   * - Blend-state broadcast, worst setup
     - +214.0
     - +205.1
     - +149.6

The sessions read the router's SPEF, which in revision C is the calibrated
extraction, and the sign-off's own worst setup slack is +32.3 ps on the
block, +45.6 ps on the compact outline and +18.0 ps on the grade (runs
rec-b, rec-c and rec-f).
