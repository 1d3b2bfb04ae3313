Grade banks 4 and 5
===================

On the grade of release 1.5 (run f5, commit ``a7d3c26``) the clock gates of
banks 4 and 5 stay on the tap nearest their bank, so these two banks are
clocked at 315.0 and 313.7 ps at SS, about 35 ps after the latest flop, and
take 303 hold buffers on their inputs. On release 1.3's grade (run fast-f2)
the same banks went three taps up and took none. This record traces the
difference on f5's clocked database (``4_cts.odb``), its placed database and
its final layout, against the same files of release 1.3's grade, which the
release runs of release 1.4 rebuilt with release 1.3's views. Timing is at
SS and FF with the functional constraints at ``CORE_PERIOD_PS=833``. Nothing
was rebuilt, and the grade's base stays as released.

The tap rule
------------

The hook after the tree lists, for each bank gate, the tree nets from the
input of the leaf buffer nearest the bank up to the root, and moves the gate
one tap up while the bank misses hold by the tap and its setup, less the
earlier arrival of the next tap, keeps ``BANK_TAP_SETUP_FLOOR``. On the grade
that floor is -6% of 833 ps, -50.0 ps. Its lines, before any repair::

   release 1.3, grade
   post_cts: banks\[4\].memory.request_gate.u_icg under clkbuf_leaf_51_core_clk, 77.7 um from its bank, 8 taps up to the root
   post_cts: round 1, banks\[4\].memory.request_gate.u_icg to tap 1 (clknet_4_7_0_core_clk), hold -2.7 ps, setup -9.8 ps, 22.1 ps earlier at SS
   post_cts: round 1, banks\[5\].memory.request_gate.u_icg to tap 1 (clknet_4_7_0_core_clk), hold -21.9 ps, setup 12.7 ps, 21.6 ps earlier at SS
   post_cts: banks\[4\].memory.macro on tap 3, clock at SS 259.4 ps, at FF 131.4 ps, hold 44.0 ps, setup 59.9 ps

   release 1.5, grade (f5)
   post_cts: banks\[4\].memory.request_gate.u_icg under clkbuf_leaf_18_core_clk, 11.5 um from its bank, 7 taps up to the root
   post_cts: banks\[4\].memory.macro on tap 0, clock at SS 326.3 ps, at FF 163.2 ps, hold -2.1 ps, setup -23.4 ps
   post_cts: banks\[5\].memory.macro on tap 0, clock at SS 324.4 ps, at FF 162.1 ps, hold -17.1 ps, setup -8.9 ps

Cause
-----

The tree around the south-west banks has coarser levels on revision B. The
tree gained 80 sinks, the 68 spare flops on its ungated part among them, and
the ungated part has 40 leaf buffers where release 1.3's had 31. The leaf
nearest banks 4 and 5 is now ``clkbuf_leaf_18``, 11 um from the banks, which
clocks five spare flops alone (the two in the channel between the banks and
three in the band). Its driver, the gate's tap 0, stands at (54, 48) um, and
the next tap up arrives 43.9 ps earlier at the driver. In release 1.3 the
nearest leaf clocked 18 registers in the centre gap, and its taps came in
steps of 18.6 and 19.7 ps. With the setup that the hook read at the leaf, a
step of about 44 ps leaves -67.3 ps at bank 4 and -52.8 ps at bank 5, both
under the floor, so neither gate moves. Taking the nearest leaf that clocks
working registers gives both banks the same taps, because that leaf hangs on
the same driver, so the spare leaf is not the cause by itself.

The step decides. With release 1.3's step (22.1 and 21.6 ps) both banks
would have moved with f5's setup (-45.5 and -30.5 ps). With release 1.3's
setup and a 44 ps step bank 4 would still have stayed (about -54 ps) and
bank 5 would have moved (about -31 ps). The inputs are a little tighter as
well: the bank clock at tap 0 is 326.1 against 329.3 ps (bank 4) and 324.3
against 327.2 ps (bank 5), yet the hook read the setup 13.6 and 21.6 ps
lower, so the worst inputs arrive about 10 and 19 ps later than in release
1.3. The RTL behind them (``tile_io``, ``bank_scheduler``) has not changed
since release 1.3, and the spare clusters in the channel do not stand on
these paths. On the placed database the request path into bank 4 runs from
``tile_streams.backlog_count[0]`` at the east of the band through 12 cells
(9 in release 1.3) and 284 um, and its last driver stands at the north edge
of the middle band, about 80 um from the bank, in both releases. Banks 0 and
1 have steps of about 44 ps too, but their tap 0 arrives later (339.4 and
336.2 ps at the bank), so their setup there (-3.9 and +11.7 ps) let them
move, bank 0 with 1.9 ps to spare. The code-14 logic lies in the lanes, and
the held port buffers are set after the taps are chosen, so neither is on
these paths.

At the leaf the two banks meet setup (+25.5 and +47.2 ps after the repair),
but on the final layout their clock comes at 169.0 and 168.2 ps at FF, after
every flop (130.6 to 150.0 ps), and the macro holds its inputs for 50 ps.
The repair after the tree padded them with 266 buffers and the timing ECO
with the rest.

.. list-table:: Banks of the grade, release 1.3 (fast-f2) and release 1.5 (f5)
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Bank
     - Setup at tap 0 before repair, 1.3 and 1.5
     - Next tap earlier by, 1.3 and 1.5
     - Tap taken, 1.3 and 1.5
     - Clock at SS after routing, 1.3 and 1.5
     - Hold buffers, 1.3 and 1.5
   * - 0
     - +32.6, -3.9 ps
     - 26.9, 44.2 ps
     - 4, 4
     - 218.5, 179.1 ps
     - 0, 0
   * - 1
     - +46.0, +11.7 ps
     - 26.6, 43.4 ps
     - 4, 3
     - 216.0, 215.3 ps
     - 0, 2
   * - 2
     - +68.2, +31.8 ps
     - 27.9, 43.3 ps
     - 4, 3
     - 214.1, 208.2 ps
     - 0, 0
   * - 3
     - +71.4, +53.2 ps
     - 27.5, 42.6 ps
     - 5, 4
     - 179.9, 178.2 ps
     - 0, 0
   * - 4
     - -9.8, -23.4 ps
     - 22.1, about 44 ps
     - 3, 0
     - 232.7, 292.6 ps
     - 0, 112
   * - 5
     - +12.7, -8.9 ps
     - 21.6, about 44 ps
     - 3, 0
     - 231.8, 291.4 ps
     - 0, 189
   * - 6
     - +27.5, +33.5 ps
     - 36.4, 46.7 ps
     - 4, 3
     - 166.8, 200.1 ps
     - 0, 0
   * - 7
     - +9.3, +18.5 ps
     - 36.0, 46.5 ps
     - 4, 4
     - 166.9, 173.8 ps
     - 0, 0

The first two columns are the hook's round-1 lines (f5 prints no step for
banks 4 and 5, whose gates never moved, so theirs is the step between the
tap drivers). The clock is the midpoint arrival of
``flow/reports/clock_arrival.tcl`` on the router's SPEF, the sessions of
``make integration-figures``, whose latest flop on f5 lies at 257.1 ps
(280.4 ps late, against the banks' 315.0 ps). A hold
buffer counts for a bank when the logic that it feeds reaches only that
bank, which gives the flow's 303 of the bank class exactly.

Moving the gate of bank 4 or 5 one tap at a time in a session of the router
on f5's clocked database (nothing written) gives the bank's clock and the
worst setup at its inputs with the repair already in::

   tap_whatif: bank 4 tap:clock at SS/worst setup at the bank: 0:326.1/25.3 1:292.4/-3.0 2:256.4/-34.3 3:223.2/-61.0
   tap_whatif: bank 5 tap:clock at SS/worst setup at the bank: 0:324.3/47.1 1:290.4/18.5 2:254.1/-13.0 3:220.8/-39.7

Fix for a later base
--------------------

The hook should judge each move on the bank itself: hang the gate on the
next tap, time the bank again, and take the move back if its setup falls
under the floor. The cost of a move is then the bank's own clock change,
33.7 and 33.9 ps at banks 4 and 5, and not the step of the tap driver, about
44 ps, because the bank's buffer stands beside the new driver and drives a
longer wire to the gate. Alone, this takes bank 5 one tap up (-42.8 ps
against -50.0 ps) and leaves bank 4 (-57.1 ps).

The grade's floor should then count what the repair behind the tree recovers
at these banks, 48.9 ps at bank 4 and 56.1 ps at bank 5 on f5. At -9% of the
period (-75.0 ps), with measured moves, both gates go one tap up and both
banks come about 34 ps earlier at SS, level with the latest flop. On the
repaired database that tap reads -3.0 and +18.5 ps, so the repair would have
to recover about 3 ps more at bank 4. Each tap moves the bank's clock by about
half as much at FF as at SS, so the hold that the hook read at the leaf
(-2.1 and -17.1 ps) would rise by about 17 ps, still under its 20 ps target,
and the two banks would take fewer hold buffers, not none. A later base sets
the floor in ``BANK_TAP_SETUP_FLOOR_fast`` and the move in
``flow/scripts/post_cts.tcl``, and the block's and the compact outline's taps
should be checked again with the same rule.

Not checked
-----------

Neither change was built or tried, so the hold buffers that it saves and its
setup after repair are estimates from the figures above. The hook's state
before repair was not reproduced: the placed database, timed with the clock
arrivals of the clocked database, reads the bank inputs about 130 ps better
than the hook did on both releases, so which input set the hook's -23.4 and
-8.9 ps was not found. Why the tree builder gave the south-west banks coarser
levels around the added sinks was not traced. The block's bank 4 is also its
latest bank (262.7 ps at SS, 3 hold buffers in the bank class) and was not
examined.
