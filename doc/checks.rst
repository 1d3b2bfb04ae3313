Post-layout checks
==================

Five short checks hold the routed tile blender to targets that the sign-off
command does not measure: the scan chains shift as the scan chain view says,
no control output of the final netlist is unknown after reset,
the share of SLVT cells stays within the requirements' limit, the synthesized
netlist still fills the outline as the specification sized it (Tile blender
specification, Floorplan, Outline), and the placed cells are counted by class
against the requirements' estimate. Each one prints its progress and one line
that starts with its name and PASS or FAIL, and exits non-zero on a miss. A
missing input, a line it cannot parse or a crash of a tool is a failure, never
a pass.

The checks read the final layout of the flow and write only below
``build/checks``. Build the layout with ``make final`` first. They do not
rebuild it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Reads
     - Pass rule
   * - ``make scan-shift``
     - ``SCAN_NETLIST`` (default ``build/flow/final/rop_blender.v``) and
       ``SCAN_VIEW`` (the scan chain view of the hand-off, default
       ``build/handoff/rop_blender_scan.txt``, built first if missing)
     - Every bit leaves each chain after exactly the chain's length in
       clocks, with the polarity that the view gives, and every flop holds
       the bit that its place in the view gives it
   * - ``make vt-share``
     - ``CHECK_NETLIST`` (default ``build/flow/final/rop_blender.v``), or a
       DEF
     - SLVT cells are at most 35% of the standard cells
   * - ``make utilization``
     - ``CHECK_DEF`` (default ``build/flow/final/rop_blender.def``) and
       ``CHECK_SYNTH_NETLIST`` (default ``build/flow/synth/rop_blender.v``)
     - The synthesized netlist fills 54% of the core, within 1.5 points
   * - ``make cell-count``
     - ``CHECK_DEF``, ``CHECK_NETLIST`` and ``CHECK_SYNTH_NETLIST``
     - Every placed cell falls into exactly one class, and the count is
       printed against the estimate of 50,000
   * - ``make xcheck-netlist``
     - The final netlist, with the kit's cell models and the bank model
     - The reset X check's bench, run on the netlist with its spare cells,
       finds no control output unknown after reset

``make scan-shift`` and ``make xcheck-netlist`` are defined in
``tools/scan.mk`` and ``tools/xcheck.mk`` and need the simulator. The others
are plain Python 3 in ``mk/checks.mk``. ``make own-checks`` runs them all
with the reset X check of the RTL and the insertion delay check.

Scan shift simulation
---------------------

The bench (``tests/scan/rop_blender_scan_tb.sv``) runs the final netlist in
four states with the kit's cell models and the project's bank model
(``sim/fakeram_256x64.v``). It holds ``test_mode`` and ``scan_en`` high, as the
integration notes ask for shift mode (Integration notes, Test), and runs both
clocks at 5 ns, ``apb_clk`` at an offset phase. The resets stay released and
every functional input stays low.

The chains come from the scan chain view, which ``flow/scan_view.py``
traces in the final netlist from each ``scan_in`` port through SI pins,
buffers and inverters to ``scan_out`` (Integration notes, Test).
``tests/scan/scan_chains.py`` reads the view first. It fails when the view
was traced in another netlist (the view records the netlist's SHA-256), on a
line that it cannot parse, a gap in the indices, an instance listed twice, a
chain that changes clock, or a chain that is missing. It writes the length,
clock and polarities of each chain, and a tap on the output of every flop, in
shift order, as include files for the bench.

Each chain gets its own pseudo-random sequence, 256 bits longer than the
longest chain, so 1,588 clocks at ``LANES`` = 4. The bench then checks two
things:

- At ``scan_out[k]``, the bit driven on ``scan_in[k]`` before edge j must
  appear after edge j + L - 1, where L is the length of chain k, with the
  chain's unload polarity from the view. Every SDFH flop inverts, and an
  inverter on a hop adds one more.
- After every shift, flop i of each chain must hold the bit that flop 0 took
  i edges earlier, with the load polarity that the view gives flop i. This
  catches a chain whose length is right but whose order differs from the
  view.

On a miss the bench searches the other chains of the same clock, and every
delay and polarity, for the pattern that reached ``scan_out``, and prints
where it came from. A crossed or shortened chain then shows as, for example,
``scan_out carries scan_in[3] after 1332 clocks``.

The kit ships Verilog models for RVT cells only. The netlist also holds LVT
cells (every scan flop among them) and SLVT cells, whose function is the same,
so the make rule copies the RVT models into ``build/checks/scan`` with the
flavour suffix renamed at run time. Specify blocks are off, so the run checks
connectivity and order. Shift-mode timing is left to sign-off.

A run takes about 3 s on 4 threads.

Vt share
--------

``flow/check_vt_share.py`` counts instances by cell name suffix: ``_L``
(LVT), ``_R`` (RVT) and ``_SL`` (SLVT). It counts every logic cell of the kit,
clock tree buffers and scan flops included. Tap, fill and decap cells and the
eight banks are left out. A master that is neither a kit cell nor a bank is
a failure. Given the final DEF, the script gives the same counts as given the
final netlist, and lists the physical cells that it left out.

Utilization
-----------

``flow/check_utilization.py`` takes the core as the box around the rows of
the DEF and the cell sizes from the kit's LEF. It prints two figures:

- The routed utilization, with the definition of the sign-off placement
  check: cells, taps and banks over the core. Fill and decap (LEF class
  ``CORE SPACER``) do not count. The spare cells (Tile blender
  specification, Spare cells) count as cells, and the figure is printed once
  more without them.
- The synthesized utilization: the cells of the synthesized netlist, the area
  that the scan swap adds, and the banks, over the same core. The swap adds
  the area difference between each flop and its SDFH twin, for every flop
  that the routed block holds as a scan flop. The reset synchronizer flops
  stay plain and add nothing.

Only the synthesized figure is judged, because the outline is fixed from it.
The band of 1.5 points is about 350 um2, or 5% of the standard-cell area, at
which the specification asks for a new outline. The routed figure grows with
the clock tree, hold buffers and repair, and is printed for the record.

Note that the kit's Liberty view gives each bank 688.0 um2, against the
702.2 um2 of its LEF outline. The script uses the LEF, as placement does, so
its bank total (5,617.9 um2) is larger than the one that synthesis reports.

Placed cell count
-----------------

``flow/count_cells.py`` reads every component of the final DEF and sorts it
by name, master and source (``TIMING`` for the cells that the flow adds) into
one class: logic from synthesis (the synthesized netlist's instances, scan
flops counted with their plain twins), logic resized or rebuilt by repair,
hold buffers of the tree's repair and of the ECO stage, clock tree buffers,
scan buffers, port buffers, other repair buffers, tie cells, spare cells,
taps, row ends and banks. Fill and decap are counted apart and are not placed
cells. A cell that fits no class is a failure, so a new kind of cell from the
flow must be given a class before the count passes. The total is printed
with and without the spare cells, because the estimate of 50,000 was made
before they were added.

Results
-------

The checks were run with ``make own-checks``, ``make own-checks
OUTLINE=compact`` and ``make own-checks GRADE=fast`` on the final layouts of
the flow of commit ``73fa7c6`` (release 1.3), whose whole sign-offs are runs
b7 (block), c7 (compact outline) and fast-f2 (1.2 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Check
     - Block
     - Compact outline
     - Grade
   * - Scan shift
     - Chains 0 to 6 on ``core_clk`` with 1,331 or 1,332 flops, chain 7 on
       ``apb_clk`` with 810, 10,131 flops in all, no miss at ``scan_out``
       or at any flop
     - The same chains and counts, no miss
     - The same chains and counts, no miss
   * - Insertion
     - 285.0 ps at most, the banks at 173.3 to 255.2 ps
     - 278.1 ps at most, the banks at 167.2 to 216.8 ps
     - 288.0 ps at most, the banks at 178.1 to 250.1 ps
   * - Vt share
     - 46,798 standard cells: LVT 5,063 (10.8%), RVT 41,045 (87.7%),
       SLVT 690 (1.5%)
     - 46,557 standard cells: LVT 4,857 (10.4%), RVT 40,928 (87.9%),
       SLVT 772 (1.7%)
     - 47,292 standard cells: LVT 8,382 (17.7%), RVT 36,740 (77.7%),
       SLVT 2,170 (4.6%)
   * - Utilization, synthesized
     - Cells 6,302.1 um2, scan swap 738.5 um2, banks 5,617.9 um2, core
       23,581.8 um2: 53.7% (52.5% to 55.5%)
     - The same netlist over a core of 19,411.7 um2: 65.2% (at least 65%)
     - Cells 6,326.3 um2 of the grade's netlist over the block's core:
       53.8% (52.5% to 55.5%)
   * - Utilization, routed (not judged)
     - 46,798 cells 7,566.4 um2, 3,466 taps 101.1 um2: 56.3%
     - 46,557 cells 7,524.4 um2, 3,214 taps 93.7 um2: 68.2%
     - 47,292 cells 7,597.8 um2, 3,466 taps 101.1 um2: 56.5%
   * - Placed cells
     - 50,272 in 12 classes, 903 hold buffers, 0.5% above the estimate of
       50,000
     - 49,779 in 12 classes, 938 hold buffers, 0.4% below the estimate
     - 50,766 in 12 classes, 659 hold buffers, 1.5% above the estimate

Release 1.4's ECO level, which decoded code 14 on the block alone and has
since left the head, passed every check on the layout of run eco1-w1 (``make
own-checks ECO=eco1``): the same chains and counts with no miss, insertion
285.4 ps at most with the banks at 173.4 to 255.6 ps, 47,402 standard cells
with LVT 5,487 (11.6%), RVT 41,224 (87.0%) and SLVT 691 (1.5%), the ECO's
synthesized netlist at 53.8% of the block's core (routed 56.6%), and 50,876
placed cells in 13 classes, 572 of them the edit's and 933 hold buffers. The
cell count of an ECO level reads the block's synthesized netlist
(``CHECK_START_NETLIST``), because its layout holds the block's cells under
the block's names. In release 1.5 every level decodes code 14 from the
common RTL, and the count of each level reads its own synthesized netlist.

The ECO level of release 1.6 (``make own-checks ECO=eco2``, the
specification's Metal-only ECO 2) wires spare cells and adds, removes, resizes
or moves none. Its scan chains, Vt share, routed utilization and placed cell
count by class must therefore equal those of the block's final layout of
release 1.5, and the spare cells that the edit used still count as spare
cells. Its count reads the block's synthesized netlist, as for every ECO
level, and its synthesized utilization reads the patched copy's netlist. The
checks on the ECO's layout of commit ``569c6d7`` (run e2-own) gave: scan
shift through 8 chains and 10,211 flops bit for bit, the reset X check
passing on the patched RTL and on the final netlist, an insertion delay of
283.3 ps at most, SLVT 797 of 48,646 standard cells (1.6%), 53.97%
utilization at synthesis (57.0% routed) and 52,120 placed cells, each the
block's figure but the synthesized utilization.

Every check passed on every level. Release 1.2 (runs b6 and c6, commit
``25dddef``) had 50,428 and 50,116 placed cells with 1,177 and 1,108 hold
buffers, and 1.3% and 0.8% SLVT.

Release 1.0 (run-l, commit ``d63205a``) had 47,095 standard cells with 1.9%
SLVT, 53.8% synthesized utilization and 50,569 placed cells. Release 1.1
(run-q, commit ``c37487a``) had 47,483 standard cells with 1.4% SLVT and
50,957 placed cells. The share of RVT rose in release 1.1 because the routed
ECO moves cells with setup room from LVT to RVT.

Seen to fail
------------

Each check was run once on a bad input, made in ``build/checks`` from copies
of the files above. The inputs of the ECO came from release 1.4's ECO level.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - ECO 2's start digests with the netlist's digest changed in one
       character (``eco/eco2/start.sha256``), then ``make final ECO=eco2``
     - FAIL, ``the start netlist or DEF differs from release 1.5's``, and
       the build stopped before the edit
   * - ECO 2's routing session with its branches anchored on the nearest old
       pin (``flow/scripts/eco_route.tcl``)
     - FAIL, ``the changed nets did not route clean``, three violations on
       new wiring (run record Metal-only ECO 2)
   * - The routing session's list of nets with a net that it did not route,
       given to ``flow/scripts/splice_routes.py``
     - FAIL, ``no routed record of no_such_net``
   * - The same list given to ``flow/drc_windows.py --routes``
     - FAIL, ``... holds no wiring of no_such_net``
   * - A DEF without a NETS section given to
       ``flow/reports/layer_changes.py``
     - FAIL, ``no NETS section``
   * - ``flow/reports/eco_paths.tcl`` with sink names that the layout's
       escaped register names do not match
     - FAIL, ``sink tile_streams.load_last_error has 0 D pins``
   * - Netlist with the SI pins of chain 2's flops 100 and 900 swapped
     - FAIL, ``scan_out carries scan_in[2] after 531 clocks, inverted``
   * - Netlist with the SI pins of flop 500 of chains 1 and 3 swapped
     - FAIL, chain 1 carries ``scan_in[3]`` and chain 3 ``scan_in[1]``, both
       after 1,332 clocks
   * - Scan chain view with two flops of one chain exchanged
     - FAIL, 1,637 misses at the flops
   * - Scan chain view with the polarity of one flop flipped
     - FAIL, 1,488 misses at the flops
   * - Scan chain view with another netlist's SHA-256
     - FAIL before the simulation starts
   * - Final DEF with a hold buffer renamed ``eco_buffer1``
     - FAIL, the cell fits no class
   * - Final netlist with every RVT cell renamed to SLVT
     - FAIL, SLVT 36,601 of 49,841 cells (73.4%)
   * - Synthesized netlist at ``LANES`` = 6 against the same outline
     - FAIL, synthesized utilization 60.2%
   * - A DEF or netlist that does not exist
     - FAIL, with the file named
   * - The block's final DEF checked as the compact outline (``make
       utilization`` with ``--outline compact``)
     - FAIL, synthesized 53.68% against at least 65.0%
   * - The block's placed DEF given to the floorplan check as the compact
       outline
     - FAIL on the outline, the bank rows and the south row pairs
   * - The block's hand-off views checked as the compact outline's
     - FAIL, 8 checks of the LEF and Liberty sizes
   * - The fast grade's LEF with ``frag_valid`` moved 0.864 um north,
       checked against the block's LEF (``flow/check_views.py --pins-like``)
     - FAIL, ``LEF pin shapes, layers and directions equal the
       reference's (1 differ ['frag_valid'])``
   * - The grade's final DEF with every bank renamed, and with the banks
       turned to E, given to the DRC window count (``flow/drc_windows.py
       --def``), which lists the windows left between the bank rows
     - FAIL, ``places no fakeram_256x64``, and FAIL, ``turns a
       fakeram_256x64 to E, whose height is not the LEF's``
   * - The ECO's final DEF counted against the ECO's own synthesized
       netlist, before the count read the block's
     - FAIL, ``24006 components fit no class``
   * - The block's placed DEF given to the floorplan check with
       ``spare_0_0_nand2_0`` moved 6.3 um west into the halo of bank 4
     - FAIL, ``bank keep-outs`` and ``spare keep-outs``
   * - The same DEF with ``spare_3_4_xor2_0`` placed, not fixed
     - FAIL, ``spare placement: 1 not fixed``
   * - The same DEF with input A of ``spare_5_4_nand2_0`` taken off its
       tie net
     - FAIL, ``spare_5_4_nand2_0/A is not on a tie of its cluster``
   * - The same DEF with every cell of cluster ``spare_2_0`` (centre gap of
       the south bank row) moved 40.5 um north
     - FAIL, ``spare reach: 25.19 um`` from a reset synchronizer flop
       against 20 um
   * - A patch in the ECO's list whose hunk does not apply (``make
       eco-sources ECO=eco1`` with ``ECO_PATCHES`` set to it)
     - FAIL, the rejected hunk stops the copy
   * - The ECO's SS timing model cut at 300,000 bytes, compared with the
       block's (``flow/compare_liberty.py``)
     - FAIL, ``unbalanced braces``
   * - A copy of the block's SS model of release 1.5 with one value taken
       out of ``ld_tready``'s early rise transition, compared with the
       block's (``flow/compare_liberty.py``)
     - FAIL, ``rise_transition of ld_tready rising_edge early holds 5
       values for 6 points``
   * - A second copy with that table given its own load index of 400 to
       900 fF
     - FAIL, ``rise_transition of ld_tready from core_clk rising_edge early
       cannot be compared: total_output_net_capacitance ranges 4.5089 to
       92.16 and 400 to 900 do not meet``
   * - ``flow/reports/integration_figures.py`` with the compact outline's
       figure file given another DEF's SHA-256
     - FAIL, ``the figures in .../integration_figures.json belong to another
       DEF than .../flow-compact/final/rop_blender.def: run make
       integration-figures for rop_blender_compact again``
   * - ``flow/reports/factor_paths.tcl`` with register patterns that the
       layout's escaped names do not match
     - FAIL, ``no register matches``
   * - The ECO's final DEF given to the DRC window count with a cell prefix
       that names no cell (``--cells eco9_``)
     - FAIL, ``places no cell named eco9_*``
