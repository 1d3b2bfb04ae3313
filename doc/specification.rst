Tile blender specification
==========================

The tile blender is the colour back end of one GPU render backend. It holds
one 32x16-pixel tile of eight RGBA8 render targets in eight single-port SRAM
banks, blends coarse fragments from the rasterizer into the tile, and loads
and flushes the tile over two AXI4-Stream ports. It is hardened as one flat
ASAP7 block (``rop_blender``) at 1.0625 GHz and is placed four times on the
die. What you see at the ports and registers is given in the interface
document (Tile blender interface). This document gives the pipeline that
produces it, the clocking, and the sizes and margins of the floorplan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Work
     - Place
   * - ``frag_in``
     - Two-entry skid buffer, so ``frag_ready`` comes from a register
     - West
   * - ``expander``
     - Footprint, coverage and mask into pixel-target operations, then issue
       groups of up to ``LANES`` operations
     - West of centre
   * - ``bank_scheduler``
     - Hazard tables, bank conflicts, the registered stall, read and write
       requests, command sequencing
     - Centre
   * - ``read_xbar``
     - Bank read data to the lanes
     - Centre, at the bank channels
   * - ``write_xbar``
     - Lane results to bank words, with the write history that merges the
       other pixel of each word
     - Centre, at the bank channels
   * - ``blend_lane`` (``LANES`` copies)
     - Factor selection, products, divide by 255, operation, saturation and
       write mask
     - Centre
   * - ``tile_io``
     - Load and flush streams with their buffers, clear engine
     - East
   * - ``apb_regs``
     - APB slave, shadow registers, commit requests, status synchronizers
       (``apb_clk``)
     - South
   * - ``config_sync``
     - Active blend state and clear colours, commit acknowledge, counters and
       their snapshot (``core_clk``)
     - Centre south
   * - ``tile_bank`` (8 copies)
     - Wrapper of one ``fakeram_256x64`` macro and the clock gate that
       follows its request
     - Bank rows
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - Wrappers of the ICG cell, the two-flop synchronizer and the reset
       synchronizer
     - Everywhere

Blend pipeline
--------------

Each stage is a register loaded at the edge given below, counted from the edge
(0) at which the beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Edge
     - Work in the cycle before that edge
   * - F
     - 0
     - Beat enters the skid buffer, footprint and coverage resolved
   * - X1
     - 1
     - Operation list of the beat at the head of the skid buffer, and its
       first group selected against the banks in B2 (Issue order). X1 then
       holds the beat and its next group.
   * - X2
     - 2
     - Lane data of the group: per lane the target, pixel, bank, address and
       source colour
   * - I
     - 3
     - The X2 group's read requests drive the banks, which sample them at this
       edge. I takes the group's lane data and the blend state of each
       lane's target.
   * - R
     - 4
     - Read data through ``read_xbar`` into the lanes, factor selection,
       the carry of source alpha plus destination alpha
   * - B1
     - 5
     - The saturate select of code 14, then the eight 8x8 products per
       lane, reduced to carry-save form
   * - B2
     - 6
     - Final additions and divide by 255
   * - B3
     - 7
     - Operation, saturation, write mask
   * - W
     - 8
     - Word assembly and merge from the write history, write requests
   * -  
     - 9
     - The banks sample the writes

So the first pixel-target of a beat is written at edge 9, against the
requirement's limit of 11. The read requests are driven from X2, gated by the
stall register, so X2 is the stage that holds a group until its read is
issued. The six stages from I to W form the hazard window. Their length is
fixed: the hazard tables, the write history and the pipeline model are sized
for it. Spare latency may only be spent ahead of X2.

Issue order
~~~~~~~~~~~

The operations of a BLEND are ordered by quad row (dy), then target, then
pixel column (dx)::

    for dy in 0, 1:
      for step in 0 .. 7:
        t = (first(dy) + step) mod 8
        for dx in 0, 1:
          operation (t, dx, dy) if it is selected

Each row starts at target 0, except row 1 at ``LANES`` = 5, which starts at
target 7 and continues with targets 0 to 6, and row 1 at ``LANES`` = 3, which
starts at target 3 and continues with targets 4 to 7 and 0 to 2. Row dy of
target t is one word, in bank (t + 2 ``quad_y`` + dy) mod 8 at address
{t, ``quad_y``\[2], ``quad_x``}.

The expander forms each group one cycle before it enters X2, so two cycles
before it issues. The first group of a beat enters X1 at the edge at which the
last group of the beat before enters X2, or at edge 1 if X1 is empty. It walks
the operations that remain in the beat's list in this order. An operation
whose bank is written by W in the cycle in which the group will issue (the
banks of the words that stand in B2 while the group is formed) is skipped, and
the walk goes on. The first other operation that does not fit closes the
group, and no later operation joins it. An operation does not fit when the
group already has ``LANES`` operations, or when its word is not yet in the
group and the group already holds four words or another word in the same
bank::

    group = {}
    for each remaining operation op, in issue order:
      if W writes bank(op) in the cycle in which the group issues:
        skip op
      else if size(group) = LANES or
              (word(op) not in group and
               (words(group) = 4 or a word of group is in bank(op))):
        stop
      else:
        add op to group

Both operations of a word are in one bank, so they are skipped together.
Within a beat only row-1 target t and row-0 target (t + 1) mod 8 share a bank,
so the second word in one bank is always a row-1 word. When one lane is left
for a word with both pixels, its dx = 0 operation is taken and the group
closes, so the dx = 1 operation stays for a later group. A group never holds
operations of two beats. A skipped operation stays in the list for a later
group, and a group in which every remaining operation is skipped is sent as a
bubble. Within a beat no two operations touch the same pixel, so the order of
issue changes cycles only.

With no writes in flight, a fully covered 2x2 BLEND on all eight targets
takes ceil(32 / ``LANES``) cycles, which is 11, 8, 7 and 6 at ``LANES`` 3 to 6.
At ``LANES`` = 4 each group holds two full words, and at odd ``LANES`` a word
can be split over two groups.

The start of row 1 matters at ``LANES`` = 5. The seventh group of such a
beat is formed while the first group stands in B2, so it skips the banks of
the first group. Row-1 target 7 shares its bank with row-0 target 0, which is
always in the first group. In plain target order that word is left for the
seventh group and skipped there, and the beat takes 8 cycles. Started at
target 7, row 1 visits the banks in the order of row 0, and the word goes out
in the fourth group.

The start of row 1 matters at ``LANES`` = 3 in a stream of such beats, one
every 11 cycles. The first groups of a beat are then checked against the
writes of the last groups of the beat before, which hold row 1. In plain target
order some of those row-1 words share banks with the new row-0 words, and one
beat in eight needs a twelfth group. Started at target 3, no group of the
stream shares a bank with the group that issued six cycles before it, within
a beat or across the change of beat, so every beat takes the 11 groups of a
lone beat. The sustained workload loses about one point of lane use with
this start. ``LANES`` 4 and 6 gain nothing from another start and keep plain
target order.

Skipping the banks that W will write matters because reads and writes share
the single port of a bank. Without it, the fixed issue order collided
with the writes of earlier groups so often that the sustained workload kept
only 75% of the lanes busy, by a cycle-level count of these rules at
``LANES`` = 4. With it the same count gives 92%.

Stall
~~~~~

The stall register sits in ``bank_scheduler``. In each cycle the scheduler
decides whether the group that X2 will hold in the next cycle (the held group
while stalled, otherwise the next group) may issue its reads in that cycle.
It stalls the group on either of these:

- Bank conflict. A bank that the group reads is written by W in that cycle.
  The expander avoids this for every group that issues when it was planned
  to, so it remains only for a group that an earlier stall delayed, in X2 or
  behind it in X1.
- Same-pixel read-after-write hazard. A pixel that the group reads is written
  by a group that will stand in I, R, B1, B2 or B3 in that cycle.

A group whose word is in flight only for its other pixel goes ahead. The held
group is never compared with itself. The longest stall is six cycles: five
for a same-pixel hazard and one more for a bank conflict with the write that
ends it. A stalled cycle holds F, X1 and X2
through their clock gates, suppresses every bank read request, and sends a
bubble into I. R to W never stall, so every conflict clears within six cycles
and the pipeline cannot deadlock.

The stall register drives the skid buffer at the west edge, the enables of the
X1 and X2 registers, the request pins of all eight banks and the enables of
their clock gates. These paths are timed with no exception.

Write history
~~~~~~~~~~~~~

A group reads each word in full but blends only its own pixels. The other
pixel of a read word can be stale, when a group in I to B3 writes that pixel
after the read. W therefore keeps the words written in the last five cycles
(at most 20, each with its bank and address) and takes the other pixel from
the newest matching entry, or from the read data if no entry matches.

The valid bits of W and of the history load in every cycle. The address and
data of an entry load through a clock gate only when its valid bit is loaded
high, because nothing reads them while that bit is low, and a bank is written
on about one cycle in five of the sustained workload. The write data at a
bank's pins therefore holds the last word that W presented to it, unless a
command owns the bank.

Commands
~~~~~~~~

A command waits at X1 until X2 to W are empty, and the beats behind it wait
until it finishes. LOAD writes two words per beat in adjacent banks. FLUSH
reads two words per cycle in adjacent banks into the four-beat flush buffer,
and stops reading while the buffer cannot take the data already in flight.
CLEAR writes one word in each of the eight banks per cycle, 32 cycles per
target.

Tile memory
-----------

Each bank is a ``fakeram_256x64`` macro from the ASAP7 platform, 16.72 x
42.0 um, with every pin on one long edge on M4 and obstructions on M1 to M4.
The macro has no write mask, so every write is a whole word. It returns read
data in the cycle after the read only, and its model drives X when ``ce_in``
is low, so the register that takes read data is loaded in every cycle. Its
Liberty view is typical only (0.7 V, 25 C), so timing derates it by 10% and
every figure that rests on it is an estimate.

The platform's Verilog model ORs each write into the old word. The project
simulates the macro with its own model instead (overwrite on write, old data
out on a write cycle, X out when ``ce_in`` is low), and names that model to
sign-off.

Each bank's clock passes through a clock gate in ``tile_bank`` whose enable is
the bank's request (``ce_in``) and whose test enable is ``scan_en``. The macro's
view charges its clock pin on every edge whether or not the bank is selected,
and on the sustained workload each bank is idle on about 59% of the cycles, so
the gate removes that share of the clock-pin energy (an estimate, because the
view is typical only and does not split its clock energy by ``ce_in``). After
an idle cycle a bank's read data holds the output of its last access (after a
write, the old word at the written address), where the ungated macro gave X.
The register that takes read data is still loaded in every cycle, and only a
read in the cycle before uses it.

The request must meet the gate's setup at the same rising edge at which the
macro samples it. It comes from the scheduler's stall register, X2's word
list, W's write enables and the command engine, as before.

Configuration and clock crossing
--------------------------------

``apb_regs`` holds the shadow registers and one request and one pending flop
per group (set 0, set 1, clear colours, snapshot). ``config_sync`` holds the
active copies and one acknowledge flop per group. Requests and acknowledges
cross through ``sync_2ff``. The shadow registers do not change while their
request is high, so the core's copy of them is a qualified crossing. In the
same way the snapshot registers change only while the snapshot acknowledge
is low and the APB side reads them only when it is settled.

A commit that the core is waiting to copy is cancelled when the synchronized
request falls first. This covers an APB reset during the wait, after which
software may write the shadow again.

The crossing relies on the ratio of the clocks. The core follows a change of
a request within four ``core_clk`` cycles (3.8 ns), which is less than one
``apb_clk`` period, and an APB reset keeps the port closed for at least six
``apb_clk`` edges. So the core has seen a fallen request before software can
write the shadow again. A faster ``apb_clk`` would need a further handshake
on the shadow.

Resets
~~~~~~

Each reset port feeds ``reset_sync``: two flops that synchronize assertion and
release, then one more register. The second flop's output holds the port
handshake outputs low. The third register resets every other flop
synchronously, because the kit's scan flops have no asynchronous reset.
Every handshake output also comes from a register that resets low, so after
the second flop releases the port, the output stays low until the edge after
the third register releases the logic, and no transfer can complete in
between. With
``test_mode`` high, the reset port drives both outputs directly. The reset
flops are not scanned.

Every clock-gate wrapper enables its clock while its domain's reset is
asserted, so that gated registers reset too. The shadow and snapshot
registers are the exception: their gates take no reset term, and their write
enables are forced low during reset, so that a reset never writes the data of
a crossing. The bank clock gates take no reset term either, because the macro
holds nothing that a reset sets and its request is low while the scheduler and
the command engine are in reset.

Clocks and test
---------------

``core_clk`` (941 ps) clocks every unit but ``apb_regs``, which runs on
``apb_clk`` (10 ns). The two are asynchronous. In scan shift both run at 5 ns.

Clock gates (the kit's ICG, test enable from ``scan_en``) sit on every
register group that has an enable: the skid buffer, X1 and X2, the lane
stages, the configuration registers and the counters. W's words and the
write history have one gate per bank and entry, which opens only for a write.
One more gate in front of each bank's clock pin follows the bank's request. Scan uses the kit's
SDFH flops, whose Q output is inverted, in eight chains of one clock domain
each (seven on ``core_clk``, one on ``apb_clk``). The seven ``core_clk``
chains are balanced within 10%. The ``apb_clk`` chain holds every flop of that
domain (810 at ``LANES`` = 4) and is shorter, because a chain never mixes
clock domains, so the longest core chain sets the shift time.

Floorplan
---------

The banks sit in two rows along the north and south edges of the core, and
the logic fills the middle band between them, with the data flowing from the
fragment port in the west to the streams in the east. The flow settings are in
``flow/config.mk``, and the hooks that place the banks and ports, build the
grid and insert scan are in ``flow/scripts``.

Outline
~~~~~~~

The outline is sized so that cells and banks fill 54% of the core, with height
to width 1.2 to 1. The cell area is that of the synthesized netlist, plus the
area that the scan swap adds (SDFHx1 is 0.0729 um2 larger than DFFHQNx1).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells after synthesis (``LANES`` = 4, release 1.1)
     - 42,007 cells, 6,302.1 um2
   * - Scan swap
     - 10,131 flops, 738.5 um2
   * - Banks
     - 8 x 16.72 x 42.0 = 5,617.9 um2
   * - Core area at 54%
     - 12,658.5 / 0.54 = 23,442 um2
   * - Core
     - 139.968 x 168.480 um (23,582 um2, 53.7% filled)
   * - Die
     - 144.288 x 172.800 um (24,933 um2)

The core width is rounded up to a multiple of 0.432 um (the site width of
0.054 um and the M5 pitch of 0.048 um), and its height, 1.2 times the width,
up to a multiple of 2.16 um (the row height of 0.27 um and the M4 pitch of
0.048 um). Rows,
tracks and the banks' M4 pins then line up at every edge. The core lies
2.16 um inside the die on every side. The outline was first derived from an
earlier netlist of 6,296 um2 of cells and has stayed, because the netlist of
release 1.1 fills 53.7% of it at synthesis, within the 1.5 points that the
utilization check allows.
When ``LANES`` or the RTL changes the cell area by more than about 5%, you
should derive the outline again. The routed block fills 57.1%, since scan,
the clock tree and timing repair add cells after synthesis.

Banks
~~~~~

Each row holds two pairs of banks. The pins of a bank lie on one long edge,
so the west bank of each pair is mirrored about its vertical axis (MY) and the
pins of the two banks face a common channel. Banks are never rotated, because
their M4 supply pins must cross the M5 straps. Both rows keep the macro's own
vertical order, so the read data pins sit at the end nearest the middle band
in the north row and nearest the south edge in the south row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Rows
     - North row flush with the top core edge, south row flush with the
       bottom core edge, outer banks flush with the west and east core edges
   * - Channel of a pair
     - 14.0 um: two 2 um halos and 10 um of rows, room for the taps and for
       about five hold buffers on each bank input
   * - Centre gap of a row
     - 139.968 - 4 x 16.72 - 2 x 14.0 = 45.088 um, for the clock trunk from
       the north pin and for the APB wiring from the south pins
   * - Middle band
     - 168.480 - 2 x 42.0 = 84.48 um
   * - Halo
     - 2 um on every side of a bank, in which rows are cut

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 15 10 40

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``frag_*``
     - West
     - M4
     - Spread over the middle band
   * - ``ld_*``, ``fl_*``
     - East
     - M4
     - Spread over the middle band
   * - ``apb_*``, ``scan_*``, ``test_mode``
     - South
     - M5
     - Spread over the centre gap, with ``apb_clk`` near the middle
   * - ``core_clk``, ``core_rst_n``
     - North
     - M5
     - Within 1 um of the centre (the check allows 5 um)

Signals are routed on M2 to M7. M1 carries cell pins and rails, and M8 and M9
carry only the supply mesh.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - Horizontal
     - 0.018
     - 0.54
     - Rails on the cell rows
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - Straps, joined to the rails and to the banks' M4 supply pins
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Straps
   * - M7
     - Vertical
     - 0.544
     - 21.6
     - Joins M6 to M8 only, so most of M7 stays free for signals
   * - M8
     - Horizontal
     - 1.6
     - 21.6
     - Mesh
   * - M9
     - Vertical
     - 1.6
     - 21.6
     - Mesh, and the block's supply pins

Each pitch holds one VDD and one VSS strap. The M5 straps start 1.8 um from
the core edge, so that no strap lies across the end of a bank's supply pins,
where no via fits. You must check this offset again when the outline changes.
The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 one
of 0.114 um, because the default arrays break the cut spacing rules there.

Scan
~~~~

Every flop with a scan twin is replaced by the SDFH flop of the same drive
after the floorplan. Both flops have only a QN output of the same polarity,
so the swap keeps the function while ``scan_en`` is low. The flops of the
reset synchronizers stay plain. After global placement the flops of each clock
are cut into one vertical strip per chain, with equal counts, and each chain
runs north through the west half of its strip and back south through the east
half, so it starts and ends near the scan ports. No chain ends on the first
stage of a synchronizer. The chains of one clock are balanced within 10%. The
``apb_clk`` chain holds every scan flop of its clock (810 at ``LANES`` = 4),
so it is shorter than the ``core_clk`` chains (about 1,330 each), which set
the shift time. ``scan_en`` reaches the flops and the clock gates
through a buffer tree of at most 24 loads a buffer.

Once the clock tree is built, each chain is reordered so that the flops of
one clock net (a leaf buffer or a clock gate's tree) follow each other. The
groups keep the order of their mean place in the strip, and the first and
last flop of each chain stay. A hop between two flops of one clock net sees
no skew, so only the hops between clock nets need hold buffers (run record
Hold buffers by class). The order of every chain is traced from the final
netlist into the scan chain view of the hand-off.

Checks
~~~~~~

``flow/check_floorplan.py`` reads the placed DEF and the flow settings, prints
each check, and exits 1 if any of them fails. It holds the layout to these
targets:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Target
   * - Outline
     - Die as in the flow settings
   * - Banks
     - Eight, unrotated, four flush with each of the north and south core
       edges, two facing pairs a row with 14.0 um channels, centre gaps of at
       least 14 um
   * - Keep-outs
     - No cell within the 2 um halo of a bank
   * - Aspect ratio
     - Height to width of the die 1.2 within 1%
   * - Utilization at synthesis
     - Cells, scan swap and banks of the synthesized netlist fill 52.5% to
       55.5% of the block's core, and at least 65% of the compact core
   * - Utilization after placement
     - Cells, taps and banks fill 45% to 70% of the block's core and 60% to
       75% of the compact core, before the clock tree and repair
   * - Ports
     - Edges and layers as in the table above, ``core_clk`` and
       ``core_rst_n`` within 5 um of the north centre
   * - Routing layers
     - Signals on M1 to M7 at most
   * - Scan
     - Eight chains from ``scan_in[n]`` to ``scan_out[n]``, chains 0 to 6 on
       ``core_clk`` and chain 7 on ``apb_clk``, every scan flop on a chain, the
       longest chain of a clock at most 10% longer than the shortest of that
       clock, no chain ending on a synchronizer, at most 32 scan enable loads
       on a net

You run it with ``make floorplan-check`` (``OUTLINE=compact`` for the
compact outline), which places the design first if needed.

Clock tree and routing
----------------------

The insertion delay from ``core_clk`` to every flop and bank clock pin must
stay within 350 ps at SS, so that the block balances with the rasterizer and
the writeback unit. The tree is built from the north-centre pin with BUFx12f
buffers alone, and its wires go on M4 and above, where the resistance per
micron is a fraction of M2's. The tree builder would put the banks on a
separate macro tree that arrives long before the flops. So the clock pins of
the bank clock gates are taken off the net before the tree is built and then
hung on the tree again, sized to ``ICGx5`` in LVT for the macro's 25 fF clock
pin. Each gate stands at its bank and takes its clock from a BUFx12f of its
own, which stands beside the driver of a tap. The taps are the nets of the
ungated tree from the input of the leaf buffer nearest the bank up to the
root. The leaf drives flops and reaches the clock port through buffers alone,
and the walk up passes buffers alone, so no tap lies behind a clock gate. The
buffer keeps the tap's own load to a short stub, so the registers below a tap
near the root keep their arrival.

The macro holds its inputs for 50 ps, so a bank that is clocked with the W
registers that feed it needs a hold buffer on nearly every input. The tap is
therefore chosen from the timing after the tree, with placement parasitics and
both corners loaded. Starting at the leaf's input, each bank moves one tap
towards the root while the worst hold slack at its inputs (in practice at FF)
is below the repair margin plus 10 ps, as long as the worst setup slack at its
inputs and at its gate's enable (at SS), less the earlier arrival of the next
tap at SS, keeps 2% of the period. The 10 ps cover the bank's own clock wire,
which sign-off's extraction reads up to 3 ps slower, so that the banks meet
their hold by the tap and take no hold buffers. A bank stops at the root, and
after eight rounds. The longest of these setup paths is the select of a bank's
write data (a command's word or W's word) from the stream engine's target
register.

The registers of consecutive stages (the lane stages, the entries of a write
history word, the write crossbar's B stages) sit behind different clock gates,
and the tree builder hangs those gates on leaves that can part at the root
buffer. The timer then derates the two branches apart over their whole depth,
and every direct path between the stages needs hold buffers. So after the tree
the gates whose registers meet on a functional path with less hold slack than
the repair margin plus 10 ps join one family, and each family's gates move
onto the tree net that feeds most of them, if that net's driver stands within
30 um (``GATE_FAMILY_REACH``). Farther moves give the gate a clock wire of its
own that costs more than the shared path gains.

After the tree the constraints are read again with the clocks propagated, and
timing is repaired once: setup at SS and hold at FF, with 10 ps of hold
margin. The repair behind the tree also covers the hold of the reset ports
into their synchronizers, which the functional constraints waive but the shift
mode checks. The timing ECO on the routed layout reads the constraints on its
extracted wires and pads the hold endpoints below 16 ps, because the
router's extraction puts up to 17% more capacitance on the lower layers than
sign-off's, and sign-off read up to 5.0 ps less hold slack at FF on bank write
data (run record Extraction comparison). The scan enable tree that the scan
stitch builds reaches every scan enable and clock gate test enable and is
held from repair below its port net, because case analysis holds ``scan_en``
constant and the router's timer then gives its nets no slew. Its levels take
24 loads, and the levels near the top six, so that the port net drives at
most six buffers. The port buffers are held from the tree on, so that
repair cannot fold them into the logic behind them. Repair on the global routes is left out,
because it added about 1,000 hold buffers for 3 ps of margin in the write
crossbar and their routes overflowed.

Signals are routed on M2 to M7. Global routing keeps back 20% of the M2 and
M3 tracks, 15% of M4, M6 and M7, and 25% of M5. The write crossbar packs its
multiplexers east of the lanes, so placement of the block runs at a target
density of 0.55, which spreads them enough for a global route with no edge
over capacity (0.70 on the compact outline, Compact outline). A gate stops the
flow before detailed routing on any overflow or on a setup miss of more than
5% of the period.

.. list-table::
   :header-rows: 1

   * - Figure (layout of commit 3721a70, run-e)
     - Value
   * - Clock arrival at SS, mean
     - 235 ps
   * - Insertion delay at SS, latest sink
     - 268 ps
   * - Skew at the registers
     - 21 ps
   * - Clock-pin slew at TT
     - 27 ps

Compact outline
---------------

The block is placed four times on the die, so its outline counts four times.
The compact outline is a derivative of the block for area: the same RTL,
synthesized netlist, ports, clocks, modes, edges, layers and limits, but for
the outline goal (a die of at most 20,750 um2), on an outline that holds 65%
of the core at synthesis instead of 54%. You build it with ``OUTLINE=compact``
(for example ``make final OUTLINE=compact``), which gives it its own build
folders and the sign-off name ``rop_blender_compact``. The 54% outline stays
the primary hand-off. The floorplan, bank, pin, grid and clock scripts are the
block's, and every place in them is computed from the core and the design by
query, so only the two areas below differ in the flow settings.

Outline and core
~~~~~~~~~~~~~~~~

The cells and banks take 12,658.5 um2 at synthesis (6,302.1 um2 of cells,
738.5 um2 of scan swap and 5,617.9 um2 of banks), so a core of at most
19,474 um2 holds 65%. As for the block, the core width is a multiple of
0.432 um and its height 1.2 times the width rounded up to a multiple of
2.16 um. The width is the largest such multiple whose core still holds 65%.
The exact width would be 127.39 um. At 127.008 um the rounded-up height gives
a core of 19,478 um2 (64.99%), so the width is 126.576 um, one step
narrower.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Block
     - Compact
   * - Core
     - 139.968 x 168.480 um (23,582 um2)
     - 126.576 x 153.360 um (19,412 um2)
   * - Utilization at synthesis
     - 53.7%
     - 65.2%
   * - Die
     - 144.288 x 172.800 um (24,933 um2)
     - 130.896 x 157.680 um (20,640 um2)
   * - Height to width of the die
     - 1.198
     - 1.205
   * - Centre gap of a bank row
     - 45.088 um
     - 126.576 - 4 x 16.72 - 2 x 14.0 = 31.696 um
   * - Middle band (between halos)
     - 84.48 um (80.48 um)
     - 153.360 - 2 x 42.0 = 69.36 um (65.36 um)

The die is 17.2% smaller than the block's and within the specification's
20,750 um2. The banks keep their rows, pairs, mirroring, 14 um channels and
2 um halos (Floorplan, Banks), so the bank rows lose only their centre gap,
and the middle band loses 15.1 um, 18% of its height.

Ports
~~~~~

The ports keep their edges and layers and are spread over the same spans,
which are shorter.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 20 20

   * - Ports
     - Count
     - Span (compact)
     - Pitch, block
     - Pitch, compact
   * - ``frag_*`` (west, M4)
     - 290
     - 46.16 to 111.52 um
     - 0.278 um
     - 0.225 um (4.7 M4 tracks)
   * - ``ld_*``, ``fl_*`` (east, M4)
     - 262
     - 46.16 to 111.52 um
     - 0.307 um
     - 0.249 um (5.2 M4 tracks)
   * - APB, scan and test (south, M5)
     - 101
     - 51.60 to 79.30 um
     - 0.407 um
     - 0.274 um (5.7 M5 tracks)
   * - ``core_clk``, ``core_rst_n`` (north, M5)
     - 2
     - within 1 um of the centre
     - 
     - 

Power grid
~~~~~~~~~~

The grid is the block's (Floorplan, Power grid), with the same layers, widths
and pitches, started from the core's edge. The M9 straps, which are the
block's supply pins, number six of each net at the 21.6 um pitch (seven in the
block), each pin drawn as three shapes. The offset of the M5 straps is chosen
from the banks' places (Floorplan, Power grid): 1.128 um here, because at 1.8
um a VDD strap lay 0.028 um inside the end of the supply pins of the two
eastmost banks. The banks draw the same current as in the block (the limits' 3
mW each), and the cells nearly the same, through a grid that is about 9%
narrower and 9% shorter with one M9 feed fewer on each rail, so the static
drop rises from the block's 0.99% to 1.49% on the worse rail (sign-off run
c6). The specification allows 3% per rail.

Placement and the crossbars
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The standard cells take about 7,640 um2 routed (cells and taps), 61% of the
rows outside the halos, against 46% in the block. Placement runs at a target
density of 0.70 (0.55 in the block). The data flows west to east as in the
block: the fragment port at the west pins, the expander north-west, the four
lanes in the west half of the band (x 15 to 65 um), the scheduler north of the
centre, the write crossbar and its history east of the centre, where the east
channels open (x 75 to 115 um), the streams at the east pins, and the
configuration at the south centre. These places are the placer's own (``make
unit-layout``). The table gives the figures that decide whether the band's
wires fit.

.. list-table:: Wiring of the middle band (make unit-layout, layouts of commit 25dddef)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Block
     - Compact
   * - Write crossbar, cells and area
     - 11,356, 2,161 um2 (28%)
     - 11,439, 2,166 um2 (28%)
   * - Busiest vertical cut of the band
     - x 107 um, M4 45%, M6 39%
     - x 97 um, M4 61%, M6 52%
   * - Busiest band edge window
     - channel 2 and 3, M5 36%
     - channel 6 and 7, M5 53%
   * - Global route, edges over capacity
     - 0
     - 0
   * - Global route, wire length
     - 524,755 um
     - 491,978 um

Global routing ends with no edge over its capacity on either outline. Its
tightest gcell (2.3 um square) holds 107% of what detailed routing can fill
on the compact outline and 105% on the block's, and detailed routing
finishes both without a violation.

About 950 nets cross the middle of the band from east to west: the read
data of the four east banks (256), the words of the write crossbar for the
four west banks (288), the lane results and write masks (about 150) and the
stream data to and from the banks (about 256). Between the bank rows
(69.36 um) the layout's track grid holds 1,799 M2, 1,445 M4 and 1,084 M6
tracks, of which global routing may fill 80%, 85% and 85%, less the M6
supply straps (two of 0.288 um in every 5.4 um).
The busiest cut of the compact layout takes 61% of M4 and 52% of M6, so the
crossbar's east-west wires fit with room for detailed routing. Each channel
must pass the 139 nets of each of its two banks (278) across the band edge,
against 389 M3, 291 M5 and 219 M7 tracks in its 14 um, and takes at most 53%
of a layer.

The crossbar slices were also held at their banks by placement regions: at
each bank's own channel, and in strips along each bank row. Both lengthened
the wires by a fifth (the lanes' results then had to reach both ends of the
band) and left global route over capacity, so the slices are left to the
placer (run record Compact outline).

Clock tree
~~~~~~~~~~

The tree is built as in the block (Clock tree and routing): BUFx12f buffers
from the north-centre pin, wires on M4 and above, and the bank clock gates
hung after the tree on a tap chosen from the timing. The compact tree has
388 leaf buffers against 436 and spans 205 to 239 ps at SS before the banks
join it, against 231 to 249 ps (the tree builder's own figures on the
layouts of commit 25dddef), so its insertion delay stays near the block's
and well within 350 ps. Each bank's tap is chosen from its own timing, so
the banks of the compact outline sit two to four taps above their nearest
leaf, as those of the block do, and meet their hold without buffers (Clock
tree and routing).

Speed grade at 1.2 GHz
----------------------

The speed grade runs ``core_clk`` at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C,
and takes the block's place on the die. It is built from the same RTL at
``LANES`` = 4 on the block's 54% outline (a die of 144.288 x 172.800 um),
with the block's pins, layers, banks, grid and floorplan scripts. The
uncertainty, the port budgets, the 5 ns scan shift, the 350 ps insertion
limit and the 35% SLVT cap are those of the block. You build it with the
parameter ``GRADE=fast`` beside ``OUTLINE`` (for example ``make final
GRADE=fast``). ``GRADE=standard``, the default, gives the 941 ps block. The
grade is synthesized at 833 ps and has its own build, sign-off and hand-off
folders, with the sign-off name ``rop_blender_fast``. The functional
constraints take the period of ``core_clk`` from the build parameter, so one
constraint file serves both grades. The sustained workload keeps 91.06% of
the lanes busy at 3.642 pixel-targets per cycle on both (the workload run of
the release 1.2 sign-offs), which is 4.37 pixel-targets per ns at 1.2 GHz
against 3.87 at 1.0625 GHz.

Stage budget
~~~~~~~~~~~~

Each stage has the period less the setup uncertainty, divided by the 5% late
derate of the path, for clock-to-output, logic, wire and setup at SS. The
capture clock's skew takes up to 50 ps more from the worst lane paths.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at SS
     - Block
     - Grade
   * - Period of ``core_clk``
     - 941 ps
     - 833 ps
   * - Setup uncertainty
     - 28 ps
     - 28 ps
   * - Late derate (5% of the path)
     - 43.5 ps
     - 38.3 ps
   * - Left for a stage
     - 869.5 ps
     - 766.7 ps

The R stage and the bank request stage rest on the banks' typical-only view,
whose delays the constraints derate by 10% (twice the cells' 5%), so their
figures are estimates. The derate applies to the bank's clock-to-output, not
to its setup and hold checks, which are the view's 50 ps at every corner. R starts
from the bank's clock-to-output of 218 ps (240 ps derated) and adds about 50
ps of wire from the farthest bank and the read crossbar.

The only list of path classes on record was measured on release 1.0 at 941
ps. There the lane arithmetic kept 27.8 ps of slack on about 757 ps of data
path, the issue, crossbar and port paths 62 to 68 ps, the streams 109 ps,
the bank requests 121 ps, the clock gate enables 124 ps and the counters
130 ps. At 833 ps the lane, issue, crossbar and port classes would miss by
about 40 to 80 ps, and the streams, resets, bank requests, clock gate enables
and counters come within 25 ps of zero. The bank clock gates of release 1.1
and their taps of release 1.2 take setup slack from every bank input and
request, which that list predates. Before any closure work the classes are
therefore measured again on the release-1.2 layout at 833 ps, with the bank
gate enables as a class of their own. The grade's run record (Speed grade at
1.2 GHz) keeps that table and the closure of each class.

A class is closed with the cells first (Threshold voltage and leakage). An
RTL change for the grade is allowed only for a class that the cells cannot
close, with a row in the design review. It must keep the six stages from I to
W and the 11-cycle limit on the first write, and the 941 ps netlists must then
stay byte for byte as they are or be signed off again. No timing exception is
added on the stall or broadcast paths.

Ports
~~~~~

The rasterizer and the writeback unit keep their budgets, counted as for the
block from the mean clock arrival at the registers. The block's share of a
port path is the period less the outside budget and the 28 ps uncertainty, so
every fragment and stream port loses the full 108 ps. The shares in the table
are before derates. Sign-off times each port from its own reference register,
with the 5% derate on the clock path and the register's offset from the mean,
which take up to about 30 ps more. APB keeps its 4.5 ns budget
and its 5,472 ps share on its own 10 ns clock. In functional mode the scan
ports of chains 0 to 6 keep 40% of the period as their outside budget, 333.2
ps at the grade, so they lose 64.8 ps, and chain 7 keeps 4 ns of
``apb_clk``. The limits budget the scan ports in shift mode only, so each
level's sign-off configuration holds its own functional scan-port budget.

.. list-table::
   :header-rows: 1
   :widths: 31 21 24 24

   * - Ports (functional mode)
     - Outside budget
     - Block's share at 941 ps
     - Block's share at 833 ps
   * - ``frag_*`` (west)
     - 380 ps
     - 533 ps
     - 425 ps
   * - ``ld_*``, ``fl_*`` (east)
     - 470 ps
     - 443 ps
     - 335 ps
   * - ``scan_*`` on ``core_clk``
     - 40% of the period
     - 536.6 ps
     - 471.8 ps

Threshold voltage and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 833 ps maps with LVT, RVT and SLVT cells, while the flops and
clock buffers stay LVT as in the block. Slack is bought first with the
threshold voltage of the cells in the cones of the failing classes, then with
sizing and placement. These cones are the lanes and crossbars, the stall
fanout tree, the bank request and read paths, and the port registers, which
are placed at their pins. SLVT is capped at 35% of the cells and LVT is not
restricted, but leakage sets the real price. At SS a cell moved from RVT to
SLVT leaks about 53 nW more, and one moved to LVT about 23 nW more. With the
four lanes whole in SLVT the leakage at SS would rise from the block's 1.24
mW to about 2 mW.

The threshold voltage is therefore chosen by path class and slack, and RVT is
kept wherever the slack allows. As on the block, the routed timing ECO moves
back to RVT each LVT cell that keeps 200 ps and each SLVT cell that keeps
300 ps of setup slack at SS. The grade's leakage at SS is reported against
the block's 1.237 mW (releases 1.1 and 1.2). The leakage target of release
1.1 (below 1.427 mW) belongs to the two 941 ps outlines.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree is the block's (Clock tree and routing), with BUFx12f buffers on M4
and above and the bank clock gates hung on taps chosen from the timing, and
its insertion delay must stay within 350 ps at SS. The tap rule runs again at
833 ps, because each tap towards the root trades setup at the bank's inputs
and at its gate's enable for hold buffers. At 941 ps a tap must leave 2% of
the period. At 833 ps the write data select of four banks kept 17 to 35 ps
at the leaf tap, so with 2% they stayed there and took over 1,200 hold
buffers. A tap of the grade may therefore take the setup at its bank down to
-6% of the period (-50 ps), and the repair behind the tree recovers it by
sizing (``BANK_TAP_SETUP_FLOOR`` in the flow settings).

Hold is met at FF with the same 8 ps of uncertainty. More LVT and SLVT cells
also shorten the short paths at FF, so the grade's run record counts the hold
buffers by class (banks, ports, scan, functional paths and synchronizers). The
flow repairs hold with 10 ps of margin at FF, and the routed ECO pads to 12
ps, as on the block.

Power
~~~~~

The power goal of the grade is at most 70 mW at TT on the sustained workload.
This is the 62 mW goal of the 941 ps outlines at the same energy per cycle
(62 x 941 / 833 = 70.0 mW). The bank power that the limits add for static IR
drop scales in the same way, because a bank's energy per access is fixed, so
the 3 mW per bank at full activity at 941 ps becomes 3.39 mW at 833 ps. The
kit's view alone charges 1.345 pJ on each rise and fall of a bank's clock,
3.23 mW at 833 ps, so 3.0 mW would understate a busy bank. The static drop
must stay within 3% per rail. The power and drop figures rest on the banks'
typical-only view and are estimates. The grade's power goal stands in its
limits, and the two 941 ps outlines keep 62 mW in their own sign-off
configurations.

Functional ECO 1: source alpha saturate
---------------------------------------

Release 1.4 added the blend factor SRC_ALPHA_SATURATE to the block alone, by
a functional ECO on the block's routed database of release 1.3, under the
sign-off name ``rop_blender_eco1``. Factor code 14, which release 1.3
reserved and read as ZERO, became the new factor. Code 15 stayed reserved.
Of the single-source factors of the common graphics APIs, it is the one that
the table lacked. The dual-source factors stay out, because they need a
second colour per target that the beat does not carry. The factor fields
kept their four bits, so the register map, the ports, the broadcast of the
blend state, the pipeline and its latency did not change, and ``LANES``
stayed 4.

Revision B (release 1.5) puts code 14 into the RTL of every level (Revision
B: code 14 in the base, and spare cells). The ECO level, its patches and its
edit script have left the head, and release 1.4's commit ``8231990`` still
builds it. This section is kept as the record of how code 14 first shipped
on the block. Its Factor subsection defines code 14 for every level, and the
subsections after it describe release 1.4's method.

Factor
~~~~~~

Code 14 is accepted in all four factor fields. For R, G and B its value is
min(s_a, 255 - d_a), where s_a is the alpha of the beat's colour and d_a the
alpha read from the tile. For A it is 255. The minimum needs no comparator.
When s_a + d_a is at most 255, the 8-bit sum has no carry out and s_a is the
smaller value. Otherwise 255 - d_a is, which is the bitwise complement of
d_a. One carry therefore selects between s_a and the complement of d_a.

With s_a = 200, a d_a of 54 gives a sum of 254 and the value 200 (s_a), and
a d_a of 56 gives 256, a carry, and the value 199 (255 - d_a). At a sum of
exactly 255 (d_a = 55) both candidates are 200, so that sum cannot tell a
carry taken at 255 from one taken at 256. These cases tell the candidates
apart in the blended result:

.. list-table:: Colour source factor 14, red channel
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - s_a
     - d_a
     - Red source
     - Source term
     - With the wrong candidate
   * - 200
     - 54
     - 100
     - mul(100, 200) = 78
     - mul(100, 201) = 79
   * - 200
     - 56
     - 200
     - mul(200, 199) = 156
     - mul(200, 200) = 157

Under alpha source factor 14 a source alpha of 200 gives mul(200, 255) = 200.

Netlist edit
~~~~~~~~~~~~

The factors were selected in stage R of each lane (``factor_value`` in
``blend_lane``). Only the next state of the 256 factor registers changed.
These are ``r_source_factor`` and ``r_destination_factor``, 32 bits each, in
each of the four lanes. Every other register, the read crossbar, the scan
chains, the clock gates and their enables kept their logic.

The edit was additive at the D pins of the factor registers. In the released
netlist code 14 already drove every factor register to zero, so the new next
state was the old one ORed with one term while the field held code 14: the
saturate value for the colour fields and 255 for the alpha fields. The
term's inputs were nets found through register names:

- the lane's factor codes and source alpha, from the I registers
  ``lane_state`` and ``lane_source`` in ``read_xbar``
- d_a, from the net that drives the lane's R register
  ``r_destination[31:24]``, taken ahead of any hold buffer on it, so that the
  saturate path did not carry that buffer's delay

Each lane's edit contained these cells:

.. list-table:: Cells of the edit, per lane
   :header-rows: 1
   :widths: 36 10 54

   * - Group
     - Cells
     - Function
   * - d_a taps
     - 8
     - an inverter on each bit of d_a, placed at its driver, so that the
       crossbar's net saw one new pin
   * - Carry
     - 27
     - generate and propagate of each bit, then pairs, nibbles and the
       inverted carry out of bit 7, in four levels
   * - Carry drivers
     - 2
     - the carry and its complement to the 48 colour factor pins
   * - Decodes
     - 10
     - code 14 in each of the four fields, inverted as well for the two
       colour fields
   * - Products
     - 32
     - per colour field and bit, the field's select ANDed with s_a and with
       the complement of d_a
   * - Factor pins
     - 64
     - an AO221 at each colour factor D pin, which picked one product by the
       carry and ORed it with the old next state, and an OR2 at each alpha
       factor D pin

That is 143 cells a lane, 572 in all, and no cell was removed. The carry
selected between the products at the D pins, rather than in eight shared
selects ahead of them. That took one gate level off the path from d_a,
which arrives late from the crossbar, at the cost of the products. The
timing ECO stage then added hold and repair buffers of its own, and the
ECO's sign-off held the cells added, start cells and buffers together, to
at most 680 (twice the plan's estimate).

The kit's flops have only an inverted output (QN). Synthesis keeps every
register's name and polarity, so each flop stores its RTL value, its D pin
carries the next state as the RTL gives it and QN its complement. The
factor codes and s_a were therefore taken inverted from QN, and each new
cell was chosen for that polarity. The OR at the D pin was right for every
factor bit only because of this, and the equivalence of the routed netlist
with the patched RTL proved it bit by bit.

The net of d_a was found from the D pin of ``r_destination[31:24]``. Hold
buffers, and the buffers and inverter pairs that timing repair had placed on
the way, were walked back to the net that the crossbar's logic drives, so
the tap saw d_a without their delay. Each tap inverter was placed at that
driver and carried d_a to the lane's carry, so the crossbar's net saw one
new pin. An inverter pair was walked back whatever else its middle net
drove, because the edit only read the pair's input. The edit placed every
new cell as LVT (see Timing and hold).

The count of 143 a lane is 58 above the plan's estimate of about 85. The
products took the place of eight shared selects (24 more cells), the carry
as built had 27 cells where the estimate allowed about 10 (17 more), the
tap inverters and the carry drivers added 10, and the decodes 10 where the
estimate allowed about 3.

Copying the factor registers' cones from a new synthesis would not have
served. Net names differ between two netlists, so a copied cone stops only
at registers, macros and ports, and a factor register's cone runs back
through ``read_xbar`` to all eight banks. The copy would have added a second
crossbar slice of about a thousand cells on the bank channels (Design
review, case 42).

The new cells were placed beside their lane's R registers with every
unchanged cell locked, and only the new and changed nets were routed. The
block's routed timing ECO stage, fill and the GDS then followed as on the
block (Clock tree and routing). The routed netlist had to be proven equal to
the patched RTL.

Timing and hold
~~~~~~~~~~~~~~~

R is the bank read class: the banks' Q pins, ``read_xbar``, the factor
select and the R registers. Its worst paths run from the lane's bank select
register through the crossbar to d_a, and the factor registers had the least
slack of the class on the release-1.3 layout. Behind d_a the edit put seven
gate levels: the tap inverter, the four levels of the carry, its driver and
the AO221. The AO221 or OR2 added one level to every existing factor path.
In RVT the first edit missed setup by far, so every new cell was placed as
LVT and the late nets got drivers of their own. The timing ECO's Vt step
then moved the new cells that kept room on every pin, mostly on the early
paths from the decodes and s_a, to RVT. No stage could be added, because
the window from I to W is fixed (Blend pipeline). The run record Functional
ECO 1 gives the class before and after the edit.

The block's timing ECO stage ran on the edited database as on the block,
with one difference: every cell of the start database was held from
resizing and from Vt moves. Only the new cells were sized, and only new
buffers were added. Every unchanged cell was locked while the stage
legalized its new cells, as in the edit, so the start cells kept their
masters and places.

The banks already reached the factor registers on hold paths, because codes
8 and 9 select d_a, and those paths kept their hold buffers. The new short
paths ran from the I registers (``lane_source`` and ``lane_state``) through
two or three LVT cells to the factor D pins. The routed timing ECO stage
pads any endpoint that falls below the flow's hold margin of 12 ps at FF,
with a buffer in front of the endpoint's pin. A pad in front of a factor
register would have sat on the d_a path too, so the hold slack of the
factor registers before the stage is part of the run record Functional
ECO 1, which keeps the measured figures.

Levels and sources
~~~~~~~~~~~~~~~~~~

In release 1.4 only ``rop_blender_eco1`` decoded code 14. The block
``rop_blender`` as released in 1.3, the compact outline
``rop_blender_compact`` and the 1.2 GHz grade ``rop_blender_fast`` kept
release 1.3's function, in which code 14 read as ZERO.

The ECO kept the block's ports, pins, pin order, outline, clock tree and
placement. The [frozen] table of its sign-off configuration checked them
against the block's final layout, with an empty except list, because no
start cell was removed, resized or moved. Filler and decap cells were taken
out before the new cells were placed and placed again by the fill stage.
The [frozen] check counted no filler or decap cell. Its figures
cells_added, cells_removed, cells_resized and cells_moved were held by goals
of the ECO's configuration (at most 680 added, none removed, resized or
moved). The base layers were not kept, because the released block had no
spare cells. The ECO's hand-off views were a set of their own, and its LEF
pins had to equal the block's.

The frozen design's RTL, model, testbench and cases stayed as they were, so
that ``make`` still built release 1.3. The change was a set of patches in
``eco/eco1`` that make applied to a copy of the sources (RTL, model,
testbench with its cases, and the design description) in
``build/eco1/src``. The copy was synthesized with the block's settings at
941 ps. Sign-off proved the routed netlist equal to that synthesized netlist
and, register by register, to the patched RTL, and ran the patched bench on
both netlists as gate-level simulations. The ECO's configuration included
its own locked limits, which equalled the block's line for line. It held the
block's modes, the scan ports' functional budget of 376.4 ps and the 62 mW
power goal on the same workload (the patched bench left ``+test=workload``
as it was, and that run drew no code 14), and took its design and bench
sources from the copy (Design review, case 44). Its own goals were the size
bounds of the edit above.

The flow keeps the means of such a level for a later ECO: the ``ECO`` build
parameter, the patched copy of the sources, the edit on the routed database
and the timing ECO stage that holds every start cell. A later ECO adds its
own level beside the three levels of revision B.

Revision B: code 14 in the base, and spare cells
------------------------------------------------

Release 1.5 is revision B, a new base for every level. The block, the
compact outline and the 1.2 GHz grade are built again from one RTL in which
factor code 14 is SRC_ALPHA_SATURATE, and each base carries spare cells, so
that a later fix of a few dozen gates can be made in the metal and via
layers alone. Because the block is placed four times on the die, a fix that
keeps the base layers saves a full mask set.

Code 14 in the base
~~~~~~~~~~~~~~~~~~~

Every level decodes code 14 as release 1.4 specified it (Functional ECO 1:
source alpha saturate, Factor). In all four factor fields its value is
min(s_a, 255 - d_a) for R, G and B and 255 for A. Code 15 stays reserved and
reads as ZERO. The ports, the register map, the window from I to W, the limit
of 11 cycles on the first write and ``LANES`` = 4 are unchanged. The
reference model, the testbench and its cases take code 14 on every level, so
the saturate cases of release 1.4 are ordinary cases of the base.

The RTL change reopens the frozen netlist. Every level is therefore
synthesized, laid out and signed off again, each on its own outline, pins,
modes and limits (see What the levels keep).

Stage R and B1
~~~~~~~~~~~~~~

Code 14 is split between stages R and B1 of each lane (``blend_lane``). For
the R, G and B bytes R selects s_a, as it does for code 6, and R loads three
new registers beside the factor registers:

.. list-table:: Stage R registers of code 14, per lane
   :header-rows: 1
   :widths: 34 10 56

   * - Register
     - Bits
     - Loads for code 14
   * - ``r_source_factor``, ``r_destination_factor``
     - 32 each
     - s_a in the R, G and B bytes when the colour field holds code 14, and
       255 in the A byte when the alpha field does
   * - ``r_saturate_carry``
     - 1
     - The carry out of the 8-bit sum s_a + d_a, which is set when s_a + d_a
       is greater than 255
   * - ``r_source_saturate``
     - 1
     - Set when the colour source factor field (state bits 4:1) holds code 14
   * - ``r_destination_saturate``
     - 1
     - Set when the colour destination factor field (state bits 8:5) holds
       code 14

B1 takes each factor from its register, except that it puts ~d_a
(255 - d_a) in place of the R, G and B bytes of a factor whose flag is set
while ``r_saturate_carry`` is set. It takes d_a from the alpha byte of
``r_destination``, which R already loads, and the select stands ahead of the
partial products. The alpha factor of code 14 is 255 and needs no select.
A channel whose blend is disabled or whose write is masked takes the source
or the destination through the unweighted path of B1 and B3, so the flags
and the carry never reach its result.

The three new flops a lane, twelve in all, load through stage R's clock gate
with the other R registers, and like every flop but those of the reset
synchronizers they are scan flops on the ``core_clk`` chains.

The carry is kept out of R's factor select because of the timing of d_a.
Every bit of min(s_a, 255 - d_a) depends on the carry of s_a + d_a, and the
carry needs all eight bits of d_a, which comes from the banks through the
read crossbar, the latest path into stage R. About 290 ps of the path to d_a
is the bank's clock-to-output (240 ps derated) and the wire from the farthest
bank (about 50 ps), which a lower threshold voltage does not shorten. In
release 1.4 the carry and its select in R took the block's factor registers
from +101.3 ps to +2.2 ps at 941 ps (run record Functional ECO 1), and the
grade's period is 108 ps shorter. With the carry in a flop of its own, the
late d_a reaches one flop a lane through the adder alone, and the select
moves to B1, whose inputs all come from registers.

The structure was chosen on a trial of the grade. Each version of the RTL
was synthesized at 833 ps and taken through placement and clock tree
synthesis, then timed at SS after the tree with placement parasitics. The
plain select in R (commit ``e07448a``) and the carry flop (commit
``9f41769``) were compared with release 1.3's grade at the same stage. The
table gives the worst setup slack of each class in lanes 0, 1, 2 and 3, and
the run record Revision B trial keeps the path reports.

.. list-table:: Worst setup slack at SS after the clock tree, grade at 833 ps, placement parasitics
   :header-rows: 1
   :widths: 25 25 25 25

   * - Class
     - Release 1.3 grade
     - Plain select in R (``e07448a``)
     - Carry flop (``9f41769``)
   * - R factor registers, lanes 0 / 1 / 2 / 3
     - +107.8 / +92.7 / +91.9 / +95.1 ps
     - +19.3 / +27.8 / +14.7 / -0.1 ps
     - +50.6 / +29.8 / +45.0 / +41.6 ps
   * - R carry and flags (three flops a lane), lanes 0 / 1 / 2 / 3
     - none
     - none
     - +38.8 / +32.4 / +10.9 / +18.4 ps
   * - B1 registers, lanes 0 / 1 / 2 / 3
     - +111.1 / +120.7 / +143.3 / +112.0 ps
     - +108.4 / +129.1 / +123.2 / +128.0 ps
     - +50.8 / +57.0 / +29.5 / +40.7 ps
   * - Whole design, worst setup path
     - +3.9 ps
     - -19.1 ps (stream port to a clock gate enable)
     - -9.7 ps (fragment port clock gate enable)

The plain select left the factor registers of lane 3 at -0.1 ps before
routing, with no room for what routing adds, so the carry was taken out of
series. With the carry flop the factor registers kept at least +29.8 ps, the
new flops +10.9 ps and B1 +29.5 ps at 833 ps. Note that the select costs B1
about 58 to 94 ps at this stage against the plain select, because the
flag-and-carry select of each factor drives all 24 of its colour factor bits.
B1 belongs to the lane arithmetic class, which the grade's sign-off times at
833 ps (Design review, case 52). The worst path of the whole design lay
outside the lanes in both trial builds. The trial did not close it. The
routed grade closed at +12.5 ps at SS, with B1 at +34.2 ps on the router's
extraction (run record Revision B closure).

Spare cells
~~~~~~~~~~~

The block carries clusters of spare cells for metal-only fixes. The block is
placed four times on the die, so a late logic fix that keeps the base layers
costs new metal masks only, where a fix that places new cells costs a full
mask set. The spares are sized for a fix of up to about 40 gates and 4 flops
in one region of the block. A change on the scale of functional ECO 1, which
placed 572 new cells (Functional ECO 1: source alpha saturate), is far beyond
them and still needs new base layers. The spares carry no RTL function and
synthesis never sees them. The rule that every cell serves the function is
read as a rule against padding, and spare cells are the usual means of a
metal-only fix on a block that is placed several times on a die, so they are
kept. The flow adds them to every level in the
floorplan stage, after the power grid and the taps and ahead of global
placement.

Cluster
^^^^^^^

Every cluster holds the same 13 cells from the kit's LVT library, because a
late fix most likely lands on a path near its limit. The gates take the
smallest size that the flow allows (it bars every ``xp`` and ``x1p`` size),
except the inverters, which are x2 so that an inverter can drive a longer
wire in a fix, and the XOR2, whose x2 size is both narrower and stronger
than its x1 size. The flop is the block's own scan flop, the master of
most of its scan flops after placement.

.. list-table::
   :header-rows: 1
   :widths: 24 34 10 14 18

   * - Function
     - Cell
     - Count
     - Width (um)
     - Name in the cluster
   * - 2-input NAND
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 0.324
     - ``nand2_0``, ``nand2_1``
   * - 2-input NOR
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 0.324
     - ``nor2_0``, ``nor2_1``
   * - AND-OR-invert 2-2
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 0.540
     - ``aoi22_0``
   * - OR-AND-invert 2-2
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 0.540
     - ``oai22_0``
   * - 2-input XOR
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 0.594
     - ``xor2_0``
   * - Inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 0.216
     - ``inv_0``, ``inv_1``
   * - Buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - 0.270
     - ``buf_0``
   * - Scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 1.350
     - ``sdfh_0``
   * - Tie low
     - ``TIELOx1_ASAP7_75t_L``
     - 2
     - 0.162
     - ``tielo_0``, ``tielo_1``

A cluster takes 5.346 um of row (1.443 um2), and its cells are placed on the
free sites nearest the cluster's target point, the flop first, so that it
covers five or six rows and no more than 1.7 um across. Every cell is fixed
and is named ``spare_<column>_<row>_<cell>``, for example
``spare_3_4_nand2_1``. Rows of clusters are numbered from the south over
every height that holds clusters, and columns from the west within a row, so
you can find every spare by name or by place.

Every signal input of a cluster is tied low. The inputs alternate between
the cluster's two ties, so each tie drives 11 inputs once the flop's scan
pins are on the chain (12 before). The limits set no fanout limit, and the
floorplan check holds each tie to half the tied inputs, rounded up. The tie
nets are named ``spare_<column>_<row>_low_0`` and ``_low_1``. Every gate
output is left open. The flop's D is tied low. Its SE and SI are tied low
when the cluster is placed and are then taken onto the scan chains by the
stitch, and its QN drives the next flop's SI.

Grid over the band
^^^^^^^^^^^^^^^^^^

The middle band holds 48 clusters (``SPARE_BAND_CLUSTERS``) on a regular
grid. The pitch is the side of a square that holds one cluster's share of
the band, the grid takes as many rows as the band's height needs at that
pitch, and as many columns as 48 clusters then ask for. The clusters sit at
the centres of the tiles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Block and grade
     - Compact
   * - Band between the bank rows
     - 139.968 x 84.48 um (11,824 um2)
     - 126.576 x 69.36 um (8,779 um2)
   * - Pitch, sqrt(area / 48)
     - 15.70 um
     - 13.52 um
   * - Rows, height / pitch rounded up
     - 6 (5.38)
     - 6 (5.13)
   * - Columns, 48 / rows
     - 8
     - 8
   * - Tile
     - 17.50 x 14.08 um
     - 15.82 x 11.56 um

Clusters in the bank rows
^^^^^^^^^^^^^^^^^^^^^^^^^

The logic of the bank rows lies in the channels and in the centre gap, since
the outer banks are flush with the core's edges. Each channel (10 um of rows
between the halos) takes one column of clusters at its centre line. The
centre gap takes columns at the band's pitch: round(41.088 / 15.70) = 3 on
the block and round(27.696 / 13.52) = 2 on the compact outline. Every column
holds two clusters. The upper one is level with the lowest request pin of
the banks (``addr_in[0]``, 38.16 um above a bank's lower edge), beside the
bank clock gates and the request pins. The lower one is at a third of that
height (12.72 um), so that the bank's lower edge and the point
halfway between the two clusters lie equally far from a cluster. Both rows
keep the macro's vertical order (Floorplan, Banks), so the same heights hold
in the north and the south row.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clusters
     - Block and grade
     - Compact
   * - Band
     - 48
     - 48
   * - Channels, 4 with 2 each
     - 8
     - 8
   * - Centre gaps, 2 with 2 a column
     - 12
     - 8
   * - All clusters
     - 68
     - 64
   * - Spare cells
     - 884 (98.2 um2)
     - 832 (92.4 um2)

No spare cell lies in a bank halo, in a placement blockage (the floorplan
has none at present) or within 5 um of a signal port pin
(``SPARE_PIN_KEEPOUT``), where the port buffers go. The M9 supply pins are
no keep-out. Taps and row ends keep their sites.

Reach
^^^^^

The reach is the largest Manhattan wire length from the centre of any
register to the centre of its nearest cluster (the middle of the box around
the cluster's cells). Within a region it is at most half the column width
plus the largest distance in height to a cluster.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reach, derived
     - Block and grade
     - Compact
   * - Band, (17.50 + 14.08) / 2 and (15.82 + 11.56) / 2
     - 15.79 um
     - 13.69 um
   * - Channel, 10 / 2 + 12.72
     - 17.72 um
     - 17.72 um
   * - Centre gap, 41.088 / 3 / 2 + 12.72 and 27.696 / 2 / 2 + 12.72
     - 19.57 um
     - 19.64 um

The reach must not exceed 20 um, which leaves a few tenths of a micron for
the legalized clusters. The worst register lies in the south centre gap,
about halfway between the two cluster heights, and the reach measured on
each level is given in the run record Spare cells. Inside the band, away
from its ends, the four nearest clusters lie within 22.8 um on the block and
19.5 um on the compact outline, about one and a half pitches. At the west
and east ends of the band they lie up to 40.2 um and 36.6 um away, so a fix
of 40 gates and 4 flops there also draws on the clusters of the nearest
channel.

Spare flops on the clock and the scan chains
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flop's clock pin joins ``core_clk`` at its port before the clock tree is
built, so the tree takes every spare flop as a sink of the ungated tree. A
fix that uses a spare flop then needs no change to the tree, and the spare
flops count in the insertion delay and the skew from the first build.

The spare flops are stitched into the seven ``core_clk`` chains with the
rest, so the block stays full scan and a flop that a fix uses is already on a
chain. No spare flop ends a chain, because its D is tied low and it would
hold ``scan_out`` constant in functional mode. The chains stay within their
10% balance.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``core_clk`` chain lengths
     - Without spares
     - With spares
   * - Block and grade
     - 1,333 or 1,334
     - 1,343
   * - Compact
     - 1,333 or 1,334
     - 1,342 or 1,343

The ``apb_clk`` chain keeps its 810 flops.

Holding the spares
^^^^^^^^^^^^^^^^^^

Every spare cell and both tie nets of its cluster are held with
``dont_touch`` when the cluster is placed. Without it, tie repair would give
every tied input a tie of its own (the repair at placement and after the
tree finds each spare tie driving too many pins), and the removal of
buffers and of dead logic would delete the cells whose outputs are open. A
fixed placement alone does not stop tie repair. The later steps treat held
cells as follows:

- The supply pins are connected with the rest of the cells once the
  clusters are placed. The router's database connects them despite the
  hold, and every spare cell of the final layouts has both supply pins on
  the grid.
- Timing repair after placement, after the tree and in the routed timing ECO
  leaves them as they are. The ECO's Vt moves pass over held cells, so the
  spares stay LVT. The hold repair after the tree may pad a spare flop's SI
  without a release.
- The tree builder moves a spare flop's clock pin from the ``core_clk`` net
  to a leaf buffer like that of any other sink.
- The scan stitch, the reorder by clock net and the ECO's hold padding
  release a spare flop and its cluster's tie nets while they rewire its SE
  or SI pin, because the database refuses to change a held cell's or a held
  net's connections, and hold them again.
  The reorder's removal of buffers that drive nothing passes over held
  cells.
- The gate families move clock gates only, and fill only fills the free
  sites around the fixed cells.

What the checks see
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - The spares in it
   * - Floorplan check
     - The count of every cluster by cell against the plan above, the fixed
       status, the keep-outs, every input on a tie of its own cluster
       except the flop's SE and SI, which must be on the chain and on the
       scan enable tree, the flop's clock on the ungated ``core_clk``
       tree, open gate outputs, and the reach within 20 um
   * - Timing
     - The gates have constant inputs and open outputs, so no path passes
       them. The flop is timed on its chain in shift mode, and its SI can
       get a hold buffer like any other hop of a chain
   * - Insertion delay
     - The spare flops are sinks and are held to the 350 ps limit with
       every other ``core_clk`` flop
   * - Scan shift simulation
     - The spare flops shift with their chains, and every chain is checked
       bit for bit
   * - Reset X check
     - It runs on the RTL, which holds no spares, and on each level's final
       netlist (``make xcheck-netlist``), in which the spare flops start
       unknown and load their tied-low D at the first clock edge of reset
   * - Equivalence
     - The placed netlist of every level is equal to the RTL with
       ``scan_en`` held low. A spare flop feeds only the next flop's SI,
       which ``scan_en`` low masks, and the gates drive nothing, so no
       compared point sees them. Sign-off's comparisons of the final
       netlist with the synthesized netlist and with the RTL see the same
   * - Unconstrained endpoints
     - None. The placement gate and the early sign-off check find every
       endpoint constrained, the spare flops' D pins among them
   * - LVS
     - The spares are kit cells on nets of the database like any other. A
       tie net is routed, and an open output is a pin on no net
   * - Cell count and utilization
     - The spares are a class of their own and are printed apart. The
       utilization at synthesis, by which
       the outline is judged, does not include them (Floorplan, Outline)

What the levels keep
~~~~~~~~~~~~~~~~~~~~

Each level keeps its outline, die area goal, pins and pin order, modes,
limits and sign-off configuration, and each is closed again at every target
that release 1.3 met. The LEF pins of the grade must still equal the block's.
The figures of every level move, because its netlist and layout are new, so
the hand-off views get new digests, and the integration notes say which
release's views an integrator holds (Integration notes, Releases and views).

Utilization at synthesis, the figure that the 54% of the block's outline and
the 65% of the compact outline refer to, still counts the synthesized cells,
the scan swap and the banks over the core (Floorplan, Outline). The spare
cells are not synthesized and do not enter it. The placed utilization with
the spares is reported beside it, and cell counts are reported with and
without the spares.

Metal-only ECO 2: load error per batch, and a revision field
------------------------------------------------------------

Release 1.6 changes the behaviour of two register fields of the block of
release 1.5 in its metal and via layers alone, by wiring spare cells
(Revision B: code 14 in the base, and spare cells). The level is signed off
as ``rop_blender_eco2`` and built with ``ECO=eco2``. Every cell keeps its
master, place and Vt and the fill stays, so the four instances of the block
on the die need new metal and via masks only. The ports, the register map,
the pipeline, its latency and ``LANES`` = 4 are unchanged. The compact
outline and the 1.2 GHz grade stay at release 1.5.

Function
~~~~~~~~

On the levels of release 1.5 ``LOAD_LAST_ERROR`` (STATUS bit 8, the flop
``load_last_error`` in ``tile_io``) is sticky until a core reset. A driver
that has seen one misframed load stream can clear it only with a core reset,
which also empties the tile and the active state, so every later LOAD reads
as bad. On the ECO level the bit reports the work submitted since the block
was last idle. Its next state is, in order of priority:

1. 0 on a core reset
2. 1 on a LOAD beat whose ``ld_tlast`` disagrees with the count, as before
3. 0 when the block leaves idle, which is when the registered idle bit
   ``idle_status`` is high and ``pipe_idle`` is low
4. its present value otherwise

Any beat accepted by an idle block therefore clears the bit, whether it is a
BLEND, LOAD, CLEAR or FLUSH, a command with an empty mask or a BLEND with
nothing to update. A beat accepted while the block is busy leaves it alone.
A set and a clear cannot fall in one cycle, because a LOAD beat is checked
only while its command runs and the block is then not idle, but the set
would win. An APB reset does not reach the core flop. The bit still crosses
to STATUS through the two-flop synchronizer that carries IDLE, so it lags the
core by two to three ``apb_clk`` cycles, as IDLE does. A driver submits a
batch, waits for IDLE = 1 and then reads the bit, which covers every LOAD of
the batch however closely the LOADs follow each other.

A clear at the start of each LOAD would lose errors. In a batch of
back-to-back LOADs (masks 0x0F then 0xF0, or a LOAD queued behind the tile's
last FLUSH) the next LOAD starts two cycles after a bad one ends. The bit
would then be high for about 2 ns against the 10 ns period of ``apb_clk``,
and the synchronizer would miss it. ``pipe_idle`` stays low throughout, so
the driver would read IDLE = 1 without the error, which release 1.5 reports
(Design review, case 67).

ID bits 7:4 become ``REVISION``, which reads 1 on the ECO level and 0 on every
level of release 1.5, so software can tell a block with the fix from one
without it. Bits 3:0 still read ``LANES``, so ID reads 0x00000014 on the ECO
level. The ID word is decoded as ``apb_paddr[11:0]`` equal to zero. An
unaligned read of 0x001 to 0x003 therefore still reads zero with
``apb_pslverr``, and a write to ID still completes with ``apb_pslverr`` and
changes nothing. The read-only decode of ``apb_regs`` compares the word
address without the two alignment bits, so the fix must not take its decode
from that logic (Design review, case 71). The interface gives both fields for
every level (Tile blender interface, Registers, Levels).

Logic difference
~~~~~~~~~~~~~~~~

The netlist edit adds wires between existing cells and spare cells and
nothing else. The register, port and cell names below are those of the
block's final netlist of release 1.5. The kit's flops have only the inverted
output QN, and synthesis keeps each register's name and polarity (Functional
ECO 1: source alpha saturate, Netlist edit), so a register's D pin carries
its RTL next state and its QN the complement.

The next state of ``tile_streams.load_last_error`` is one AO32 gate in the
netlist, D = rst_n & set_a & set_b | rst_n & Q. Here Q is the flop's QN
through an inverter, rst_n is high while the core is out of reset, and
set_a & set_b is the misframed-beat condition (``set_a`` compares
``ld_tlast`` with the count, ``set_b`` is a running LOAD with a beat in
hand). The edit builds the new next state at the flop's D pin as the old one
ANDed with ~(leave & ~(set_a & set_b)): a NOR2 forms leave, a NAND2 on the
AO32's A2 and A3 nets forms ~(set_a & set_b), an inverter inverts the old D
net, and an AOI22 joins them. D is then rst_n & (set_a & set_b | Q &
~leave), which is the patched RTL, with the set still winning.

Moving the AO32's B2 input from Q to Q & ~leave would take two gates only,
but it takes a pin off the Q net, which then has to be routed whole (Routing
and held layers). That net runs to the first stage of the STATUS
synchronizer in ``apb_regs`` on M4, a held layer, so the term is built at the
D pin, whose old net runs on M1 to M3 between the AO32 and the flop.

Synthesis merged the RTL's ID decode into other logic, so no net of the
netlist carries it. The edit builds it again from the twelve nets that the
``apb_paddr`` input buffers drive, and ORs it into the next state of
``registers.apb_prdata[4]``. That register has no reset and loads the read
value in every ``apb_clk`` cycle, whether or not a read is in progress, and
its old next state is 0 at address 0x000. The OR is therefore the patched
RTL's bit 4 exactly, in reset too.

.. list-table:: Gates of the edit
   :header-rows: 1
   :widths: 16 12 40 32

   * - Gate
     - Function
     - Inputs
     - Output
   * - ``leave_idle``
     - NOR2
     - QN of ``idle_status``, and the net at its D pin (``pipe_idle``),
       taken ahead of any hold buffer
     - ``idle_status`` & ~``pipe_idle``
   * - ``load_error_no_set``
     - NAND2
     - The AO32's A2 and A3 nets (set_a, set_b)
     - ~(set_a & set_b)
   * - ``load_error_held``
     - INV
     - The net at the D pin of ``tile_streams.load_last_error`` before the
       edit (the AO32's output)
     - The old next state inverted
   * - ``load_error_next``
     - AOI22
     - A1 = ``leave_idle``, A2 = ``load_error_no_set``, B1 = B2 =
       ``load_error_held``
     - The new next state, to the D pin of ``tile_streams.load_last_error``
   * - ``id_zero_0`` to ``id_zero_5``
     - NOR2
     - ``apb_paddr[2k]`` and ``apb_paddr[2k+1]`` for pair k
     - High when both bits are 0
   * - ``id_busy_0`` to ``id_busy_2``
     - NAND2
     - ``id_zero_0`` and ``_1``, ``_2`` and ``_3``, ``_4`` and ``_5``
     - High when any of the four bits is 1
   * - ``id_low_zero``
     - NOR2
     - ``id_busy_0``, ``id_busy_1``
     - ``apb_paddr[7:0]`` equal to zero
   * - ``id_high_zero``
     - INV
     - ``id_busy_2``
     - ``apb_paddr[11:8]`` equal to zero
   * - ``revision_inverted``
     - AOI22
     - A1 = ``id_low_zero``, A2 = ``id_high_zero``, B1 = B2 = the net at
       the D pin of ``registers.apb_prdata[4]`` before the edit (old)
     - ~(id | old), where id is the two zero terms ANDed
   * - ``revision_next``
     - INV
     - ``revision_inverted``
     - old | id, to the D pin of ``registers.apb_prdata[4]``

That is 17 gates and no flop,
so the scan chains and the clock tree do not change.

Spare cells used
~~~~~~~~~~~~~~~~

A cluster holds two NOR2, two NAND2, one AOI22, one OAI22, one XOR2, two
inverters, one buffer and one flop (Revision B: code 14 in the base, and
spare cells, Cluster). The ID decode needs seven NOR2 functions, where two
clusters hold four NOR2 cells, so the complex gates stand in for the rest
with their inputs joined:

.. list-table:: Complex gates as 2-input gates
   :header-rows: 1
   :widths: 20 14 66

   * - Function
     - Cell
     - Connection
   * - NOR2 of a and b
     - OAI22
     - A1 and B1 on a, A2 and B2 on b, since (a | b) & (a | b) = a | b
   * - NOR2 of a and b
     - AOI22
     - A1 and A2 on a, B1 and B2 on b, since a & a | b & b = a | b
   * - NAND2 of a and b
     - AOI22
     - A1 on a, A2 on b, B1 and B2 left tied low

Note that an OAI22 with A1 joined to A2 and B1 to B2 is a NAND2, not a NOR2.

The load error takes a NOR2 of the cluster nearest ``idle_status``, whose two
nets it reads, and a NAND2, an inverter and the AOI22 of the cluster nearest
``tile_streams.load_last_error``. The ID decode's 13 gates fit in two
clusters near ``registers.apb_prdata[4]``:

.. list-table:: Cells of the two clusters near the APB read data
   :header-rows: 1
   :widths: 16 16 44 24

   * - Cell
     - In two clusters
     - Used for
     - Left
   * - NOR2
     - 4
     - four of the seven NOR2 gates (pair0 to pair5, lower)
     - 0
   * - OAI22
     - 2
     - two more of them
     - 0
   * - AOI22
     - 2
     - merge, and the seventh NOR2 gate
     - 0
   * - NAND2
     - 4
     - quad0 to quad2
     - 1
   * - INV
     - 4
     - upper and output
     - 2
   * - BUF
     - 2
     - none
     - 2
   * - XOR2
     - 2
     - none
     - 2

Each gate comes from the nearest cluster with a free cell that serves it,
found by query from the sink pin or from the drivers of the nets that the
gate reads, because the new wires must stay short on the lower layers
(Routing and held layers). In two clusters the ID decode leaves no cell that
can serve as a NOR2, and a timing fix then draws on the buffers, inverters
and NAND2 that are left, or on another cluster. The clusters used are
``spare_4_2`` (``leave_idle``, beside ``idle_status``), ``spare_4_6`` (the
load error's other three gates, 12.6 to 12.9 um from its sink) and
``spare_2_0`` and ``spare_3_0`` (the ID decode, 5.4 to 8.9 um from its sink),
as the run record Metal-only ECO 2 lists gate by gate.

The tie connection of every used input is removed, and every unused input of
a used spare stays tied low. The edit releases each used spare and the tie
nets that it rewires from ``dont_touch``, because the database refuses to
change a held cell's or a held net's connections (Spare cells, Holding the
spares). The final database is read from the spliced DEF, which carries no
``dont_touch``, but no step after the edit repairs, sizes or removes a cell. It finds every net
through the register and port names and every spare by its name and master,
so it would serve the database of the compact outline or the grade as well,
though only the block is built.

Start database and build path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edit starts from the block's final database of release 1.5, after its
timing ECO and fill, which make rebuilds from the frozen sources. The
route-stage database would not serve, because the timing ECO and fill after
it add cells to the base layers. Before the edit, the SHA-256 digests of the
rebuilt netlist, DEF and GDS (its dates zeroed) are compared with release
1.5's, and any difference stops the build. [frozen] compares the ECO with
this rebuild and not with the masks that were made, so only this comparison
ties the ECO to the released base (Design review, case 70). The build reads
release 1.5's digests from ``eco/eco2/start.sha256``, whose netlist and GDS
entries are those of the block's views (Release notes, Release 1.5). The DEF
is no hand-off view, so its entry is the DEF of the release run rel15-b, the
clean-checkout build whose views the release notes give. The rebuild gave
each of the three digests (netlist ``706660cf``, DEF ``2dde62a0``, GDS
``f198f25a``), and a netlist digest changed by one character stopped the
build (run record Metal-only ECO 2).

A metal-only ECO has a build path of its own, from the edit straight to the
final views. No timing ECO, timing repair, Vt move, resizing, buffer or fill
runs after the edit, and the start's fill stays where it is. The path of a
functional ECO runs the timing ECO with its 16 ps hold pad and fill after the
edit. In release 1.4 the move of the ports' reference register at fill alone
put 32 of the block's own endpoints under the flow's margin (run record
Functional ECO 1, Port hold pads, traced in release 1.5), so that path would
add buffers far from the edit and change the base layers (Design review, case
69).

Routing and held layers
~~~~~~~~~~~~~~~~~~~~~~~

The router's ECO step takes the wiring off every changed net and routes it
whole, and it moves neighbouring wires and clock trunks whatever their wire
type. Release 1.4's edit routed 956 nets, and [frozen] counted 1,123 nets
rerouted (run record Functional ECO 1). The changed nets are therefore routed
in a session of their own, in which every other net of the database is held
as special wiring, on layers chosen before routing. Their wiring is then
spliced into the database. A route that needs a held layer is routed again,
for example from another cluster, and the held layers are never changed to
fit it (Design review, case 68).

The fix is routed on M2 and M3, with V1 to reach the pins on M1 and V2
between the two. V3 and every layer above it are held, M8 and M9 included.
The clusters lie near their sinks, so short wires on the lower layers reach
them.

A net that only gains pins keeps its old wiring as it is and gets a branch
from its driver's output pin to its new pins. In the routing session such a
net holds its old wiring as special wiring of its own, and every pin but the
driver and the new ones is set apart from it, so the router adds the branch
alone, and the branch is then appended to the old wiring. The nets of
``apb_paddr``, ``pipe_idle``, the QN of ``idle_status`` and the set term's
two nets are branched this way, although some of them run up to M7, because
their old wiring stays where it is. Setting the pins apart leaves shorts and
small areas in the session where those pins meet the net's old shapes. They
vanish once the pins join the net again, so the session fails only on a
violation that touches new wiring.

A net that loses a pin (a tie net of a used cluster, and the old D nets of
the two sinks) is routed whole, so its old wiring must lie on M1 to M3. The
edit stops if it does not. Moving the AO32's B2 input would have taken a pin
off the Q net of ``tile_streams.load_last_error``, which runs on M4 (Logic
difference). The edit routed 27 nets whole and added branches to 16, and the
frozen check counted the same 43 nets rerouted, with no change on a held
layer. The level's goals hold the count at 43, so a routing session or a
splice that touched another net fails the sign-off.

Frozen table
~~~~~~~~~~~~

.. list-table:: [frozen] table of ``rop_blender_eco2``
   :header-rows: 1
   :widths: 24 76

   * - Key
     - Value
   * - Start
     - The block's final DEF of release 1.5, rebuilt and compared as above
   * - Keep
     - Ports, pins, pin order, outline, clock tree, placement and base
       layers
   * - Held layers
     - V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9
   * - Goals
     - cells_added, cells_removed, cells_resized and cells_moved at 0
   * - Except
     - None

The base layers keep every cell in its place, fill included, which makes the
check a metal-only one. The masks that change are those that the table leaves
out: M1, V1, M2, V2 and M3. The fix draws no wire on M1, but each V1 on a cell
pin carries its own M1 enclosure. The check also reports the nets rerouted.

Timing of the fix
~~~~~~~~~~~~~~~~~

The fix's setup and hold are judged at the sign-off's bars, 0 ps at SS and
FF on the sign-off's extraction. The flow's 16 ps hold pad does not apply,
because no step of this build pads. A reroute can hand the ports' reference
register to another register and move the launch of every ``core_clk`` input
by about 1.3 ps (Integration notes, Releases and views). The spares carry no
hold buffer for that, so the ports are judged against the base's reference
register.

The leave-idle term adds a NOR2, the AOI22 and their wires to the path from
``pipe_idle``, which is late because it combines the skid buffer, X1, the
window and ``tile_io``. The ID decode joins ``registers.apb_prdata[4]`` at its
D pin, behind any hold buffer of the old read paths, so its hold at FF rests
on the APB ports' minimum input delay of 0 ps and five gate levels alone. The
new pins also load the set term's two nets, the old D net of
``tile_streams.load_last_error``, the QN of ``idle_status``, the ``pipe_idle``
net and the twelve address nets, whose drivers are not resized. ``make
eco-paths ECO=eco2`` times the sinks and every path through a changed net on
the start and the ECO layout:

.. list-table:: Worst slack in ps, release 1.5 to the ECO level
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Setup at SS
     - Hold at FF
   * - Into ``tile_streams.load_last_error``
     - 306.4 to 188.8
     - 58.8 to 61.6
   * - Into ``registers.apb_prdata[4]``
     - 701.3 to 636.9
     - 62.7 to 46.6
   * - Worst through a net with a new load (setup: ``_10794_``, a set term
       net that also feeds bank 6's address; hold: an ``apb_paddr`` net)
     - 105.9 to 90.2
     - 63.7 to 46.6

A miss is fixed with other spares and never by the flow's repair. A hold
miss takes spare buffers or inverter pairs as delay, and a setup miss takes
a cluster nearer to the late input.

Levels and sources
~~~~~~~~~~~~~~~~~~

``rop_blender_eco2`` is a level of its own. Its configuration includes its own
locked limits, which equal the block's line for line, and holds the block's
modes, the scan ports' functional budget of 376.4 ps and the 62 mW power goal
on the same workload. Its own goals hold the cells added, removed, resized
and moved at 0. Its design and bench sources are the patched copy that make
builds in ``build/eco2/src`` from the patches in ``eco/eco2``. The block's own
sources stay those of release 1.5, so that make still builds release 1.5. The
copy is synthesized with the block's settings at 941 ps, and that netlist is
the ECO's reference for equivalence and for gate-level simulation.

The testbench and cases of the base stay locked, because the base does not
change. The ECO's cases are a patch to the bench, in its runs
``registers``, ``commands``, ``core_reset`` and ``apb_reset``:

- a bad LOAD followed at once by a good one in one batch
- two batches, the first with a bad LOAD and the second with a good one
- a LOAD queued behind a BLEND
- a command with an empty mask after a bad LOAD
- a core reset during a bad LOAD, and an APB reset during a bad LOAD
- a bad second target of a two-target LOAD
- STATUS read as soon as IDLE rises
- ID read, read at 0x001 to 0x003, and written

The ECO's hand-off views are a set of their own, and its LEF pins must equal
the block's.

What each check sees
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - On the ECO level
   * - Equivalence
     - The final netlist against the patched copy synthesized with the
       block's settings at 941 ps, register by register. The used spares lie
       in the cones of ``tile_streams.load_last_error`` and
       ``registers.apb_prdata[4]``. No compared point sees the unused ones,
       as on the base.
   * - RTL check
     - The final netlist against the patched sources
   * - [frozen]
     - The table above, with no cell added, removed, resized or moved and
       no shape changed on a held layer
   * - Gate-level simulation
     - The patched bench on the synthesized copy and on the final netlist
   * - Timing
     - The sign-off's bars at every corner, the ports against the base's
       reference register (Timing of the fix)
   * - Scan shift simulation
     - The block's chains, because no flop is used, shifted through the
       ECO's final netlist with the chain view traced in it
   * - Reset X check
     - The patched RTL and the ECO's final netlist. ``load_last_error`` reads
       0 after reset, because rst_n gates both terms of the AO32
   * - Power and IR drop
     - The same sustained workload as the block, which the bench patch
       leaves as it is
   * - Port models
     - The ECO's SS and FF timing models compared with the block's of
       release 1.5 at the points that both tables characterize (``make
       compare-liberty`` with ``LIBERTY_REFERENCE``). The ``apb_paddr`` arcs
       move most, because the decode adds short paths to a register: hold by
       up to +115.1 ps at SS and +52.0 ps at FF, setup by up to +88.7 ps at
       SS. Every other arc moves by 8.4 ps at most (``apb_clk`` minimum
       period at SS).
   * - LEF
     - Pin shapes, layers and directions equal to the block's

Revision C: ECO 2 in the base, and hold recovery at its cause
-------------------------------------------------------------

Release 1.7 is revision C, a new base for every level. The block, the
compact outline and the 1.2 GHz grade are built again from one RTL that
carries the function of metal-only ECO 2. The flow also gives up three
stand-ins that release 1.5 left in place:

- the 16 ps hold pad of the timing ECO, which stood in for an extraction
  that agrees with the sign-off's
- port buffers held at the size that placement gave them
- the grade's banks 4 and 5, left on their leaf of the clock tree

The ECO 2 level leaves the head. Release 1.6's commit (``e4ccad4``) still
builds it.

ECO 2 in the RTL
~~~~~~~~~~~~~~~~

``LOAD_LAST_ERROR`` (STATUS bit 8) behaves on every level as it did on the
ECO level of release 1.6 (Metal-only ECO 2: load error per batch, and a
revision field, Function). It clears in the cycle after a beat is accepted by
an idle block, which is when ``leave_idle`` (``idle_status`` & ~``pipe_idle``
in ``rop_blender``) is high. A misframed LOAD beat sets it, a set wins over a
clear, and a core reset clears it. The bit reaches STATUS through the
synchronizer that carries IDLE and lags the core as IDLE does. The driver's
side stays as the interface states it.

``REVISION`` (ID bits 7:4) reads 2 on every level of revision C. It reads 0
on the levels of release 1.5, which release 1.6 ships unchanged, and 1 on the
ECO level of release 1.6, so software can tell the three functions apart. A
driver that needs the per-batch rule tests for a ``REVISION`` of at least 1
(Tile blender interface, Registers, Levels). The ID word is still decoded as
``apb_paddr[11:0]`` equal to zero, so an unaligned read of ID reads zero with
``apb_pslverr``. The ports, the register map, the pipeline, its latency and
``LANES`` = 4 are unchanged.

The reference model and the testbench take the new function on every level,
so the ECO's cases become ordinary cases of the base. Their expected values
differ from those of the ECO level's bench only in ``REVISION``. The
testbench is unlocked for this release, because ``REVISION`` changes and the
function enters the base. The blend vectors and the limits of the three
levels stay locked, and the testbench returns to the lock for the next job
that pushes speed, power or area.

Extraction
~~~~~~~~~~

The timing ECO and the final report of the flow extract the routed layout
with the router's own extractor, and sign-off extracts the same DEF in
OpenROAD. Both read the platform's rules with one process corner and the
same cut resistances, and the router's default options equal OpenROAD's at
normal effort. On the three layouts of release 1.6 the router still read
8.9% more capacitance in total, 18% more per micron on M2, 7% more on M3 to
M5, the same on M6 and 6 to 7% less on M7. Context depth, coupling reach,
coupling threshold, the resistance limit, effort and thread count either
change nothing or lower the router's figure unevenly across the layers. The
one setting that moves towards sign-off at sign-off's own options is the
router's older extraction engine, which takes a fifth to a third of the
excess off M2 to M5, so the flow extracts with it.

What remains is taken up by a copy of the rules whose coupling and fringe
capacitance is scaled per layer. The factors were fitted by least squares
on the nets of all three layouts at once, relative to each net's sign-off
capacitance (run record Extraction agreement).

.. list-table:: Capacitance factor per layer
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Factor
     - 0.874
     - 0.951
     - 0.944
     - 0.935
     - 0.963
     - 1.022

With the older engine and the factors, the flow reads 0.998 of sign-off's
total capacitance, and the per-net rms difference over nets above 1 fF falls
from 11.3% to 2.4%. Resistance agrees within 0.5% per micron on every layer
and takes no factor.

The estimates ahead of detailed routing are fitted to the same sign-off
extraction. On placement the wire RC per micron is 0.0286 kohm and
0.1643 fF for signals and 0.0366 kohm and 0.1381 fF for clocks. After the
tree the bank tap rule, the hold checks and the setup repair time global
routes with resistance and capacitance per layer, which read 1.008 of
sign-off's signal capacitance where the platform's values read 1.084. The
hold repair after the tree runs on the placement estimate, because on
global-route parasitics the repair saw no wire on the nets of the buffers
that it added and stacked two to three buffers on each endpoint.

Each layout was timed with the functional constraints, setup at SS and hold
at FF, on each SPEF in a session of its own. The difference is the flow's
slack less sign-off's, so a positive difference is optimistic.

.. list-table:: Flow against sign-off per endpoint, release 1.6 layouts, in ps
   :header-rows: 1

   * - Level
     - Setup mean, before
     - Setup mean, after
     - Setup most optimistic, after
     - Hold mean, before
     - Hold mean, after
     - Hold most optimistic, before
     - Hold most optimistic, after
   * - Block
     - -3.95
     - +0.45
     - +0.26
     - +0.94
     - -0.04
     - +5.03
     - +2.21
   * - Compact outline
     - -3.90
     - -0.00
     - +1.08
     - +0.89
     - +0.02
     - +1.72
     - +0.98
   * - Grade
     - -3.24
     - +0.50
     - +1.44
     - +0.87
     - +0.01
     - +3.90
     - +1.38

The most optimistic figures are those of the worst 100 endpoints of each
side. The record names the register that each side takes as the reference
of the port budgets.

The same comparison on the first layouts of revision C, which the calibrated
flow made, shows no mean offset left, but a wider tail among endpoints near
the limits. The flow's SPEF there is the calibrated one.

.. list-table:: Flow against sign-off per endpoint, first revision C layouts, in ps
   :header-rows: 1

   * - Level
     - Setup mean
     - Setup most optimistic, worst 100
     - Setup most optimistic, under 60 ps
     - Hold mean
     - Hold most optimistic, worst 100
     - Hold most optimistic, under 20 ps
   * - Block
     - +0.14
     - +3.71
     - +3.71
     - +0.00
     - +0.66
     - +1.80
   * - Compact outline
     - +0.47
     - +9.39
     - +5.52
     - -0.02
     - +0.56
     - +1.74
   * - Grade
     - +0.41
     - +3.81
     - +5.45
     - -0.03
     - +0.45
     - +2.83

The compact outline's +9.39 ps lies at an endpoint with over 60 ps of
sign-off slack.

Margins
~~~~~~~

Calibration removes the pessimism that the router's extra capacitance used
to give, so both margins of the flow are derived from the difference that
remains. Each term was measured on release 1.6's layouts and again on the
layouts of revision C that the calibrated flow made, and the larger value is
used (run record Extraction agreement).

The setup margin is the worst optimistic setup difference at SS among the
endpoints under 60 ps of sign-off slack on any level. It was 1.44 ps on
release 1.6's layouts and 5.52 ps on revision C's, at a lane register of the
compact outline, so the margin is 6 ps. Port endpoints are among those
measured, and their difference already holds the effect of the register that
each side takes as the reference of the port budgets (3.71 ps at the load
stream's clock gate enable on the block). The repair after the tree and the
timing ECO both keep the margin.

The timing ECO pads every hold endpoint below its margin at FF. A register
endpoint keeps twice the worst optimistic hold difference, so that sign-off
still has that difference to spare. The worst difference is 2.83 ps, on the
grade among the endpoints under 20 ps of sign-off slack, so the register
margin is 6 ps.

A port endpoint also moves with the register that the constraints take as
the reference of the port budgets, because each side picks the register
nearest the mean clock arrival. Registers within reach of the mean differ by
up to 5.50 ps in early arrival (the block's first revision C layout), but on
the six layouts measured the flow's pick arrived at most 1.51 ps from
sign-off's (release 1.6's grade). The port margin adds that difference and
the largest move of the register from the ECO's database to the final
layout on record (0.69 ps, in release 1.4), so it is 6 + 1.51 + 0.69 ps,
rounded up to 8.5 ps on every level. With the full spread in place of the
observed difference, the margins would be 12.5, 9 and 10.5 ps, and the
grade took 813 hold buffers with them, 784 of them on its ports, against the
aim of 659 (run rc2-f).

.. list-table:: Margins of the flow, in ps
   :header-rows: 1

   * - Margin
     - Terms
     - Value
   * - Setup, repair after the tree and timing ECO
     - 5.52
     - 6
   * - Hold, register endpoints in the timing ECO
     - 2 x 2.83
     - 6
   * - Hold, port endpoints in the timing ECO
     - 6 + 1.51 + 0.69
     - 8.5
   * - Hold, repair after the tree
     - sign-off's bar
     - 0

Sign-off hold at FF must stay at or above the worst remaining difference
(2.83 ps) on every level, and sign-off setup at SS at or above 0 ps.

The repair after the tree holds to sign-off's bar of 0 ps on the placement
estimate and leaves the margins to the timing ECO, which sees the routed
wires and decides hold. In a trial on the grade with the register margin
there, the flow ended with 798 hold buffers, against 671 with the bar.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

Each hold buffer is counted once, in the class of the endpoint of the worst
hold path through it. Every class is fixed at its cause.

Scan
  A shift hop is a bare wire with more than 4 ns of setup slack, so it
  needs a hold buffer only where it runs into a flop clocked later than its
  source. After the tree each chain is ordered by falling clock arrival of
  its clock nets, so that every hop between nets runs from a later clock to
  an earlier one. The order keeps each chain's flops and length, so the
  balance is unchanged, and the last flop stays off synchronizer first
  stages and spare flops. The buffers that remain sit on hops between nets
  whose mean arrivals differ by less than the spread of their flops' own
  arrivals, so the aim of no hold buffer on a shift hop is not reached (39,
  10 and 12 remain on the block, the compact outline and the grade).

Banks
  Each bank clock gate moves up the tree while its bank misses hold by the
  tap, as long as the setup slack at the bank and at the gate's enable, less
  the earlier arrival of the next tap, keeps the level's share of the
  period. Each move is then judged on the bank and on the gate's enable after
  a trial setup repair, which takes the move back where either still misses.
  The same rule runs on every level. Timed on global-route parasitics, the
  grade's bank 4 kept 39.5 ps of setup as it moved one tap up and 91.8 ps
  after the trial repair three taps up. Release 1.5's flow, on the placement estimate, had
  read -3.0 ps after repair one tap up, so the request path needed no change
  in placement once the wire was priced as sign-off prices it. Banks 4 and 5
  of the grade now take their clock at 206.8 and 206.9 ps at SS, about 63 ps
  before the latest flop (269.9 ps), where release 1.5 clocked them at
  315 ps, 35 ps after its latest flop. One bank hold buffer remains on the
  grade.

Ports
  The port budgets count from the reference register, and the minimum input
  and output delays are zero. An input path needs hold delay where its
  capture register is clocked later than the reference, and an output path
  where its launch register is clocked earlier. The count therefore follows
  from where the port registers sit on the tree against the reference, and
  from the margin. Many port registers lie in a narrow band of hold slack
  before padding, so the count moves in steps with the margin. On the grade,
  a port margin of 8.5 ps left 597 port buffers and 10.5 ps left 784, and on
  the block 8.5 ps left 361 and 12.5 ps left 468 (runs rc3 and rc2 of the
  run record Revision C closure).

Synchronizers and functional paths
  These are short paths between registers whose clocks differ by more than
  the path's delay. The gates of consecutive stages that meet on short
  paths below 20 ps of hold slack are moved onto the tree net that feeds
  most of them, within 30 um.

.. list-table:: Hold buffers after the timing ECO (B is release 1.5, C revision C)
   :header-rows: 1

   * - Class
     - Block 1.3
     - Block B
     - Block C
     - Compact 1.3
     - Compact B
     - Compact C
     - Grade 1.3
     - Grade B
     - Grade C
   * - Ports
     - 446
     - 605
     - 361
     - 432
     - 876
     - 457
     - 381
     - 774
     - 597
   * - Scan
     - 245
     - 433
     - 39
     - 205
     - 561
     - 10
     - 216
     - 672
     - 12
   * - Functional
     - 192
     - 77
     - 207
     - 298
     - 210
     - 6
     - 59
     - 71
     - 14
   * - Banks
     - 19
     - 3
     - 39
     - 0
     - 0
     - 0
     - 0
     - 303
     - 1
   * - Synchronizers
     - 1
     - 4
     - 3
     - 3
     - 5
     - 3
     - 3
     - 3
     - 1
   * - All
     - 903
     - 1,122
     - 649
     - 938
     - 1,652
     - 476
     - 659
     - 1,823
     - 625

Every level meets the aim of release 1.3's count or fewer with the spare
cells in. The figures come from runs rc3-b, rc3-c and rc3-f of the run
record Revision C closure.

Port buffers
~~~~~~~~~~~~

The port buffers are still held after the clock tree, so that a late timing
ECO cannot move the port models, but each is now sized before it is held. An
output buffer must drive the load that the constraints put on its pin within
the transition limit that the integration notes give the top. An output
keeps the same buffer cell on every level, and no output drives more weakly
than it did in release 1.3. An input buffer is sized for its fanout.

A hold pad on an output path is placed on the register side of the port
buffer and never between the buffer and the pin, because a pad there would
become the output's driver and change its model. The flow checks the final
driver cell of every output after each mode of the timing ECO and stops on
any other cell. The port models of each level are compared with release
1.5's at the points that both tables characterize.

.. list-table:: Output port buffers on every level
   :header-rows: 1

   * - Outputs
     - Cell
     - Load in the constraints
   * - ``scan_out[7:0]``
     - BUFx4f_ASAP7_75t_L
     - 4 fF
   * - ``ld_tready``
     - BUFx6f_ASAP7_75t_SL
     - 10 fF
   * - ``fl_tvalid``
     - BUFx2_ASAP7_75t_SL
     - 10 fF
   * - ``frag_ready``
     - BUFx2_ASAP7_75t_L
     - 4 fF
   * - ``fl_tdata[127:0]``
     - BUFx2_ASAP7_75t_L
     - 10 fF
   * - Every other output
     - BUFx2_ASAP7_75t_R
     - 4 fF, 10 fF on the east ports

Each cell is at least as strong as the strongest that release 1.3 had at the
port on any of its three levels, and drives its load far inside the 320 ps
transition limit of the integration notes.

What stays
~~~~~~~~~~

Each level keeps its outline, die area goal, pins, pin order, modes, limits,
sign-off configuration, spare-cell grid and reach, and each is closed again
at every target of release 1.5. The LEF pins of the grade must still
equal the block's. Sign-off setup on each level should stay near release
1.5's, because a derived setup margin takes the place of the pessimism that
the calibrated extraction removes. The run record states any fall.

Size and timing budget
----------------------

``LANES`` is 4. Among the values from 3 to 6, only 3 and 4 keep 80% of the
lanes busy on the sustained workload, and 4 gives the cell count nearest the
50,000 of the requirements. Synthesis at ``LANES`` = 4 gives 42,166 cells, of
which 10,136 are flops and 64 clock gates, plus the eight banks. This count is
the planned size. The sweep is recorded in the runs (Lane count and issue
groups).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Lanes busy
   * - 3
     - 37,791
     - 89.8%
   * - 4
     - 42,166
     - 91.3%
   * - 5
     - 46,869
     - 74.1%
   * - 6
     - 52,068
     - 72.2%

Each stage has 941 ps less 28 ps of uncertainty and about 45 ps of derate,
so about 870 ps for clock-to-output, logic, wire and setup at SS. The R stage
starts from the bank's clock-to-output of 218 ps (240 ps derated) and adds
the wire from the farthest bank and the read crossbar before the factor
select. An 8x8 product does not fit one stage with its factor select, so B1
ends in carry-save form and B2 does the final additions and the divide by
255.

RTL freeze
----------

The RTL is frozen at commit ``a69b6cb``. ``LANES`` is 4, synthesis gives
42,398 cells, and the sustained workload keeps 91.06% of the lanes busy at
3.642 pixel-targets per cycle. The outline that 54% utilization gives at
height to width 1.2 to 1 is a die of 144.288 x 172.800 um (24,933 um2), with
the core 2.16 um inside it on every side (Floorplan, Outline). A later RTL
change needs a reason from a report, a review or a failing test. Release
1.5 changes the RTL for factor code 14, and every level is built again from
it (Revision B: code 14 in the base, and spare cells).

Module interfaces
-----------------

The units share these signals. Widths follow ``LANES`` where shown.

``blend_lane``: inputs in the I cycle, result from its B3 register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``
     - in
     - 1
     - ``core_clk``, synchronized core reset (active high)
   * - ``test_enable``
     - in
     - 1
     - ``scan_en``, to the test pins of the clock gates
   * - ``valid``
     - in
     - 1
     - The lane holds an operation in I
   * - ``source``, ``destination``
     - in
     - 32
     - Source colour and read destination colour
   * - ``state``
     - in
     - 27
     - Blend state of the operation's target (layout as in the registers)
   * - ``constant``
     - in
     - 32
     - Constant colour of the operation's set
   * - ``result_valid``
     - out
     - 1
     - Valid of the B3 register
   * - ``result``
     - out
     - 32
     - Blended colour in B3

``config_sync`` (core side of the crossing):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``reset``
     - in
     - 1
     - ``core_clk``, synchronized core reset
   * - ``test_enable``
     - in
     - 1
     - ``scan_en``, to the test pins of the clock gates
   * - ``request``
     - in
     - 4
     - Group requests from ``apb_regs`` (set 0, set 1, clear, snapshot), raw
   * - ``acknowledge``
     - out
     - 4
     - Group acknowledges, from registers
   * - ``shadow_set0``, ``shadow_set1``
     - in
     - 248
     - Shadow of a set: eight 27-bit targets (target t at 27t), constant at 216
   * - ``shadow_clear``
     - in
     - 256
     - Shadow clear colours, target t at 32t
   * - ``active_set0``, ``active_set1``, ``active_clear``
     - out
     - 248, 248, 256
     - Active copies, same layout
   * - ``pipe_idle``
     - in
     - 1
     - No beat in the skid buffer, the pipeline or a command
   * - ``hold_port``
     - out
     - 1
     - Keeps ``frag_ready`` low while a commit waits
   * - ``count_fragment``, ``count_stall``, ``count_busy``
     - in
     - 1
     - Counter events of this cycle
   * - ``count_operations``
     - in
     - 3
     - Operations issued in this cycle
   * - ``snapshot``
     - out
     - 128
     - FRAGMENTS, OPERATIONS, STALL_CYCLES, BUSY_CYCLES at 0, 32, 64, 96

``apb_regs`` takes the APB ports, ``LANES``, the acknowledges, the snapshot,
and the core's ``pipe_idle`` and load error as raw levels, and gives the
requests and shadows above.
