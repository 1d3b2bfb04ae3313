Timing ECO on the routed database
=================================

The flow repaired timing once, behind the clock tree, on estimated wires.
The routed block of run ``run-f`` then reached the sign-off with +4.1 ps of
hold at FF, below the flow's own 10 ps margin, and nothing could mend the
last endpoints without going back to the tree. The ECO stage added here
works on the routed database instead. This record covers the stage and the
layouts that shaped it (``run-g`` to ``run-l`` in ``runs.csv``).

The stage
---------

Detailed routing now writes ``5_2_routed.odb``, which the stage reads and
never changes, so a change to ``flow/scripts/eco.tcl`` or to the constraints
restarts the flow from the routed database (``make eco``). The stage runs the
script three times, each in a session that holds one mode and one corner:

.. list-table::
   :header-rows: 1

   * - Step
     - Mode and corner
     - Repair
   * - ``func_slow``
     - func, SS
     - slew, capacitance and fanout by ``repair_design``, then setup by
       ``repair_timing``, each only where the extraction shows a miss
   * - ``func_fast``
     - func, FF
     - hold below ``HOLD_SLACK_MARGIN`` (10 ps)
   * - ``shift_fast``
     - shift, FF
     - hold below the same margin

Each step extracts the routed wires, times them, and repairs. A hold
endpoint gets a buffer in front of its pin (an output port one behind its
driver), round by round until it meets the margin. The new and resized cells
are legalized with every other cell locked, the wires of every net whose pins
changed or moved are taken off, and global and detailed routing run
incrementally on those nets. The step then extracts again, writes
``reports/.../5_eco_<step>.rpt`` with the figures before and after and the
cells added and resized, and stops on any violation left by the router.
Filler cells follow the last step.

Findings
--------

The first version (``run-h``) timed both corners in one session and let the
whole-design hold repair run. For 31 endpoints below the margin it added
1,282 buffers, because that repair also pads endpoints that meet the margin
narrowly. Padding only the endpoints below the margin took 32 buffers
instead, and the sign-off read +7.0 ps.

The sign-off still read less hold than the stage, because the functional
constraints count the port budgets from the mean clock arrival, and the
helper that picks the reference register chooses one that suits every corner
loaded. With both corners in one session the stage saw +6.7 ps where a
session with the fast corner alone sees +3.7 ps, as the sign-off does. The
stage therefore loads one corner per step, and a margin 3 ps above the tree's
(tried in ``run-j``) was dropped.

Results
-------

The layout of ``run-k`` is the one that the whole sign-off of ``run-l``
read. Its ``func_slow`` step found nothing to repair (setup +27.2 ps, no
limit broken), and ``shift_fast`` padded the last two endpoints. The report
of ``func_fast``::

   # step func_fast, corners fast, repair of hold
   # figure before after
   setup_wns 247.90472412109378 247.90472412109378
   hold_wns 3.7039184570312504 9.957183837890625
   hold_below_margin 131 2
   cells_added 131
   cells_resized 0

.. list-table:: Sign-off of each layout
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Run
     - ECO stage
     - ECO buffers
     - Setup SS (ps)
     - Hold FF (ps)
   * - run-g
     - none, chains reordered
     - 0
     - +31.8
     - +5.9
   * - run-h
     - both corners in one session, func only
     - 32
     - +31.8
     - +7.0
   * - run-j
     - both corners, func and shift, margin 13 ps
     - 268
     - +31.8
     - +6.4
   * - run-k
     - one corner per step, margin 10 ps
     - 133
     - +31.8
     - +8.7

With one corner per step, a 13 ps margin took 701 buffers in a run of the
stage alone, which was not signed off, and it was dropped. Runs g to k were checked with ``signoff run
--only slack,electrical``. The whole sign-off of the run-k layout is
``run-l``, which ended ``SIGNOFF PASS`` with the same slacks.

Open points
-----------

- The sign-off extracts its own parasitics. It reads the worst hold path of
  run-l (``lanes[3].blend.b3_result[26]`` to
  ``lanes[2].blend.b2_source_term[0]``) at +8.7 ps, where the stage left
  every endpoint at 10 ps or more, so the final hold is below the flow's
  margin though above zero.
- The stage found no setup, slew, capacitance or fanout miss on this layout,
  so its ``repair_design`` and setup repair have not run on a routed
  database here.
