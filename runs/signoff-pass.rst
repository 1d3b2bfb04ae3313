First passing sign-off
======================

The layout of ``run-d``, rebuilt from the committed files of ``3721a70``
(the flow found every stage's input hashes unchanged), went through the
whole sign-off with ``--record`` as ``run-e``. The verdict was
``SIGNOFF PASS``: 28 checks passed and six had nothing to judge (frozen,
antenna, rebuilt, levels, faults, and record, which was written rather than
compared). The run took about 18 minutes on 8 jobs.

Changes since the first run
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Failing item in run-a
     - Fix
   * - slack
     - hold in shift mode, -6.7 ps from ``core_rst_n`` into its synchronizer
     - hold repaired behind the tree for the reset ports, and the first
       synchronizer flops bounded as asynchronous inputs in shift mode
   * - crossings
     - 7,227 unlisted, the reset port reaching about 7,100 flops and the idle
       bit synchronized from logic
     - AO22 cells for the reset bypass, the idle bit registered before it
       crosses (892 crossings now, every one listed)
   * - gatesim
     - ``apb_reset`` checked clear-colour shadows that it never wrote
     - the run writes them first
   * - structure
     - reserved beat bits unread
     - listed under ``[[allow]]`` with the interface's reason
   * - sdc
     - scan ports without a functional budget
     - 40% of their chain's period, as in shift mode
   * - record
     - no ``runs/signoff.csv``
     - written by this run

Figures
-------

::

   SIGNOFF PASS rop_blender: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lane_busy_pct=91.06 synth_cells=42398 cell_area_um2=7751.4 power_mw=69.582
            setup_slack_ns=0.035917 hold_slack_ns=0.004127 excepted_endpoints=3192

.. list-table::
   :header-rows: 1

   * - Figure
     - run-a
     - run-e
   * - Setup slack, func SS (ps)
     - +30.2
     - +35.9
   * - Hold slack, worst mode and corner (ps)
     - -6.7 (shift FF)
     - +4.1 (FF)
   * - Clock arrival at SS, mean (ps)
     - 228
     - 235
   * - Skew (ps)
     - 23
     - 21
   * - IR drop
     - 1.39%
     - 1.40%
   * - Power at TT (mW)
     - 68.9
     - 69.6
   * - Endpoints under exceptions
     - 17,426
     - 3,192
   * - Utilization
     - 57.0%
     - 57.1%

The project's own checks passed on the same layout: scan shift of all eight
chains, the four-state reset check, insertion delay of 268 ps at most against
350, SLVT at 1.8% of cells, and 53.8% utilization at synthesis.

A ``make signoff`` from a clean checkout of ``54e0f94`` (``run-f``) rebuilt
the layout and netlist byte for byte, and its sign-off passed 29 checks, the
record among them, followed by the own checks and the hand-off views::

   SIGNOFF PASS rop_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Left unchecked: the IR drop is fed at every M9 supply pin of the block, so
it does not include the die's own drop above the block, and every figure
that rests on the SRAM's typical-only view is an estimate. Hold margin at FF
is 4.1 ps.
