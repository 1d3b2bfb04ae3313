Tile blender interface
======================

The tile blender (``rop_blender``) holds one 32x16-pixel tile of eight RGBA8
render targets. It blends coarse fragments from the rasterizer into the tile,
and it loads, clears and flushes the tile on command. This document states
what you see at the ports and in the registers, with enough detail to verify
the block from it. The specification covers the pipeline that produces this
behaviour.

Every time below is counted in edges of ``core_clk`` unless it names
``apb_clk``. A transfer on a valid/ready pair happens at a rising edge at which
both are high. "Edge A" of a beat is the edge at which it is transferred.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 
     - Core clock, 941 ps
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 
     - Configuration clock, 10 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - async
     - Configuration reset, active low
   * - ``frag_valid``, ``frag_ready``
     - in, out
     - core
     - Fragment handshake
   * - ``frag_data[287:0]``
     - in
     - core
     - Fragment beat
   * - ``ld_tvalid``, ``ld_tready``
     - in, out
     - core
     - Tile load stream (AXI4-Stream)
   * - ``ld_tdata[127:0]``, ``ld_tlast``
     - in
     - core
     - Load beat and last-beat flag
   * - ``fl_tvalid``, ``fl_tready``
     - out, in
     - core
     - Tile flush stream (AXI4-Stream)
   * - ``fl_tdata[127:0]``, ``fl_tlast``
     - out
     - core
     - Flush beat and last-beat flag
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb
     - APB control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - apb
     - APB byte address and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb
     - APB read data, ready and error
   * - ``test_mode``
     - in
     - static
     - High during scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - both
     - Scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - both
     - Scan chains 0 to 6 on ``core_clk``, chain 7 on ``apb_clk``

Every output comes from a register. ``frag_ready``, ``ld_tready``,
``fl_tvalid``, ``apb_pready`` and ``apb_pslverr`` then pass one gate that the
synchronized reset of their domain drives, and with ``test_mode`` high that
gate follows the reset port directly. In functional mode ``test_mode`` and
``scan_en`` are low.

The parameter ``LANES`` (3 to 6) sets the number of blend lanes. Software reads
it from the ``ID`` register.

Fragment beat
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Field
     - Bits
     - Meaning
   * - ``color[t]``
     - 32t+31:32t
     - RGBA8 source colour for target t (R in 7:0, G 15:8, B 23:16, A 31:24)
   * - ``target_mask``
     - 263:256
     - Bit t selects target t
   * - ``coverage``
     - 267:264
     - Bit 2y+x covers pixel (x, y) of the quad
   * - ``rate``
     - 269:268
     - 0: 1x1, 1: 2x1 (two wide), 2: 1x2 (two tall), 3: 2x2
   * - ``sub_x``, ``sub_y``
     - 270, 271
     - Origin of a coarse pixel smaller than the quad
   * - ``quad_x``
     - 275:272
     - Quad column, 0 to 15
   * - ``quad_y``
     - 278:276
     - Quad row, 0 to 7
   * - ``state_set``
     - 279
     - Blend-state set used by a BLEND
   * - ``opcode``
     - 281:280
     - 0: BLEND, 1: LOAD, 2: CLEAR, 3: FLUSH
   * - reserved
     - 287:282
     - Ignored

The quad covers tile pixels x = 2 ``quad_x`` + dx and y = 2 ``quad_y`` + dy,
with dx and dy 0 or 1. The footprint is the set of quad pixels that the coarse
pixel covers:

.. list-table::
   :header-rows: 1

   * - Rate
     - Footprint (dx, dy)
   * - 1x1
     - (``sub_x``, ``sub_y``)
   * - 2x1
     - (0, ``sub_y``) and (1, ``sub_y``)
   * - 1x2
     - (``sub_x``, 0) and (``sub_x``, 1)
   * - 2x2
     - all four

A BLEND updates pixel (dx, dy) of target t when the pixel lies in the
footprint, its coverage bit is set and ``target_mask`` bit t is set. Every
other pixel keeps its value. Coverage bits outside the footprint are ignored,
and so are the colour fields of unselected targets. A BLEND with nothing to
update is accepted and changes nothing.

For LOAD, CLEAR and FLUSH only ``opcode`` and ``target_mask`` are read.

Fragment port
~~~~~~~~~~~~~

``frag_ready`` comes from a register, and a two-entry skid buffer stands behind
it, so the port can take one beat in every cycle. Beats are processed in the
order in which they are accepted.

A BLEND costs issue groups. The pixel-target operations of one BLEND are
packed into groups of at most ``LANES`` operations each, and one group is
issued in each cycle unless the block stalls or sends a bubble. A fully
covered 2x2 BLEND on all eight targets takes at least ceil(32 / ``LANES``)
groups. At ``LANES`` = 4 a stream of such beats in one quad row is accepted at
exactly one beat every 8 cycles. Where consecutive beats change quad row,
a group can be cut short at a bank that is being written (17 cycles for two
beats whose rows differ by 2). At other values a group can be cut short where a bank
is being written, so a beat can take more groups. A BLEND with no operation
takes one cycle.

The block writes the first pixel-target of a BLEND 9 edges after the beat's
edge A when the expander is free and no write in flight uses a bank of the
beat's first operations. The requirement allows 11 for a beat without such a
conflict. A bank conflict delays the beat by up to six cycles, as a stall or
as bubbles that the expander sends while the bank is being written. You can
see this at
the flush port: a BLEND of one group accepted at edge A into an idle block,
followed at once by a FLUSH of the same target, gives the first flush transfer
at edge A + 12 when ``fl_tready`` is high (see Tile commands).

Tile memory
-----------

The tile lives in eight banks of 256 words of 64 bits. Pixel (x, y) of target t
lies in bank (t + y) mod 8 at address {t[2:0], y[3], x[4:1]}, in bits
32 x[0] + 31 to 32 x[0] of the word. You see this mapping only in the order of
load and flush beats and in the number of cycles that a group takes. After a
core reset the tile memory is undefined until it is loaded, cleared or written.

Blend arithmetic
----------------

For each channel c of a selected pixel, with source s (the beat's colour) and
destination d (the stored colour), all 8-bit unsigned:

- ``mul(a, b)`` is the product a x b divided by 255 with rounding to nearest,
  computed as (p + 128 + ((p + 128) >> 8)) >> 8 with p = a x b. This is exact for
  all 8-bit a and b.
- The source term is ``mul(s_c, sf_c)`` and the destination term ``mul(d_c, df_c)``.
- ADD gives min(255, S + D), SUBTRACT max(0, S - D), REVERSE_SUBTRACT
  max(0, D - S). MIN gives min(s_c, d_c) and MAX max(s_c, d_c), without factors.
- R, G and B use the colour factors and colour operation, A the alpha factors
  and alpha operation.
- If blending is disabled for the target, the result is s_c.
- A channel whose write-mask bit is 0 keeps d_c.

Factor codes (4 bits). For the A channel, a ``*_COLOR`` factor takes the alpha
component of the same colour.

.. list-table::
   :header-rows: 1

   * - Code
     - Factor
     - Value for channel c
   * - 0
     - ZERO
     - 0
   * - 1
     - ONE
     - 255
   * - 2
     - SRC_COLOR
     - s_c
   * - 3
     - ONE_MINUS_SRC_COLOR
     - 255 - s_c
   * - 4
     - DST_COLOR
     - d_c
   * - 5
     - ONE_MINUS_DST_COLOR
     - 255 - d_c
   * - 6
     - SRC_ALPHA
     - s_a
   * - 7
     - ONE_MINUS_SRC_ALPHA
     - 255 - s_a
   * - 8
     - DST_ALPHA
     - d_a
   * - 9
     - ONE_MINUS_DST_ALPHA
     - 255 - d_a
   * - 10
     - CONSTANT_COLOR
     - k_c
   * - 11
     - ONE_MINUS_CONSTANT_COLOR
     - 255 - k_c
   * - 12
     - CONSTANT_ALPHA
     - k_a
   * - 13
     - ONE_MINUS_CONSTANT_ALPHA
     - 255 - k_a
   * - 14
     - SRC_ALPHA_SATURATE
     - min(s_a, 255 - d_a) for R, G and B, 255 for A
   * - 15
     - reserved
     - 0, as ZERO

Every level decodes code 14 in all four factor fields. The views of release
1.3 and earlier, which release 1.4 kept for the block, the compact outline
and the 1.2 GHz grade, read code 14 as ZERO, so software must match the
views that it runs on.

Operation codes (3 bits): 0 ADD, 1 SUBTRACT, 2 REVERSE_SUBTRACT, 3 MIN, 4 MAX.
Codes 5 to 7 act as ADD. k is the constant colour of the beat's state set.

Tile commands
-------------

LOAD, CLEAR and FLUSH act on the targets in ``target_mask``, in ascending
target order. A command starts only after every beat accepted before it has
finished, and no beat accepted after it starts before it has finished. A
command with an empty mask finishes at once and changes nothing.

A load or flush beat carries one 2x2 quad of one target: quad row 0
(y = 2 ``quad_y``) in bits 63:0 and row 1 in bits 127:64. Within a row, the pixel
with even x is in the low 32 bits. Beats follow quad raster order (``quad_x``
0 to 15, then ``quad_y`` 0 to 7), 128 beats per target, and ``tlast`` marks the
last beat of each target.

Both streams take beats at any rate. As AXI4-Stream allows, the source of the
load stream can pause between beats (``ld_tvalid`` low) and the sink of the
flush stream can hold off (``fl_tready`` low) for any number of cycles. The
beat count, the tile that a LOAD writes and the beats that a FLUSH sends do
not depend on these gaps.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Command
     - Behaviour
   * - LOAD
     - Takes 128 beats per selected target from the load stream and writes them.
       ``ld_tready`` is high only while a LOAD is running. A beat whose
       ``ld_tlast`` differs from the count (high on a beat other than the
       128th, or low on the 128th) sets the ``LOAD_LAST_ERROR`` status bit
       (see Registers, Levels for when it clears). The count wins: the beat
       is written where the count puts it.
   * - CLEAR
     - Writes each selected target's clear colour to all 512 of its pixels, in
       32 cycles per target.
   * - FLUSH
     - Sends 128 beats per selected target on the flush stream, one per cycle
       while ``fl_tready`` is high. ``fl_tlast`` is high on the last beat of
       each target. A four-beat buffer stands behind the port, and the data
       and ``fl_tlast`` of an offered beat hold until it is taken. For the
       beats behind it, a FLUSH has finished when its last read is done. Up
       to four of its beats can then still wait at the port, and ``IDLE``
       stays 0 until the last one is taken.

A FLUSH that waits behind blends starts as soon as their last write is done.
If that write is sampled at edge W, the first flush read is sampled at edge
W + 1 and ``fl_tvalid`` is high from edge W + 2, so the first flush transfer
can happen at edge W + 3. A BLEND accepted at edge A into an idle block is
written at edge A + 9, and a FLUSH right behind it gives its first transfer at
edge A + 12 exactly when ``fl_tready`` is high. A LOAD behind blends raises
``ld_tready`` no earlier than edge W + 1. A FLUSH accepted at edge A into an
idle block gives its first transfer at edge A + 5 when ``fl_tready`` is high,
and a LOAD accepted at edge A into an idle block can take its first beat at
edge A + 4.

Ordering
--------

Wherever two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two BLENDs on one pixel of one target
     - Applied in acceptance order. The later one reads the earlier one's
       result. The block stalls as needed.
   * - Two BLENDs on the two pixels of one word
     - Each pixel gets its own result. Neither write undoes the other.
   * - BLENDs on one bank
     - No visible effect apart from cycles.
   * - A command against BLENDs
     - Strict acceptance order: a command sees every earlier BLEND's result,
       and a later BLEND sees the command's result.
   * - Two commands
     - Acceptance order.
   * - A commit against beats
     - See Configuration commits. Beats accepted before the core takes the
       commit use the old values, beats accepted after it the new ones.
       Within the synchronizer's two to three ``core_clk`` cycles after the
       APB write, the order of the commit and a beat offered at the port is
       free.
   * - APB writes to a group whose commit is pending
     - Completes with ``apb_pslverr`` and changes nothing.
   * - A core reset against traffic
     - See Resets.
   * - An APB reset against a pending commit
     - See Resets.

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. An access to an
address outside this table, an unaligned address, or a write to a read-only
register completes with ``apb_pslverr`` high, changes nothing, and reads zero.
Bits not named read zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 3:0 ``LANES``, 7:4 ``REVISION`` (see Levels)
   * - 0x004
     - ``STATUS``
     - RO
     - 0 ``IDLE``, 1 ``SET0_PENDING``, 2 ``SET1_PENDING``,
       3 ``CLEAR_PENDING``, 4 ``SNAPSHOT_PENDING``, 8 ``LOAD_LAST_ERROR``
   * - 0x008
     - ``COMMIT``
     - WO, reads 0
     - 0 commit set 0, 1 commit set 1, 2 commit clear colours,
       3 snapshot counters
   * - 0x100 + 4t
     - ``SET0_TARGET[t]``
     - RW
     - Blend state of target t in set 0 (layout below)
   * - 0x120
     - ``SET0_CONSTANT``
     - RW
     - Constant colour of set 0, RGBA8
   * - 0x140 + 4t
     - ``SET1_TARGET[t]``
     - RW
     - Blend state of target t in set 1
   * - 0x160
     - ``SET1_CONSTANT``
     - RW
     - Constant colour of set 1
   * - 0x200 + 4t
     - ``CLEAR_COLOR[t]``
     - RW
     - Clear colour of target t, RGBA8
   * - 0x300
     - ``FRAGMENTS``
     - RO
     - Snapshot: BLEND beats accepted
   * - 0x304
     - ``OPERATIONS``
     - RO
     - Snapshot: pixel-target operations issued
   * - 0x308
     - ``STALL_CYCLES``
     - RO
     - Snapshot: cycles in which the scheduler stalled issue. Bubbles that
       the expander sends for a bank being written are not counted. The
       issue slots lost in all are ``LANES`` x ``BUSY_CYCLES`` minus
       ``OPERATIONS``.
   * - 0x30C
     - ``BUSY_CYCLES``
     - RO
     - Snapshot: cycles in which a BLEND was in the skid buffer or the
       pipeline. A BLEND with no operation counts its cycles in the skid
       buffer and one cycle more.

Blend state layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - blend enable
   * - 4:1
     - colour source factor
   * - 8:5
     - colour destination factor
   * - 12:9
     - alpha source factor
   * - 16:13
     - alpha destination factor
   * - 19:17
     - colour operation
   * - 22:20
     - alpha operation
   * - 26:23
     - write mask: R, G, B, A in bits 23 to 26

The RW registers are shadow registers in the ``apb_clk`` domain. Reads return
what was last written, not the state in use. They have no reset, so write
every register of a group before its first commit.

The counters count in ``core_clk``, wrap at 32 bits and clear on a core reset.
The snapshot registers keep their values through both resets. They read zero
while ``SNAPSHOT_PENDING`` is set, so that a read never sees them change. A
snapshot request that a core reset interrupts is served again after the
reset, and then copies the cleared counters.

``IDLE`` is high when no beat is in the skid buffer, the pipeline or a command.
``IDLE`` and ``LOAD_LAST_ERROR`` pass through two-flop synchronizers, so they
lag the core by two to three ``apb_clk`` cycles, counted to the edge that
starts the access phase of the ``STATUS`` read, one cycle before the read
completes. On the levels of release 1.7 and on the ECO level of release 1.6,
``LOAD_LAST_ERROR`` clears when the block leaves idle as well as on a core
reset. On the levels of release 1.5 it is sticky and clears only on a core
reset (see Levels).

Levels
~~~~~~

Release 1.7 is revision C. Its block, compact outline and 1.2 GHz grade share
one function, in which ``LOAD_LAST_ERROR`` clears when the block leaves idle
and ``REVISION`` reads 2. Software can also meet two earlier functions. The
block, compact outline and grade of release 1.5, which release 1.6 ships
unchanged, read ``REVISION`` 0 and keep the error bit until a core reset. The
ECO level of release 1.6, a metal-only ECO of the block of release 1.5, reads
``REVISION`` 1 and clears the bit as revision C does. The ports, the register
map, the commands, their timing and ``LANES`` are the same on every level.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - 
     - Block
     - Compact outline
     - 1.2 GHz grade
     - ECO level
     - Block
     - Compact outline
     - 1.2 GHz grade
   * - Sign-off name
     - ``rop_blender``
     - ``rop_blender_compact``
     - ``rop_blender_fast``
     - ``rop_blender_eco2``
     - ``rop_blender``
     - ``rop_blender_compact``
     - ``rop_blender_fast``
   * - Release
     - 1.5
     - 1.5
     - 1.5
     - 1.6
     - 1.7
     - 1.7
     - 1.7
   * - ``REVISION`` (ID bits 7:4)
     - 0
     - 0
     - 0
     - 1
     - 2
     - 2
     - 2
   * - ID at ``LANES`` = 4
     - 0x00000004
     - 0x00000004
     - 0x00000004
     - 0x00000014
     - 0x00000024
     - 0x00000024
     - 0x00000024
   * - ``LOAD_LAST_ERROR`` clears on
     - a core reset
     - a core reset
     - a core reset
     - a core reset, and the block leaving idle
     - a core reset, and the block leaving idle
     - a core reset, and the block leaving idle
     - a core reset, and the block leaving idle
   * - A read with ``IDLE`` = 1 covers
     - every LOAD since the last core reset
     - every LOAD since the last core reset
     - every LOAD since the last core reset
     - every LOAD since the block last left idle
     - every LOAD since the block last left idle
     - every LOAD since the block last left idle
     - every LOAD since the block last left idle

Where ``REVISION`` is at least 1, the core's copy of ``LOAD_LAST_ERROR`` takes
the first of these rules that applies at each ``core_clk`` edge:

1. A core reset clears it.
2. A LOAD beat whose ``ld_tlast`` disagrees with the count sets it.
3. A beat accepted at edge A into an idle block clears it at edge A + 1.
   The block is idle in the cycle before A when no beat is in the skid
   buffer, the pipeline or a command.
4. Otherwise it keeps its value.

Any beat counts for rule 3: a BLEND, LOAD, CLEAR or FLUSH, a command with an
empty mask, and a BLEND with nothing to update. A beat accepted while the
block is busy leaves the bit alone. Rules 2 and 3 never apply at one edge,
because a LOAD beat is checked only while its command runs. An APB reset
leaves the bit as it is.

Where ``REVISION`` is at least 1, submit a batch of beats, wait until a
``STATUS`` read returns ``IDLE`` = 1, and take ``LOAD_LAST_ERROR`` from that
same read. It then covers every LOAD of the batch however closely they follow
each other, because the core sets the bit at least one edge before its idle
bit rises. Start the first read at least three ``apb_clk`` cycles after the
batch's first beat is accepted, because until then ``IDLE`` can still show
the block idle from before the batch. A batch ends wherever the block becomes
idle, and one idle cycle is enough, so a beat accepted after such a gap starts
a new batch and clears the errors of the one before. A ``COMMIT`` of set 0,
set 1 or the clear colours also ends a batch, because the block empties
before the copy. Take the batch's ``STATUS`` read before you write such a
``COMMIT``. A driver that needs this per-batch rule reads ``REVISION`` first
and relies on the rule only where it reads at least 1.

The block cannot tell a gap that you meant from one that the stream left, so
hold the next batch back until that read has returned. Beats that you send
without the wait can fall into several batches wherever the block idles for
a cycle, and the bit then reports only the last of them.

The two-flop synchronizers that carry ``IDLE`` and ``LOAD_LAST_ERROR`` have
no reset, so an APB reset leaves both bits as the core gives them, and the
first ``STATUS`` read after an APB reset returns them with their usual lag.

APB timing
~~~~~~~~~~

Every access completes without wait states: ``apb_pready`` is high in the
access phase, and ``apb_prdata`` and ``apb_pslverr`` are valid with it. A write
takes effect at the edge that ends the access phase. An access that the
master holds while the APB reset acts waits with ``apb_pready`` low and
completes at R5.

Configuration commits
---------------------

The core uses an active copy of each group: blend-state set 0, set 1, and the
clear colours. A write of 1 to a ``COMMIT`` bit starts a four-phase request and
acknowledge handshake for that group and sets its pending bit. A ``COMMIT``
write that names a group whose commit is pending completes with
``apb_pslverr`` and starts nothing. Writing 0 to a bit does nothing.

1. The request passes a two-flop synchronizer into the core. In the cycle
   after the core sees it, ``frag_ready`` falls. Every beat accepted up to
   then keeps the old values.
2. ``frag_ready`` stays low until every beat accepted before has finished.
   The core then copies the group's shadow registers into the active copy in
   one cycle and raises the acknowledge.
3. The APB side sees the acknowledge, drops the request; the core drops the
   acknowledge; the APB side sees it low and clears the pending bit.

``frag_ready`` returns high in the cycle after the copy. The groups named in
one ``COMMIT`` write are copied with no beat accepted between their copies.
A snapshot request copies the four counters into the snapshot registers in
the cycle in which the core sees it, and does not stop the fragment port.

Use the groups as follows. Commit set k once the last beat of the draw that
used the old set k has been accepted. Start the next draw on set k only once
``SETk_PENDING`` has cleared. After a reset of either domain, commit every
group again.

Resets
------

Each reset acts on its own domain. Both pass through a two-flop synchronizer,
for assertion and release alike, so a reset takes effect at a clock edge of
its own domain. With ``test_mode`` high the synchronizers are bypassed.

A reset must stay low for at least three edges of its own clock. At power-up
assert both resets, and keep ``core_rst_n`` low until ``apb_rst_n`` has been
low for at least five ``apb_clk`` edges. The core follows the commit requests
of the APB side, which are undefined until the APB reset has acted, so a core
that left reset first could see a request that software never made. Take the
edges of ``core_clk`` after ``core_rst_n`` falls as E1, E2, E3 and so on. The
synchronized reset is high after E2. ``frag_ready``, ``ld_tready`` and
``fl_tvalid`` are low after E2, so no transfer happens at E3 or later, and the
logic behind them is reset at E4 and at every later edge while the reset
lasts. A beat transferred at E1 or E2 is discarded by the reset. After ``core_rst_n`` rises, take the edges as R1,
R2 and so on. The logic runs normally from R4, and the ports can be high
after R4, so the first transfer can happen at R5. A transfer is therefore
never accepted or offered while the logic behind the port is in reset. The
APB side behaves the same way in ``apb_clk`` edges, with ``apb_pready`` as its
handshake output.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Empties the skid buffers, the pipeline and any command. A LOAD or
       FLUSH that the reset ends takes or sends none of its remaining beats,
       so the load source and the flush sink must drop the rest of that
       stream. The active blend state returns to its default (blend
       disabled, factors ONE and ZERO, operation ADD, write mask 0xF,
       constant 0), the clear colours to 0, the counters and
       ``LOAD_LAST_ERROR`` to 0. The tile memory becomes undefined. The
       snapshot registers keep their values. A commit that the core had not
       yet copied completes after the reset ends and copies the shadow
       whole. A commit already copied is lost with the active state, unless
       its request is still high, in which case the core copies the shadow
       again after the reset. Every group must therefore be committed again
       after a core reset.
   * - ``apb_rst_n``
     - Clears the request and pending flops of every group and
       ``apb_pready``. The shadow registers keep their values, and the core
       keeps its active state and keeps blending. A commit that the core is
       waiting to copy is cancelled when the core sees the request fall before
       the copy, and ``frag_ready`` returns high. A commit is therefore
       applied whole or not at all. Software cannot see which, so every group
       must be committed again after an APB reset. The handshake returns to
       idle from a reset of either side.

A reset of one domain never changes a register of the other, and the data
registers of both crossings (shadow and snapshot registers) are never written
during a reset.
