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
     - Wrapper of one ``fakeram_256x64`` macro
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
     - Beat enters the skid buffer
   * - X1
     - 1
     - Footprint and coverage into the operation list of the beat
   * - X2
     - 2
     - Next issue group: per lane the target, pixel, bank, address, source
       colour and blend state
   * - I
     - 3
     - The X2 group's read requests drive the banks, which sample them at this
       edge. I takes the group's lane data.
   * - R
     - 4
     - Read data through ``read_xbar`` into the lanes, factor selection
   * - B1
     - 5
     - The eight 8x8 products per lane, reduced to carry-save form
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
      for t in 0 .. 7:
        for dx in 0, 1:
          operation (t, dx, dy) if it is selected

Row dy of target t is one word, in bank (t + 2 ``quad_y`` + dy) mod 8 at address
{t, ``quad_y``\[2], ``quad_x``}. The expander fills a group from the front of
the remaining list and closes it before an operation that would make the
group exceed ``LANES`` operations, exceed four words, or use a bank that
another word of the group already uses. A group never holds operations of two
beats. In a fully covered 2x2 BLEND on all eight targets the row-0 words of
consecutive targets use consecutive banks, so at ``LANES`` = 4 every group
holds two full words and the beat takes 8 groups. At odd ``LANES`` a word can
be split over two groups.

Stall
~~~~~

The stall register sits in ``bank_scheduler``. In each cycle the scheduler
decides whether the group that X2 will hold in the next cycle (the held group
while stalled, otherwise the next group) may issue its reads in that cycle.
It stalls the group on either of these:

- Bank conflict. A bank that the group reads is written by W in that cycle.
- Same-pixel read-after-write hazard. A pixel that the group reads is written
  by a group that will stand in I, R, B1, B2 or B3 in that cycle.

A group whose word is in flight only for its other pixel goes ahead. The held
group is never compared with itself. A stalled cycle holds F, X1 and X2
through their clock gates, suppresses every bank read request, and sends a
bubble into I. R to W never stall, so every conflict clears within six cycles
and the pipeline cannot deadlock.

The stall register drives the skid buffer at the west edge, the enables of the
X1 and X2 registers, and the request pins of all eight banks. These paths are
timed with no exception.

Write history
~~~~~~~~~~~~~

A group reads each word in full but blends only its own pixels. The other
pixel of a read word can be stale, when a group in I to B3 writes that pixel
after the read. W therefore keeps the words written in the last five cycles
(at most 20, each with its bank and address) and takes the other pixel from
the newest matching entry, or from the read data if no entry matches.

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

Resets
~~~~~~

Each reset port feeds ``reset_sync``: two flops that synchronize assertion and
release, then one more register. The second flop's output holds the port
handshake outputs low. The third register resets every other flop
synchronously, because the kit's scan flops have no asynchronous reset. With
``test_mode`` high, the reset port drives both outputs directly. The reset
flops are not scanned.

Every clock-gate wrapper enables its clock while its domain's reset is
asserted, so that gated registers reset too. The shadow and snapshot
registers are the exception: their gates take no reset term, and their write
enables are forced low during reset, so that a reset never writes the data of
a crossing.

Clocks and test
---------------

``core_clk`` (941 ps) clocks every unit but ``apb_regs``, which runs on
``apb_clk`` (10 ns). The two are asynchronous. In scan shift both run at 5 ns.

Clock gates (the kit's ICG, test enable from ``scan_en``) sit on every
register group that has an enable: the skid buffer, X1 and X2, the lane
stages, the configuration registers and the counters. Scan uses the kit's
SDFH flops, whose Q output is inverted, in eight chains of one clock domain
each (seven on ``core_clk``, one on ``apb_clk``), balanced within 10%.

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
