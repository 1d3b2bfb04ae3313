Metal-only ECO 2
================

ECO 2 changes when ``LOAD_LAST_ERROR`` clears and adds the ``REVISION``
field to ID on the block's final layout of release 1.5, by wiring 17 spare
gates in the metal and via layers alone (specification, Metal-only ECO 2:
load error per batch, and a revision field). The runs below built the edit
with ``make final ECO=eco2`` from commit ``569c6d7`` and its successors; the
edit script changed only in what it reports after that, and every later
build gave the same final netlist (SHA-256 ``d6358e1e``) and DEF
(``6a2461db``).

Start database
--------------

``make final ECO=eco2`` first brings the block's layout up to date. The
flow's own make file had changed, so the block was rebuilt from its
floorplan in about 40 s, and its final views were then compared with
release 1.5's digests in ``eco/eco2/start.sha256``::

   flow: floorplan inputs changed
   ...
   flow: metal-only eco2 on .../build/flow/results/asap7/rop_blender/base/6_final.odb
   flow: the start netlist, DEF and GDS equal release 1.5's

The netlist (``706660cf``), the DEF (``2dde62a0``) and the GDS with its
dates zeroed (``f198f25a``) equal those of run rel15-b. With the netlist's
digest changed by one character in a copy of the file, the build stopped
before the edit::

   < 706660cf6a2d05d9f3bff67607807143feb1b83cd838367eaa087797851d0c84  rop_blender.v
   > 806660cf6a2d05d9f3bff67607807143feb1b83cd838367eaa087797851d0c84  rop_blender.v
   flow: FAIL, the start netlist or DEF differs from release 1.5's

Edit
----

The edit found both sinks and every net through register and port names,
and the load error's reset, set and hold nets by the AO32 inputs that they
share (``6_eco2_edit.rpt``)::

   load error: D _44248_ from _76822_ (AO32x1_ASAP7_75t_R), set term _44247_ and _10794_,
     idle_status QN _10084_, pipe_idle _12748_
   ID decode: apb_prdata[4] D _13179_, address nets net18 net21 net22 ... net20

.. list-table:: Spare gates and their distance from the sink pin
   :header-rows: 1
   :widths: 22 10 26 22 20

   * - Gate (net ``eco2_*``)
     - Function
     - Spare
     - Cell
     - From the sink
   * - ``leave_idle``
     - NOR2
     - ``spare_4_2_nor2_1``
     - NOR2x1, LVT
     - 69.6 um
   * - ``load_error_no_set``
     - NAND2
     - ``spare_4_6_nand2_1``
     - NAND2x1
     - 12.9 um
   * - ``load_error_held``
     - INV
     - ``spare_4_6_inv_1``
     - INVx2
     - 12.6 um
   * - ``load_error_next``
     - AOI22
     - ``spare_4_6_aoi22_0``
     - AOI22x1
     - 12.6 um
   * - ``id_zero_0`` to ``_3``
     - NOR2
     - ``spare_2_0`` NOR2 (two), OAI22, AOI22
     - NOR2x1, OAI22x1, AOI22x1
     - 8.1 to 8.9 um
   * - ``id_zero_4``, ``_5``
     - NOR2
     - ``spare_3_0`` NOR2 (two)
     - NOR2x1
     - 5.4, 6.0 um
   * - ``id_busy_0`` to ``_2``
     - NAND2
     - ``spare_3_0`` NAND2 (two), ``spare_2_0_nand2_0``
     - NAND2x1
     - 5.7, 5.7, 8.6 um
   * - ``id_low_zero``
     - NOR2
     - ``spare_3_0_oai22_0``
     - OAI22x1
     - 6.0 um
   * - ``id_high_zero``, ``revision_next``
     - INV
     - ``spare_3_0_inv_0``, ``_inv_1``
     - INVx2
     - 5.4, 6.0 um
   * - ``revision_inverted``
     - AOI22
     - ``spare_3_0_aoi22_0``
     - AOI22x1
     - 6.1 um

The sinks are ``tile_streams.load_last_error/D``, now on
``eco2_load_error_next``, and ``registers.apb_prdata[4]/D``, now on
``eco2_revision_next``. ``leave_idle`` sits next to ``idle_status``, whose
two nets it reads, and its output runs 57 um north on M3 to the AOI22.
Four clusters were used: ``spare_4_2`` (one cell), ``spare_4_6`` (three),
``spare_2_0`` (five) and ``spare_3_0`` (eight). The ID decode took every
cell of the two south clusters that can serve as a NOR2. The other 64
clusters are untouched.

Routing session
---------------

The edit sorted 43 changed nets: 27 to route whole (the 17 new nets, the
two old D nets and the eight tie nets of the four clusters) and 16 that only
gain pins and get a branch from their driver (the twelve address nets,
``pipe_idle``, the QN of ``idle_status`` and the set term's two nets). The
session held the other 50,622 nets as special wiring and routed on M2 and
M3::

   eco_route: held 50622 nets as special wiring, routing 27 nets whole and 16 branches on M2 to M3
   Total wire length on LAYER M2 = 240 um.
   Total wire length on LAYER M3 = 281 um.
   eco_route: 0 nets without wiring, 0 violations on new wiring, 83 among held shapes only or where a pin was set apart
   splice_routes: 27 nets replaced, 16 branches added

Two first sessions failed the session's own check, and both were fixed
before the layout above:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Session
     - Result
     - Fix
   * - Branches anchored on the old pin nearest their new pins
     - 87 violations left. 84 were shorts and small areas where a branch
       net's set-apart pins meet its own old shapes. Three touched new
       wiring: end-of-line spacing between ``_10794_`` and ``net1533`` on
       M2 among the crowded inputs of the load error's logic.
     - Anchor every branch on its net's driver, which has room for a via
   * - Anchored on drivers, every violation counted as a fault
     - Six violations on new wiring, all Min Area and Short on M1 at
       set-apart pins of the address nets, where the branch passed its own
       net's old via
     - Count a violation at a set-apart pin's place as the session's own,
       and fail on every other one that touches new wiring

A two-gate form of the load error term, which moves the AO32's B2 input
from Q to Q & ~leave, was rejected before routing. It takes a pin off the Q
net, which runs on M4 to the STATUS synchronizer, and such a net is routed
whole. The edit checks this rule itself: a net routed whole with old
wiring outside M1 to M3 stops the session.

Frozen figures
--------------

``signoff run signoff/rop_blender_eco2.toml --only frozen`` (run
e2-frozen)::

   PASS  frozen       19 of 19 items passed
           pass ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
           pass layer/V3 ... layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43

The 43 nets rerouted are the edit's own:

- routed whole: the 17 new nets ``eco2_leave_idle``,
  ``eco2_load_error_no_set``, ``eco2_load_error_held``,
  ``eco2_load_error_next``, ``eco2_id_zero_0`` to ``_5``, ``eco2_id_busy_0``
  to ``_2``, ``eco2_id_low_zero``, ``eco2_id_high_zero``,
  ``eco2_revision_inverted`` and ``eco2_revision_next``; the old D nets
  ``_44248_`` and ``_13179_``; the tie nets ``spare_2_0_low_0`` and ``_1``,
  ``spare_3_0_low_0`` and ``_1``, ``spare_4_2_low_0`` and ``_1``,
  ``spare_4_6_low_0`` and ``_1``
- given a branch: the address nets ``net18`` to ``net29``, ``pipe_idle``
  (``_12748_``), the QN of ``idle_status`` (``_10084_``) and the set term's
  ``_44247_`` and ``_10794_``

``flow/reports/layer_changes.py`` on the start and final DEFs counts the routing elements that changed:

.. list-table::
   :header-rows: 1

   * - Layer
     - Elements removed
     - Elements added
   * - M1 (V1 and its enclosures)
     - 49
     - 82
   * - M2
     - 72
     - 240
   * - V2
     - 56
     - 360
   * - M3
     - 48
     - 193
   * - V3 to M9
     - 0
     - 0

So the changed masks are M1, V1, M2, V2 and M3. The removed elements are
the old wiring of the 27 nets routed whole, and the branch nets kept all of
theirs.

Timing of the fix
-----------------

``make eco-paths ECO=eco2`` times both sinks and every path through a
changed net on the start and the ECO layout, with the sign-off's functional
constraints and the final layouts' extraction, at SS for setup and FF for
hold:

.. list-table:: Worst slack in ps, start layout to ECO layout
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - Into ``tile_streams.load_last_error``
     - 306.4 to 188.8
     - 58.8 to 61.6 (now from ``idle_status``)
   * - Into ``registers.apb_prdata[4]``
     - 701.3 to 636.9
     - 62.7 to 46.6 (now from ``apb_paddr[1]``)
   * - Through ``eco2_leave_idle``
     - 234.7
     - 61.6
   * - Through ``pipe_idle`` (``_12748_``)
     - 352.9 to 234.7
     - 56.0 to 63.2
   * - Through the set term's ``_10794_`` (into bank 6's address)
     - 105.9 to 90.2
     - 64.6 to 72.7
   * - Through the QN of ``idle_status``
     - 792.9 to 768.6
     - 22.9 to 32.5
   * - Through the address nets, worst
     - 4,301.6 to 4,220.5
     - 63.7 to 46.6

Every path of the fix meets the sign-off's bars with room, and none needed
another spare. The new hold path from the APB address through five gates
has 46.6 ps at FF against the ports' minimum input delay of 0 ps. The
clock nets were held in the session and are the block's, yet on the ECO
layout the sign-off counts the port budgets from other reference registers
than on the block. Registers within femtoseconds of the mean trade places
when the extraction around the clock wires moves, which was not traced
further. ``make reference-pins ECO=eco2``
(run e2-s1) found their arrivals within 0.2 ps of the block's registers at
SS and FF for both clocks (``core_clk`` at SS 246.6 against 246.8 ps). The
fix's paths are therefore judged against the base's reference register to
within 0.2 ps, far inside their slack.

Pictures
--------

Each edit, zoomed (``make eco-pictures ECO=eco2``): new nets in one colour,
nets that gained a branch in another, spare clusters marked, with M1 to M3
shown.

.. image:: images/rop_blender_eco2_load_error.png
   :width: 360
   :alt: Load error edit, spare_4_2 beside idle_status and spare_4_6 beside the load error flop

.. image:: images/rop_blender_eco2_id_decode.png
   :width: 480
   :alt: ID decode in spare_2_0 and spare_3_0 beside the APB read data, with branches from the address buffers
