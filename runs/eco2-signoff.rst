ECO 2 sign-off
==============

The ECO level ``rop_blender_eco2`` was signed off on the layout of the run
record Metal-only ECO 2 (final netlist SHA-256 ``d6358e1e``, DEF
``6a2461db``), with its sources the patched copy in ``build/eco2/src``. Its
configuration includes its own locked limits, the block's line for line, and
holds the block's modes, scan-port budget and 62 mW power goal, with goals of
its own for the frozen figures.

.. image:: images/rop_blender_eco2_routed.png
   :width: 320
   :alt: Routed ECO level, the block's layout with the fix on M2 and M3

Whole sign-off
--------------

``signoff run signoff/rop_blender_eco2.toml -j 8 --record`` (run e2-s1, 650
s) ended ``SIGNOFF PASS`` with 29 checks passed and five with nothing to
judge (antenna, rebuilt, levels, faults, and record, which was written)::

   PASS  frozen       19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   figures: ... power_mw=49.985 period_ns=0.941 setup_slack_ns=0.030352 hold_slack_ns=0.011881
   SIGNOFF PASS rop_blender_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the block's of run b5 to the rounding of the tables, apart
from the synthesized cells of the patched copy (42,757 against 42,841) and
the frozen figures. The worst setup and hold paths lie elsewhere in the
block, so the fix moved neither.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Block (b5)
     - ECO level (e2-s1)
   * - Setup at SS, func and shift
     - +30.4 ps, +554.0 ps
     - +30.4 ps, +554.0 ps
   * - Hold at FF
     - +11.88 ps
     - +11.88 ps
   * - Port skew, clock slew
     - 29.7 ps, 29.3 ps
     - 29.7 ps, 29.3 ps
   * - Power at TT, static drop (estimates)
     - 49.98 mW, 0.91% VDD, 0.99% VSS
     - 49.98 mW, 0.91% VDD, 0.99% VSS
   * - Coverage, mutants
     - 100% and 100%, 30 of 30 and 20 of 20
     - 100% and 100%, 30 of 30 and 20 of 20
   * - Lanes busy, throughput
     - 91.06%, 3.642 per cycle
     - 91.06%, 3.642 per cycle
   * - Cells added, removed, resized, moved; nets rerouted
     - none
     - 0, 0, 0, 0; 43
   * - LVS nets, router violations
     - 50,650, 0
     - 50,667, 0

The 17 more nets in LVS are the fix's new nets. The first partial runs had
failed the RTL check on exactly the two changed registers
(``registers.apb_prdata[4]`` and ``tile_streams.load_last_error``), because
the level's design file still named the base's sources. ``eco/eco2/design.patch``
now points it at the patched copy, and the check passes.

Own checks
----------

``make own-checks ECO=eco2`` on the same layout (run e2-own)::

   SCAN SHIFT PASS: 8 chains, 10211 flops, every bit after its chain length and at its place
   XCHECK PASS
   XCHECK PASS
   insertion: PASS, 283.3 ps at most, limit 350 ps
   VT SHARE PASS: SLVT 797 of 48646 standard cells, 1.6% (limit 35%)
   UTILIZATION PASS: synthesized 53.97%, target 52.5% to 55.5%, ... (routed 57.0%, not judged)
   CELL COUNT PASS: 52,120 placed cells in 14 classes, 66,390 fill and decap cells apart

Leakage at SS (``make leakage-report``) is the block's 1.260 mW, since no
cell changed.

DRC windows
-----------

The deck checks 54 of the die's 270 windows in a run. The whole run and
four draws (seeds 2 to 5) checked 140 windows, the block's 140, all clean.
Nine windows hold the fix's spares, sinks and branch drivers (``make
drc-windows ECO=eco2``), and six of them were among those checked. Draws at
seeds 6 to 9 followed for the other three. With them every one of the nine
windows and 168 of the 270 (62.2%) were checked, all clean (runs drc16-e-s2
to drc16-e-s9)::

   drc_windows: 168 of the die's 270 windows checked (62.2%) in 9 runs
   drc_windows: 35 cells of 35 names lie in 9 windows, 9 of them checked
   drc_windows: the new wiring of 43 nets crosses 18 windows, 18 of them checked

Every window that holds a cell of the fix or that its new wiring crosses
was checked clean. The other 102 windows hold the block's layout of release
1.5, whose own draws checked the same 140 windows as the first five here.

Hand-off views
--------------

``make handoff ECO=eco2`` passed its view check. The LEF is the block's byte
for byte (SHA-256 ``ff1ef2c0``), and the scan chain view differs from the
block's only in the netlist digest that it names. ``make compare-liberty
ECO=eco2`` compares the ECO's timing models with the block's of release 1.5
inside both tables' ranges: the ``apb_paddr`` hold constraints move by up to
+115.1 ps at SS and +52.0 ps at FF and their setup by up to +88.7 ps,
because the ID decode adds short paths from those ports to a read register.
Every other arc moves by 8.4 ps or less (Integration notes, Timing models
against release 1.3).
