Hold from the reset ports in shift mode
=======================================

The first whole sign-off (record First whole sign-off) failed hold in shift mode
on the two paths from the reset ports to the first stages of their
synchronizers. This record covers the fix and the three layouts that
followed it (``run-b`` to ``run-d`` in ``runs.csv``).

Cause
-----

The flow times the functional mode, whose constraints waive hold from
``core_rst_n`` and ``apb_rst_n``, because the ports are asynchronous to the
first synchronizer stage. In shift mode, ``test_mode`` is high, the ports
drive their domains' resets directly, and the hold check stays. The path
from the port to ``core_reset_sync.first`` is a few cells long, and the
flop's clock arrives later than the mean arrival that the port delay counts
from, so it missed::

   Startpoint: apb_rst_n (input port clocked by apb_clk)
   Endpoint: apb_reset_sync.first$_DFF_P_
                                          -0.0062   slack (VIOLATED)

Fix
---

The hook after the clock tree (``flow/scripts/post_cts.tcl``) takes back the
hold waiver on both reset ports before timing repair, so that the repair
covers the path for both modes. The constraints themselves are unchanged.

With that alone (``run-b``), the repair behind the tree added 3,731 hold
buffers instead of 3,538, and global routing again left two M3 edges over
capacity in the write crossbar, where the tightest window reached 105% of
what detailed routing can fill (record Global route overflow in the write crossbar). The readiness
check stopped the run. A placement density of 0.55 instead of 0.62
(``run-c``) spread the crossbar enough for a clean global route, at the cost
of a few picoseconds of setup after the tree.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - run-a
     - run-b
     - run-c
     - run-d
   * - Edges over capacity after global route
     - 0
     - 2
     - 0
     - 0
   * - Setup slack, sign-off, func SS (ps)
     - +30.2
     - 
     - +23.1
     - +35.9
   * - Hold slack, sign-off, shift FF (ps)
     - -6.7
     - 
     - +3.7
     - +4.1
   * - Hold slack, sign-off, func FF (ps)
     - +5.6
     - 
     - +3.7
     - +4.1
   * - Router violations, DRC markers judged
     - 0, 0
     - 
     - 0, not run
     - 0, 0
   * - Standard-cell area (um2)
     - 7,823
     - 7,824
     - 7,825
     - 7,853

``run-a`` was checked by the whole sign-off, ``run-c`` by its slack,
electrical, clocks and routing checks, and ``run-d`` by its slack,
electrical, routing, drc and lvs checks, all of which passed. ``run-d`` is
the layout in ``build/flow/final``. It was built from a netlist that
synthesis wrote from newer RTL while ``run-c`` was being checked, with the
same flow settings. Its insertion delay is 242.2 to 268.0 ps at the 9,332
``core_clk`` sinks.

Open points
-----------

Hold at the fast corner has 4 ps to spare, against a repair margin of 10 ps,
because the flow reads hold about 1 ps more optimistically than sign-off and
the routes add the rest. The other checks of the whole sign-off were not
run again on ``run-d``.
