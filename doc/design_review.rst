Design review
=============

The first plan of the tile blender was reviewed against the requirements
before any design work, and a second reading of it added five more cases. The
change of the issue rule that followed the first workload runs (the expander
skips banks that W will write) was reviewed in the same way, with a
cycle-level model of the specification's rules, and gave cases 16 to 19. The
clock gates in front of the banks, added for power in release 1.1, were
reviewed from the requirements and the changed sections of the specification
alone, and gave cases 20 to 22. The compact outline of release 1.2 is a new
floorplan. Its plan (the specification's Compact outline and the sections it
changes) was reviewed from the requirements and those sections alone, and gave
cases 23 to 30. The 1.2 GHz speed grade of release 1.3 was reviewed from the
requirements, its section of the specification and the floorplan and clock
sections alone, and gave cases 35 to 41. Cases 31 to 34 are faults of the
grade's first plan that were fixed before that review. Functional ECO 1 of
release 1.4, revision B of release 1.5, metal-only ECO 2 of release 1.6 and
revision C of release 1.7 have sections of their own below. Each table keeps the failing case, its
severity, the fix taken into the specification or the reason for none, and
the test or run that covers it. Bench runs are named as ``+test=NAME`` of
the top-level testbench.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Hazards tracked per word stall 1x1 and 1x2 fragments of one quad.
       Four 1x1 beats on one quad at ``LANES`` = 4 wait on each other's
       writes, and the quad takes 14 to 16 cycles instead of 8.
     - serious
     - Hazards are tracked per pixel. A read whose word is in flight only for
       its other pixel goes ahead, and W merges that pixel from a five-cycle
       write history.
     - ``hazards`` (memory by flush, cycles per quad asserted); pipeline
       model
   * - 2
     - A commit lands when the synchronizer delivers it, so beats of the old
       draw still in the skid buffer blend with the new set.
     - serious
     - A commit takes effect at an acceptance boundary: ``frag_ready`` falls,
       the beats already accepted finish with the old set, then the copy is
       made. The software rule is stated in the interface.
     - ``commit``; commit model
   * - 3
     - A timing repair stage inside the window from I to W widens the hazard
       window, and the tables no longer match it.
     - serious
     - The window is fixed at six stages. Spare latency is spent only ahead
       of X2.
     - ``latency`` (first write at edge 9 via the flush port); placed timing
       at SS
   * - 4
     - Factor selection and an 8x8 product in one stage need about 940 ps at
       SS in LVT against about 870 ps.
     - serious
     - Factor selection moves to R, B1 ends in carry-save form, B2 adds and
       divides, B3 applies the operation, saturation and mask.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty
   * - 5
     - Sizing ``LANES`` by cell count alone picks 6, where one-beat groups cap
       lane use near 86% and larger groups collide with writes, so 80% is
       likely missed.
     - serious
     - A group holds at most four words. ``LANES`` is the value nearest
       50,000 cells among those at which the workload keeps 80% of the lanes
       busy.
     - ``workload`` at ``LANES`` 3 to 6, recorded in runs
   * - 6
     - The platform's SRAM model ORs each write into the old word, so a pixel
       blended or cleared towards zero reads back unchanged in simulation.
     - serious
     - The macro is simulated with the project's own model, which is named
       to sign-off.
     - ``commands`` (CLEAR to black over a white load, MIN with black)
   * - 7
     - An APB reset during a pending commit lets the core copy a shadow that
       is resetting under it, a mix of old and default bits.
     - serious
     - The data registers of both crossings have no reset. Only request,
       acknowledge and pending flops reset.
     - ``apb_reset``; commit model
   * - 8
     - Synchronously reset registers behind clock gates get no edge during
       reset and keep old values or X.
     - serious
     - Every clock gate opens while its domain's reset is asserted, except
       those of the crossing data registers (case 12).
     - Four-state reset simulation; ``core_reset`` checks the defaults
   * - 9
     - A port accepts a transfer in the cycle in which its reset asserts.
     - serious
     - Superseded by case 14: the handshake outputs are registers that fall
       one edge before the logic resets, and a beat taken before that edge
       is discarded by the reset.
     - ``core_reset``, ``apb_reset`` (documented edges checked)
   * - 10
     - The cell ceiling of 100,000 lets 150,000 synthesized cells pass, and
       the east outputs carried 4 fF in shift mode.
     - minor
     - The ceiling stays at twice the estimate, because synthesis settings
       alone move the count by half. The east loads of 10 fF hold in every
       mode.
     - Limits
   * - 11
     - A stalled group is lost if I takes a bubble while the group has
       already left X2.
     - serious
     - Already handled in the specification: the read requests are driven
       from X2, which holds the group until its read issues, and the held
       group is not compared with itself.
     - ``hazards``, ``banks``; pipeline model
   * - 12
     - Clock gates opened by reset load APB write data into unreset shadow
       registers just before the core copies them. A core reset damages the
       counter snapshot the same way.
     - serious
     - The gates of the shadow and snapshot registers take no reset term,
       and their write enables are forced low during reset.
     - ``apb_reset``, ``core_reset`` (snapshot kept)
   * - 13
     - After an APB reset, software rewrites a shadow that the core is still
       waiting to copy, and the copy mixes old and new state.
     - serious
     - The core cancels a waiting commit when the synchronized request falls
       before the copy, and accepts beats again.
     - ``apb_reset``; commit model
   * - 14
     - A reset that asserts asynchronously reaches handshake outputs that a
       running neighbour samples, inside its setup window.
     - serious
     - Reset assertion is synchronized as well as release. The handshake
       outputs are registers cleared by the synchronized reset, timed within
       the normal port budgets.
     - ``core_reset``, ``apb_reset``; port timing in sign-off
   * - 15
     - A commit copied just before a core reset is reported complete while
       the core holds its defaults.
     - serious
     - No fix in the logic. The interface states that every group must be
       committed again after any core reset, and no longer promises that a
       copied commit survives.
     - ``core_reset`` (defaults after reset)
   * - 16
     - The stage table put the group's selection in X2, one cycle too late for
       the banks in B2 to be the ones that W writes when the group issues.
       Six beats in one quad row then stall 14 cycles.
     - minor
     - The table now places the selection in the cycle before X1 is loaded,
       as the RTL does.
     - ``banks``, ``hazards`` (8 cycles per beat in one row)
   * - 17
     - "First write 9 edges after acceptance when not stalled" fails for a
       beat whose bank is being written, which now sees bubbles instead of a
       stall (up to A + 15).
     - minor
     - The interface states the 9 edges for a beat without a bank conflict
       and the delay of up to six cycles otherwise.
     - ``latency``, ``banks`` (A + 13 at spacing 5)
   * - 18
     - ``STALL_CYCLES`` no longer shows the slots lost to bank conflicts.
     - minor
     - The interface says that bubbles are not counted and how to compute
       the lost slots.
     - ``banks`` (no stall counted for reads meeting writes)
   * - 19
     - At ``LANES`` = 5 one fully covered quad on eight targets takes 8
       cycles against the requirements' ceil(32 / 5) = 7, because the last
       row-1 word meets the write of the first group. A later stream test
       found that at ``LANES`` = 3 one beat in eight of a stream of such
       quads takes 12 cycles against 11.
     - minor
     - Row 1 starts at target 7 at ``LANES`` = 5 and at target 3 at
       ``LANES`` = 3 (specification, Issue order). The synthesized netlist
       at the hardened value of 4 is unchanged, byte for byte.
     - ``quad_rate`` at ``LANES`` 3 to 6 in the lane sweep, and at 4 in
       sign-off
   * - 20
     - At the release of a reset the second flop frees the handshake
       outputs one edge before the third register releases the logic. A
       ready output that reset high would accept a beat at that edge, and
       the logic, still in reset, would drop it.
     - serious
     - No change to the design, because every handshake output comes from a
       register that resets low and is first set at the edge after the
       logic leaves reset. The specification (Resets) now says so.
     - ``core_reset`` and ``apb_reset`` (a transfer offered from the
       release on completes exactly at R5)
   * - 21
     - The specification asked for the bank request one cycle ahead of the
       macro's own sampling of ``ce_in``, which the stall register cannot
       give. The gate's latch closes at the same edge at which the macro
       samples the request.
     - minor
     - The text now asks for the gate's setup at that same edge.
     - Stall and broadcast record, setup at SS to the eight gate enables
   * - 22
     - After an idle cycle the read data was said to hold the last read
       word. After a write it holds the old word at the written address.
     - minor
     - The text now says that read data holds the output of the last
       access. Only a read in the cycle before uses it.
     - Every bench run on the final netlist (gate-level simulation in
       sign-off)
   * - 23
     - The requirements fix the outline at 54% utilization at RTL freeze.
       The compact outline fills 65.2% of its core, so it cannot meet that
       target.
     - serious
     - No change. The 54% outline stays the outline of RTL freeze and the
       primary hand-off, and its utilization check stays at 54% within 1.5
       points. The compact outline is a second outline of the same design,
       whose goal (at least 65% at synthesis and a die of at most
       20,750 um2) is the specification's own, in the compact limits. The
       utilization checks take the outline.
     - ``make utilization`` and ``make floorplan-check`` of both outlines;
       the die area goal of each sign-off configuration
   * - 24
     - The plan rounds the core width "as for the block", which rounds up,
       but takes a narrower width. Rounded up, the core would fill 64.77%
       and the die would be 20,776 um2, over the limit. The block's table
       gave 6,334 um2 of cells, the compact derivation 6,302.1 um2.
     - serious
     - The compact rule is stated on its own: the widest multiple of
       0.432 um whose core, with the height rounded up, holds 65%. The
       block's table now gives the netlist of release 1.1 (42,007 cells,
       6,302.1 um2, 53.7%).
     - Floorplan check of the compact outline (65.21% at synthesis);
       sign-off's die area (20,639.7 um2)
   * - 25
     - The band's wiring was shown to fit by a global route whose tightest
       window is 107%, which reads as overflow, while the flow stops on any.
     - serious
     - The plan gives the count of edges over capacity (0) beside the
       tightest window, which is the share of what detailed routing can
       fill in one gcell.
     - Global route of every compact run (run record Compact outline); the
       routing readiness gate
   * - 26
     - The taps of a bank gate were "the tree nets from the nearest leaf to
       the root". If that leaf lay behind a clock gate, a tap would be a
       gated net, the bank would lose edges while that gate is closed, and
       the rule would find no buffer above the gate.
     - serious
     - The hook takes only leaves of the ungated tree (a leaf that reaches
       the clock port through buffers alone) and walks up through buffers
       alone. The plan says so and names the corners of each slack.
     - Tap lines of the clock tree stage's log; sign-off's clocks check and
       the gate-level bench runs of both outlines
   * - 27
     - "18 M9 shapes of each net" cannot be straps: at the 21.6 um pitch at
       most six fit across the compact core.
     - minor
     - The plan says six straps of each net (seven in the block), each
       drawn as three pin shapes, which is what sign-off counts.
     - IR drop check of both outlines
   * - 28
     - The band's track counts are those of 69.36 um, not of the 65.36 um
       between the halos that the text names, and the nets add up to about
       950, not 900.
     - minor
     - The text names the height and the layout's track grid and gives
       about 950 nets. The margin stays wide.
     - ``make unit-layout`` of both outlines
   * - 29
     - The block's M5 straps start 1.8 um from the core edge, which the
       plan keeps. The east banks move with the outline, and a strap then
       lies across the ends of their supply pins. In the first compact
       layouts a VDD strap lay 0.028 um inside the pin ends of banks 3
       and 7.
     - serious
     - The grid script computes the offset from the banks' places: the one
       nearest 1.8 um, on the M5 track pitch, that keeps every strap 0.5 um
       from every bank supply pin end. The block keeps 1.8 um (0.540 um
       clear), the compact outline takes 1.128 um (0.524 um clear).
     - Sign-off's grid, DRC and LVS checks of both outlines
   * - 30
     - Block figures disagree: 12,691 / 0.54 is 23,502 um2, not 23,530; the
       block fills 53.8% in one table and 53.7% in another; the clock pins
       are placed within 1 um but checked within 5 um; the utilization
       check allows 1.5 points in one place and 45% to 70% in another.
     - minor
     - The figures are those of release 1.1's netlist. The ports table
       names the check's 5 um, and the check table splits utilization at
       synthesis from utilization after placement.
     - Floorplan check of both outlines
   * - 31
     - The grade's power goal scaled all of the 62 mW by 941/833, but kept
       the limits' 3 mW per bank, which is 24 mW of it. At equal energy per
       cycle the goal would then be 66.9 mW, and the drop would be computed
       with less than the kit's own 3.23 mW per busy bank at 833 ps.
     - serious
     - The grade's limits give 3.39 mW per bank (3 mW scaled to 833 ps) and
       a goal of at most 70 mW at TT.
     - Sign-off power and IR drop of the grade
   * - 32
     - The plan's class slacks were release 1.0's. Release 1.1 put a clock
       gate at each bank whose enable is the request, and release 1.2 moved
       those gates up the tree, so a request path with 13 ps to spare at
       833 ps could miss at its gate enable.
     - serious
     - The classes are measured again on the release-1.2 layout at 833 ps,
       with the bank gate enables as a class of their own, and the taps are
       chosen again at 833 ps.
     - Class table of the grade's run record; stall record of every layout
   * - 33
     - The functional budget of the scan ports (40% of 941 ps) and the 62 mW
       goal sat in the settings that both outlines share. Included by the
       grade they bind ahead of its own and fail its constraints at 333 ps.
       Left out, nothing budgets the scan ports in functional mode.
     - serious
     - Each level's configuration holds its modes, its scan-port budget (40%
       of its period) and its power goal. The grade's goal is in its limits.
     - Sign-off sdc and power checks of every level
   * - 34
     - The SLVT cap does not limit the Vt moves, leakage does. An RVT to SLVT
       move costs about 53 nW at SS, so the four lanes in SLVT would take the
       block's 1.24 mW to about 2 mW.
     - serious
     - Vt follows slack, RVT is kept where slack allows, and the grade's SS
       leakage is reported against the block's. Release 1.1's leakage target
       belongs to the 941 ps outlines.
     - Leakage report and Vt shares of the grade (run record)
   * - 35
     - The tap rule does nothing at 833 ps. The bank requests and gate
       enables keep about 13 to 16 ps at the leaf tap, below the 2% floor
       (16.7 ps), so no bank moves up and its 50 ps of hold falls to buffers
       on nearly every input, whose delay also lands on the write data
       select.
     - serious
     - The floor of the tap rule is a setting of the grade. At 833 ps a tap
       may take the setup at its bank down to -6% of the period, and the
       repair behind the tree recovers it by sizing. Seen first: at 2%
       banks 4 to 7 stayed at the leaf with 1,283 hold buffers.
     - Tap lines and hold buffers by class of the grade's tree stage (banks
       0); sign-off setup of the grade
   * - 36
     - The plan derates the bank's view by 10% but does not say whether its
       setup and hold checks are derated, which moves its 50 ps of hold by
       5 ps, half the tap rule's excess.
     - minor
     - The text says that the derate applies to the bank's delays, as the
       constraints set it, and that its setup and hold checks are the
       view's.
     - Sign-off hold at FF of the grade
   * - 37
     - The block's share of a port path leaves out the 5% derate on the
       clock path and the reference register's offset from the mean, which
       take up to about 30 ps more.
     - minor
     - The text says that the shares are before derates, and that sign-off
       times each port from its reference register with the derates.
     - Sign-off port budgets of the grade
   * - 38
     - Every ``core_clk`` port was said to lose 108 ps, but the scan ports'
       budget follows the period and they lose 64.8 ps. Their functional
       budget is in no limits file.
     - minor
     - Reworded. The scan ports' functional budget is the project's own and
       stands in each level's configuration, because the limits budget
       them in shift mode only.
     - Sign-off sdc check of every level
   * - 39
     - The stage budgets derate on two bases (45 ps is 5% of 913 ps, 42 ps is
       5% of 833 ps).
     - minor
     - The derate is taken on the path: (P - 28) / 1.05, 869.5 ps at 941 ps
       and 766.7 ps at 833 ps.
     - None (document)
   * - 40
     - The four lanes whole in SLVT would be about 14,300 cells against a cap
       of about 14,800, so the cap nearly binds too.
     - minor
     - Vt follows slack, and the SLVT share is counted on the routed netlist
       of the grade.
     - ``make vt-share`` of the grade
   * - 41
     - The size figures disagree (42,166 cells and 91.3% busy at RTL freeze
       against 42,007 cells and 91.06% elsewhere) with no release named.
     - minor
     - The grade's section names the netlist and run of each figure.
     - None (document)

Functional ECO 1: source alpha saturate
---------------------------------------

Functional ECO 1 of release 1.4 turns factor code 14 into SRC_ALPHA_SATURATE
on the block's routed database. Cases 42 to 44 are faults of the plan's
first draft of the ECO, fixed before the work began. The specification's
section Functional ECO 1: source alpha saturate was then reviewed once, from
the requirements, the plan and that section alone, by a reviewer who had no
part in it, and gave cases 45 to 51. The fixes are in that section and in
the ECO's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - The first plan of the ECO copied the fan-in cones of the factor
       registers from a new synthesis. Net and gate names differ between
       the two netlists, so a copied cone stops only at registers, macros
       and ports. The cone of lane 0's red source factor bit 0 then runs
       back through ``read_xbar`` to the Q pins of all eight banks. The
       copy adds a second crossbar slice of about a thousand cells, placed
       in the lanes' region and wired across the bank channels, while the
       old slice stays for the destination registers. The R-stage estimate
       and the hold argument no longer hold.
     - serious
     - The edit is additive at the factor registers' D pins. Code 14 already
       gives zero, so the new next state is the old one ORed with the
       saturate term (255 for the alpha fields), whose inputs are the
       factor-code and source-alpha registers and the net that drives the
       destination-alpha R register. About 85 cells a lane were planned and
       143 were built (case 50), none removed, so the [frozen] check keeps
       the placement with an empty except list.
     - Run record Functional ECO 1: cells added and removed by type, setup
       of the bank read class before and after, the [frozen] figures, and
       equivalence of the routed netlist with the patched RTL
   * - 43
     - The plan called SRC_ALPHA_SATURATE the one core factor of the
       graphics APIs that the table lacks. The dual-source factors
       (SRC1_COLOR and its kin) are core in Vulkan 1.0, OpenGL 3.3 and
       Direct3D 11 as well.
     - minor
     - It is called the one single-source factor that the table lacks. The
       dual-source factors stay out, because they need a second colour per
       target that the beat does not carry.
     - None (document)
   * - 44
     - The plan gave the ECO every item of the block's own configuration.
       Read literally, that takes the block's RTL and bench lists, so
       sign-off would check the ECO's netlist against sources in which code
       14 reads as ZERO, and equivalence and the bench would fail.
     - minor
     - The ECO's configuration keeps the block's modes, scan-port budget and
       power goal, and takes its design and bench sources from the patched
       copy that make builds.
     - Whole sign-off of ``rop_blender_eco1``
   * - 45
     - The kit's flops have QN only, so a register could store its value
       inverted. A factor register stored inverted holds 1 at D under code
       14, and ORing the term in would force its bit to 1: with s_a = 200
       and d_a = 54 a factor of 200 would read 72. The section gave no rule
       for the polarity of D pins and tapped nets.
     - serious
     - Synthesis keeps every register's name and polarity, so each D pin
       carries the RTL's next state and QN its complement. The section
       states this, and why the OR is right only because of it.
     - Equivalence of the routed netlist with the patched RTL (``make equiv
       ECO=eco1`` and the sign-off checks equiv and rtl of
       ``rop_blender_eco1``); ``+test=blend_ops`` checks the pairs 200/54
       and 200/56 in each field
   * - 46
     - The timing ECO pads every endpoint below the hold margin. A pad in
       front of a factor register also delays the d_a path, and one pad on
       each of the 256 factor pins would take the cells added past twice
       the plan's estimate (680).
     - serious
     - The section gives the new short paths and where pads go. The ECO's
       configuration bounds the cells added at 680. The run record lists
       the endpoints that the stage padded and the factor registers' hold
       at FF.
     - Run record Functional ECO 1 (no pad at a factor register); goal on
       cells_added in the ECO's sign-off
   * - 47
     - The [frozen] table is checked against the block's final layout,
       which contains filler cells, and the timing ECO legalizes its new
       buffers. With an empty except list, a removed filler or a start cell
       that legalization moves would fail it.
     - serious
     - Every unchanged cell is locked while the edit and the timing ECO
       legalize new cells. The [frozen] check counts no filler or decap
       cell, and goals hold cells removed, resized and moved at zero.
     - [frozen] check and goals of the ECO's sign-off
   * - 48
     - The d_a tap is walked back past repair buffers to the crossbar's
       logic and placed at that driver, while the section said that the new
       cells go beside their lane's R registers, and counted six gate levels
       behind d_a where the tap inverter makes seven.
     - minor
     - The section says where the taps go and why, and counts seven levels.
     - Run record Functional ECO 1 (path report of the d_a paths)
   * - 49
     - The worked example at a sum of 255 gives the same factor with the
       carry taken at 255 or at 256, and mul(100, 199) equals mul(100, 200),
       so it passes with a wrong carry.
     - minor
     - The section gives cases whose results differ by the candidate (78
       against 79, 156 against 157).
     - ``+test=blend_ops`` (pairs 200/54, 200/55 and 200/56 in each field)
   * - 50
     - The section explained the 58 cells a lane above the estimate by the
       products alone, which account for 24.
     - minor
     - The section gives the count per group against the plan's estimate.
     - None (document)
   * - 51
     - The section named the synthesized copy as the reference for
       equivalence and gate-level simulation, while the routed netlist must
       equal the patched RTL, and it dropped the plan's "same workload" for
       the power goal and the ECO's own targets.
     - minor
     - The section names both proofs, the two netlists that the bench runs
       on, the unchanged workload run and the ECO's own goals.
     - Whole sign-off of ``rop_blender_eco1`` (equiv, rtl, gatesim, power,
       goals)

Revision B: code 14 in the base, and spare cells
------------------------------------------------

Revision B of release 1.5 builds every level again with code 14 in its RTL
and spare cells in its base. The plan's section on revision B was reviewed
before the work on it by one reviewer who had no part in that section and
worked from the requirements and the plan alone. That review gave cases 52
to 58, whose fixes are in the specification's section Revision B: code 14 in
the base, and spare cells.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - Stage R on the 1.2 GHz grade. The block's factor registers had
       +101.3 ps at 941 ps, and release 1.4's carry and select took 99 ps of
       it. At 833 ps R has about 108 ps less, so the same R on the grade
       would end near -100 ps, and about 290 ps of the path is the bank's
       clock-to-output and wire, which no Vt move shortens. The plan's first
       restructure (a select per bit of d_a, prepared from s_a) still left
       the 8-bit carry in series with the factor select.
     - serious
     - The carry leaves the factor select. For code 14 the colour factor
       registers load s_a, one flop a lane loads the carry, one flag per
       colour field marks code 14, and B1 puts ~d_a from the destination
       register in place of the factor. The choice against the plain select
       in R is made on a synthesized and placed trial of the grade at
       833 ps before any level is rebuilt, and B1 is timed at 833 ps.
     - Run record Revision B trial (R and B1 paths at 833 ps); whole
       sign-off of each level
   * - 53
     - The plan's first draft put no spare cluster in the bank rows, which
       hold about a third of the standard-cell area with the bank clock
       gates, the request pins and the crossbar slices at the channels. It
       gave the reach as a straight-line 12 um on a 16.8 um grid, whose
       Manhattan reach is 16.8 um.
     - serious
     - About 48 clusters on a grid over the middle band, and about 16 small
       clusters in the bank channels and at the row ends, outside the halos
       and keep-outs. The reach is the largest Manhattan wire length from
       any register to its nearest cluster, held by the floorplan check to
       the specification's figure.
     - Floorplan check in CI on every outline; run record Spare cells
   * - 54
     - A spare flop with its clock pin tied passes the gate on unconstrained
       endpoints, but it is an unclocked register in the timing checks, has
       no arrival in the insertion delay check, needs a clock edit when a
       fix uses it, and then lies outside the scan chains.
     - serious
     - The spare flop's clock pin is a sink of the ungated ``core_clk`` tree
       from the first build, and the spare flops are stitched into the
       ``core_clk`` chains within their 10% balance, with D, SE and SI tied
       low.
     - Whole sign-off of each level (clocks, constrained endpoints);
       insertion delay check and scan shift simulation through every chain,
       with the spares present
   * - 55
     - One tie cell per cluster drives about 25 inputs. The flow's tie
       fanout repair gives every tie load a tie cell of its own, which FIXED
       placement does not stop, and buffer and dead-logic removal delete
       cells that drive nothing.
     - serious
     - Two tie cells per cluster. Every spare instance and its tie nets are
       dont_touch from insertion, and the check after placement counts the
       spare cells by type, their FIXED status and their tie connections.
     - Floorplan check in CI after placement; spare counts at every stage
       that writes a database in run record Spare cells
   * - 56
     - Each netlist and GDS holds about 900 cells that no RTL line produces
       and that drive nothing, against the requirements' rule that every
       cell serves the function.
     - serious
     - The specification and this table give the reason. The spare cells
       are the usual means of a metal-only fix, which saves a mask set on a
       block placed four times on the die, and the rule is read as one
       against padding. Cell counts are reported with and without the
       spares.
     - None (document)
   * - 57
     - The block had 0.32 points left below 54% at synthesis. A utilization
       of the placed design with the spares would read about 54.2%.
     - minor
     - Utilization at synthesis counts the synthesized cells, the scan swap
       and the banks over the core, and the placed figure with the spares is
       reported beside it.
     - Floorplan check in CI; run record Spare cells
   * - 58
     - The spares cannot carry a change of ECO 1's size (572 cells, one at
       each of the 256 factor pins).
     - minor
     - The specification states the size of fix that the spares serve:
       about 40 gates and 4 flops in one region.
     - None (document)
   * - 59
     - Holding the spares with dont_touch was read as stopping three steps of
       the flow: the database refuses to connect a held cell's pin or to
       change a held net's connections, so the tree builder could not move a
       spare flop's clock pin to a leaf buffer, the scan stitch could not
       take SE and SI off the held tie nets, and a hold taken before the
       supply pins are connected would leave them open.
     - serious
     - The stitch, the reorder and the ECO's hold padding release the flop
       and its cluster's tie nets while they rewire it. The router's tree
       builder and its hold repair after the tree change held flops without a
       release, and its global connection joins held cells' supply pins. The
       specification lists every step that rewires a spare.
     - Floorplan check in CI (ties, chains, clock); whole sign-off of each
       level (clocks, LVS); run record Spare cells (spare flops on leaf
       buffers, supply pins)
   * - 60
     - The flags were read as set whenever a colour field holds code 14, so a
       disabled blend that forced ONE and ZERO factors in R would get 255 -
       d_a in B1 and write 61 for a source red of 100 (s_a 200, d_a 100).
     - minor
     - A disabled or write-masked channel takes the source or destination
       through the unweighted path, so the select never reaches its result.
       The specification says so.
     - Bench run blend_ops: its saturate case blends code 14 with the
       blend disabled and with write masks
   * - 61
     - The chain-length table left out code 14's twelve new flops: 9,321 core
       flops were counted where revision B has 9,333.
     - minor
     - The table gives the chains of revision B's netlists: 1,343 flops on
       each core_clk chain of the block and the grade, 1,342 or 1,343 on the
       compact outline.
     - Scan shift simulation on every level
   * - 62
     - The claim that any point of the band finds its four nearest clusters
       within 22.8 um fails at the band's ends, where they lie up to 40.2 um
       away on the block and 36.6 um on the compact outline.
     - minor
     - The specification bounds the interior and the band's ends apart.
     - None (document)
   * - 63
     - The lower cluster of a bank-row column was said to balance the outer
       edge of the bank row, which is wrong for the north row, whose banks
       face the band with their lower edge.
     - minor
     - The text names the bank's lower edge. The reach figure is unaffected.
     - None (document)
   * - 64
     - The B1 cost of the select was given as 60 to 90 ps, where the trial's
       figures give 58 to 94 ps against the plain select.
     - minor
     - The specification gives 58 to 94 ps.
     - Run record Revision B trial
   * - 65
     - The reset X check ran on the RTL only, so no netlist with the 68 spare
       flops (no reset, unknown until the first clock edge) was simulated in
       four states.
     - minor
     - The X check also runs on each level's final netlist with every spare
       cell (make xcheck-netlist), and it was seen to fail on a netlist whose
       frag_ready buffer was driven by an unknown.
     - make xcheck-netlist on every level, in the own checks of make signoff
   * - 66
     - The section gave only the mask-set reason for the spares and not the
       reading of the rule that every cell serves the function.
     - minor
     - The specification states that the rule is read as one against padding.
     - None (document)

Metal-only ECO 2: load error per batch, and a revision field
------------------------------------------------------------

Metal-only ECO 2 of release 1.6 changes when ``LOAD_LAST_ERROR`` clears and
adds the ``REVISION`` field to ID, by wiring spare cells of the block of
release 1.5. The plan's section on the ECO was reviewed before the work on it
by one reviewer who had no part in that section and read the requirements,
the whole plan and the released design. The review worked the change through
a driver's use of STATUS, the resets and empty commands, the flow's ECO path,
the [frozen] table and the spare cells. It gave cases 67 to 71, whose fixes
are in the specification's section Metal-only ECO 2: load error per batch,
and a revision field. A second reviewer, who had no part in that section and
read only the requirements, the plan and the section with the interface's
rules for the ECO level, worked it through a driver's use of STATUS, the
resets, the gates one by one, the routing method, the timing and the checks.
That review gave cases 72 to 79.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 67
     - The plan's first draft cleared the bit when each LOAD starts. Take
       back-to-back LOADs (masks 0x0F then 0xF0, or a tile's LOAD queued
       behind its last FLUSH). The bad 128th beat sets the bit at edge
       T + 2, ``command_done`` frees X1 at the same edge, and the next LOAD
       starts at T + 3 and clears the bit at T + 4. The bit is high for
       about 2 ns against the 10 ns of ``apb_clk`` while ``pipe_idle`` stays
       low, so the driver reads ``IDLE`` = 1 with the error lost, where
       release 1.5 reported it.
     - serious
     - The bit clears when the block leaves idle (``idle_status`` high,
       ``pipe_idle`` low) and a misframed LOAD beat sets it as before, so a
       read with ``IDLE`` = 1 covers every LOAD of the batch. Any beat
       accepted by an idle block clears it.
     - ``+test=commands`` of the ECO's bench: a bad LOAD followed at once by
       a good one in one batch, two batches, and ``STATUS`` read as ``IDLE``
       rises
   * - 68
     - The draft held the unused layers while the changed nets were routed
       incrementally. The flow's ECO step takes the wiring off every changed
       net and routes it whole, and the router moves neighbouring wires and
       clock trunks whatever their wire type. Release 1.4 routed 956 nets,
       [frozen] counted 1,123 rerouted, and the insertion delay went from
       285.0 to 285.4 ps. A table holding M4 to M7 then fails, and one
       written after the route holds nothing.
     - serious
     - The changed nets are routed in a session in which every other net is
       held as special wiring, on layers chosen before routing, and their
       wiring is spliced into the database. A route that needs a held layer
       is routed again, and the table is not changed to fit it.
     - [frozen] check of ``rop_blender_eco2`` with its held layers; run
       record Metal-only ECO 2 (43 nets rerouted, only M1, V1, M2, V2 and
       M3 changed)
   * - 69
     - The plan's rule of no timing repair contradicted the build path that
       it reused. The functional ECO path runs the timing ECO with the 16 ps
       hold pad and fill after the edit. Without any logic change, the move
       of the ports' reference register at fill put 32 of the block's own
       endpoints under the flow's margin in release 1.4, so ECO 2 would add
       buffers far from the edit and fail the base layers.
     - serious
     - A metal-only build path runs from the edit straight to the final
       views, with no timing ECO, repair or fill. The fix's setup and hold
       are judged at the sign-off's bars against the base's reference
       register.
     - [frozen] figures of ``rop_blender_eco2`` (no cell added); whole
       sign-off of ``rop_blender_eco2``
   * - 70
     - [frozen] compares the ECO with a rebuild of the base, not with the
       released masks, so a tool or flow change that alters the rebuild
       would pass unnoticed.
     - minor
     - The SHA-256 of the rebuilt start's netlist, DEF and GDS are compared
       with release 1.5's before the edit, and a difference stops the
       build.
     - Digest comparison in run record Metal-only ECO 2 (netlist, DEF and
       GDS equal release 1.5's; a changed digest stopped the build)
   * - 71
     - The ID compare in the read-only decode has no alignment bits. An edit
       that takes its ID decode from that cone returns 0x10 with
       ``apb_pslverr`` on a read of 0x001, where the interface says that an
       unaligned read reads zero.
     - minor
     - The ID word is decoded as ``apb_paddr[11:0]`` equal to zero, rebuilt
       from the twelve address input nets.
     - ``+test=registers`` of the ECO's bench: ID read, read at 0x001 to
       0x003, and written
   * - 72
     - The edit ORs the address decode into the D pin of
       ``registers.apb_prdata[4]`` without a reset or read term. With the APB
       reset asserted and the bus parked at 0x000, a reset read register
       would load 1 where the RTL gives 0, and equivalence would fail.
     - minor
     - None needed in the logic: the read data register has no reset and
       loads the read value in every cycle, so the OR is the patched RTL's bit
       exactly. The specification now says so.
     - Equivalence and RTL checks of ``rop_blender_eco2``
   * - 73
     - A bad LOAD ends, the block idles for one cycle because the next beat of
       the driver's batch arrives a cycle late, and that beat clears the bit.
       The bit was high for 2 to 4 ns and ``IDLE`` for 1 ns, so the driver's
       read after the batch gives ``IDLE`` = 1 with the error lost.
     - serious
     - The rule stays the plan's, and the interface states the driver's side
       of it: hold the next batch until a ``STATUS`` read has returned
       ``IDLE`` = 1, because beats sent without that wait can fall into
       several batches and the bit then reports only the last.
     - ``+test=commands`` of the ECO's bench: two batches, and a batch read
       as ``IDLE`` rises
   * - 74
     - An APB reset during a bad LOAD: the section does not say what the first
       ``STATUS`` read after the reset returns, and a synchronizer that reset
       to ``IDLE`` = 1 and error 0 would report a bad tile as good.
     - minor
     - The interface states that the two synchronizers have no reset, so the
       first read after an APB reset returns both bits as the core gives
       them, with the usual lag.
     - ``+test=apb_reset`` of the ECO's bench
   * - 75
     - The timing section listed the QN of ``load_last_error`` as newly loaded,
       which no gate reads, left out the set term's nets and the old D net,
       and called the leave-idle path two NOR2 gates where it is a NOR2 and
       the AOI22.
     - minor
     - The section lists the nets that the gate table loads and times every
       path through them.
     - ``make eco-paths ECO=eco2`` in run record Metal-only ECO 2
   * - 76
     - The edit took the set term from the AO32's A2 and A3 pins by name. If
       timing repair had swapped the group's inputs and put the reset on A2,
       the NAND2 would read the reset and the flop would clear when the rule
       keeps it set.
     - minor
     - The edit tells the AO32's nets apart by what they carry: the reset is
       the net that both groups share, the hold net is the inverter of the
       flop's QN, and the build stops if either is not found.
     - The edit's report in run record Metal-only ECO 2; equivalence of
       ``rop_blender_eco2``
   * - 77
     - The section called rst_n the synchronized core reset inverted. The
       synchronized reset falls with the port, so that reading gives a signal
       that is 0 out of reset and a flop that can never be set.
     - minor
     - The section says that rst_n is high while the core is out of reset.
     - None (document)
   * - 78
     - The [frozen] table names no nets, and the check gives only a count, so
       a neighbouring net on M1 to M3 that the splice changed would pass.
     - minor
     - The level's goals hold ``nets_rerouted`` at the edit's 43, and the run
       record names each of them.
     - Goals of the whole sign-off of ``rop_blender_eco2``
   * - 79
     - The DEF is no hand-off view, so release 1.5 gives no DEF digest to
       compare with; and the base's bench still expects ID = 0x00000004 and a
       sticky error.
     - minor
     - The DEF digest is that of release run rel15-b, and the file says so.
       The bench patch changes the base's ID check and the bench model's load
       error, and says where.
     - Digest comparison in run record Metal-only ECO 2; bench of
       ``rop_blender_eco2``

Revision C: ECO 2 in the base, and hold recovery at its cause
-------------------------------------------------------------

Revision C of release 1.7 builds every level again with ECO 2's function in
its RTL, and replaces the hold pad, the port buffers left at their placement
size and the grade's banks on their leaf with fixes at their causes. The
plan's section on revision C was reviewed before the work on it by one
reviewer who had no part in that section and read the requirements, the
whole plan and the released flow and records. The review worked the section
through the hold and setup margins, the grade's bank taps, the port buffers
and the wire model before routing. It gave cases 80 to 84, whose fixes are in
the specification's section Revision C: ECO 2 in the base, and hold recovery
at its cause.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 80
     - The draft's hold margin was the remaining difference between the two
       extractions plus one measured move of the ports' reference register.
       The timing ECO runs before fill, and fill moved the reference register
       by 0.69 ps in release 1.4, while registers within 0.01 ps of the mean
       differ by about 1.3 ps in early arrival. With a remaining difference
       of 0.5 ps the margin rounds to 2 ps, and a port endpoint padded to
       2.0 ps reads about -0.5 ps at sign-off.
     - serious
     - On top of the flow's own margin, the hold margin adds the worst
       remaining difference, the spread of early arrival among the registers
       that either side can take as the reference, and the reference
       register's move from the timing ECO's database to the final layout.
       Padding hold after fill is the alternative.
     - Extraction agreement record (margin derivation); sign-off hold at FF
       of every level
   * - 81
     - On the grade, moving bank 4 one tap up costs 33.7 ps of setup, and on
       release 1.5's layout the bank reads -3.0 ps after repair at tap 1. A floor on
       the tap then either breaks setup or leaves the bank clocked at 315 ps
       with 112 hold buffers. At one tap bank 5 still has about 0 ps of hold
       slack against the 20 ps target, and both banks arrive 0.4 to 0.9 ps
       after the latest flop.
     - serious
     - Bank 4's request path (12 cells and 284 um, its last driver 80 um from
       the bank) is shortened in placement first. Each tap move is judged on
       the bank itself after a trial repair. The aim counts any bank hold
       buffers that remain, and the goal for both banks is about the latest
       flop's arrival.
     - Grade run record with tap lines and bank hold buffers before and
       after; insertion on every level
   * - 82
     - Calibration removes the flow's setup guard band. The flow reads
       6.35 ps less setup than sign-off on the block's worst endpoint
       (5.44 ps on average, 21.68 ps at most), and setup repair stops at
       0 ps. After calibration the error goes both ways (a trial with one
       scale factor left 19.52 ps of optimism on bank write data), so the
       grade's +12.5 ps could fall to about +1.3 ps, and an endpoint where
       the flow is optimistic fails at sign-off.
     - serious
     - A setup margin, derived from the worst optimistic setup difference at
       SS, is applied to the flow's setup repair and to the timing ECO.
     - Extraction agreement record; sign-off setup at SS of every level
   * - 83
     - The timing ECO pads an output port with a BUFx2 between the port
       buffer and the pin. If the grade's ``ld_tready`` is sized to a BUFx6f
       and then falls under the margin, its final driver is a BUFx2 again
       (257 ps of transition at 46 fF against 112 ps), which moves the port
       model and breaks the rule of one cell on every level.
     - minor
     - Hold pads on an output path go on the register side of the port
       buffer, and the flow checks the final driver cell of every output.
     - Flow check of output drivers; port model comparison with release 1.5
   * - 84
     - The placement estimate takes one signal and one clock wire RC, so a
       fit per layer cannot reach the bank tap rule or the repair after the
       clock tree. An 80 um request wire gives about 18 ps at the platform's
       signal value and about 8.5 ps at the sign-off's M4 values.
     - minor
     - The placement values are fitted by wire length. The tap rule, the hold
       checks and the repair after the tree are timed on global-route
       parasitics with RC per layer.
     - Extraction agreement record; tap lines of every level

A fresh review of the specification's section Revision C: ECO 2 in the base,
and hold recovery at its cause, by a reviewer who had no part in it and read
only the requirements, the plan and the section, gave cases 85 to 92. The
section was then changed as the table states.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 85
     - The setup margin of 1.5 ps covered only the extraction difference
       (1.44 ps). A stream input of the grade repaired to +1.5 ps keeps
       +0.06 ps at sign-off, and if sign-off takes a reference register that
       differs by the grade's spread of 3.71 ps and moves 0.26 ps in fill,
       the port reads about -3.9 ps at SS. On the first revision C layout
       of the grade, ``ld_tvalid`` read 2.5 ps less at sign-off than in the
       flow.
     - serious
     - The setup margin is measured again on the revision C layouts over
       every endpoint under 60 ps of sign-off slack, ports included, whose
       difference holds the reference register's effect. It is 6 ps.
     - Extraction agreement record; sign-off setup at SS of every level
   * - 86
     - Both margins came from the worst 100 endpoints of release 1.6's
       layouts, on which the factors were fitted, and a new layout brings
       other endpoints down to the margins. The block's mean setup
       difference (+0.45 ps) exceeded the most optimistic of its worst 100
       (+0.26 ps). The plan's rule that sign-off hold keeps the remaining
       difference to spare was not stated.
     - serious
     - The terms are measured again on the revision C layouts, among the
       worst 100 and among all endpoints near the limits, and the larger
       value is used (hold 2.83 ps, setup 5.52 ps). The section states the
       rule on sign-off hold.
     - Extraction agreement record; sign-off hold at FF of every level
   * - 87
     - The section dropped the plan's step that shortens the grade's bank 4
       request path in placement. With the rule alone, a tap move that
       reads -3.0 ps after the trial repair is taken back and the bank stays
       on its leaf with about 300 hold buffers. The rule also seemed to judge
       the bank alone, not its gate's enable.
     - serious
     - No placement change, because on global-route parasitics bank 4 kept
       45.6 ps of setup one tap up and 51.0 ps after the trial repair four
       taps up. The section states that the rule judges the bank and its
       gate's enable.
     - Tap lines of the grade in run record Revision C closure; bank class
       of every level
   * - 88
     - The gate family move has no setup judgement. Two gates on nets an
       arrival D apart lose D of setup on their long paths when they share a
       net, and a gate moved to a later net adds D to its flops' insertion.
     - serious
     - None in the move. The setup repair behind the tree runs after it, and
       sign-off setup in both modes and the insertion check of 350 ps hold
       every level.
     - Sign-off setup; insertion check of every level
   * - 89
     - The plan times the hold repair after the tree on global-route
       parasitics, and the section runs it on the placement estimate, so an
       endpoint left at 0 ps there can fail the hold check on global routes.
     - minor
     - None. On global-route parasitics the repair saw no wire on the nets of
       the buffers that it added and stacked two to three buffers on each
       endpoint. The section states that the timing ECO on the routed
       extraction decides hold.
     - Sign-off hold at FF of every level
   * - 90
     - The counts did not reconcile. The grade took 671 hold buffers at the
       bar, above its aim of 659, yet the table gave 637, and the block's
       port count read 358 in the text and 357 in the table.
     - serious
     - The 798 and 671 are totals of earlier whole-flow trials with other
       settings, and 358 is a trial's count. The section says so, and its
       table names the runs.
     - Run record Revision C closure
   * - 91
     - The port margin took 0.26 ps as the reference register's move, but
       the plan records 0.69 ps in release 1.4. With 0.69 ps the sums give
       9.90, 7.93 and 9.40 ps against the 9.5, 7.5 and 9 ps set.
     - minor
     - The largest move on record (0.69 ps) is used. The spread term is now
       the largest difference between the two sides' picks on six layouts
       (1.51 ps), because the full spread (5.50 ps on the block) gave the
       grade 813 hold buffers against its aim of 659. The port margin is
       8.5 ps on every level.
     - Sign-off hold at FF of every level
   * - 92
     - The section said that port registers clocked earlier than the mean
       need hold delay on their inputs. An input path needs it where the
       capture register is clocked later than the reference, and an output
       path where the launch register is clocked earlier.
     - minor
     - The section is corrected.
     - Port class of the hold buffer table
