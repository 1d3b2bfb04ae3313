Revision C closure
==================

Revision C builds the block, the compact outline and the 1.2 GHz grade again
from the RTL with ECO 2's function, with the calibrated extraction in the
timing ECO and the final report, and with the hold buffers fixed class by
class (specification, Revision C: ECO 2 in the base, and hold recovery at its
cause). Each level kept its outline, pins, modes and limits. The runs below
took the three levels from the first calibrated layouts to the layouts of
the release. Their figures at global route come from the flow's readiness
check, and the sign-off figures from ``signoff run --only slack,electrical``
on the final DEF of each run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Runs
     - Commit
     - Change
     - Result
   * - Grade trials
     - ``a72b8ab`` and changes
     - Gate families from 20 ps of hold slack; per-level port margins; the
       tree's hold repair to the bar in place of the register margin
     - The grade's hold buffers fell from 884 to 798 and to 671, and with
       all three to 630 to 643. Families from 15 ps kept 17 more. The
       trials' logs were not kept
   * - rc1-b, rc1-c, rc1-f
     - ``a72b8ab`` and the flow changes of ``a5dddbc`` but the margins and
       slew limit
     - Setup margin 1.5 ps, hold margins 5 ps and 9.5, 7.5 and 9 ps at ports
     - 638, 445 and 637 hold buffers. Sign-off setup +24.6, +45.5 and
       +3.7 ps, hold +6.49, +5.26 and +6.13 ps. The compact outline failed
       the electrical check on one scan hop (321 ps of slew)
   * - rc2-b, rc2-c, rc2-f
     - as rc1, with the margins of the full spread
     - Setup margin 6 ps, hold margins 6 ps and 12.5, 9 and 10.5 ps at
       ports, ECO slew limit 284 ps
     - 756, 502 and 813 hold buffers. The grade missed its aim of 659, with
       784 buffers on its ports
   * - rc3-b, rc3-c, rc3-f
     - ``a5dddbc``
     - Port margin 8.5 ps on every level, from the largest difference
       between the two sides' reference registers
     - 649, 476 and 625 hold buffers. Sign-off setup +32.3, +45.6 and
       +18.0 ps, hold +5.80, +6.62 and +6.90 ps, every electrical item met

The rc1 layouts are the first that the calibrated flow made. The grade
trials and rc1 ran with the same settings, and rc1 gave the same counts as
the last trial of the block (638), of the compact outline (445) and of the
grade (637).

Margins on the new layouts
--------------------------

The extraction agreement was measured again on the rc1 layouts against their
sign-off SPEFs (run record Extraction agreement, Revision C layouts). The
mean differences were gone, but near the limits the tail was wider than on
release 1.6's layouts. Setup at SS read up to 5.52 ps optimistic among the
endpoints under 60 ps of sign-off slack (a lane register of the compact
outline), against the 1.44 ps that set the first margin. Hold at FF read up
to 2.83 ps optimistic under 20 ps (a write history register of the grade),
against 2.21 ps. On rc1-f, sign-off read the worst setup path
(``ld_tvalid`` to the load stream's clock gate) at +3.7 ps where the flow had
read +6.2 ps. Sign-off took a reference register whose late arrival was
2.4 ps later than the flow's, which the setup margin of 1.5 ps did not
cover. The setup margin is now 6 ps and the register hold margin 6 ps.

Taken at the full spread of early arrival among the registers that either
side can take as the reference (5.50, 2.24 and 3.71 ps), the port margins
came to 12.5, 9 and 10.5 ps. With them, rc2-f padded 784 port endpoints of
the grade, because the fragment and stream inputs end at registers whose
hold slack before padding lies in a narrow band. The flow's pick arrived at
most 1.51 ps from sign-off's at the early edge on all six layouts measured,
so the port margin uses that difference, 6 + 1.51 + 0.69 ps, rounded up to
8.5 ps. On rc3 sign-off hold at FF kept at least 5.80 ps, above the
remaining difference of 2.83 ps, on every level.

The compact outline's scan hop from ``configuration.active_set1[244]`` to
``write_crossbar.words[0].history_entries[2].entry_address[0]/SI`` on rc1
had 321 ps of slew at sign-off against the 320 ps limit, where the timing
ECO had held it under its own 304 ps. Sign-off's SPEF gave the net 18.3 fF
and the flow's 16.6 fF. Over the nets above 10 fF of the three rc1 layouts,
sign-off read at most 12.5% more capacitance than the flow, so the ECO now
checks and repairs slew against 320 ps over 1.125, which is 284 ps.

Hold buffers by class
---------------------

The class counts come from the flow's report after the last ECO step of
each run (``hold_classes: after the shift_fast ECO``).

.. list-table:: Hold buffers after the timing ECO
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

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
   * - All
     - 1,122
     - 649
     - 1,652
     - 476
     - 1,823
     - 625
   * - Aim (release 1.3)
     - 903
     - 903
     - 938
     - 938
     - 659
     - 659

B is release 1.5 (b5, c5, f5) and C is rc3. Every level meets its aim with
the spare cells in.

Scan
  Ordering each chain by the clock arrival of its nets cut the hops into a
  later clock from 138 to 420 per chain to 7 to 58 on rc3 (``scan_reorder``
  lines), and the scan class fell by 91 to 98%. A hop into a later clock
  remains where two nets' mean arrivals lie closer together than the spread
  of their own flops, because the order ranks nets, not flops. The chains
  kept their membership and lengths, so their balance is unchanged. The aim
  of no scan hold buffer was not reached on any level.

Banks
  The grade's banks 4 and 5 left their leaf. On rc3-f the tap rule moved
  both three taps up, the trial repair left them 91.8 and 63.7 ps of setup,
  and they took their clock at 229.3 and 230.3 ps at SS on the global-route
  estimate, with 36.4 and 24.6 ps of hold before padding. On sign-off's
  extraction they arrive at 206.8 and 206.9 ps at SS, about 63 ps before the
  grade's latest flop (269.9 ps, ``make integration-figures`` on rec-f). One bank buffer remains on the grade. The
  block's bank class rose from 3 to 39. Its cause was not traced.

Functional
  On the block 189 of the 207 functional buffers lie between the
  expander's X1 colours and its X2 lane sources. The class holds 6 buffers
  on the compact outline and 14 on the grade. Why the block differs was not
  traced, and this class is the block's next target.

Ports
  See the margins above. The port class is the largest on every level.

Port buffers and drivers
------------------------

Every output buffer takes the cell of the specification's table on every
level. The timing ECO checked the final driver of every output after each
step, and each rc3 log holds ``every output driven by its port buffer cell``
three times.

``make compare-liberty`` compared each level's models of rc3 with release
1.5's models of the same level, rebuilt byte for byte at release 1.5's commit,
inside the index ranges of both tables. A negative change is faster or
earlier.

.. list-table:: Largest movement of each arc class against release 1.5, SS, in ps
   :header-rows: 1

   * - Arc class
     - Block
     - Compact outline
     - Grade
   * - Output transition
     - -376.9 (``ld_tready``)
     - -366.2 (``ld_tready``)
     - -426.1 (``scan_out[0]``)
   * - Clock to output
     - -176.7 (``ld_tready``)
     - -205.1 (``ld_tready``)
     - -154.6 (``ld_tready``)
   * - Setup
     - -111.5 (``apb_pwdata[3]``)
     - +192.0 (``apb_pwdata[13]``)
     - -236.8 (``apb_pwdata[5]``)
   * - Hold
     - -69.6 (``frag_valid``)
     - +88.7 (``scan_in[6]``)
     - -61.6 (``scan_in[0]``)
   * - Minimum period
     - -8.6 (``core_clk``)
     - -100.2 (``apb_clk``)
     - -92.7 (``apb_clk``)
   * - Minimum pulse width
     - -34.0 (``apb_clk``)
     - -17.4 (``apb_clk``)
     - -12.1 (``apb_clk``)
   * - Clock insertion
     - +23.0 (``core_clk``)
     - -21.1 (``core_clk``)
     - -21.9 (``core_clk``)

At FF the same classes moved by at most 142.8, 216.9 and 426.0 ps of output
transition and 58.3, 77.7 and 98.9 ps of setup. The sized output buffers
drive the largest loads of the tables (92 and 184 fF) up to 426 ps faster.
The APB setup arcs move most among the inputs, because the 4.5 ns budget
leaves those paths to placement and repair, which placed them anew. The
scan inputs move with the new chain order and their new port buffers.

Sign-off setup against release 1.5
----------------------------------

.. list-table:: Worst setup at SS, func mode, in ps
   :header-rows: 1

   * - Level
     - Release 1.5
     - rc1
     - rc3
   * - Block
     - +30.4
     - +24.6
     - +32.3
   * - Compact outline
     - +35.5
     - +45.5
     - +45.6
   * - Grade
     - +12.5
     - +3.7
     - +18.0

With the setup margin of 1.5 ps, the grade fell 8.8 ps below release 1.5,
because calibration removed the router's pessimism, as the design review had
expected. With 6 ps every level is at or above release 1.5.

Sign-off
--------

Whole sign-offs of the rc3 layouts with ``--record`` (runs rec-b, rec-c and
rec-f) ended ``SIGNOFF PASS`` with 28 checks each. From a clean checkout of
``0586345`` with an empty build folder, ``make signoff`` of each level (runs
rel17-b, rel17-c and rel17-f) rebuilt the same layouts and views, ended
``SIGNOFF PASS`` with 29 checks and passed every own check. The first such
run, on ``a5dddbc`` (rel17-b0), had failed the record check, because
``runs/signoff.csv`` still held release 1.5's wire length (452,856 against
439,864 um), and the cell count, which knew no class for the port buffers on
the bare inputs. The record was renewed by the runs with ``--record`` and
the cell count learnt the class.

Routing
-------

Global routing left no edge over its capacity on rc3. On the block and the
grade one gcell edge ended one track into the reserve that the layer
adjustments keep for detailed routing, and detailed routing finished with
no violation on both. The readiness check lists such edges and passes them.

Not checked
-----------

The port margin's reference term rests on the picks of six layouts, not on
the full spread of candidates. No layout was routed with the hold repair on
global-route parasitics after the tree. The block's functional and bank
classes were not traced. The input and output shares of the port class were
not split. The aim of no hold buffer on a shift hop was missed on every
level (39, 10 and 12 remain).
