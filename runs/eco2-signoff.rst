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

Equivalence
-----------

Besides the sign-off's checks (equivalence of the final netlist with the
patched copy synthesized at 941 ps, and the RTL check against the patched
sources, both passed), the team's equivalence checker proved the routed
netlist equal to the patched RTL with ``make equiv ECO=eco2
NETLIST=build/flow-eco2/final/rop_blender.v EQUIV_DIR=build/equiv-eco2``
in 7 s (exit 0, ``EQUIVALENT``). The same netlist against the unpatched RTL
of release 1.5 gave ``NOT-EQUIVALENT`` (exit 1).

Bench, coverage and mutants
---------------------------

The ECO's bench patch (``eco/eco2/bench.patch``) was written from the
specification by another engineer than the RTL patch's, before that patch
was read. It changes the base's start-up ID check, its ID read and its
model of the load error, each with a comment, and adds the ECO's cases to
the runs ``registers``, ``commands``, ``core_reset`` and ``apb_reset``. Each
batch test polls ``STATUS`` and checks ``LOAD_LAST_ERROR`` in the first read
that shows ``IDLE`` and ends at least 50 ns after the last beat, against the
bench's model and the outcome that the specification gives. On the
unpatched RTL the ID checks and the batch tests fail, and so does a version
of the RTL that clears the bit at the start of each LOAD (the plan's
rejected draft) on the back-to-back, FLUSH-then-LOAD, BLEND-then-bad-LOAD
and empty-command cases. A version that delays the bit by one ``apb_clk``
cycle fails the rounds that catch ``IDLE`` as it rises in three of four
phases.

``signoff run signoff/rop_blender_eco2.toml --only
lock,design,bench,coverage,mutants`` on the final patch: all 12 runs pass
in 2.7 s of simulation, coverage is 100% of 803 lines and 222 branches, and
the default draw catches 30 of 30 mutants and 20 of 20 in control logic. The
base level's lock, design and bench still pass on the unchanged base.

The changed logic in the draws:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Changed logic
     - Drawn and caught
   * - ``leave_idle`` in ``rop_blender``
     - at seeds 3, 6, 10, 11, 12, 13, 18, 19, 21, 30, 32 and 41, in six
       forms, every one caught
   * - The clear in ``tile_io``
     - at seed 23, caught
   * - The ``REVISION`` read in ``apb_regs``
     - not drawn in the default draw nor at seeds 2 to 43. By hand, each of
       its four bits inverted fails the start-up ID check, and a
       ``REVISION`` read without the alignment check fails the registers run
       (0x001 reads 0x10)

Extra draws at seeds 2 to 43 each met both bars (lowest 26 of 30 and 16 of
20). Survivors at seeds 10, 13, 16, 17, 22, 23, 35 and 42 were answered by
new checks in the patch (the BLEND-after-LOAD timing of the idle bit, held
beats in the skid buffer, CLEAR timing by target count, a commit pending
across a core reset, reads held across an APB reset's release and a
monitor that ``fl_tvalid`` stays high within a FLUSH). Others change no
port under the interface's rules, as argued in the run record Revision B
closure, or are bits 17 to 21 of long counters. These survivors of base
logic stay open, without an answering test:

- out-of-range select indices in ``expander`` (line 246) and ``tile_io``
  (line 207), and one adder term in ``expander`` (line 467);
- one pixel, bank or history age in ``bank_scheduler`` (lines 72 and 139)
  and ``write_xbar`` (lines 167 and 251), because the bench has no
  hazard-distance sweep in every bank and no split-word case at every
  history age;
- ``frag_ready`` not held while a set-1 commit waits (``config_sync``, line
  58), because no check holds that no beat is accepted between
  ``frag_ready`` falling and the copy;
- a delayed release of the resets with ``test_mode`` high (``reset_sync``,
  lines 29 and 31);
- a LOAD taken at half rate (``tile_io``, line 160), which no test can
  reject because the interface states no load rate.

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
