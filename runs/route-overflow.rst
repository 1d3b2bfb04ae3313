Global route overflow in the write crossbar
===========================================

The first global routes of the tile blender ended with a few gcell edges
over their routing capacity in the east of the middle band, and the
readiness check ahead of detailed routing stopped every such run. This
record covers the attempts from the placed design to the first global route
that passed.

Symptom
-------

The full global route after the clock tree was clean with the M4 and M6
settings below, but the repair that the stock flow runs on the global routes
added 986 hold buffers and resized 647 cells for about 3 ps of hold margin.
Their incremental routes left edges one track over capacity::

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (114.0, 100.3) (116.3, 102.6) um: 101% of what detailed routing can fill
   route_readiness: 4 gcell edges over their routing capacity
   [ERROR FLW-0032] route_readiness: global routing left overflow, so detailed routing is not started

Every edge lay between x = 100 and 117 um and y = 99 and 108 um. A window of
14 x 16 um there holds 962 cells at 65% density (the core average is 42%),
among them 212 OA332 multiplexers and 148 scan flops of ``write_crossbar``.
The crossbar is wire-bound by nature, so the window is short of horizontal
tracks on M2, where most pins are reached.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Change
     - Edges over
     - Outcome
   * - Stock settings (adjustment 0.25 on M2 to M7)
     - 4
     - First route already over on M2, M4 and M6
   * - 100 congestion iterations
     - 4
     - The router stops after 6 rounds regardless
   * - One site of padding on every OA332 cell
     - 5
     - Cells packed next to the cluster, 12 edges over on the first route
   * - Adjustment 0.15 on M4 and M6
     - 5
     - First route clean, repair routes still over
   * - Full route of the repaired netlist
     - 1
     - One M2 edge over by one track
   * - Adjustment 0.2 on M2, 0.1 on M4 and M6
     - 1
     - M4 and M6 gained nothing below 0.15
   * - Padding the cells around each edge, up to three rounds
     - 1 to 2
     - The edge moves by a few microns each round
   * - Adjustment 0.2 on M2 and 0.15 on M4 and M6, no repair on global
       routes
     - 0
     - Kept

Fix
---

Two settings were kept. M2 keeps back 20% of its tracks and M4 and M6 15%,
instead of 25%, because M2 is only 14% used and M4 and M6 carry no cell pins
(``flow/scripts/fastroute.tcl``). Timing is repaired once, behind the clock
tree, and not again on the global routes (``SKIP_INCREMENTAL_REPAIR = 1``),
because that second repair only bought a few picoseconds of hold margin and
its buffers landed in the crowded window.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure after global route
     - Stock
     - Kept
     - Change
   * - Edges over capacity
     - 4
     - 0
     - -4
   * - Worst setup slack (ps)
     - +10.9
     - +16.5
     - +5.6
   * - Worst hold slack (ps)
     - +10.0
     - +4.5
     - -5.5
   * - Standard-cell area (um2)
     - 7,910
     - 7,823
     - -87

Hold now rests on the repair behind the tree alone. After detailed routing
and extraction the flow reads +5.1 ps of hold at the fast corner, which
leaves little room for the difference between the flow's timing and
sign-off's.

Open points
-----------

The window stays the tightest part of the die (102% of what detailed
routing can fill in the kept run). Placement with a lower density for the crossbar, or a
soft blockage that thins it out, would give the router and later repairs
room there, and belongs to the placement settings.
