Revision C bench
================

Revision C folds metal-only ECO 2 into the base RTL, with ``REVISION`` 2 in
the ID register. Its testbench is release 1.6's bench (commit ``e4ccad4``)
with the ECO 2 level's bench patch applied, except for the ``REVISION``
value and the cases added for this release. This record checks that
difference, checks each new case against the specification and the
interface, and answers the mutant survivors that release 1.6 left open. The
RTL is the committed head, which was not changed.

Difference from release 1.6
---------------------------

The reference was made by checking out ``tb/`` of ``e4ccad4`` into a scratch
folder outside the repository and applying ``eco/eco2/bench.patch`` of the
same commit, which applied cleanly. The patched RTL of that commit equals
the head RTL apart from ``REVISION`` and its comment.

Against that reference the bench changes these lines:

- ``REVISION`` is 2 instead of 1 (``rop_blender_tb.sv`` line 28), with the
  comments on it at the start-up ID check (line 806), the ID read of the
  ``registers`` run (``rop_blender_tests.svh`` line 98) and the load error
  model (``rop_blender_model.svh`` line 147)
- the APB reset window check holds ``apb_pready`` and ``apb_pslverr`` low
  only while the pin is low when ``test_mode`` is high, because the
  synchronizers are then bypassed (``rop_blender_tb.sv`` lines 895 to 899)
- the ``hazards`` run gets the 300 us watchdog of the longer runs (line 911)
- the comment on the reset pulse with ``test_mode`` high in ``core_reset``
  states that the port is open after R1, which a new check requires

Every other difference is an added case. The bench keeps its 12 runs.

.. list-table:: Cases added for revision C
   :header-rows: 1
   :widths: 14 26 60

   * - Run
     - Case
     - What it checks
   * - ``hazards``
     - ``split_word_ages``
     - The two pixels of one word blended 1 to 5 cycles apart, in every bank
       and with either pixel first, so that W takes the first pixel from
       its own word and from history entries 1 to 4. Blending is off and the
       second round inverts the colours, so every bit is seen at 0 and 1.
   * - ``hazards``
     - ``long_stall_count``
     - 347 batches of 64 beats on one pixel, 131,166 planned stall cycles,
       so that ``STALL_CYCLES`` sets bit 17. The count is checked against
       the issue plan.
   * - ``banks``
     - ``column_sweeps``
     - The even pixel repeated behind 0 to 7 empty beats on every target,
       groups held in X1 for two to four cycles that meet a write to their
       bank on every bank and column, and a column beat behind writes to
       the row-0 banks of up to four of its targets on every mask (5,728
       cases)
   * - ``commands``
     - ``load_with_gaps``
     - A LOAD of two targets from a source that never pauses takes 256
       beats in 256 edges. A LOAD of four targets whose source starts 40
       cycles late and then pauses on 85% of the cycles, and a flush with
       ``fl_tready`` high on one cycle in four, leave the tile as loaded.
   * - ``commit``
     - ``commit_holds_port``
     - Each group committed behind a FLUSH that cannot drain. No beat
       offered from the sixth cycle after the COMMIT write is accepted
       before the FLUSH is released, and the pending bit stays set.
   * - ``core_reset``
     - R1 check in the bypassed reset
     - ``frag_ready`` is high after R1 of a core reset with ``test_mode``
       high
   * - ``core_reset``
     - ``core_reset_between_edges``
     - ``core_rst_n`` falling between edges leaves ``frag_ready`` high before
       E1 and after E1, and traffic runs after the release
   * - ``apb_reset``
     - ``apb_release_in_test_mode``
     - With ``test_mode`` high, an ID read started right after the release
       of an APB reset ends at R2 with no wait state
   * - ``apb_reset``
     - ``apb_reset_between_edges``
     - ``apb_rst_n`` falling in the access phase of an ID read leaves
       ``apb_pready``, ``apb_pslverr`` and the data as they were until E1,
       where the read completes. With ``test_mode`` high the same fall
       takes ``apb_pready`` low before E1.

Cases checked against the documents
-----------------------------------

Each new case was read against the specification and the interface, not
against the RTL. Three of them were changed and one case was added:

- The third part of ``column_sweeps`` required the port to take the third
  empty beat behind a column beat at exactly the edge at which the column's
  last group reads. The interface says that ``frag_ready`` comes from a
  register and that a two-entry skid buffer lets the port take one beat in
  every cycle, but it gives no edge at which a full buffer reopens. The
  first case now measures that offset (0 edges on the head RTL), and every
  later case must keep it. Each case is still timed against the issue plan,
  whose absolute timing the first two parts check at the flush port.
- ``load_with_gaps`` had no check that a mutant taking LOAD beats at half
  rate would fail. The interface says that both streams take beats at any
  rate and that the source may pause, so a source that never pauses must
  have a beat taken at every edge. The case now starts with such a LOAD.
- ``apb_reset_between_edges`` now also drops ``apb_rst_n`` in an access
  phase with ``test_mode`` high. The interface says that the gate of
  ``apb_pready`` then follows the reset port directly, and no check looked
  at ``apb_pready`` between the fall of the pin and E1 in that mode, so a
  bypass that missed the port of ``apb_reset_sync`` passed every run.
- ``long_stall_count`` is new, for a survivor of the draw at seed 9. Its
  first version waited only for the last beat to be accepted between
  batches, so the next batch stalled behind the last two beats of the one
  before and the count ran 2,076 cycles over the plan on the head RTL. Each
  batch now waits 16 more cycles.

The other cases expect only what the documents give: the pipeline table
and issue rules of the specification, the flush timing W + 3 of the
interface, the commit steps of Configuration commits, and the reset rules
of Resets (the second synchronizer flop holds the handshake outputs, and
``test_mode`` drives both outputs of ``reset_sync`` from the pin). No case
found the RTL at odds with the documents.

Bench, coverage and mutants
---------------------------

The sign-off steps were run by hand with four jobs into the folders of
``make bench`` and ``make function``:

.. code-block:: text

   signoff run signoff/rop_blender.toml --only lock,design,bench -j 4 --out build/signoff/bench
   signoff run signoff/rop_blender.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function
   signoff run signoff/rop_blender.toml --only mutants --seed N -j 4 --out build/signoff/mutants-sN   (N = 2 to 9)

Both ended ``SIGNOFF PARTIAL`` with every step run passing::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 164 s

All 12 runs print ``BENCH PASS``, in 7.0 s of processor time on a machine
shared with layout runs. ``long_stall_count`` takes the ``hazards`` run from
17 us to 164 us of simulated time, and ``banks`` is the other long run at
217 us. Coverage is 100% of 803 lines and 222 branches. The lane
use figure is unchanged at 91.06% and 3.642 pixel-targets per cycle.

.. list-table:: Mutant draws, caught of those judged
   :header-rows: 1
   :widths: 12 16 16 56

   * - Draw
     - All
     - Control
     - Survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - 2
     - 29 of 30
     - 20 of 20
     - ``apb_regs.sv:144``
   * - 3
     - 30 of 30
     - 20 of 20
     - none
   * - 4
     - 28 of 30
     - 20 of 20
     - ``read_xbar.sv:45``, ``bank_scheduler.sv:122``
   * - 5
     - 29 of 30
     - 20 of 20
     - ``config_sync.sv:117`` (bit 21 of the fragment counter)
   * - 6
     - 28 of 30
     - 19 of 20
     - ``bank_scheduler.sv:122``, ``apb_regs.sv:192``,
       ``bank_scheduler.sv:123``
   * - 7
     - 30 of 30
     - 20 of 20
     - none
   * - 8
     - 30 of 30
     - 20 of 20
     - none
   * - 9
     - 30 of 30
     - 20 of 20
     - none

The table gives the draws on the final bench. An earlier pass of seeds 2 to
9, on the bench before ``long_stall_count`` and the test-mode part of
``apb_reset_between_edges``, gave the same figures except at seed 9, where
bit 17 of the stall counter (``config_sync.sv:124``) survived and control
logic stood at 19 of 20. Every draw meets both bars. Revision C's logic was
drawn twice, both times in ``leave_idle`` in ``rop_blender``
(``idle_status`` stuck at 1 at seed 3, ``~pipe_idle`` stuck at 0 at seed 6),
and both were caught by the ``apb_reset`` run. The clear in ``tile_io``, the
``REVISION`` read and the load error bit of STATUS in ``apb_regs`` were not
drawn in the default draw or at seeds 2 to 9.

Survivors of release 1.6
------------------------

Release 1.6 did not record the exact form of the survivors that it left
open, only their lines. Each was therefore mutated by hand in a scratch copy
of the head RTL outside the repository, in one or more forms of the kind
that sign-off draws (one bit of one operator or register, inverted or
stuck, in one instance or loop pass). The bench was built on each copy with
sign-off's own compile and run options from its logged command line, with
only the RTL folder replaced, and run on all 12 runs. Most forms that
this bench fails were also run with the reference bench, to see whether it
already failed them. The lines are the same at head as in release 1.6's patched
copy, on which its draws ran.

.. list-table:: Hand mutants
   :header-rows: 1
   :widths: 22 30 14 34

   * - Line
     - Form
     - Reference bench
     - This bench
   * - ``config_sync.sv:58``
     - bit 1 of ``~copy`` inverted, so that ``frag_ready`` is held for a
       set-1 commit only in the copy cycle
     - passes
     - fails ``commit``: 2 beats accepted while the commit of group 1
       waited behind a FLUSH (``commit_holds_port``)
   * - ``config_sync.sv:58``
     - bit 1 of ``waiting & ~copy`` stuck at 0
     - fails
     - fails (``frag_ready`` did not fall within five cycles)
   * - ``reset_sync.sv:29``
     - ``test_off`` stuck at 1 in ``apb_reset_sync``
     - passes
     - fails ``apb_reset``: the first access after the release ended at R5,
       expected R2 (``apb_release_in_test_mode``)
   * - ``reset_sync.sv:29``
     - ``test_off`` stuck at 1 in ``core_reset_sync``
     - fails
     - fails (``frag_ready`` 0 after R1 and after R2)
   * - ``reset_sync.sv:31``
     - pin B1 of ``port_bypass`` stuck at 1 in ``core_reset_sync``
     - passes
     - fails ``core_reset``: ``frag_ready`` is 0 after R1 with ``test_mode``
       high
   * - ``reset_sync.sv:31``
     - pin B1 of ``port_bypass`` stuck at 1 in ``apb_reset_sync``
     - passes
     - fails ``apb_reset``: the access ended at R4 with two wait states
   * - ``tile_io.sv:160``
     - ``beats_to_take == 11'd1`` stuck at 1, so ``ld_tready`` drops after
       every beat
     - passes
     - fails ``commands``: 256 beats took 511 edges (``load_with_gaps``)
   * - ``bank_scheduler.sv:72``
     - bank 5's conflict term of ``next_stall`` stuck at 0
     - passes
     - fails ``banks``: flush data wrong in the groups held in X1
       (``column_sweeps``)
   * - ``bank_scheduler.sv:139``
     - pixel 0 of the hazard against X2's group stuck at 0, bank 5
     - passes
     - fails ``banks``: even pixel of target 1 behind 0 empty beats, first
       flush transfer at A+13, expected A+19 (``column_sweeps``)
   * - ``bank_scheduler.sv:139``
     - pixel 0 stuck at 0 for eight other pairs of bank and stage, in
       ``next_stall`` or ``held_stall``
     - fails, each
     - fails, each of the five run
   * - ``write_xbar.sv:167``
     - bit 40 of history age 3 in bank 5 stuck at 0
     - passes
     - fails ``hazards`` (``split_word_ages``)
   * - ``write_xbar.sv:251``
     - bit 33 of history entry 0 in bank 6, entry 3 in bank 0 and entry 2
       in bank 4 stuck at 0, one form each
     - passes
     - fails ``hazards`` (``split_word_ages``), all three
   * - ``write_xbar.sv:251``
     - bit 10 of history entry 1 in bank 2 stuck at 1
     - fails
     - fails
   * - ``expander.sv:467``
     - the term (level 3, position 15, count 5, part 1, 2 or 3) stuck at
       0 in ``rest_group``, one form each
     - passes
     - fails ``banks``: third empty beat behind a column at A+10, expected
       A+11 (``column_sweeps``), all three
   * - ``expander.sv:467``
     - the same term at part 4 in ``rest_group``
     - fails
     - fails
   * - ``expander.sv:467``
     - the same terms at parts 1 to 4 in ``head_group``
     - not run
     - passes, equivalent (below)
   * - ``expander.sv:246``
     - bit 5 of the index set in bank 3's select, which reads past bit 31
     - not run
     - passes, not distinguishable (below)
   * - ``expander.sv:246``
     - bit 0 of the index set in bank 3's select
     - not run
     - fails 11 of 12 runs
   * - ``tile_io.sv:207``
     - bit 8 of the 9-bit index set, which reads past bit 255
     - not run
     - passes, not distinguishable (below)
   * - ``tile_io.sv:207``
     - bit 4 of the index set
     - not run
     - fails ``commands``, ``commit``, ``core_reset``
   * - ``config_sync.sv:124``
     - bit 17 of ``stall_cycles`` stuck at 0 (seed 9's survivor in the earlier pass)
     - not run
     - fails ``hazards``: 94 stall cycles counted, expected 131,166
       (``long_stall_count``)

Four more faulty copies were made to see the remaining new checks fail.
They are not single-bit mutants.

.. list-table:: Other faulty copies
   :header-rows: 1
   :widths: 22 30 14 34

   * - Line
     - Change
     - Reference bench
     - This bench
   * - ``reset_sync.sv:31``
     - pin A1 of ``port_bypass`` stuck at 0 in ``apb_reset_sync``, so the
       pin no longer closes the APB port in test mode
     - passes
     - fails ``apb_reset``: ``apb_pready`` still 1 after the pin falls
       with ``test_mode`` high (``apb_reset_between_edges``)
   * - ``reset_sync.sv:35``
     - ``port_bypass`` of ``core_reset_sync`` takes ``first`` instead of
       ``second``
     - not run
     - fails ``core_reset``: ``frag_ready`` is 0 after E1
       (``core_reset_between_edges``)
   * - ``reset_sync.sv:35``
     - ``port_bypass`` of ``apb_reset_sync`` takes ``second`` or the pin
     - not run
     - fails ``apb_reset``: ``apb_pready`` 0 under a falling
       ``apb_rst_n`` before E1 (``apb_reset_between_edges``)
   * - ``tile_io.sv:161``
     - ``load_valid`` takes ``ld_tready`` instead of the transfer
     - not run
     - fails ``commands``, in an earlier case than ``load_with_gaps``

Every new case was seen to fail on at least one of these copies, except the
gapped LOAD of ``load_with_gaps`` and the shorter APB reset window under
``test_mode`` in the bench's monitor, which no copy made to fail. None of
the forms that the reference bench passes survives this bench, apart from
those below.

Survivors without a killing test
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Answer
   * - ``expander.sv:467`` in ``head_group`` at level 3, position 15,
       count 5, parts 1 to 4
     - Equivalent. Bit 4 of that sum only feeds ``head_group.last``. A head
       beat without blocked operations has the same number of words in
       both rows, or none in one row, so five words split only as 5 and 0,
       which parts 1 to 4 never decide. With a blocked operation,
       ``head_group.last`` is forced low whatever the sum says.
   * - ``expander.sv:246`` and ``tile_io.sv:207``, index bits above the
       vector
     - Not distinguishable by any bench in the sign-off's simulator. The
       mutant reads past the end of the vector, where the language leaves
       the value undefined, so the prover cannot show it equivalent. The
       simulator takes such an index modulo the power-of-two width (seen on
       a small test: index 256 into a 32-bit vector reads bits 1:0) and so
       reads the same bits as the design. Sign-off's mutated netlist writes
       the select as the same kind of part-select. This is not an
       equivalence under the language's rules, and it stays open.
   * - ``apb_regs.sv:144`` (seed 2), ``port_reset`` stuck at 0 in the reset
       of ``error_q``
     - Equivalent under the interface's reset rules. Only ``reset`` then
       clears ``error_q``, one edge after ``port_reset`` rises. The mutant
       changes ``error_q`` only at E3, ``reset`` clears it at E4 or R1, and
       ``apb_pslverr`` is masked by ``port_reset`` until after R2. A reset
       of one edge would show it, which the interface does not allow.
   * - ``read_xbar.sv:45`` (seed 4), ``issue`` stuck at 1
     - Equivalent, as argued in the run record Revision B closure. The I
       registers load while their lanes are invalid, and nothing reads
       them then.
   * - ``bank_scheduler.sv:122`` (seeds 4 and 6) and ``:123`` (seed 6)
     - Equivalent, as in Revision B closure. The extra bank reads change no
       stored word, and no read data is used unless a real read came the
       cycle before.
   * - ``apb_regs.sv:192`` (seed 6), ``pending[1]`` stuck at 0 in the
       request rule
     - Equivalent under the reset rules, as for line 188 in Revision B
       closure. The request rises with the COMMIT write itself. The pending
       term only matters when a COMMIT write meets an acknowledge that the
       core has not yet dropped after an APB reset, and the port stays
       closed for longer than the core takes to drop it.
   * - ``config_sync.sv:117`` (seed 5), bit 21 of the fragment counter
     - Not reached. It needs 2^21 BLEND beats, about 2 ms of simulated time
       or 16 s of the bench's 40 s budget, and the interface gives no way
       to preset the counters.
   * - ``config_sync.sv:124`` (seed 9 of the earlier pass), bit 17 of the
       stall counter
     - Killed by ``long_stall_count``, by hand (table above) and in the
       final draw at seed 9

Findings
--------

The RTL was not found at odds with the specification or the interface.
Two points are left open by the interface:

- A LOAD taking one beat in every cycle while its source sends one follows
  from "both streams take beats at any rate", but only FLUSH states its
  rate outright. The bench relies on it.
- The edge at which a full skid buffer reopens the port is not given. The
  bench no longer relies on it.

Mutants whose select index runs past the end of its vector cannot be
answered by a test in the simulator that sign-off runs, because it wraps
the index (Survivors without a killing test).

Not run
-------

Gate-level simulation, which repeats every run on the synthesized and
final netlists, was not run, and ``long_stall_count`` makes the ``hazards``
run about ten times longer there too. No draw beyond seed 9 was run. The
forms of release 1.6's survivors at lines 246, 207 and 467 are those chosen
here, since release 1.6 did not record the ones that it drew. The forms
that pass this bench were run on the final bench. The forms that fail it
were run on earlier states of the bench, which the final bench only
extends.
