Ordering models
===============

Two Murphi models check the ordering rules of the tile blender before the
bank scheduler's RTL is written. The pipeline model steps the blend pipeline
cycle by cycle as the specification states it (Tile blender specification,
Blend pipeline, Issue order, Stall, Write history, Commands). The commit
model follows the four-phase commit handshake of one group between the APB
side and the core side (Tile blender specification, Configuration and clock
crossing, and Tile blender interface, Configuration commits and Resets).
Both run at the smallest size at which requests collide.

Running the models
------------------

You need the Debian package ``rumur``. Run ``make model`` at the top of the
repository, or the script itself::

   model/murphi/run_models.sh            # both models and their faults
   model/murphi/run_models.sh pipeline   # pipeline model only
   model/murphi/run_models.sh commit     # commit model only

The script translates each model with four threads, compiles the verifier
with ``gcc -O2 -mcx16``, and runs it with a limit of 300 s. It writes the
summaries to ``build/model/pipeline.txt`` and ``build/model/commit.txt``, the
full logs and counterexample traces to ``build/model/faults/``, and creates
``build/model/pipeline.done`` when the pipeline model has passed. It exits
non-zero when a model fails, when a seeded fault is not caught, when a run
passes the limit, or when ``rumur`` or ``gcc`` is missing. The runs are not
part of CI.

Every model has a ``FAULT`` constant that selects a seeded fault (0 is the
design as specified) and a ``CHECKS`` constant that selects how many checks
are active. The script builds each variant from a copy with these constants
changed and expects it to fail with a named message.

Pipeline model
--------------

The model holds the stages X1, X2, I, R, B1, B2, B3 and W, the registered
stall, two single-port banks and the five-entry write history. One rule is
one ``core_clk`` cycle. In each cycle a nondeterministic source offers X1 a
BLEND group, a CLEAR, a FLUSH or nothing. A group holds one or two words in
different banks and writes pixel 0, pixel 1 or both of each word. A pixel's
value is its version, the number of operations applied to it, so a blend
writes the version it read plus one. A CLEAR writes a new version of every
pixel and a FLUSH reads them all.

The model follows the specification step by step:

- The read of the group in X2 is sampled at the end of the cycle in which
  the stall register is low, and R gets the data one cycle later.
- W writes whole words. A pixel that the group does not write is taken from
  the newest history entry with the same word, or from the read data.
- The stall register is computed for the group that X2 holds in the next
  cycle, against the write that W presents then (bank conflict) and against
  the groups in I to B3 then (same pixel). A held group is not in that set.
- A stalled cycle holds X1 and X2 and sends a bubble into I.
- A command waits at X1 until X2 to W are empty, and nothing enters behind
  it until it has run.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Banks
     - 2 (word w in bank w)
   * - Words
     - 2, of two pixels each
   * - Items from the source
     - 3 per run (groups or commands, in any order and with any gaps)
   * - Group contents
     - 1 or 2 words, each with pixel 0, pixel 1 or both (15 kinds)

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Check
   * - Own pixel is newest
     - When R takes the read data, every pixel that the group writes holds
       the version left by the previous operation on it.
   * - Merged pixel is newest
     - The pixel that W merges equals the stored pixel at the time of the
       write, so no write undoes another.
   * - Order
     - Every write of a pixel raises the stored version by exactly one and
       gives the version assigned when the group was accepted.
   * - Stored versions
     - Whenever the pipeline is empty, every pixel's version equals the
       number of operations accepted on it.
   * - Commands
     - A FLUSH sees every earlier blend, and a CLEAR runs only after them.
   * - Single port
     - No bank is read and written in one cycle (an error).
   * - Stall bound
     - A group stalls for at most six consecutive cycles.
   * - Liveness
     - From every state, a state can be reached in which every item has
       been written and the pipeline is empty.

Commit model
------------

The model holds the APB side of one group (state idle, request or release,
with the pending bit set outside idle, and the shadow), the core side (idle,
waiting for the pipeline to drain, or acknowledged), the two two-flop
synchronizers as chains of two flops that move at independent steps, the
active copy, the ``frag_ready`` register and up to two beats in flight.
The shadow and the active copy are each two halves that carry a generation,
and software writes half 0 and then half 1 of a new generation. Software
commits only a fully written group, as the interface asks.

A beat takes the generation of the active copy when it is accepted and must
find the same generation when it retires. An APB reset clears the request,
the pending bit and the acknowledge synchronizer. A core reset clears the
acknowledge, the waiting state, the request synchronizer and the beats, and
returns the active copy to the default. Either reset can assert at any step
and lasts for any number of steps.

The APB side treats an acknowledge that it sees while idle as an error. The
core follows the request as the interface states: it waits, cancels when the
synchronized request falls before the copy, copies once no beat is in
flight, and drops the acknowledge once the request is low.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Check
   * - Whole commit
     - The two halves of the active copy always carry the same generation.
   * - Old copy for old beats
     - A beat accepted before the copy retires with the old copy.
   * - Stable shadow
     - The shadow never changes while the core can still copy it (waiting,
       or the request high anywhere on its way to the core).
   * - Pending
     - The pending bit clears without a reset only after a copy for that
       request.
   * - Unexpected message
     - The APB side never sees an acknowledge while idle.
   * - Liveness
     - From every state, both sides can return to idle with the
       acknowledge low.

Results
-------

The runs used four threads. Times are the verifier's own, in whole seconds.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Pipeline
     - 515,685
     - 711,695
     - 40 s
     - No error
   * - Commit
     - 1,044
     - 7,128
     - below 1 s
     - No error

Every seeded fault is caught:

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - Fault
     - Change
     - Checks
     - Failure
   * - P1
     - W takes the other pixel from the read data only
     - 2, 0
     - Merged pixel is newest; stored versions
   * - P2
     - Same-pixel hazard ignores B3
     - 2, 1
     - Own pixel is newest; order
   * - P3
     - Held group compared with itself
     - 2, 0
     - Stall bound; liveness
   * - P4
     - No bank-conflict stall
     - 2
     - Single port
   * - P5
     - History four cycles deep
     - 2
     - Merged pixel is newest
   * - P6
     - Command waits for X2 to B3 only
     - 2
     - Commands
   * - C1
     - Core copies without waiting for the beats
     - 2
     - Old copy for old beats
   * - C2
     - Shadow writable while pending
     - 2
     - Stable shadow
   * - C3
     - Core reset keeps the acknowledge
     - 2, 0 without APB reset
     - Unexpected message; liveness
   * - C4
     - Core acknowledges on the request, before the copy
     - 2
     - Pending
   * - C5
     - Shadow reset by the APB reset
     - 2
     - Whole commit

The checks of lower depth show that a fault which gets past the earlier
checks is still caught later (P1 and P2). The commit model's liveness can
only fail with the APB reset switched off, because an APB reset brings the
handshake back from every other fault.

What the models leave out
-------------------------

- Two words never share a bank, so a bank conflict always involves the same
  word. A variant with three words (two in one bank) and three items had
  reached 2.5 million states after 96 s on two threads, still growing, and
  was cut down. With four items on three words the run had reached 86
  million states after 30 minutes.
- ``LANES``, beats, words split over two groups, the skid buffer and the
  expander. The source places groups straight into X1, in any composition,
  so the expander's choice of operations (it skips the banks that W will
  write when the group issues) is one of the sequences that the model
  covers.
- Commands take one cycle. LOAD and the stream back-pressure of FLUSH are
  not modelled.
- Blend arithmetic, the X read data of a disabled bank, and resets of the
  pipeline.
- In the commit model, one group only (the snapshot handshake is not
  modelled), two halves instead of nine registers, and at most two beats.
- The commit model lets the core settle between two APB steps (see below).
  With both clocks free it fails.

Decisions
---------

The specification did not state the following, and the models depend on
them.

- The read of a group is sampled at the same edge as the write of the group
  in W in that cycle, which is in another bank. The write history therefore
  has to cover exactly the writes of the five cycles after the read edge.
  Four entries are too few (P5).
- The same-pixel hazard covers I to B3, and the same word in W is caught by
  the bank conflict alone. Both are needed (P2, P4).
- The stall register compares the next X2 group with the current X2 group
  only when that group issues in the current cycle (P3).
- A stalled cycle also holds an empty X1, so no item enters while X2 is held.
- Command writes need not enter the write history. A BLEND behind a command
  reads after the command's writes, and its own write comes at least seven
  cycles after the last write of an earlier BLEND, outside the history.
- The worst stall is exactly six cycles: a group that writes a pixel of the
  group just ahead of it stalls five cycles on the hazard and one on the bank
  conflict. With a bound of five the model fails.
- The core does not copy in the cycle in which it first sees the request.
  It enters the waiting state, ``frag_ready`` falls, and the copy comes at
  the earliest one cycle later, once no beat is in flight.
- The commit is safe only if the core follows a change of the request
  before the APB side can act on it again. The core needs about four
  ``core_clk`` cycles (3.8 ns), less than one ``apb_clk`` period (10 ns),
  and an APB reset keeps the APB side from any access for at least six
  ``apb_clk`` edges. With free clocks the model finds a shadow write while
  the core still sees the old request (bench case 10).
- After a core reset the outcome of a commit depends on the APB side. If
  the request is still high, the core copies the shadow again after the
  reset, even when it had already copied before it. Only a commit whose
  request the APB side had already dropped is lost. This was shown with a
  one-off witness assertion on the commit model, which the script does not
  keep.
- Each synchronizer resets with the domain that it feeds, so an APB reset
  clears the acknowledge synchronizer and a core reset the request
  synchronizer.
- The acknowledge flop must be reset by the core reset (C3), and the shadow
  registers must have no reset (C5).

Bench cases
-----------

Each counterexample, on the specified rules and on the seeded faults, is a
case that the testbench should cover.

.. list-table::
   :header-rows: 1
   :widths: 6 12 50 32

   * - Case
     - Source
     - Stimulus
     - Expected
   * - 1
     - Stall bound
     - Two BLENDs back to back, the second on a pixel that the first writes
     - The second stalls exactly six cycles and reads the first one's result
   * - 2
     - P1
     - Two or three back-to-back 1x1 BLENDs on the two pixels of one word
     - Both pixels keep their own results
   * - 3
     - P5, P2
     - Two BLENDs on one word, other pixel and same pixel, with 0 to 6 idle
       cycles between them
     - Memory matches the reference model for every gap
   * - 4
     - P4
     - Back-to-back groups whose words share a bank
     - No read and write of one bank in one cycle (bench assertion)
   * - 5
     - P3
     - Any stalling pair, then a steady stream
     - The held group issues and ``frag_ready`` returns high
   * - 6
     - P6
     - A CLEAR or FLUSH directly behind a BLEND on the same target
     - The command sees the BLEND's result
   * - 7
     - C1
     - A commit while two beats of the old set are in the skid buffer
     - Both beats use the old set
   * - 8
     - C2
     - An APB write to a group while its commit is pending
     - ``apb_pslverr`` and no change
   * - 9
     - C3, C4
     - A core reset just after the acknowledge rises
     - The pending bit clears, no further acknowledge, and the next commit
       completes
   * - 10
     - Free clocks
     - ``apb_rst_n`` while a commit waits for beats, then a shadow write in
       the first APB access after the reset
     - The active copy is the old or the new set whole, and ``frag_ready``
       returns high
   * - 11
     - C5
     - ``apb_rst_n`` while a commit waits for beats to drain
     - The active copy is the old or the new set whole
   * - 12
     - Witness run
     - A core reset after the copy while the request is still high
     - The core copies the shadow again after the reset, and the pending bit
       clears
