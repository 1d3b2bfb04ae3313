Spare cells
===========

Revision B gives every level's base clusters of spare cells for metal-only
fixes (specification, Spare cells). The flow places them with status FIXED
after the power grid and ahead of global placement, ties their inputs, holds
them and their tie nets with dont_touch, joins the spare flops' clocks to
``core_clk`` and stitches the flops into the ``core_clk`` chains. The
figures below come from the released layouts of runs b5, c5 and f5 (commit
``a7d3c26``), which the whole sign-offs of the record Revision B closure
read.

Clusters and reach
------------------

``make floorplan-check`` on each level's placed design:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters (band, channels, gaps)
     - Spare cells
     - Band pitch
     - Reach, derived and measured
     - Placed utilization with and without spares
     - Utilization at synthesis
   * - Block (b5)
     - 68 (48, 8, 12)
     - 884
     - 15.70 um
     - 19.57 um, 19.33 um
     - 56.0%, 55.6%
     - 53.99%
   * - Compact (c5)
     - 64 (48, 8, 8)
     - 832
     - 13.52 um
     - 19.64 um, 18.87 um
     - 67.9%, 67.4%
     - 65.59%
   * - Grade (f5)
     - 68 (48, 8, 12)
     - 884
     - 15.70 um
     - 19.57 um, 19.36 um
     - 56.2%, 55.7%
     - 54.09%

::

   PASS spare clusters: 68 clusters of 13 cells (884 cells), plan 68 (band 48, channel 8, gap 12, band pitch 15.70 um)
   PASS spare placement: 884 spare cells fixed
   PASS spare keep-outs: none in a halo, a placement blockage or within 5.0 um of a port pin
   PASS spare connections: inputs on their cluster's ties (at most 11 a tie), gate outputs open, flops on the chains and on core_clk
   PASS spare reach: 19.33 um from scheduler.table_address[69]$_SDFF_PP0_ to its nearest cluster, limit 20.0 um

The worst registers are ``scheduler.table_address[69]`` on the block and
registers of the APB block on the compact outline and the grade, each
within a few tenths of a micron of the derived worst case. The spares take 98.2 um2 on the block and the grade and
92.4 um2 on the compact outline, 0.4 to 0.5 points of the placed
utilization. Utilization at synthesis does not count them. It rose from
release 1.3's 53.68% (block), 65.21% (compact) and 53.78% (grade) by code
14's logic alone.

Every database
--------------

``make spare-report`` reads each database that the flow writes. On the
block:

::

   spare_stages: 2_floorplan 884 cells, 884 fixed, 884 held, 884 LVT, 1496 of 1496 inputs tied, 0 clocks on tree buffers, 0 scan inputs padded
   spare_stages: 3_place     884 cells, 884 fixed, 884 held, 884 LVT, 1496 of 1496 inputs tied, 0 clocks on tree buffers, 0 scan inputs padded
   spare_stages: 4_cts       884 cells, 884 fixed, 884 held, 884 LVT, 1496 of 1496 inputs tied, 68 clocks on tree buffers, 20 scan inputs padded
   spare_stages: 5_1_grt     884 cells, 884 fixed, 884 held, 884 LVT, 1496 of 1496 inputs tied, 68 clocks on tree buffers, 20 scan inputs padded
   spare_stages: 5_2_routed  884 cells, 884 fixed, 884 held, 884 LVT, 1496 of 1496 inputs tied, 68 clocks on tree buffers, 20 scan inputs padded
   spare_stages: 5_route     884 cells, 884 fixed, 884 held, 884 LVT, 1496 of 1496 inputs tied, 68 clocks on tree buffers, 20 scan inputs padded
   spare_stages: 6_final     884 cells, 884 fixed, 884 held, 884 LVT, 1496 of 1496 inputs tied, 68 clocks on tree buffers, 20 scan inputs padded

The compact outline keeps its 832 cells and 1,408 tied inputs at every
stage, with 64 spare flops on tree buffers and 15 scan inputs padded from
the tree on. The grade keeps its 884 cells, with 68 flops on tree buffers
and 19 padded scan inputs from the tree on.
Every spare cell of the three final layouts has both supply pins on the
grid.

Holding the spares
------------------

The repair at placement and after the tree finds every spare tie driving
more pins than it would allow, and leaves the held ties whole (compact
outline):

::

   [WARNING RSZ-9918] 128 constant output(s), such as spare_0_0_tielo_0/L, hold too many pins or too much wire and were left so.

The database refuses to connect a pin of a held cell or to move a pin off a
held net, so the scan stitch, the reorder by clock net and the timing ECO's
hold padding release a spare flop and its cluster's tie nets while they
rewire it, and hold them again. The tree builder moved every spare flop's
clock pin to a leaf buffer, and the hold repair after the tree padded spare
scan inputs, without a release.

Chains
------

The seven ``core_clk`` chains hold 1,343 flops each on the block and the
grade and 1,342 or 1,343 on the compact outline, 0.1% apart at most, and the
``apb_clk`` chain keeps its 810 flops. No spare flop ends a chain.

Checks seen to fail
-------------------

The floorplan check failed, each time with its own message, on four copies
of the block's placed DEF: one spare moved into a bank halo, one left PLACED
instead of FIXED, one input taken off its tie, and one centre-gap cluster
moved 40.5 um north (reach 25.19 um). The netlist reset X check failed on a
copy of the block's final netlist whose ``frag_ready`` buffer was driven by
an unknown.

Not checked
-----------

No metal-only fix was made with the spares, so the reach and the cluster
contents are judged against the specification's fix of 40 gates and 4
flops, not by a trial fix.
