Release 1.0 sign-off
====================

The release candidate, commit ``5b71835``, was cloned into an empty folder and
built with ``make signoff`` and then ``make handoff`` (run ``run-m``). The run
synthesized the RTL, ran the flow from the floorplan to the ECO stage and the
GDS, the whole sign-off, and the project's own checks. It took 18.5 minutes
for ``make signoff`` and half a minute for the views, on 8 threads.

Results
-------

The sign-off ended::

   figures: bench_lane_busy_pct=91.06 bench_pixel_targets_per_cycle=3.642 bench_quad_cycles=8 bench_quad_cycles_expected=8 synth_cells=42398 die_area_um2=24933 core_area_um2=23582 cell_area_um2=7552.9 wire_length_um=4.1902e+05 power_mw=69.374 period_ns=0.941 setup_slack_ns=0.031835 hold_slack_ns=0.008723 timed_endpoints=42182 exceptions=10 excepted_endpoints=3192 max_delays_ns=5.941
   SIGNOFF PASS rop_blender: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared these figures with those of ``run-l`` in
``runs/signoff.csv`` and passed 19 of 19. Of the 100 figures of the sign-off
report, all equal those of run-l but two and the simulation time: coverage
rose from 99.9% of lines and 99.5% of branches to 100% of both, with the
longer ``banks`` run of the candidate, which reaches the one line and the one
branch that the bench of ``d63205a`` left out. Which line that was was not
looked up. The own checks passed
with the figures of run-l: scan shift of all 8 chains, the reset X check,
insertion 268.1 ps, SLVT 1.9%, synthesized utilization 53.8% and 50,569
placed cells. The hand-off check passed.

.. list-table::
   :header-rows: 1

   * - File
     - Against run-l
   * - Synthesized netlist, final netlist, DEF, SPEF
     - byte-identical
   * - LEF, Liberty at SS and FF, SDC of each mode, scan chain view
     - byte-identical
   * - GDS
     - differs in the dates of its 235 BGNLIB and BGNSTR records alone

The GDS writer stamps the time of writing into the library and structure
headers. ``flow/gds_digest.py`` hashes a GDS with those dates zeroed, and
gives ``1a291486f2ec03ac275de5dd53818f04688ede3c0511ed9b51be82a67aa8d12a`` for
both runs. The script fails on a stream cut short and on a file that is not
a GDS (it was tried on a GDS cut at 1 MB and on the LEF).
