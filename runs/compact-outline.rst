Compact outline
===============

Release 1.2 adds the block on a second, smaller outline: a die of
130.896 x 157.680 um (20,640 um2) around a core that the synthesized netlist
fills to 65.2%, against 144.288 x 172.800 um (24,933 um2) and 53.7% for the
block (specification, Compact outline). The netlist, constraints and flow
scripts are the block's, and ``OUTLINE=compact`` selects the outline.

First layout
------------

The first compact layout (run c1) took the release-1.1 flow unchanged, at
the block's placement density of 0.55 raised to 0.65, since 0.55 lies below
what the cells need on the smaller core. It routed at the first try: global
routing ended with no edge over capacity, and a partial sign-off
(slack, electrical, clocks, power and IR) passed every check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, sign-off
     - Block, release 1.1 (run-q)
     - Compact, first layout (run c1)
   * - Setup at SS, func
     - +30.3 ps
     - +25.2 ps
   * - Hold at FF
     - +9.7 ps
     - +9.1 ps
   * - Power at TT, workload (estimate)
     - 49.46 mW
     - 49.52 mW
   * - IR drop (estimate)
     - 0.99%
     - 1.58%
   * - Hold buffers
     - 1,463
     - 929

Ideas judged at global route
----------------------------

Each idea was tried from the floorplan to global route in a folder of its own
and judged by the edges over capacity, the tightest gcell, the wire length and
the setup slack that the routing readiness gate prints. The runs marked with
the bank clock buffer already carry the tap choice of the run record Bank
clock taps.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Run
     - Change
     - Edges over
     - Tightest
     - Wire length (um)
     - Setup at GR
   * - c1
     - release-1.1 flow, density 0.65
     - 0
     - 109%
     - 497,707
     - +13.1 ps
   * - gr-x1
     - each crossbar slice in a region at its own bank's channel
     - 28
     - 108%
     - 612,161
     - not printed
   * - gr-x2
     - the slices of each bank row in a strip along that row
     - 1
     - 106%
     - 586,267
     - not printed
   * - gr-x3
     - density 0.60
     - 3
     - 110%
     - 509,729
     - not printed
   * - gr-x4
     - density 0.70
     - 0
     - 107%
     - 491,198
     - +22.1 ps
   * - gr-x6
     - density 0.75, bank gates placed at their taps
     - 2
     - 114%
     - 480,500
     - not printed
   * - gr-x7
     - density 0.70, bank clock buffer
     - 0
     - 107%
     - 491,548
     - +7.5 ps

The slices of the write crossbar (the W word and write history of each bank,
with the logic that feeds them alone, about 1,220 cells and 201 um2 each)
were held in regions first at each bank's own channel (gr-x1), then in one
strip along each bank row (gr-x2). The router's placer closes a region to all
other cells, so the lanes moved out of the west half, and the lane results
then had to reach both ends of the band. The wires grew by 23% and 18%, and
global routing overflowed at the east channel mouth both times. The slices
stay with the placer, which puts all eight east of the centre, next to the
east channels and the streams.

Placement density decided the routing. At 0.60 the wires grew by 4% against
0.70 and three edges overflowed at the east channel mouth (x 103 um). At 0.75
the tightest gcell there reached 114% and two edges overflowed. At 0.70 the
wires were the shortest without overflow, so the compact outline places at
0.70.

Routing adjustments were not changed. In the run at 0.65 that overflowed
after the tap change, the two edges over capacity were on M3 and M5 at x
106 um, with both layers at 22% to 29% use over the die, and the density
change alone removed them.

Supply straps
-------------

The block's M5 straps start 1.8 um from the core edge. On the compact outline
the east banks move with the core's east edge, and a VDD strap then lay
0.028 um inside the ends of the supply pins of banks 3 and 7, where a via
does not fit. The grid script now finds the pin ends by query and takes the
offset nearest 1.8 um that keeps every M5 strap 0.5 um away: 1.8 um on the
block's outline (0.540 um clear, a floorplan byte for byte as before) and
1.128 um on the compact outline (0.524 um clear).

Result
------

The first whole sign-off of the compact outline (run c5, commit
``9d4a936``) failed two checks. Ten pins of the scan enable tree were up to
3 ps over the 320 ps slew limit at SS: a repair had rebuilt one group of the
tree with INVx1 cells, and the router's timer gives no slew to nets that case
analysis holds constant. The groups of the tree are now held from repair, and
the leakage ECO no longer moves a cell whose output is untimed. The record
check failed because the compact outline had no recorded figures yet.

Both outlines were then signed off whole with ``--record`` on the layouts of
commit ``25dddef`` (runs c6 and b6), each ``SIGNOFF PASS`` with 28 checks, and
every own check passed (``make own-checks``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Block, release 1.1 (run-q)
     - Block, ``25dddef`` (b6)
     - Compact, ``25dddef`` (c6)
   * - Die
     - 24,933 um2
     - 24,933 um2
     - 20,640 um2 (limit 20,750)
   * - Core, utilization at synthesis and routed
     - 23,582 um2, 53.7%, 56.5%
     - 23,582 um2, 53.7%, 56.4%
     - 19,412 um2, 65.2%, 68.4%
   * - Setup at SS, func and shift
     - +30.3 ps, +534.0 ps
     - +26.2 ps, +488.5 ps
     - +28.7 ps, +547.8 ps
   * - Hold at FF, both modes
     - +9.7 ps
     - +10.8 ps
     - +11.3 ps
   * - Insertion at SS, latest sink
     - 286.4 ps
     - 273.5 ps
     - 266.1 ps
   * - Skew, and skew at port registers
     - 40.5 ps, 24.7 ps
     - 24.9 ps, 13.7 ps
     - 32.8 ps, 17.5 ps
   * - Static IR drop, worst rail (estimate)
     - 0.99%
     - 0.99%
     - 1.49%
   * - Power at TT, workload (estimate)
     - 49.46 mW
     - 49.51 mW
     - 49.36 mW
   * - Leakage at SS (``make leakage-report``)
     - 1.237 mW
     - 1.237 mW
     - 1.226 mW
   * - Cell area, sign-off
     - 7,603.6 um2
     - 7,576.5 um2
     - 7,557.6 um2
   * - Wire length, sign-off
     - 422,164 um
     - 423,386 um
     - 392,342 um
   * - Placed cells (hold buffers)
     - 50,957 (1,463)
     - 50,428 (1,177)
     - 50,116 (1,108)
   * - SLVT share
     - 1.4%
     - 1.3%
     - 0.8%
   * - DRC, LVS
     - 0, 7 of 7
     - 0, 7 of 7
     - 0, 7 of 7

.. list-table:: Placed cells by class (``make cell-count``), layouts of 25dddef
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Block
     - Compact
   * - Logic from synthesis
     - 30,362
     - 30,395
   * - Resized or rebuilt by repair
     - 11,580
     - 11,745
   * - Hold buffers
     - 1,177
     - 1,108
   * - Clock tree buffers
     - 619
     - 536
   * - Scan buffers
     - 484
     - 481
   * - Port buffers
     - 628
     - 629
   * - Other repair buffers and ties
     - 2,104
     - 2,000
   * - Taps and row ends
     - 3,466
     - 3,214
   * - Banks
     - 8
     - 8
   * - Placed cells
     - 50,428
     - 50,116

The compact outline takes 17.2% less die for the same function, timing and
power. Its drop rises to 1.49%, because the same current enters through six
M9 straps of each rail instead of seven, over a grid about 9% narrower.

.. image:: images/rop_blender_compact_routed.png
   :width: 320
   :alt: Routed compact outline, banks in a north and a south row, M6 and M7 routes

Not checked
-----------

Routing adjustments of the global router were not tried on the compact
outline, because no run that placed at 0.70 overflowed. The slice regions
were tried at one reach and density each (10 um beyond the channel half, a
cell density of 0.70 in the region).
