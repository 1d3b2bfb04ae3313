Release notes
=============

Release 1.1
-----------

Release 1.1 is release 1.0 with its power cut from 69.37 mW to 49.46 mW at TT
on the sustained workload, on the same outline, pins and views. It is tagged
``v1.1``. The changes follow the run record Power of release 1.0 and are
described in the run record Power recovery for release 1.1:

- Each bank's clock passes through a clock gate in ``tile_bank`` that
  follows the bank's request, with ``scan_en`` as its test enable. The gates
  hang on the tree two levels above the leaf buffer nearest their bank. The
  design review gained rows 20 to 22 for this change.
- W's address and data and each write history entry load only for a write,
  and an idle bank's write data holds W's last word.
- The routed ECO stage moves every LVT cell with 200 ps of setup slack at SS,
  and every SLVT cell with 300 ps, to RVT of the same footprint.
- The flush backlog's head is selected explicitly, which removes the
  synthesis warning on its read.
- Global routing keeps back less of M3 and M7, and the build redoes the
  floorplan when the routing layers change.

The candidate, commit ``d9310fc``, was built with ``make signoff`` from a
clean checkout (run ``run-r``), which ended ``SIGNOFF PASS`` with 29 checks,
followed by every own check and the hand-off check. Its netlists, DEF, SPEF
and hand-off views equal those of the whole sign-off of ``c37487a`` (run
``run-q``) byte for byte, and its GDS differs in the header dates alone.
``signoff run --release`` on the same checkout (run ``run-s``) ended
``SIGNOFF PASS``. The tagged commit adds documents to the candidate and a
fix of ``flow/drc_windows.py``, which the build does not run. The RTL,
testbench, constraints, flow and sign-off configuration are those of the
candidate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run-m)
     - Release 1.1 (run-r)
   * - Power at TT, workload (estimate)
     - 69.37 mW
     - 49.46 mW
   * - Banks, of which 24.00 mW are the limits' (estimate)
     - 48.74 mW
     - 34.91 mW
   * - Standard cells
     - 20.63 mW
     - 14.55 mW
   * - Leakage at SS (banks' typical figure included)
     - 1.427 mW
     - 1.237 mW
   * - Setup slack at SS
     - +31.8 ps (func), +528.0 ps (shift)
     - +30.3 ps (func), +534.0 ps (shift)
   * - Hold slack at FF
     - +8.7 ps
     - +9.7 ps
   * - Clock insertion at SS, latest sink
     - 268.1 ps
     - 286.4 ps
   * - Static IR drop
     - 1.40%
     - 0.99%
   * - Cells
     - 42,398 synthesized, 50,569 placed, 747 hold buffers
     - 42,007 synthesized, 50,957 placed, 1,463 hold buffers
   * - Workload
     - 91.06% of lanes busy
     - 91.06% of lanes busy

The leakage at SS is from ``make leakage-report`` on each layout. The other
figures are the sign-off's and the own checks'.

.. list-table:: Hand-off views of run-r (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``4f73658e9b17a5bc310d551083ee29ca6e74d6221f2f8e63eff860620eae91f1``
       (dates zeroed:
       ``3ecd17944c6bad1ae5520cc54a0d56a63552be21edef26c64541d883b4fe7416``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``f58b06e351d5483ec47080c700fd2d475f55d9cff9d998870bd4fb3fff6e96ad``
   * - ``rop_blender_ff.lib``
     - ``69ffd16298a5534a741909d83f5142efb9c3927d14f7d1894834ee499ce72714``
   * - ``rop_blender.v``
     - ``82fb8e296ae425b25449aae450e506bbbec2c9f4a11a5f7daa101e34b6b550cc``
   * - ``rop_blender.spef``
     - ``ea3057e5deab3c5ed9c72b3cde9a2e8188410b4543b3429650671ed8a9b7f17e``
   * - ``rop_blender_func.sdc``
     - ``c7d4297a099d82a6340dcebf9f7ecb628eea65471bd1e4f5a685a764beda2126``
   * - ``rop_blender_shift.sdc``
     - ``5da198decfb2653537000a28d2f3379389be8889a6e7c67fdfe3fd50aab6845b``
   * - ``rop_blender_scan.txt``
     - ``971386857743fccae1ac35cc053b5e98b73b14bfe15259a9cfa3054304d8417d``

The LEF equals release 1.0's, because the outline and pins did not change.
Release 1.0 stays buildable from its tag: check out ``v1.0`` (commit
``1b8669a``) in a clean folder and run ``make signoff`` and ``make handoff``
there. During release 1.1, ``make final handoff-netlist`` on such a checkout
rebuilt the release-1.0 final netlist byte for byte (SHA-256 ``08af0bac``,
as in the table of release 1.0 below). The whole sign-off of that rebuild was
not run again.

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- Power at TT at most 62 mW, held by the sign-off as a goal, and leakage at
  SS below release 1.0's, with every target of release 1.0 met again.
- The bank clock gates and their enables, timed from the stall with no
  exception (run record Stall and broadcast timing, Release 1.1).
- The reference registers of the hand-off and sign-off constraints are
  compared (Integration notes, Reference registers).
- The synthesis warning on the flush backlog's read is gone.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

- Hold at FF is +9.7 ps at sign-off, below the flow's own 10 ps margin.
- The layout needs 1,463 hold buffers against 747, because the gated write
  history sits in a shallow branch of the tree clocked before the banks.
- The sign-off's DRC deck checks a fifth of the die's windows in a run, and
  release 1.0's DRC figure covered the 54 windows of the default seed alone.
  For release 1.1, 35 draws checked 219 of the 270 windows (81.1%) with no
  violation, and the 51 left lie over the bank rows (run record DRC
  windows).
- The clock tree, the X2 gate and the placement of the crossbar slices were
  not changed for power (run record Power recovery for release 1.1).
- Power and IR drop rest on the banks' typical-only view and the limits' 3 mW
  per bank, and are estimates. The view's ``addr_in`` and ``wd_in`` energy is
  not charged by the sign-off's timer.
- The open points of release 1.0 below that are not named above still hold.

Release 1.0
-----------

Release 1.0 is the ``rop_blender`` tile blender at ``LANES`` = 4, hardened as
one flat ASAP7 block at 1.0625 GHz on a die of 144.288 x 172.800 um, with its
hand-off views. It is tagged ``v1.0``.

The block was signed off by ``make signoff`` from a clean checkout of commit
``5b71835`` (run ``run-m``, run record Release 1.0 sign-off), which ended
``SIGNOFF PASS`` with 29 checks, followed by every own check and the hand-off
check. The tagged commit adds documents to ``5b71835`` (this file, the README,
the run records and the wording of the specification's Issue order) and
``flow/gds_digest.py``, which the build does not run. The RTL, testbench,
constraints, flow and sign-off configuration are those of ``5b71835``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - run-m
   * - Setup slack at SS
     - +31.8 ps (func), +528.0 ps (shift)
   * - Hold slack at FF
     - +8.7 ps in both modes
   * - Clock insertion at SS
     - 268.1 ps latest sink, 234.0 ps mean
   * - Static IR drop
     - 1.40% (9.8 mV), fed at the M9 pins
   * - Power at TT, workload
     - 69.37 mW, banks 48.74 mW (estimate)
   * - Workload
     - 91.06% of lanes busy, 3.642 pixel-targets per cycle
   * - Full quad on 8 targets
     - 8 cycles
   * - Cells
     - 42,398 synthesized, 50,569 placed, 747 of them hold buffers
   * - DRC, LVS
     - 0 violations, 7 of 7

Hand-off views of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views into ``build/handoff``. The SHA-256 of each
view of run-m is below. A rebuild from the tagged commit gives every view
byte for byte, except the GDS, whose writer stamps the time into its library
and structure headers. For the GDS the table also gives the digest of
``flow/gds_digest.py``, which zeroes those dates, and is the same for every
build of this layout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``56d40849c2399399b87642079a8e4625ceb828bf51f5f5103e9013551a4761f9``
       (dates zeroed:
       ``1a291486f2ec03ac275de5dd53818f04688ede3c0511ed9b51be82a67aa8d12a``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``b0f321953ad429a42c841138eee825e1818c1f6b492d55ccd344c5f76644baee``
   * - ``rop_blender_ff.lib``
     - ``fcbb5cebbf2d4cf3e9d84a97819d4da662bad8c966095f6185cee9c88ff99779``
   * - ``rop_blender.v``
     - ``08af0bac56a658761c6e052f5e4a2922ee8d40854f156296a5360f79c50dd5fc``
   * - ``rop_blender.spef``
     - ``8a90cd750a9292c426f84b03a71dcd1a6041cf5d9ba5df893e26371e28f4928d``
   * - ``rop_blender_func.sdc``
     - ``7ca115d99d1e3108715593623aed92c3f6757cca842560fc15fc5b6c80b66f9e``
   * - ``rop_blender_shift.sdc``
     - ``8f1e628ce545ccf786795b2967c686996a3fc9e9d3d419c31f096c6ced289052``
   * - ``rop_blender_scan.txt``
     - ``0ecc3d5b9af117b0bcd9840b777a4c86dd31c48a30d5833e531b3af5bead3226``

The integration notes describe each view, how it was made and what it
assumes (Integration notes, Hand-off views), and give the clock arrivals,
rail currents, drop budget and pin groups of this layout (Integration notes,
Figures of the signed-off block).

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

- Every target of the limits, at both corners and in both modes, in the whole
  sign-off of run-m.
- The outline of RTL freeze, held by the limits as a goal.
- The full-quad rule at every accepted lane count: 11, 8, 7 and 6 cycles at
  ``LANES`` 3 to 6, in a stream as well (run record Lane count and issue
  groups).
- Scan: 8 chains ordered by clock net after the tree, shifted bit-exact in
  the final netlist, and described in the scan chain view.
- Hold repair by cause: 747 hold buffers against 3,324 before the chains were
  reordered (run record Hold buffers by class), with a timing ECO stage on the
  routed database (run record Timing ECO on the routed database).
- The stall and broadcast paths meet setup with no timing exception in either
  mode (run record Stall and broadcast timing).

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

- Hold at FF is +8.7 ps at sign-off, below the flow's own 10 ps margin, which
  the ECO stage meets on its own extraction.
- The port hold class takes 411 of the 747 hold buffers, because every input
  has a minimum delay of 0 ps at the mean clock arrival.
- The GDS carries its write dates, so a rebuild matches it by the digest
  above and not byte for byte.
- Figures that rest on the SRAM's typical-only Liberty view are estimates,
  and the IR drop is fed at the block's M9 pins, so the die's drop above the
  block comes on top of it.
- ``LANES`` 3, 5 and 6 were simulated at RTL, and none of them was laid out.
  At 5 the synthesis estimate misses the period by 43 ps. The ``banks`` run
  times its row-step streams exactly at ``LANES`` = 4 only.
- The commit crossing relies on ``core_clk`` being much faster than
  ``apb_clk`` (specification, Configuration and clock crossing).
- The shift-mode constraints of the hand-off were written by the router's
  timer, which picks its own reference register for the port budgets. It
  differs from the one that the sign-off picks at each corner, and the two
  were not compared.
