Release notes
=============

Release 1.7
-----------

Release 1.7 is revision C, a new base for the block, the compact outline and
the 1.2 GHz grade. ECO 2's function is in the RTL of every level, with
``REVISION`` = 2, and the flow gives up three stand-ins of release 1.5: the
16 ps hold pad in place of an extraction that agrees with sign-off, port
buffers held at their placement size, and the grade's banks 4 and 5 on their
leaf. The levels keep their names, outlines, pins, pin order, modes, limits
and configurations, and no target is relaxed. The ECO 2 level left the head.
It is tagged ``v1.7``. The changes are described in the specification's
section Revision C: ECO 2 in the base, and hold recovery at its cause, and in
the run records Extraction agreement, Revision C closure and Revision C
bench:

- ``LOAD_LAST_ERROR`` clears when the block leaves idle on every level, and
  ID bits 7:4 read ``REVISION`` = 2, so ID reads 0x00000024. Release 1.5's
  levels read 0 and the ECO 2 level of release 1.6 reads 1 (Tile blender
  interface, Registers, Levels). The ports, the register map, the pipeline
  and its latency are unchanged.
- The timing ECO and the final report extract with the router's older
  extraction engine and with rules whose layer capacitance is scaled by
  0.874, 0.951, 0.944, 0.935, 0.963 and 1.022 on M2 to M7. On release 1.6's
  layouts this took the per-net rms difference from sign-off from 11.3% to
  2.4% and the mean setup difference from about -4 ps to +0.5 ps. The
  placement estimate and the global-route parasitics after the tree take
  wire values fitted to sign-off's extraction.
- The margins are derived from the remaining difference, measured on
  release 1.6's layouts and again on the first revision C layouts: setup
  6 ps (worst optimism 5.52 ps near the limit), hold 6 ps at registers
  (twice 2.83 ps) and 8.5 ps at ports (6 + 1.51 + 0.69 ps for the
  reference register). The ECO checks slew against 284 ps, because sign-off
  read up to 12.5% more capacitance on single nets.
- Hold buffers are fixed class by class: the scan chains are ordered by
  clock arrival after the tree, the bank clock taps are judged on global
  routes after a trial repair, the gate families form from 20 ps of hold
  slack, and the tree's hold repair goes to the bar and leaves the margins
  to the ECO.
- Each output buffer takes one cell on every level (BUFx4f at the scan
  outputs, BUFx6f in SLVT at ``ld_tready``, BUFx2 in SLVT at
  ``fl_tvalid``, BUFx2 in LVT at ``frag_ready`` and ``fl_tdata``, BUFx2 in
  RVT elsewhere), and the ECO pads on the register side of it and checks the
  final driver of every output. Inputs that met logic directly
  (``scan_in`` and ``test_mode``) take a port buffer.
- The bench is release 1.6's with ECO 2's patch, ``REVISION`` 2 and new
  cases that answer release 1.6's survivors (run record Revision C bench).
- The specification gains the revision C section, and the design review the
  plan's five cases on it (80 to 84) and eight from one fresh review of the
  section (85 to 92).

.. list-table:: Hold buffers after the timing ECO (B is release 1.5, C is release 1.7)
   :header-rows: 1

   * - Class
     - Block B
     - Block C
     - Compact B
     - Compact C
     - Grade B
     - Grade C
   * - Ports
     - 605
     - 361
     - 876
     - 457
     - 774
     - 597
   * - Scan
     - 433
     - 39
     - 561
     - 10
     - 672
     - 12
   * - Functional
     - 77
     - 207
     - 210
     - 6
     - 71
     - 14
   * - Banks
     - 3
     - 39
     - 0
     - 0
     - 303
     - 1
   * - Synchronizers
     - 4
     - 3
     - 5
     - 3
     - 3
     - 1
   * - All (aim)
     - 1,122
     - 649 (903)
     - 1,652
     - 476 (938)
     - 1,823
     - 625 (659)

.. list-table:: Margins of the flow, in ps
   :header-rows: 1

   * - Margin
     - Derivation
     - Value
   * - Setup, repair after the tree and timing ECO
     - worst optimistic setup difference at SS near the limit, 5.52
     - 6
   * - Hold, registers, timing ECO
     - twice the worst optimistic hold difference at FF, 2 x 2.83
     - 6
   * - Hold, ports, timing ECO
     - register margin, reference pick difference 1.51, reference move 0.69
     - 8.5

.. list-table:: Extraction against sign-off, flow less sign-off in ps
   :header-rows: 1

   * - Layouts
     - Setup mean at SS
     - Hold mean at FF
     - Worst hold optimism, worst 100
     - Per-net capacitance rms
   * - Release 1.6's, as the flow ran before
     - -3.95, -3.90, -3.24
     - +0.94, +0.89, +0.87
     - +5.03, +1.72, +3.90
     - 11.3%
   * - Release 1.6's, calibrated
     - +0.45, -0.00, +0.50
     - -0.04, +0.02, +0.01
     - +2.21, +0.98, +1.38
     - 2.4%
   * - Revision C's first layouts (rc1)
     - +0.14, +0.47, +0.41
     - +0.00, -0.02, -0.03
     - +0.66, +0.56, +0.45
     - not fitted

Each cell gives the block, the compact outline and the grade.

The layouts are those of commit ``a5dddbc`` (runs rc3-b, rc3-c and rc3-f).
Their whole sign-offs with ``--record`` (runs rec-b, rec-c and rec-f) ended
``SIGNOFF PASS`` with 28 checks each.

From a clean checkout of the candidate ``0586345`` beside the folder of the
specification's limits, with an empty build folder, ``make signoff`` of the
block (run rel17-b), the compact outline (rel17-c) and the grade (rel17-f)
ended ``SIGNOFF PASS`` with 29 checks each, the lock and the record compared,
followed by every own check, and ``make handoff`` of each passed its view
check. Every view equals that of runs rc3-b, rc3-c and rc3-f, the GDS with
its dates zeroed. ``signoff run --release`` of each (rel17-br, rel17-cr and
rel17-fr) ended ``SIGNOFF PASS`` with 29 checks, nothing open. CI on a
fresh clone of ``e5d9fe3`` with an empty home folder failed one of its 19
steps (run ci17-1): a model test still read the ID as the ECO level's 0x15.
The test now expects 0x25, and CI on a fresh clone of ``772eadb``, which
changes that test alone, passed 19 of 19 steps in 9 minutes (run ci17).

.. list-table:: Figures of revision C (runs rec-b, rec-c and rec-f) against release 1.5 (b5, c5 and f5)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - Block
     - Compact outline
     - Grade
   * - Setup at SS, func; hold at FF
     - +32.3 ps (+30.4); +5.80 ps (+11.88)
     - +45.6 ps (+35.5); +6.62 ps (+14.62)
     - +18.0 ps (+12.5); +6.90 ps (+13.85)
   * - Insertion at SS, flop skew, port skew
     - 308.5 ps, 69.4 ps, 42.7 ps
     - 283.4 ps, 58.0 ps, 32.6 ps
     - 294.3 ps, 43.7 ps, 27.8 ps
   * - Power at TT, leakage at SS, drop (estimates)
     - 50.01 mW, 1.261 mW, 0.91% VDD and 1.00% VSS
     - 49.83 mW, 1.261 mW, 1.23% VDD and 1.50% VSS
     - 56.55 mW, 1.443 mW, 1.03% VDD and 1.12% VSS
   * - Placed cells, hold buffers, SLVT share
     - 51,634, 649 (1,122), 1.8%
     - 51,343, 476 (1,652), 2.4%
     - 52,328, 625 (1,823), 6.9%
   * - Utilization at synthesis and routed
     - 53.99% and 56.9%
     - 65.59% and 69.0%
     - 54.06% and 57.1%
   * - DRC, LVS
     - 0 in 54 of 270 windows (90 with 2 draws), 50,162 nets
     - 0 in 45 of 224 windows, 50,163 nets
     - 0 in 54 of 270 windows, 50,848 nets
   * - Lanes busy, throughput, coverage, mutants
     - 91.06%, 3.642 per cycle, 100% and 100%, 30 of 30 and 20 of 20
     - the same
     - the same

Release 1.5's figures are in brackets where they changed in a way that
matters. Sign-off hold fell by 6 to 8 ps, because the 16 ps pad of release
1.5 gave way to derived margins, and it keeps at least 5.80 ps against the
2.83 ps that the margins must leave. Sign-off setup rose on every level.

.. list-table:: Hand-off views of the block, in build/handoff of run rel17-b (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``fab9cd5f04ae5f575870f0d3e644628e09b4312a5284185a44446724cc13619c``
       (dates zeroed:
       ``516028354a00c0ad182f23ff5df50aef2652075673179209b0a4f3a7d0d479ee``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``dbf7fc96b34dae08a36d5c4fc0012603c557086d0439c711822cca6d1119fa2c``
   * - ``rop_blender_ff.lib``
     - ``98fbd78aa523983e9759b449a828949beff1916b4bad1ca3b7f7ea760c3fcdb4``
   * - ``rop_blender.v``
     - ``078e44f37eea483672b457f5e9fe3c36d0e63d9256e8bb84cb7cbbcc04c79666``
   * - ``rop_blender.spef``
     - ``d88ebcba8cc62d427dccef9c9adf148c4264a343074c1b0574da0272bfaaa1e7``
   * - ``rop_blender_func.sdc``
     - ``cee061131f8fb6ad75435539d463d6128a76eeef8192d9187a995cd0d02253aa``
   * - ``rop_blender_shift.sdc``
     - ``584d8f149a17397162effbb40ae321bb0791e8469a8ecf17585f77fedf3933ea``
   * - ``rop_blender_scan.txt``
     - ``7802f180f7e34d372016fb687e0c9fc938f215fc1d32630c1f9f87e9d23cba01``

.. list-table:: Hand-off views of the compact outline, in build/handoff-compact of run rel17-c (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``fa89d80912579e36ddcfa6c986d6312287698f9fd7c5b69dc80c93fbb4d5441b``
       (dates zeroed:
       ``7a3cf855bdbb927c6ab2248e8728916cc0958ae350e08715bc587779384db178``)
   * - ``rop_blender.lef``
     - ``100daa229212c7e969cd3100096465bffa3f9c44c983875ffc0e961663c8e31e``
   * - ``rop_blender_ss.lib``
     - ``04170f8303559442b77f3d80026990cca540c2bf36d8225dbbfb2e443f007139``
   * - ``rop_blender_ff.lib``
     - ``2e796ca8e041303386b2d50709245595c575e8c5c71226bf4bda852b65461eb9``
   * - ``rop_blender.v``
     - ``ac4f5e668c782aab6d797e223429b8a7d061f38fcd1abe71e1c3d6855471b110``
   * - ``rop_blender.spef``
     - ``deb8096c6ad8fe6f404f0a7b3ec4ed9de4ae60f4359d353cef01f49ea85d003f``
   * - ``rop_blender_func.sdc``
     - ``0d81175f6cc3e013054cf2ed3d78e5fa579c369a0f0e1ac67eb2fa9894e9841e``
   * - ``rop_blender_shift.sdc``
     - ``07a6dc94b301eebc8bdb9b70cf30f644ff4c518c9ee2cdf1022596b973ff5910``
   * - ``rop_blender_scan.txt``
     - ``ff5da7f34507462a26a0209f0bcc8054c93efde6278f9519bee76dd23c740ba5``

.. list-table:: Hand-off views of the grade, in build/handoff-fast of run rel17-f (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``da173d660ec5329516baf63bd670d90a7b3d71ce549109d2700b4c2a05764927``
       (dates zeroed:
       ``746ece1e76134521c4a226e51615ac80cc2ad5eb7b6ef4c8319a7469e6b43786``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``14bf14515147e6f0ecc5c2d36762614028b98c463bbddb9e55b5ff7b78503865``
   * - ``rop_blender_ff.lib``
     - ``89ad0121d32ffe33cf8b9857b0ab36d4c0ce169aba20accb2a95498b18213bbe``
   * - ``rop_blender.v``
     - ``9aef406067ab4975941352799f58b7329bc3b633cc3955d70fde19429f1ccffd``
   * - ``rop_blender.spef``
     - ``a8027c493848db33bc4140898f607b87bfbad101f0b019315a818edf9079165e``
   * - ``rop_blender_func.sdc``
     - ``3cf6cad977f181260b76903b971d0fbee2e8d2a50f179525eb073859074b83fd``
   * - ``rop_blender_shift.sdc``
     - ``7346b8dec5592930ab674585db2b576f6213f77b2285a5fe4984deb49c29d94d``
   * - ``rop_blender_scan.txt``
     - ``64c667efba5bbe4b9223b8fb6737c6609a06969307b818c3edaf271026dac6d9``


The LEF of every level equals release 1.5's, and the grade's equals the
block's. Release 1.6's ECO 2 level, built once at release 1.6's commit
``e4ccad4`` (run rb16-e2, ``make final ECO=eco2`` and ``make handoff
ECO=eco2``), gave every view of release 1.6's table, the GDS with its dates
zeroed. Release 1.5's three levels, built at ``3afbfa9`` (run rb15-views),
gave every view of release 1.5's tables, and they are the reference of the
model comparison in the integration notes.

Open points:

- DRC: the deck checks a fifth of the windows in each run (54 of 270, and
  45 of 224 on the compact outline). One more draw on the block, at seed 2
  (run drc17-b2), passed and brought it to 90 of 270. No other draw was run
  on revision C, and no die was checked whole.
- Hold buffers: shift hops keep 39, 10 and 12 hold buffers, because the
  chain order ranks clock nets rather than flops, and the block's functional
  (207) and bank (39) classes were not traced. Every level meets its aim.
- The port hold margin takes the largest difference between the two sides'
  reference registers seen on six layouts (1.51 ps), not the full spread of
  candidates (up to 5.50 ps), which cost the grade 188 more hold buffers and
  its aim (run rc2-f).
- The compact outline's and the grade's reference registers of the hand-off
  constraints were not compared with the sign-off's.
- Mutants: the out-of-range select indices in ``expander`` and ``tile_io``
  stay open, because the simulator wraps such an index onto the same bits,
  and bit 21 of the fragment counter is not reached by a short run (run
  record Revision C bench). The draws at seeds 2 to 9 never drew the clear in
  ``tile_io``, the ``REVISION`` read or the load error rules.
- Power, leakage and IR rest on the banks' typical-only view with IR fed at
  the M9 pins. ``LANES`` = 3, 5 and 6 were simulated at RTL only.
- Nothing is pending and no ``tool:`` row was written. No lock limit was
  found to misstate the requirements.

Each release's commit: 1.7 is the commit tagged ``v1.7``, which adds records,
documents and the model test's fix to the candidate ``0586345``; 1.6 is ``e4ccad4``, 1.5
``3afbfa9``, 1.4 ``8231990``, 1.3 ``052be53``, 1.2 ``c24cb1b``, 1.1
``d694718`` and 1.0 ``1b8669a``.

Release 1.6
-----------

Release 1.6 adds the level ``rop_blender_eco2`` (``ECO=eco2``): the block of
release 1.5 with a function change made in its metal and via layers alone,
from the spare cells that revision B put in the base. The block is placed
four times on the die, so keeping every cell, its place, its Vt and the fill
keeps the base masks, and only M1, V1, M2, V2 and M3 change. The block, the
compact outline and the 1.2 GHz grade stay at release 1.5, and their views
are release 1.5's byte for byte. It is tagged ``v1.6``. The change is
described in the specification's section Metal-only ECO 2: load error per
batch, and a revision field, and in the run record Metal-only ECO 2:

- ``LOAD_LAST_ERROR`` reports the work submitted since the block was last
  idle. It clears in the cycle in which the block leaves idle, a misframed
  LOAD beat sets it as before and wins, and a core reset clears it. A driver
  submits a batch, waits for ``IDLE`` and reads the bit, which covers every
  LOAD of the batch. On the three base levels it stays sticky until a core
  reset.
- ID bits 7:4 read ``REVISION``: 1 on the ECO level, 0 on every level of
  release 1.5, so ID reads 0x00000014 on the ECO level and 0x00000004 on the
  others. The ID word is decoded as ``apb_paddr[11:0]`` equal to zero.
- The reference model, the RTL, the bench and its cases change by patches in
  ``eco/eco2`` that make applies to a copy of the sources. The base's bench
  and cases stay locked and unchanged. The bench patch adds the ECO's cases
  to the runs ``registers``, ``commands``, ``core_reset`` and ``apb_reset``
  and changes the base's ID check and its model of the load error.
- The edit (``eco/eco2/eco2.tcl``) wires 17 spare gates of four clusters on
  the block's final database of release 1.5, after the rebuilt start's
  netlist, DEF and GDS equal release 1.5's digests. A routing session holds
  every other net as special wiring and routes the fix on M2 and M3, and its
  wiring is spliced into the database. No timing ECO, repair, Vt move,
  buffer or fill follows. [frozen] counts no cell added, removed, resized or
  moved, 43 nets rerouted and no change on V3 to M9.
- CI runs the ECO level's model tests, its lock, design and bench checks on
  the patched copy and the early check of its synthesized netlist.
- Findings of the release-1.5 review: the integration notes give the clock
  spread, power, current per rail, drop and throughput of the layouts that
  ship (b5, c5, f5 and the ECO level) and their reference registers;
  ``make compare-liberty`` compares two models only inside both tables'
  ranges, and the APB setup movement of about 225 ps against release 1.3
  proves real; the grade's banks 4 and 5 are traced to the coarse clock taps
  beside them (run record Grade banks 4 and 5), whose fix a later base would
  take.
- The specification gains the ECO 2 section, and the design review the
  plan's cases on it and eight from one fresh review of the section (cases
  67 to 79).

The ECO level's layout was built from commit ``569c6d7`` (run e2-edit) and
every later build gave the same final netlist and DEF. Its whole sign-off
with ``--record`` (run e2-s1) ended ``SIGNOFF PASS`` with 29 checks, and
every own check passed on it (run records Metal-only ECO 2 and ECO 2
sign-off).

From a clean checkout of the candidate ``0766414`` beside the folder of the
specification's limits, with an empty build folder, ``make -j8 signoff`` of
the block (run rel16-b), the compact outline (rel16-c) and the grade
(rel16-f) ended ``SIGNOFF PASS`` with 29 checks each, the lock and the
record compared, followed by every own check, and ``make handoff`` of each
passed its view check. Every view of the three levels equals release 1.5's
(the tables of release 1.5 below) byte for byte, the GDS with its dates
zeroed. ``signoff run --release`` of each (rel16-br, rel16-cr and rel16-fr)
ended ``SIGNOFF PASS`` with 29 checks, nothing open. The ECO's bench patch
gained its last checks after that candidate, so the ECO level ran again from
a clean checkout of ``d5e6ecf``, which differs from ``0766414`` in that
patch alone: ``make -j8 signoff ECO=eco2`` (rel16-e2) ended ``SIGNOFF PASS``
with 30 checks, the record compared, followed by every own check, and
``signoff run --release`` (rel16-e2r) ended ``SIGNOFF PASS`` with 30 checks,
nothing open. The ECO's
views equal those of run e2-s1, the GDS with its dates zeroed, and the run
on the first candidate (rel16-e) gave the same views and ``SIGNOFF PASS``
with the earlier bench patch.

.. list-table:: Figures of the ECO level (runs e2-s1 and rel16-e2) against the block (b5)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Block (b5)
     - ECO level
   * - Setup at SS, func and shift; hold at FF
     - +30.4 ps, +554.0 ps; +11.88 ps
     - +30.4 ps, +554.0 ps; +11.88 ps
   * - Insertion at SS, flop skew, port skew
     - 283.3 ps, 46.8 ps, 29.7 ps
     - 283.3 ps, 46.8 ps, 29.7 ps
   * - Power at TT, leakage at SS, drop (estimates)
     - 49.98 mW, 1.260 mW, 0.91% VDD and 0.99% VSS
     - 49.98 mW, 1.260 mW, 0.91% VDD and 0.99% VSS
   * - Placed cells, SLVT share, utilization at synthesis and routed
     - 52,120, 1.6%, 53.99% and 57.0%
     - 52,120 (17 spares used), 1.6%, 53.97% and 57.0%
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - none
     - 0, 0, 0, 0; 43, with V3 to M9 unchanged
   * - The fix's worst slack (``make eco-paths``)
     - none
     - setup +90.2 ps at SS, hold +46.6 ps at FF
   * - DRC, LVS
     - 0 in 54 of 270 windows (140 with 5 draws), 50,650 nets
     - 0 in 54 of 270 windows (168 with 9 draws, every window of the fix),
       50,667 nets
   * - Lanes busy, throughput, coverage, mutants
     - 91.06%, 3.642 per cycle, 100% and 100%, 30 of 30 and 20 of 20
     - 91.06%, 3.642 per cycle, 100% and 100%, 30 of 30 and 20 of 20

.. list-table:: Hand-off views of the ECO level, in build/handoff-eco2 of run rel16-e2 (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - dates zeroed:
       ``db1d2d5c81bf444fc14876390463aa4bae81f50e8fdb35029e9aaa2b7a0f03c8``
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
       (the block's)
   * - ``rop_blender_ss.lib``
     - ``68ad68793216ef36b9acf1c1d851715e4c0402740b8225594ef1fdc9def48ad6``
   * - ``rop_blender_ff.lib``
     - ``b7787be9e94806c1feb41b55c457a1aafa3849a2ff9b531bdb6bb8b0fb754c40``
   * - ``rop_blender.v``
     - ``d6358e1edad736965d0ee134f278068f5a31a1c00c52e28a17b289f66ae354ba``
   * - ``rop_blender.spef``
     - ``1d6b1315df2446edf15bb066d88844f5daa76b01a5c586cd1cfe76a7e643de0a``
   * - ``rop_blender_func.sdc``
     - ``9742b2768f130b1d25cef12b8d2b6a24d6c55dfcad01a5d018f8bc347d0bc88f``
       (the block's)
   * - ``rop_blender_shift.sdc``
     - ``c76eb15a64c52bacbd2f379b8ead8b0f737ceb7659871254602090536c7cc3b7``
       (the block's)
   * - ``rop_blender_scan.txt``
     - ``ed38a455cabf9cfb796ef03ac8de04a210874352616deaad07391836a8d40adf``

The block's, the compact outline's and the grade's views are release 1.5's,
whose tables follow under Release 1.5. The ECO level's LEF and SDC files
equal the block's, and its scan chain view differs only in the netlist
digest that it names. Its timing models move against the block's only on
the ``apb_paddr`` arcs (hold by up to +115.1 ps at SS and +52.0 ps at FF,
setup by up to +88.7 ps), and by 8.4 ps at most elsewhere (Integration
notes, Timing models against release 1.3).

Closed in this release: the ECO level with its specification, review,
patches, edit, build path, sign-off and views; the integration figures of
the shipping layouts; the comparison of timing models inside both tables'
ranges; the trace of the grade's banks 4 and 5. CI passed 22 of 22 steps in
9 minutes on a fresh clone of ``4fb386d`` with an empty home folder (run
ci16).

Open points:

- DRC: the deck checks a fifth of the windows in a run. On the ECO level
  nine draws checked 168 of 270 windows, every window with the fix's cells
  or wiring among them; no die was checked whole.
- The mutant draws never drew the ``REVISION`` read of the ECO's RTL in 43
  seeds; hand mutations of it fail the bench. Survivors of base logic at
  extra seeds stay without an answering test (run record ECO 2 sign-off):
  out-of-range select indices, one hazard distance or history age, a
  ``frag_ready`` hold during a set-1 commit, reset release with
  ``test_mode`` high, and a half-rate LOAD, which the interface does not
  exclude because it states no load rate.
- The driver's rule for ``LOAD_LAST_ERROR`` relies on software holding each
  batch until its ``STATUS`` read (design review case 73); beats sent
  without the wait can fall into several batches.
- The grade's banks 4 and 5 are clocked 35 ps after its latest flop and take
  303 hold buffers; the cause is traced and the fix described for a later
  base (run record Grade banks 4 and 5).
- Release-1.5 open points that stand: the port buffers' size, the router's
  extraction against sign-off's, power, leakage and IR as estimates on the
  banks' typical-only view with IR fed at the M9 pins, ``LANES`` = 3, 5 and
  6 at RTL only.
- Nothing is pending and no ``tool:`` row was written. No lock limit was
  found to misstate the requirements.

Each release's commit: 1.6 is the commit tagged ``v1.6``, which adds records
and documents to the candidate ``d5e6ecf``; 1.5 is ``3afbfa9``, 1.4
``8231990``, 1.3 ``052be53``, 1.2 ``c24cb1b``, 1.1 ``d694718`` and 1.0
``1b8669a``.

Release 1.5
-----------

Release 1.5 is revision B, a new base for the block, the compact outline and
the 1.2 GHz grade. Factor code 14 (SRC_ALPHA_SATURATE, min(s_a, 255 - d_a)
for R, G and B and 255 for A) is in the RTL of every level, and every level
carries spare cells for metal-only fixes, because the block is placed four
times on the die and a fix that keeps the base layers saves a full mask set.
The levels keep their names, outlines, pins, pin order, modes, limits and
configurations, and no target is relaxed. It is tagged ``v1.5``. The changes
are described in the run records Revision B trial, Spare cells and Revision
B closure:

- Stage R keeps the saturate carry out of its factor select. For code 14 the
  colour factor registers load s_a, one flop per lane loads the carry of
  s_a + d_a and one flag per colour factor field marks code 14, and stage B1
  puts 255 - d_a in place of the factor when flag and carry are set. A trial
  on the grade at 833 ps chose this form: the plain select of release 1.4
  left stage R at -0.1 ps after the clock tree, the carry flop at +10.9 ps,
  with B1 at +29.5 ps. The window from I to W and the latency are unchanged.
- The reference model, the bench and the test cases decode code 14 on every
  level. The bench gained cases with code 14 in consecutive groups with the
  carry set and clear, code-14 groups held by same-pixel stalls, and a
  commit that moves a field to and from code 14 in mid-stream. New checks
  answer the survivors of release 1.4's extra mutant draws: the two at seed
  3 are caught, and the one at seed 2 (the APB error register with a reset
  one edge long, where the interface asks for at least three) is equivalent
  under the interface's rules and stays listed. Draws at seeds 4 to 9 left
  15 survivors, 11 of which new checks now catch (exact flush timing and
  stall counts against the bench's issue plan, the other column of a word
  after a LOAD, queued commands, the counters after a short reset and the
  ports from the second edge of each reset). Three are equivalent and two
  are bits of long counters that no short run reaches (run record Revision B
  closure, Mutant draws). Code 14's new logic was drawn at seven seeds, and
  every such mutant was caught. Coverage stays at 100% of lines and
  branches, and the 12 runs take about 30 s.
- Spare cells: clusters of 13 LVT cells (two NAND2, two NOR2, AOI22, OAI22,
  XOR2, two inverters, a buffer, a scan flop of the block's type and two
  ties) on a grid of 48 over the middle band and in the bank channels and
  centre gaps, 68 clusters and 884 cells on the block and the grade, 64 and
  832 on the compact outline. They are placed FIXED before global placement,
  tied, held with dont_touch, their flops clocked by the ungated
  ``core_clk`` tree and stitched into the ``core_clk`` chains, and every
  register lies within 20 um of a cluster. The CI floorplan check counts
  them by type, their fixed status and their ties, keeps them out of the
  halos and holds the reach.
- The flow holds the port buffers after the clock tree, builds the scan
  enable tree down to every SE pin and closes it over groups of six at the
  top, and keeps back 10% of M4 and 15% of M5 for detailed routing (run
  record Revision B closure).
- The router's extraction puts up to 17% more capacitance on the lower
  layers than sign-off's, so the flow's hold at FF was up to 5.0 ps
  optimistic and sign-off read the block's hold at +9.36 ps, under the flow's
  10 ps margin. The timing ECO now pads hold to 16 ps, and every stage from
  the clock tree on hashes the flow settings, which it had not, so that a
  changed setting is rebuilt (run record Extraction comparison). The flow's
  setup on the router's extraction is pessimistic by 1.5 to 11.2 ps on the
  worst endpoints, which costs repair effort but no sign-off risk.
- A ``signoff run --only slack`` gives the same figures and reports as the
  whole run on revision B's block. Release 1.4's partial run that read
  +26.6 ps on the ECO had timed another DEF than the whole run, so the
  command is not at fault and no ``tool:`` row was written.
- New checks and reports: the reset X check on the final netlist (``make
  xcheck-netlist``, in the own checks), ``make stage-report``, ``make
  spare-report`` and the saturate and B1 classes in ``make factor-report``.
- Release 1.4's ECO level, its patches, script, configuration, limits and CI
  steps left the head. The ECO machinery stays for a later ECO. Release 1.4's
  port hold pads were traced to the port budgets' reference register (run
  record Functional ECO 1).
- The specification gains the section Revision B: code 14 in the base, and
  spare cells, and the design review the plan's seven cases on it and eight
  from one fresh review of the section (cases 52 to 66).

The layouts are those of commit ``a7d3c26``. Their whole sign-offs with
``--record`` (runs b5, c5 and f5) ended ``SIGNOFF PASS`` with 28 checks each,
and every own check passed on them.

From a clean checkout of the candidate ``c35785f`` with an empty build
folder, ``make -j8 signoff`` of the block (run rel15-b), of the compact
outline (``OUTLINE=compact``, rel15-c) and of the grade (``GRADE=fast``,
rel15-f) ended ``SIGNOFF PASS`` with 28 checks each, the record compared,
followed by every own check, and ``make handoff`` of each level passed its
view check. A full disk stopped the compact outline's first run in its
gate-level simulation. After space was freed, the compact outline, the grade
and the release runs ran again on the same checkout, whose block run had
ended before. That checkout did not lie beside the folder of the
specification's limits, so the lock check had nothing to compare there (not
applicable). ``signoff run --only lock`` on a checkout of the same commit
that did passed on all three levels (rel15-lock). ``signoff run --release``
of each level on the same checkout (rel15-br, rel15-cr and rel15-fr) ended
``SIGNOFF PASS`` with 28 checks, nothing open. Every view from the clean
checkout equals the layouts of b5, c5 and f5 byte for byte, and the GDS with
its dates zeroed.

.. list-table:: Figures of release 1.5 (runs b5, c5 and f5)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Block
     - Compact outline
     - Grade
   * - Setup at SS, func and shift
     - +30.4 ps, +554.0 ps
     - +35.5 ps, +567.8 ps
     - +12.5 ps, +590.3 ps
   * - Hold at FF
     - +11.88 ps
     - +14.62 ps
     - +13.85 ps
   * - Insertion at SS, banks, flop skew
     - 283.3 ps, banks 177.2 to 281.3 ps, flop skew 46.8 ps
     - 304.0 ps, banks 174.3 to 229.1 ps, flop skew 52.9 ps
     - 315.0 ps, banks 185.5 to 315.0 ps, flop skew 28.7 ps
   * - Port skew, core_clk at SS
     - 29.7 ps
     - 34.5 ps
     - 13.1 ps
   * - Power at TT, leakage at SS (estimates)
     - 49.98 mW, 1.260 mW
     - 49.92 mW, 1.261 mW
     - 56.69 mW, 1.422 mW
   * - Static drop (estimates)
     - 0.91% VDD, 0.99% VSS
     - 1.22% VDD, 1.49% VSS
     - 1.02% VDD, 1.12% VSS
   * - Placed cells (without the spares), hold buffers
     - 52,120 (51,236), 1,122
     - 51,965 (51,133), 1,652
     - 53,815 (52,931), 1,823
   * - Spare cells, clusters, reach
     - 884, 68, 19.33 um
     - 832, 64, 18.87 um
     - 884, 68, 19.36 um
   * - SLVT share, utilization at synthesis and routed
     - 1.6%, 53.99% and 57.0%
     - 1.7%, 65.59% and 69.3%
     - 4.7%, 54.09% and 57.6%
   * - Synthesized cells
     - 42,841
     - the block's netlist
     - 43,104
   * - Lanes busy, throughput
     - 91.06%, 3.642 per cycle
     - 91.06%, 3.642 per cycle
     - 91.06%, 3.642 per cycle
   * - DRC windows checked
     - 54 of 270 in the run, 140 (51.9%) with 5 draws
     - 45 of 224 in the run, 120 (53.6%) with 5 draws
     - 54 of 270 in the run, 143 (53.0%) with 5 draws

.. list-table:: Hand-off views of the block, in build/handoff of run rel15-b (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``f8d560253e078ba85bb90048c5cf299a1b2260f8289bff8d65b059b980ce82f5``
       (dates zeroed:
       ``f198f25ac8e6ebd6bc67a063272312d1d8560416b9173518a260345a4319c258``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``ba5d745958486e2c66be81c36e3adebaeb51d2b2349d2784048dbfe7f68446de``
   * - ``rop_blender_ff.lib``
     - ``4c9fbea21cda2756b81638f4ae2aeb96f963c9aed81501835f6a8e3bdad586c4``
   * - ``rop_blender.v``
     - ``706660cf6a2d05d9f3bff67607807143feb1b83cd838367eaa087797851d0c84``
   * - ``rop_blender.spef``
     - ``def247bee7b10101e05eb9832963c4b7a902967c965931086a7e3fdb8cac77f9``
   * - ``rop_blender_func.sdc``
     - ``9742b2768f130b1d25cef12b8d2b6a24d6c55dfcad01a5d018f8bc347d0bc88f``
   * - ``rop_blender_shift.sdc``
     - ``c76eb15a64c52bacbd2f379b8ead8b0f737ceb7659871254602090536c7cc3b7``
   * - ``rop_blender_scan.txt``
     - ``b26585e518ec9c4e82a3a739f091f37367963ee18c5fea3ac6f4a8c9365358a5``

.. list-table:: Hand-off views of the compact outline, in build/handoff-compact of run rel15-c (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``ddeed36454c1cf4196436959760a0abc49473fabab0b42b5a5f1ea9d0d108b19``
       (dates zeroed:
       ``de73669b8caeab77d60552b26b6f5c4e9bf4716c864218a3b041b1b9efaac38c``)
   * - ``rop_blender.lef``
     - ``100daa229212c7e969cd3100096465bffa3f9c44c983875ffc0e961663c8e31e``
   * - ``rop_blender_ss.lib``
     - ``e5f693116c1a103cea76e1de34ad49a42bfd7b898ad470b5b1ac7636992d3fa0``
   * - ``rop_blender_ff.lib``
     - ``b5584aad4c51855aa177819d77242de0f680de66add8cbae14731068d3dcad81``
   * - ``rop_blender.v``
     - ``795ffcac1fd063f024085a039cd2592bb5882298def3f37d82d3d4b53d116d1a``
   * - ``rop_blender.spef``
     - ``f7603d49fe7fbd37c9acce5e312189e9c51907705f988aa047b52221e51b23c6``
   * - ``rop_blender_func.sdc``
     - ``6a8e6b343be1aed8ad3f51ea5160460adde0209f4f188342b1642a22fa316676``
   * - ``rop_blender_shift.sdc``
     - ``d5d0f02a3ea94873a14ebe983558fc9237f6afdad367c054aa1f7531808695e9``
   * - ``rop_blender_scan.txt``
     - ``1de67e481d4daa8251907170faf14d490f7dff969b061d56aa23e9bb3065f285``

.. list-table:: Hand-off views of the grade, in build/handoff-fast of run rel15-f (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``877736682ca056e9064f66e435b49313ca4172cf4657561ffc054b3326c0dbe7``
       (dates zeroed:
       ``6511c6735e0f78148607ba1aff1feb32f76c584efb812d54b776104040e17aff``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``8334261985d5b09b20ea5620597911260321a4facd21ac00abae061e55ec4ebd``
   * - ``rop_blender_ff.lib``
     - ``14e9045c1b2112d15efd468b5d17fe82d94638efa6dea6fad394cc95465bd0f5``
   * - ``rop_blender.v``
     - ``48e23c598af934c246ed2f0f9a4494c5bb433936af11c1e944aa1a78d702e661``
   * - ``rop_blender.spef``
     - ``561ff0d5b5694319f39ff85fe3b266b0e4472dca1991e7b0a49afe216e6f38d9``
   * - ``rop_blender_func.sdc``
     - ``4078a5c71040658fe0f27bc4df80fb456001b258d193b0dc1da3abf5e5ae7af1``
   * - ``rop_blender_shift.sdc``
     - ``fbcd44fd6bbc9519633937b7bbe5c600bf8b1bfaacc9b8b46b4fe7a9ed9c58f2``
   * - ``rop_blender_scan.txt``
     - ``da87b634982ca88f3d55867715c9729fa7a8d17b3a520de7a7939d7144427d2b``

The grade's LEF is byte-identical to the block's, which equals release
1.3's, so pins and outline are unchanged. The SDC files are written from each
level's final layout and name its own reference registers, so they differ
from release 1.3's with the same budgets.

Release 1.4's ECO level still builds at its commit: ``make final ECO=eco1``
on a checkout of ``8231990`` (run rb14) gave the final netlist (SHA-256
``df2d6c5ec7971702a3a8c65b9761bad4ca90dbe923d3e07a6c8ac4490248a60e``), DEF
(``63c4e85997329e1146d3b499dbae8eaf82fb2b45b1e48cfa8869108f586cb672``) and
SPEF of release 1.4 byte for byte, and its GDS with the dates zeroed
(``5e6c9b0624783a90f2eaba90a34cabe8a509ca3cc162e91268d66e1071ef6c17``).

Closed in this release: code 14 on every level, with its trial, tests and
review; spare cells on every level with their CI check; the extraction
comparison and the flow's hold margin that follows from it; the trace of
release 1.4's port hold pads and of its partial slack run; the survivors of
release 1.4's extra mutant draws. CI passed 19 of 19 steps in 9.5 minutes on
a fresh clone of the candidate with an empty home folder (run ci16).

Open points:

- DRC: the deck checks a fifth of the windows in a run. Five draws on each
  released layout (the whole run and seeds 2 to 5) checked 140 of the
  block's 270 windows, 120 of the compact outline's 224 and 143 of the
  grade's 270, all clean (run record DRC windows). No die was
  checked whole.
- The grade's banks 4 and 5 stay on their clock leaf for setup at their
  inputs, so they are clocked 35 ps after the latest flop and take 303 hold
  buffers. Why their inputs are tighter than in release 1.3 was not traced.
- The port buffers are held after the clock tree and keep their placement
  size, so some outputs drive more slowly than in release 1.3 (Integration
  notes, Releases and views).
- The router's extraction was not calibrated to sign-off's. The 16 ps hold
  pad stands in for it and added 454 to 894 hold buffers a level.
- The timing models moved from release 1.3's by up to 225 ps in the APB
  setup constraints and 118 ps in clock-to-output delays; integrators must
  time their top again with the new views.
- Four survivors of the extra mutant draws are equivalent under the
  interface's rules and two are bits of long counters that no short run
  reaches.
- Power, leakage and IR rest on the banks' typical-only view (estimates),
  and IR is fed at the M9 pins. ``LANES`` = 3, 5 and 6 were simulated at RTL
  only.
- No lock limit was found to misstate the requirements. Nothing is pending,
  and no ``tool:`` row exists.

Releases and their commits: 1.0 ``1b8669a``, 1.1 ``d694718``, 1.2
``c24cb1b``, 1.3 ``052be53``, 1.4 ``8231990``, and 1.5 the commit tagged
``v1.5``, whose notes these are, on the candidate ``c35785f``. Tags do not
travel with every copy of the repository, so the commits are named here.

Release 1.4
-----------

Release 1.4 adds functional ECO 1 as a level of its own, ``rop_blender_eco1``:
factor code 14, reserved and read as ZERO until now, becomes
SRC_ALPHA_SATURATE, min(s_a, 255 - d_a) for R, G and B and 255 for A, in all
four factor fields. Code 15 stays ZERO. The ECO is an edit of the block's
routed database of release 1.3 that keeps its ports, pins, pin order,
outline, clock tree and placement. The block, the compact outline and the
1.2 GHz grade keep release 1.3's function and views. It is tagged ``v1.4``.
The changes are described in the run record Functional ECO 1:

- The frozen sources stay as they are. ``eco/eco1`` holds four patches (RTL,
  reference model, bench with its cases, design description), which make
  applies to a copy of the sources in ``build/eco1/src`` (``ECO=eco1``), and
  the edit script. The copy is synthesized at 941 ps with the block's
  settings.
- The edit adds 572 LVT cells at the D pins of the 256 factor registers of
  stage R and removes none: per lane a four-level carry of s_a + d_a, the
  code-14 decodes, a product of each colour field's select with s_a and with
  the complement of d_a, an AO221 at each colour factor pin and an OR2 at
  each alpha factor pin. Every start cell is locked while the new cells are
  placed; the new and changed nets are routed; the block's timing ECO, fill
  and GDS follow, with every start cell held from resizing and Vt moves. The
  first edit in RVT missed setup by 278 ps; three more were judged on the
  routed database before this one.
- The specification gains the section Functional ECO 1: source alpha
  saturate, the interface's factor table gives code 14 to the ECO level, and
  the design review carries the plan's three cases on the ECO and seven from
  one review of the new section (cases 42 to 51).
- The bench gains code-14 checks in its existing runs, and the model and the
  vectors are patched. On the patched RTL the bench passes, coverage is 100%
  of lines and branches and the mutants are caught 30 of 30 and 20 of 20; the
  patched bench fails 9 of its 12 runs on the block's RTL. No drawn mutant
  fell in the new code; six of seven hand mutants of it were caught, and the
  seventh (the carry taken at a sum of 255 or more) changes no result.
- The ECO's sign-off configuration includes its own locked limits (the
  block's, line for line), the block's modes, scan-port budget and power goal,
  its patched sources, a [frozen] table against the block's final layout and
  goals on the cells added (at most 680), removed, resized and moved (none).
- New reports: ``make factor-report`` (stage R's factor paths),
  ``make compare-liberty`` (the ECO's timing models against the block's) and
  the windows holding an ECO's cells in ``make drc-windows``.
- CI prepares the ECO's sources and runs its model tests, the function
  checks, synthesis, equivalence and the early sign-off on its netlist. It
  passed 25 of 25 steps in 15 minutes on a fresh clone of ``837fca4`` with
  an empty home folder.

The candidate for the release runs is commit ``5e8f2de``; the commits after
it change documents and records only. From a clean checkout of it with an
empty build folder, ``make -j8 signoff`` of the block (run rel14-b), of the
compact outline (``OUTLINE=compact``, rel14-c), of the grade
(``GRADE=fast``, rel14-f) and of the ECO (``ECO=eco1``, rel14-e) ended
``SIGNOFF PASS``, with 28 checks on each released level and 29 on the ECO
(its frozen check), the record compared on each, followed by every own
check, and ``make handoff`` of each level passed its view check. That
checkout did not lie beside the folder of the specification's limits, so
the lock check had nothing to compare there (not applicable); ``signoff run
--only lock`` on a checkout of the same commit that did passed on all four
levels. ``signoff run --release`` of the ECO on the first checkout (rel14-er)
ended ``SIGNOFF PASS`` with 29 checks, nothing open.

Every view of the block, the compact outline and the grade equals the
SHA-256 in release 1.3's tables below, the GDS with its dates zeroed, so
their function and views are release 1.3's. The ECO's netlist, DEF and SPEF
from the clean checkout equal those of its whole sign-off eco1-w1 byte for
byte, and its GDS with the dates zeroed.

.. list-table:: Functional ECO 1 against the block (runs eco1-w1 and b7)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Block (b7)
     - ECO 1 (eco1-w1)
   * - Setup at SS, func and shift
     - +26.6 ps, +521.2 ps
     - +12.8 ps, +521.3 ps
   * - Hold at FF
     - +10.9 ps
     - +11.0 ps
   * - Insertion delay at SS, flop skew
     - 285.0 ps, 43.3 ps
     - 285.4 ps, 43.6 ps
   * - Power at TT, leakage at SS (estimates)
     - 49.53 mW, 1.245 mW
     - 49.67 mW, 1.249 mW
   * - Static drop, VDD and VSS (estimates)
     - 0.91%, 0.99%
     - 0.91%, 0.99%
   * - Placed cells, hold buffers
     - 50,272, 903
     - 50,876, 933
   * - SLVT share, utilization at synthesis and routed
     - 1.5%, 53.68% and 56.3%
     - 1.5%, 53.78% and 56.6%
   * - [frozen]
     - not applicable
     - 604 cells added, 0 removed, resized or moved, 1,123 nets rerouted
   * - DRC windows checked
     - 54 of 270 in the run (182 with 12 draws in release 1.3)
     - 54 of 270 in the run, 185 (68.5%) with 14 draws, among them all 23
       that hold the edit's cells

The block's own build is unchanged: a clean build of this release gives the
block's final netlist (SHA-256 ``9951e1e3af3d79b7d811c92a225b5d1e02f4da6f8058f9513342b0c3c3e9f246``) and
DEF (``8e8b037670179fc96e9766e97095de7e9061d1e2cc740cb0bb7118bd703be715``)
byte for byte, and its GDS with the dates zeroed
(``b1929aac8c0e84f040b4f12c4bd006e60f113bea46164d2518d93f607af77850``), as
release 1.3.

.. list-table:: Hand-off views of functional ECO 1, in build/handoff-eco1 (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``7cf33ee044888be4020205578bf189e46b4db104248c38609dd1897fe2cd52c7``
       (dates zeroed:
       ``5e6c9b0624783a90f2eaba90a34cabe8a509ca3cc162e91268d66e1071ef6c17``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``a97eade0716cf5ec8843b61c7044cbf5ca92f1918fd0160a8d1e2e93d6c93123``
   * - ``rop_blender_ff.lib``
     - ``1f24ef94fe6833ec5057a750fafcd3f672dfca9bcfc1d453757889022d2e1767``
   * - ``rop_blender.v``
     - ``df2d6c5ec7971702a3a8c65b9761bad4ca90dbe923d3e07a6c8ac4490248a60e``
   * - ``rop_blender.spef``
     - ``b22cde760b0e775ac3b610bced64f63c2c2873656fee832408541592b34212ba``
   * - ``rop_blender_func.sdc``
     - ``720f6231a511dcf4808b7c69f5cce850f852309e15376686f8c4893c34c9d5c4``
   * - ``rop_blender_shift.sdc``
     - ``29efb91a5d7f2fc5e0600671fea5a460054725d3426d6a88128db78da0ee4882``
   * - ``rop_blender_scan.txt``
     - ``a80cd6a33c8a8f0e6212bedc8e4a1dd5126f332a2f88ac8a38a9f2f1cc1d982d``

The ECO's LEF is byte-identical to the block's, and its two SDC files are the
block's, because the constraints are unchanged and the ECO keeps every port.

.. list-table:: GDS of the release-1.4 runs (SHA-256)
   :header-rows: 1
   :widths: 20 80

   * - Level
     - SHA-256 of ``rop_blender.gds``
   * - Block (rel14-b)
     - ``934f93e1a74c05ba22087aebaee7f66ac9683791d0683b65047b3fce63a0c6a3``
   * - Compact (rel14-c)
     - ``b94b08e6d21815dac954e85ecfda536f38276ac57d4e6c0e8845f0dfd3ba6149``
   * - Grade (rel14-f)
     - ``8fdc4fcb4faecea76338dbae9a57585a5a1610e876ed30d9d83f1c6095764594``
   * - ECO 1 (rel14-e)
     - ``7cf33ee044888be4020205578bf189e46b4db104248c38609dd1897fe2cd52c7``

Closed in this release: the function of code 14 on the ECO level, with every
target of the block met again on its layout and its own goals held. Open:

- The ECO's setup at SS is +12.8 ps against the block's +26.6 ps, on lane 2's
  new factor path, and the router's SPEF reads that path at +2.2 ps. The
  10.6 ps between the two extractions was not traced.
- The ECO's timing ECO padded 30 hold paths that had stood at the flow's
  margin in the block, 15 of them behind ``ld_tdata``, so the ECO's Liberty
  moved at those ports by up to 29.9 ps (setup constraint at SS). The cause
  of the shift below the margin was not traced.
- The clock tree's cells and sinks are the block's, but the router rerouted
  some of its wires: the latest sink is 0.4 ps later and the means 0.2 ps at
  most.
- No drawn mutant fell in the new code; the hand mutants are the only
  evidence that the bench catches faults there. Extra draws at seeds 2 and
  3 left one and two survivors in ``apb_regs`` and ``expander``, modules the
  ECO does not change, which no new test answers yet.
- DRC: as on every level, the deck checks a fifth of the windows in a run,
  and no die was checked whole.
- The open points of release 1.3 stand (grade hold 0.05 ps under the flow's
  margin, power and IR as estimates, ``LANES`` = 3, 5 and 6 at RTL only).

Releases and their commits: 1.0 ``1b8669a``, 1.1 ``d694718``, 1.2
``c24cb1b``, 1.3 ``052be53``, and 1.4 the commit tagged ``v1.4``, whose
notes these are, on the candidate ``5e8f2de``. Tags do not travel with every
copy of the repository, so the commits are named here; ``git tag -a vX.Y
COMMIT`` restores a tag.

Release 1.3
-----------

Release 1.3 adds a speed grade of the block at 1.2 GHz (833 ps at SS) that
drops into the block's place on the die, and hangs the clock gates of each
data path on one tree net on every level. The RTL, testbench, ports, pins,
modes and the limits of the two 941 ps outlines are unchanged. It is tagged
``v1.3``. The changes are described in the run record Speed grade at 1.2 GHz:

- The flow takes the grade as a parameter beside the outline, ``GRADE``
  (``standard`` or ``fast``). The fast grade is synthesized at 833 ps from
  the same RTL, laid out on the block's outline with its own build, sign-off
  and hand-off folders, and signed off as ``rop_blender_fast`` under the
  specification's limits of the grade (power goal at most 70 mW, 3.39 mW per
  bank). The functional constraints take ``core_clk``'s period from the
  build (``CORE_PERIOD_PS``), so one constraint file serves both grades.
- Each level's sign-off configuration holds its own modes, the functional
  budget of the scan ports (40% of its period) and its power goal, instead
  of the settings that every level shares (design review rows 31 to 34).
- The bank tap rule's setup floor is a setting of the grade: 2% of the
  period at 941 ps, -6% at 833 ps, where the repair behind the tree recovers
  the setup that a tap takes (row 35). Without it, four banks of the grade
  stayed at their leaf with 1,283 hold buffers.
- After the tree, the clock gates whose registers meet on short paths join a
  family and move onto one tree net within 30 um. The functional hold
  buffers fall from 367 to 192 on the block and from 459 to 298 on the
  compact outline, and the grade gains 14 ps of setup.
- The hand-off view check of the grade holds its LEF pins to the block's;
  the grade's LEF is byte-identical to the block's.
- CI takes the grade through synthesis and placement with its gate, early
  sign-off and floorplan check, and runs the early sign-off on the compact
  outline too.

The gate families move the layouts of both 941 ps outlines, so both were
signed off again in this release. The netlist of the block at synthesis is
byte-identical to release 1.2's.

The candidate for the release runs, commit ``2e8df7e``, holds the layouts of
commit ``73fa7c6`` (later commits change documents, records and the tools'
README only). From a clean checkout of it with an empty build folder, ``make
-j8 signoff`` of the block (run rel13-b), of the compact outline
(``OUTLINE=compact``, rel13-c) and of the grade (``GRADE=fast``, rel13-f)
ended ``SIGNOFF PASS`` with 29 checks each (record compared), followed by
every own check, and ``make handoff`` of each level passed its view check.
Every view equals the SHA-256 in the views' tables below, which are those of
the whole sign-offs b7, c7 and fast-f2, and every sign-off figure equals
theirs. The GDS differs from theirs only in its header dates: with the dates
zeroed (``flow/gds_digest.py``) it gives the digest in those tables. ``signoff
run --release`` on the same checkout ended ``SIGNOFF PASS`` with 29 checks for
each level (runs rel13-br, rel13-cr and rel13-fr), nothing open. The tagged
commit adds documents, records and the listing of the DRC windows left
between the bank rows (``make drc-windows``, a report that no build stage
reads) to the candidate; the RTL, testbench, constraints, flow and sign-off
configuration are the candidate's. The release
runs' GDS files have these SHA-256:

.. list-table:: GDS of the release runs (SHA-256)
   :header-rows: 1
   :widths: 20 80

   * - Level
     - SHA-256 of ``rop_blender.gds``
   * - Block (rel13-b)
     - ``c6d6dc66c7ae6959ffb15e041b6633f82ce25f067ff416ca9c601a47688bbd1c``
   * - Compact (rel13-c)
     - ``c3eb920d1df5753bf47912718a5815bc7147e23002827b8c21f6879d092eea94``
   * - Grade (rel13-f)
     - ``c9803aa303d1efc90cbedae9ad1685649aff85741f9ecf2d65cf718873c9d12b``

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Block, release 1.2 (b6)
     - Block, release 1.3 (b7)
     - Compact, release 1.3 (c7)
     - Grade, release 1.3 (fast-f2)
   * - Period of ``core_clk``
     - 941 ps
     - 941 ps
     - 941 ps
     - 833 ps
   * - Setup slack at SS, func and shift
     - +26.2 ps, +488.5 ps
     - +26.6 ps, +521.2 ps
     - +25.5 ps, +576.1 ps
     - +18.8 ps, +613.6 ps
   * - Hold slack at FF
     - +10.8 ps
     - +10.9 ps
     - +11.3 ps
     - +9.95 ps
   * - Clock insertion at SS, latest sink
     - 273.5 ps
     - 285.0 ps
     - 278.1 ps
     - 288.0 ps
   * - Static IR drop (estimate)
     - 0.99%
     - 0.99%
     - 1.49%
     - 1.12%
   * - Power at TT, workload (estimate)
     - 49.51 mW
     - 49.53 mW
     - 49.28 mW
     - 56.18 mW (goal 70 mW)
   * - Leakage at SS (estimate)
     - 1.237 mW
     - 1.245 mW
     - 1.240 mW
     - 1.377 mW
   * - SLVT share
     - 1.3%
     - 1.5%
     - 1.7%
     - 4.6%
   * - Cells
     - 42,007 synthesized, 50,428 placed, 1,177 hold buffers
     - 42,007 synthesized, 50,272 placed, 903 hold buffers
     - 42,007 synthesized, 49,779 placed, 938 hold buffers
     - 42,207 synthesized, 50,766 placed, 659 hold buffers
   * - Throughput
     - 3.642 per cycle, 3.870 per ns
     - 3.642 per cycle, 3.870 per ns
     - 3.642 per cycle, 3.870 per ns
     - 3.642 per cycle, 4.372 per ns

.. list-table:: Hand-off views of the block, in build/handoff (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``2af946c18b1ee5511b4c6b2d1ee844bb0535519c0b05b010901ab4d2051aea6b``
       (dates zeroed:
       ``b1929aac8c0e84f040b4f12c4bd006e60f113bea46164d2518d93f607af77850``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``6c332dc76bd7bd0ee747bb30194a78d031a5652ce6e64c505e026c0369c33dfa``
   * - ``rop_blender_ff.lib``
     - ``622edb4ab7aff26fd2881349a9d5f04086b37513885ad4dcf6ce5e1a55d0d882``
   * - ``rop_blender.v``
     - ``9951e1e3af3d79b7d811c92a225b5d1e02f4da6f8058f9513342b0c3c3e9f246``
   * - ``rop_blender.spef``
     - ``b307bc168cd6dace219ce7ef1125bc977608bbb4105b89bc8addd6cafa04fcee``
   * - ``rop_blender_func.sdc``
     - ``720f6231a511dcf4808b7c69f5cce850f852309e15376686f8c4893c34c9d5c4``
   * - ``rop_blender_shift.sdc``
     - ``29efb91a5d7f2fc5e0600671fea5a460054725d3426d6a88128db78da0ee4882``
   * - ``rop_blender_scan.txt``
     - ``6786dfe78140bd5ab1435037ccd1c5d672416b5fe8a0b6a990bb541a130d8627``

.. list-table:: Hand-off views of the compact outline, in build/handoff-compact (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``1cb5d865347c04b3bfedc9135ce01d88b72e2d45666c9c1ece6952de11bd1a89``
       (dates zeroed:
       ``1639cbb8d9c163fc46ed91376a714496d7379bb76e8598e4d5b6c857e82a7dbd``)
   * - ``rop_blender.lef``
     - ``100daa229212c7e969cd3100096465bffa3f9c44c983875ffc0e961663c8e31e``
   * - ``rop_blender_ss.lib``
     - ``bd6d5a6477ffbe83766c6fea3bbd3f08e5440536a3179ac35621ee8f5f6c6b47``
   * - ``rop_blender_ff.lib``
     - ``ee645f0f8503945286114f999d5cc58587d1373f867478002be1b04f472d1057``
   * - ``rop_blender.v``
     - ``0723bb6e968cc990ff78064e03e8c8a5525a58bfdf9592f8354f8182fc0f0edb``
   * - ``rop_blender.spef``
     - ``62217d05a0697f5bf98a43b50899e42c797217a0ffc70649a6171774b69a1944``
   * - ``rop_blender_func.sdc``
     - ``46bec736a3653b5d19da8a8b760636c77a05181894c2d1ec9f87772b42c558f4``
   * - ``rop_blender_shift.sdc``
     - ``18bfbe41672abe82f27881281e2b1c3f544ee14ceaac7108b3a16f79efe54c68``
   * - ``rop_blender_scan.txt``
     - ``093342aef2fb0fe5a47fc69faa7f6f0498c281a8bed89165e34d532f65c3d5ce``

.. list-table:: Hand-off views of the 1.2 GHz grade, in build/handoff-fast (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``1f75c8eb9475b2728e4e5b43b7ad5ce4a6105c12fc70f63654bac736b1df779d``
       (dates zeroed:
       ``511584e9e152130bcff74328314919f28e164f9d5c7c65f0d4224ce4300ae718``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``d5236e05aafa0f9a620519a372f950ce36edd3cd0e1e56119022fd913c8e2ea7``
   * - ``rop_blender_ff.lib``
     - ``77cd015fe273c12397bf56536e04bd02ebf9d54cf6a7e539be053f0c7521509a``
   * - ``rop_blender.v``
     - ``7cde020e81039d98bd80623ce8aaa532d963017ff9d4ac910f1716c0c0550450``
   * - ``rop_blender.spef``
     - ``1918f1e56239949daaa4969fdde8070b4e89c6b365322d4e52677bcc821d7d9f``
   * - ``rop_blender_func.sdc``
     - ``3e4e55a81b24c89c75598328d69a89e077aba3437c5d0fb5fe81b892da4e5fe1``
   * - ``rop_blender_shift.sdc``
     - ``b37750c9981039443ddb1bf13d1ffdca575997631aa8200118e7c9f3c2854a7b``
   * - ``rop_blender_scan.txt``
     - ``b83cdac142387c61a23cc547c1bf8b5fc1f656d9458cfbb7f37bbf5378bf6686``

The grade's LEF equals the block's, and both equal those of releases 1.0 to
1.2, because the outline and pins did not change. The grade's views carry the
same file and cell names as the block's, so a top takes one or the other.

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

- The 1.2 GHz grade meets every target of its limits at sign-off, with
  setup +18.8 ps at 833 ps, power 56.18 mW against 70 mW, and no timing
  exception on the stall or broadcast paths.
- Every path class closed with the cells: none needed an RTL change.
- The functional hold class, open in release 1.2, fell by a third to a half
  on the 941 ps outlines (gate families).

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

- The sign-off's DRC deck checks a fifth of the die's windows in a run.
  Draws on the release runs' layouts checked 182 of the block's 270 windows
  (67.4%), 186 of the grade's 270 (68.9%) and 144 of the compact outline's
  224 (64.3%), all clean. Of the windows left, 4, 4 and 3 lie between the
  bank rows, where the logic is (run record DRC windows, Release 1.3). None
  of the three dies was checked whole.
- Hold at FF on the grade reads +9.95 ps at sign-off, above 0 ps but 0.05 ps
  under the flow's own 10 ps margin: the ECO pads to 12 ps on its own
  extraction, and sign-off reads up to 2 ps less on padded paths.
- The grade leaks 1.377 mW at SS against the block's 1.245 mW, in its 1,500
  more SLVT and 3,300 more LVT cells.
- The flop skew of the tree rose with the gate families (block 24.9 to
  43.3 ps, compact 32.8 to 66.4 ps at SS by ``make insertion``), within the
  sign-off's clocks check. Clustering a family's gates under a leaf of their
  own, and a tree with more than one buffer size, were not tried.
- The port class of hold buffers (381 to 446) stays the largest: the
  limits' 0 ps minimum input delay counts from the mean clock arrival.
- Power, leakage and IR drop rest on the banks' typical-only view and are
  estimates, and IR drop is fed at the M9 pins.
- ``LANES`` = 3, 5 and 6 were simulated at RTL only.

Rebuilds at the earlier tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During release 1.3, clean checkouts of ``v1.0``, ``v1.1`` and ``v1.2`` were
built with ``make final handoff-netlist`` on this machine (run rebuild-13).
Each gave its release's final netlist and SPEF byte for byte (SHA-256
``08af0bac`` and ``8a90cd75`` for 1.0, ``82fb8e29`` and ``ea3057e5`` for 1.1,
``3cf773dc`` and ``d788bfd6`` for 1.2, as in the tables below), and a GDS that
equals its release's with the header dates zeroed (``1a291486``, ``3ecd1794``
and ``d5b3e449``). Only the block was rebuilt at each tag, and the whole
sign-off of these rebuilds was not run again.

Release 1.2
-----------

Release 1.2 adds a compact outline of the block, for area, and closes the
hold margin of release 1.1. The RTL, testbench, synthesized netlist, ports,
clocks, modes and limits are unchanged. It is tagged ``v1.2``. The changes
are described in the run records Compact outline, and Bank clock taps and
hold:

- The flow takes the outline as one parameter, ``OUTLINE`` (``block`` or
  ``compact``), with its own build and sign-off folders. The compact outline
  is a die of 130.896 x 157.680 um (20,640 um2), 17.2% below the block's
  24,933 um2, whose core the synthesized netlist fills to 65.2%. It places
  at a target density of 0.70 and is signed off as ``rop_blender_compact``
  under the specification's compact limits. The design review of its plan
  gave rows 23 to 30.
- The M5 strap offset of the grid is computed from the banks' places, so no
  strap crosses the end of a bank's supply pin on either outline.
- Each bank clock gate takes its clock from a buffer of its own at a tap of
  the tree chosen from its timing, instead of two levels above the nearest
  leaf. The hold buffers at the banks fall from 552 to 15 on the block and
  to none on the compact outline.
- The timing ECO reads the constraints on the extracted wires, pads hold to
  12 ps, keeps slews under 304 ps, and keeps cells with an untimed output in
  their flavour. The scan enable tree is held from repair below its port net.
  Hold at FF reads +10.8 ps (block) and +11.3 ps (compact) at sign-off,
  above the flow's 10 ps margin, against +9.7 ps in release 1.1.
- The flow's own make runs with ``-j1``, so the build is safe under ``-j``,
  and two builds that share the synthesis folder no longer race on its
  stamp.
- The floorplan, utilization and hand-off view checks take the outline, and
  CI places the compact outline and runs its gate and floorplan check.

Because these flow changes move the block's layout, the block was signed off
again at this release. The candidate, commit ``b1d06e1``, holds the layouts of
commit ``25dddef`` and the recorded figures of both outlines. From a clean
checkout of it, ``make -j8 signoff OUTLINE=compact`` (run rel12-c) and ``make
-j8 signoff`` (run rel12-b) ended ``SIGNOFF PASS`` with 29 checks each (record
compared), followed by every own check, and ``make handoff`` of both outlines
passed its view check. Their netlists, DEF, SPEF and views equal those of the
whole sign-offs c6 and b6 byte for byte, their GDS equal them with the header
dates zeroed, and every sign-off figure equals the README's. ``signoff run
--release`` on the same checkout ended ``SIGNOFF PASS`` with 29 checks for
each outline (runs rel12-cr and rel12-br), nothing open. The tagged commit
adds documents and records to the candidate. The RTL, testbench, constraints,
flow and sign-off configuration are the candidate's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Block, release 1.1 (run-r)
     - Block, release 1.2 (b6)
     - Compact, release 1.2 (c6)
   * - Die
     - 24,933 um2
     - 24,933 um2
     - 20,640 um2
   * - Core, utilization at synthesis and routed
     - 23,582 um2, 53.7%, 56.5%
     - 23,582 um2, 53.7%, 56.4%
     - 19,412 um2, 65.2%, 68.4%
   * - Setup slack at SS
     - +30.3 ps (func), +534.0 ps (shift)
     - +26.2 ps (func), +488.5 ps (shift)
     - +28.7 ps (func), +547.8 ps (shift)
   * - Hold slack at FF
     - +9.7 ps
     - +10.8 ps
     - +11.3 ps
   * - Clock insertion at SS, latest sink
     - 286.4 ps
     - 273.5 ps
     - 266.1 ps
   * - Static IR drop (estimate)
     - 0.99%
     - 0.99%
     - 1.49%
   * - Power at TT, workload (estimate)
     - 49.46 mW
     - 49.51 mW
     - 49.36 mW
   * - Leakage at SS
     - 1.237 mW
     - 1.237 mW
     - 1.226 mW
   * - Cells
     - 42,007 synthesized, 50,957 placed, 1,463 hold buffers
     - 42,007 synthesized, 50,428 placed, 1,177 hold buffers
     - 42,007 synthesized, 50,116 placed, 1,108 hold buffers
   * - Wire length, sign-off
     - 422,164 um
     - 423,386 um
     - 392,342 um
   * - Workload
     - 91.06% of lanes busy
     - 91.06% of lanes busy
     - 91.06% of lanes busy

.. list-table:: Hand-off views of the block, run rel12-b (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``3ba1f5f9b0a36ec033f5f7a5ee80de4a04c403030a46ba3be48ade8e4f07be2f``
       (dates zeroed:
       ``d5b3e44914ef72c5cdf36e14b161371cb6e6652cdb9203c393151a025eddbba6``)
   * - ``rop_blender.lef``
     - ``ff1ef2c0d1e98de1d957f745fd27adbff379b0c2382e69a75fd41d670499cd9a``
   * - ``rop_blender_ss.lib``
     - ``d27bab9e0a9e41f9e068ce684f1a587eff7c3b0fd446c52227b1cbb7bd0f24f4``
   * - ``rop_blender_ff.lib``
     - ``507776436e5d7aa229ef70f49c54485657fb09549efacb933daad7873b6080f4``
   * - ``rop_blender.v``
     - ``3cf773dcab08bbaf5121e022695f90547f96fe386a7937dd1a7158b84853eb7c``
   * - ``rop_blender.spef``
     - ``d788bfd6d47c10d599ba9625b6b97d2919e4ba119bb8868ef6d6c512c10f788f``
   * - ``rop_blender_func.sdc``
     - ``a82801d3b477f69cd180f2868163658dc8bdfa3bbb19f112724dc425f0b77f6c``
   * - ``rop_blender_shift.sdc``
     - ``e9677181b8da6d94d9bbcd461a310095973901a8b69485068cdd8e751a204d89``
   * - ``rop_blender_scan.txt``
     - ``95a793422e5421e502aab0c63d58707fe23979d5b4f8d53971a18a13d730cfea``

.. list-table:: Hand-off views of the compact outline, run rel12-c, in build/handoff-compact (SHA-256)
   :header-rows: 1
   :widths: 28 72

   * - View
     - SHA-256
   * - ``rop_blender.gds``
     - ``f64e17a9c92754a954f2399a8a2a07cda7c029993130f9100f7ac8c25d4831a1``
       (dates zeroed:
       ``ea3dfd4fd93e2dd07e15579604752bffdf5ffde10a3e85dcd002a202d3515057``)
   * - ``rop_blender.lef``
     - ``100daa229212c7e969cd3100096465bffa3f9c44c983875ffc0e961663c8e31e``
   * - ``rop_blender_ss.lib``
     - ``3dd328d60cec13aa9ac097c0afd1ea40de67f4a283e6152459bb780a4ad47716``
   * - ``rop_blender_ff.lib``
     - ``55a0f3a467f7c65e5338e708a4bfc7a055424e17b83450d1fc0167d46246f084``
   * - ``rop_blender.v``
     - ``07ca0884cf442487d65f7751555abd0c9fd032ee13da56db0ee39af7959ca33e``
   * - ``rop_blender.spef``
     - ``d1e6e8d2db138050761fc3ce60fb2afac5c7ead45bae927e0f945c9c0529f86b``
   * - ``rop_blender_func.sdc``
     - ``116287eb89ac1b96e0561632f57eb1d40d1aefed793d2f0aaf04b433d86a9576``
   * - ``rop_blender_shift.sdc``
     - ``7ebb21298ee384142a1a1ddbfea1be7a6fb0cce376b8d619acf0ad77e1cea159``
   * - ``rop_blender_scan.txt``
     - ``c9bdd96e76d459455fe8e3d050cc6d7ea52e25c3c042214ca8f4683d6378b85b``

The block's LEF equals that of releases 1.0 and 1.1, because its outline and
pins did not change. The compact outline's views carry the same file and
cell names, so a top takes one outline or the other.

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

- The compact outline meets every target of the block and its die area goal
  (20,640 um2 against at most 20,750 um2).
- Hold at FF meets the flow's 10 ps margin at sign-off on both outlines.
- The hold buffers at the banks, the cause of most of release 1.1's rise,
  are gone (1,177 and 1,108 hold buffers in all, against 1,463).
- ``make -j8 signoff`` builds and signs off from a clean checkout.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

- The sign-off's DRC deck checks a fifth of the die's windows in a run. For
  release 1.2, 15 draws checked 189 of the block's 270 windows (70.0%) and
  16 draws 163 of the compact outline's 224 (72.8%), with no violation. The
  windows left overlap the bank rows, but for two inside the block's band at
  its east edge (run record DRC windows).
- The functional hold class grew on both outlines: short paths between
  registers behind different clock gates in the lanes and the write history,
  padded for the margin alone.
- The write crossbar's slices were tried in placement regions at their banks
  and left to the placer, because both forms lengthened the wires and
  overflowed.
- Power and IR drop rest on the banks' typical-only view and the limits' 3 mW
  per bank, and are estimates.
- The open points of releases 1.1 and 1.0 below that are not named above
  still hold.

Rebuilds at the earlier tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

During release 1.2, clean checkouts of ``v1.0`` and ``v1.1`` were built with
``make final handoff-netlist`` on this machine. ``v1.0`` (commit ``1b8669a``)
gave the release-1.0 final netlist byte for byte (SHA-256 ``08af0bac``).
``v1.1`` (commit ``d694718``) gave the release-1.1 netlist (SHA-256
``82fb8e29``), DEF and SPEF byte for byte, and a GDS that differs in its
header dates and equals it with them zeroed (``3ecd1794``). The whole
sign-off of these rebuilds was not run again.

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
