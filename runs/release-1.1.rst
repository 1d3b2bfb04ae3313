Release 1.1 sign-off
====================

The release candidate, commit ``d9310fc``, was cloned into an empty folder and
built with ``make signoff`` and then ``make handoff`` and ``make
handoff-check`` (run ``run-r``). The run synthesized the RTL, ran the flow
from the floorplan to the ECO stage and the GDS, the whole sign-off, and the
project's own checks, in 22 minutes on 8 threads. ``signoff run --release``
then ran on the same checkout (run ``run-s``).

Results
-------

The sign-off of run-r ended::

   figures: bench_lane_busy_pct=91.06 bench_pixel_targets_per_cycle=3.642 bench_quad_cycles=8 bench_quad_cycles_expected=8 synth_cells=42007 die_area_um2=24933 core_area_um2=23582 cell_area_um2=7603.6 wire_length_um=4.2216e+05 power_mw=49.461 period_ns=0.941 setup_slack_ns=0.030319 hold_slack_ns=0.009745 timed_endpoints=42278 exceptions=10 excepted_endpoints=3192 max_delays_ns=5.941
   SIGNOFF PASS rop_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared these figures with those of ``run-q`` in
``runs/signoff.csv`` and passed 19 of 19, and the power goal of 62 mW held.
The own checks passed: scan shift of all 8 chains (10,131 flops), the reset X
check, insertion 286.4 ps, SLVT 1.4%, synthesized utilization 53.7% and
50,957 placed cells. The hand-off check passed.

.. list-table::
   :header-rows: 1

   * - File
     - Against run-q
   * - Synthesized netlist, final netlist, DEF, SPEF
     - byte-identical
   * - LEF, Liberty at SS and FF, SDC of each mode, scan chain view
     - byte-identical
   * - GDS
     - differs in its header dates alone (``flow/gds_digest.py`` gives
       ``3ecd17944c6bad1ae5520cc54a0d56a63552be21edef26c64541d883b4fe7416``
       for both)

The release run of run-s applied the release bars with nothing open and
ended::

   SIGNOFF PASS rop_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as run-r. Its DRC deck ran on the same 54 windows as
the whole sign-off, since the seed was the default. The further draws are in
the run record DRC windows.
