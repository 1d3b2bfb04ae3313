First whole sign-off
====================

The first routed layout of the tile blender (``run-a`` in ``runs.csv``) went
through the whole sign-off. It was built from the synthesized netlist of
commit ``ee95472`` with the flow settings of that day, at a placement
density of 0.62, with timing repaired once behind the clock tree.

Verdict
-------

The verdict was ``SIGNOFF FAIL``: 23 checks passed, six failed and five had
nothing to judge. The run took 19.5 minutes on 8 jobs.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Failing item
   * - slack
     - ``hold/shift/FF`` -6.7 ps and ``hold/shift/TT`` -3.3 ps, from
       ``core_rst_n`` to ``core_reset_sync.first``, and at FF -6.2 ps from
       ``apb_rst_n`` to ``apb_reset_sync.first``
   * - gatesim
     - ``test=apb_reset`` fails on the synthesized and the final netlist
       (``CLEAR_COLOR[0]`` after the APB reset reads a wrong value), while
       the same test passes on the RTL
   * - structure
     - ``unread_input``: ``frag_data[282]`` to ``frag_data[287]`` are read by
       nothing and not listed under ``[[allow]]``
   * - crossings
     - ``unlisted/func``: 7,227 crossings without a ``[[crossing]]`` entry,
       among them ``core_rst_n`` to ``write_crossbar.write_enable[7]`` and
       ``fragment_port.head_valid`` to ``registers.u_status_sync.first[0]``
   * - sdc
     - ``input_delay/func`` and ``output_delay/func``: no ``[[timing.port]]``
       gives budgets for ``scan_in*`` and ``scan_out*`` in the functional mode
   * - record
     - ``runs/signoff.csv`` has no row for ``rop_blender``

Only the slack item belongs to the layout. The functional constraints waive
hold from the reset ports, because they are asynchronous to the first
synchronizer stage, so the flow never repaired that path. In shift mode the
reset ports drive their domains directly and keep their hold check. The fix
is in the record Hold from the reset ports in shift mode.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - Setup, functional
     - +30.2
     - +175.9
     - +241.6
   * - Setup, shift
     - +596.0
     - +723.9
     - +794.1
   * - Hold, functional
     - +19.5
     - +11.4
     - +5.6
   * - Hold, shift
     - +2.3
     - -3.3
     - -6.7

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Mean clock arrival of ``core_clk`` at SS, TT, FF
     - 228, 165, 131 ps
   * - Clock skew, clock-pin slew, port skew
     - 23.1 ps, 35.1 ps, 12.7 ps
   * - Utilisation (cells, taps and banks over the core)
     - 57.0%
   * - Cell area without fill, taps and banks
     - 7,722 um2
   * - Power (banks 48.7 mW, clock 3.7 mW, leakage 1.1 mW)
     - 68.9 mW
   * - Static IR drop, worst rail
     - 1.39% (9.7 mV)
   * - DRC markers judged, stock markers left out
     - 0, 31,534
   * - LVS items passed
     - 7 of 7
   * - Router violations, wire length, vias
     - 0, 397,787 um, 522,168

The flow's own insertion check read 235.6 to 266.4 ps of late arrival at the
9,331 ``core_clk`` sinks, with the banks at 248.8 to 266.4 ps, against the
limit of 350 ps. A limit of 100 ps given on the make command line failed it
(``insertion: FAIL, 266.4 ps at banks[0].memory.macro/clk is over the limit
of 100 ps``).

Not checked
-----------

The IR drop is fed at every M9 pin shape, which is the best case. The banks'
power rests on their 3 mW estimate and their typical-only timing views.
