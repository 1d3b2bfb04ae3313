Release notes
=============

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

Hand-off views
--------------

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

Closed
------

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

Open
----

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
