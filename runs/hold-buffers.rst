Hold buffers by class
=====================

The layout of run ``run-f`` carried 3,324 hold buffers, 7% of its placed
cells, and the whole sign-off left +4.1 ps of hold at FF. This record counts
them by the class of endpoint that they serve, fixes the largest class at its
cause, and compares the layout before (``run-f``, commit ``54e0f94``) and after
(``run-l``, commit ``d63205a``).

Counting
--------

The hook after the clock tree (``flow/scripts/post_cts.tcl``) sources
``flow/scripts/hold_classes.tcl`` twice. Ahead of the repair it lists every
endpoint whose worst hold path is below the 10 ps margin, with its start
point, and sorts it into one class:

- scan: an SI pin (the shift path from the previous flop or ``scan_in``)
- banks: an input pin of a bank
- synchronizers: a flop of a synchronizer, or a path that starts at
  ``core_rst_n`` or ``apb_rst_n``
- ports: an output port, or a path that starts at another input port
- functional: every other D or enable pin

After the repair each buffer is given the class of the endpoint of the worst
hold path through it, because the repair often places a buffer ahead of the
logic in front of the endpoint. The ECO stage (run record Timing ECO on the
routed database) prints the same count after its own buffers.

Cause
-----

Ahead of the repair in run-f, 2,785 of the 3,471 endpoints below the margin
were SI pins, and the scan class took 2,868 of the 3,324 buffers::

   hold_classes: before repair, 3471 endpoints below 10 ps
     class          endpoints   worst_ps
     scan                2785      -49.1
     banks                 20       -3.8
     synchronizers          1       -8.3
     ports                572       -7.8
     functional            93       -0.3

The chains are stitched by location after global placement, before the tree
exists. Consecutive flops of a chain were neighbours, but most of them hung on
different leaf buffers or behind different clock gates: 6,075 of the 10,123
hops joined two clock nets. A QN-to-SI hop is a bare wire, so the skew between
two leaves (up to 28 ps at FF, more between gated branches) decided its hold.
None of the endpoints below the margin was a hop between two flops of one
clock net.

Fix
---

After the tree and the bank clocks, ``flow/scripts/scan_reorder.tcl`` walks
each chain from its scan-in port, groups its flops by clock net, ranks the
groups by the mean place of their flops in the old order, and connects each
SI to the QN net of its new predecessor. The first and last flop of each
chain stay, so the ports, the chain lengths and the rule that no chain ends on
a synchronizer's first stage are unchanged. The hops between clock nets fell
from 6,075 to 543::

   scan_reorder: scan_in[0], 1331 flops, 57 clock nets, hops between clock nets 891 before and 56 after
   scan_reorder: scan_in[7], 810 flops, 55 clock nets, hops between clock nets 668 before and 56 after

The other classes were looked at and left:

- Ports: the limits give every functional input a minimum delay of 0 ps at
  the mean clock arrival. An input whose capturing flop is clocked after the
  mean (a gated branch is up to 22 ps later at FF) needs that much delay plus
  the 8 ps hold uncertainty and the margin, so one buffer a bit is the
  expected cost of the budget. This class is now the largest.
- Banks: the bank inputs need hold at every corner and are driven from
  registers in the channels next to them. 20 endpoints fell below the margin.
- Functional and synchronizers: 96 and 1 endpoints, most within 1 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - run-f (before)
     - run-l (after)
   * - Endpoints below 10 ps ahead of the tree's repair
     - 3,471
     - 797
   * - Hold buffers from the tree's repair
     - 3,324
     - 614
   * - Hold buffers from the ECO stage
     - none (no ECO stage)
     - 133
   * - Hold buffers, scan
     - 2,868
     - 136
   * - Hold buffers, banks
     - 59
     - 76
   * - Hold buffers, synchronizers
     - 2
     - 2
   * - Hold buffers, ports
     - 305
     - 411
   * - Hold buffers, functional
     - 90
     - 122
   * - Standard-cell area, sign-off (um2)
     - 7,751.4
     - 7,552.9
   * - Power at TT, workload (mW)
     - 69.58
     - 69.37
   * - Setup slack at SS, func (ps)
     - +35.9
     - +31.8
   * - Hold slack at FF, func and shift (ps)
     - +4.1 and +4.1
     - +8.7 and +8.7
   * - Edges over capacity after global route
     - 0
     - 0

The figures of area, power and slack are the sign-off's (``runs/signoff.csv``
of each run). The class counts of run-l are those after the ECO stage. The
worst setup path moved from the ``STALL_CYCLES`` counter (+35.9 ps) to the
B2-to-B3 adder of lane 3 (+31.8 ps). The repair after the tree, which now
adds 2,710 fewer buffers, sized the lanes differently, and this was not
analysed further. The hold slack gained 4.6 ps, mostly from the ECO stage,
which pads the endpoints that the extraction still finds below the margin.

Not checked
-----------

The shift-mode paths of the reordered chains were checked by the scan shift
simulation of the final netlist (``make scan-shift``), not by a separate
test of the reorder script. The class of a buffer follows the worst hold path
through it, so a buffer that serves endpoints of two classes is counted once.
