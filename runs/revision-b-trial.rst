Revision B trial
================

Revision B puts factor code 14 (SRC_ALPHA_SATURATE) into the RTL of every
level. Release 1.4 had built it on the block as a plain select in stage R:
the saturate value min(s_a, 255 - d_a) needs the carry of s_a + d_a, and
that carry waits for the destination alpha from the banks. Before any level
was rebuilt, the 1.2 GHz grade was synthesized at 833 ps and taken through
placement and the clock tree with each of two forms of stage R, because the
grade has the least room:

- plain select (commit ``e07448a``): code 14 selects the saturate value in
  the factor selection, as release 1.4's patch did;
- carry flop (commit ``9f41769``): for code 14 the colour factor registers
  load s_a, one flop per lane loads the carry, one flag per colour factor
  field marks code 14, and stage B1 puts 255 - d_a in place of the factor
  when flag and carry are set.

Each form was built with ``make grt GRADE=fast`` from its commit and timed
at SS on the clocked database (``4_cts.odb``) with placement parasitics by
``make stage-report GRADE=fast``. The grade's layout of release 1.3 (run
fast-f2, commit ``73fa7c6``) was timed the same way at the same stage.

Results
-------

.. list-table:: Worst setup slack at SS after the clock tree, in ps, lanes 0 / 1 / 2 / 3
   :header-rows: 1

   * - Class
     - Release 1.3 grade
     - Plain select (trial-r1)
     - Carry flop (trial-r2)
   * - R factor registers
     - +107.8 / +92.7 / +91.9 / +95.1
     - +19.3 / +27.8 / +14.7 / -0.1
     - +50.6 / +29.8 / +45.0 / +41.6
   * - R carry and flags
     - none
     - none
     - +38.8 / +32.4 / +10.9 / +18.4
   * - B1 registers
     - +111.1 / +120.7 / +143.3 / +112.0
     - +108.4 / +129.1 / +123.2 / +128.0
     - +50.8 / +57.0 / +29.5 / +40.7
   * - Whole design
     - +3.9
     - -19.1
     - -9.7
   * - Global route
     - 0 edges over
     - 4 edges over, readiness check stops
     - 0 edges over, setup -10.1 ps

The plain select cost stage R about 80 ps and left lane 3 at -0.1 ps before
any routing. Its worst path is not the carry but the factor select itself:
the code-14 term made the decode of the lane's factor field a 38-load net
that drives an AO332 at every factor bit.

::

   read_crossbar.lane_state[82]$_SDFF_PP0_/QN   359.8
   rebuffer1380/Y (INVx2, fanout 26)            631.9
   _71541_/Y (AND3x1, fanout 8)                 763.6
   rebuffer3008/Y (BUFx2, fanout 38)            879.3
   _71543_/Y (AO332x1)                          982.1
   lanes[3].blend.r_source_factor[0]/D         1012.7   slack -0.1

The carry flop's worst R path runs from a bank's read data through the read
crossbar into the compare, and its worst B1 path from a flag through the
select to the partial products:

::

   banks[4].memory.macro/rd_out[59]             576.0   (clock 336.2)
   _72302_/Y (AO32x2, crossbar)                 797.8
   _77873_/Y (MAJx2, compare)                  1011.5
   lanes[2].blend.r_saturate_carry/D           1011.6   slack +10.9

   lanes[2].blend.r_source_saturate/QN          351.1
   remap8949/Y (OR2x6, fanout 29)               398.2
   _67668_/Y (AND2x2, partial product)          562.9
   lanes[2].blend.b1_source_sum[39]/D          1011.6   slack +29.5

Choice
------

The carry flop was taken. The plain select does not close stage R on the
grade with any room for routing, and its trial also overflowed four gcell
edges in the lanes. The carry flop closes R with at least +10.9 ps and B1
with at least +29.5 ps at 833 ps before routing, and its global route left
no overflow. The select in B1 costs B1 between 60 and 90 ps against release
1.3, because the flag and the carry steer the 24 colour factor bits of each
factor, but B1 keeps the most slack of the lane classes. The window from I
to W and the latency are unchanged, and the three flops of each lane sit
behind stage R's clock gate and in the scan chains.

Not done: the plain select was not routed, and neither trial had spare
cells. The B1 figures of the final layouts are in the run record Revision
B closure.
