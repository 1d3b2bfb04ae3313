Bank clock taps and hold
========================

Release 1.1 needed 1,463 hold buffers against 747 in release 1.0, 552 of
them at the banks, and its hold at FF read +9.7 ps at sign-off, below the
flow's own 10 ps margin. The bank clock gates hung a fixed two levels above
the leaf buffer nearest their bank. At FF that clocked the banks at 123 to
137 ps, with the W registers that feed them at 129 to 141 ps, and the macro
holds its inputs for 50 ps, so nearly every data input of a bank took a hold
buffer. The first compact layout, with the same rule, took 390 at its banks.

Taps from the timing
--------------------

The hook after the tree now lists each gate's taps, the nets of the ungated
tree from the input of the leaf nearest its bank up to the root, and moves
each gate one tap up while its bank's worst hold slack is below the margin
plus 10 ps and the setup at the bank's inputs and gate enable, less the next
tap's earlier arrival at SS, keeps 2% of the period. The longest of those
setup paths is the select of a bank's write data (a command's word or W's
word) from the stream engine's target register, about 900 ps at SS, which
decides how far up a bank can go.

Three forms were tried before the one kept:

- Gates wired to their taps directly. The bank class fell from 552 to 74, but
  the wire from a tap near the root to a gate at its bank, up to 60 um,
  loaded those nets, and every register came about 7 ps later at FF (mean
  arrival 132.7 to 139.8 ps). The port budgets count from the mean, so the
  ECO padded 501 more port endpoints (1,495 hold buffers in all).
- Gates placed beside the driver of their tap (run gr-x5). Each gate then
  drove the long wire to its bank itself, and a bank five taps up still came
  at 144 ps at FF. The bank class stayed at 1,237 after the tree and setup
  at global route missed by 50 ps.
- Gates at their banks, each fed by a BUFx12f of its own beside the driver of
  its tap, moved while hold was below the margin alone. The bank class fell
  to 58 (block) and 83 (compact), but sign-off read the worst bank input of
  the block at +8.1 ps: the bank's own clock wire reads slower in sign-off's
  extraction.

The form kept is the last, with 10 ps over the margin, so that the banks meet
hold by their taps. On the block's layout of commit ``25dddef`` the hook
printed (placement parasitics)::

   post_cts: banks[0].memory.macro on tap 3, clock at SS 231.5 ps, at FF 116.6
   post_cts: banks[1].memory.macro on tap 3, clock at SS 228.2 ps, at FF 114.2
   post_cts: banks[2].memory.macro on tap 3, clock at SS 225.3 ps, at FF 112.0
   post_cts: banks[3].memory.macro on tap 3, clock at SS 228.0 ps, at FF 114.1
   post_cts: banks[4].memory.macro on tap 2, clock at SS 270.9 ps, at FF 132.8
   post_cts: banks[5].memory.macro on tap 3, clock at SS 230.1 ps, at FF 115.6
   post_cts: banks[6].memory.macro on tap 4, clock at SS 182.6 ps, at FF 90.6
   post_cts: banks[7].memory.macro on tap 4, clock at SS 184.8 ps, at FF 92.4

Bank 4 stops two taps up, where its hold slack already reaches the target.

ECO margin
----------

The rest of the gap to the margin came from the ECO, not the tree. The ECO
padded every endpoint below 10 ps on its own extraction, so the padded
endpoints ended at 10.0 to 10.5 ps there, and sign-off read 0.3 to 1.2 ps
less. Two causes were found. The ECO read the constraints before it
extracted the wires, so the helper that sets the port budgets picked its
register nearest the mean arrival on unextracted wires, whose early arrival
at FF lay up to 3 ps off sign-off's pick. It now extracts first and reads the
constraints on the extracted wires, as sign-off does. The remaining
difference (sign-off extracts the layout with its fill) is covered by
padding to 12 ps, 2 ps over the tree's margin.

Hold buffers by class
---------------------

.. list-table:: Hold buffers after the ECO
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Class
     - Block, release 1.1 (run-q)
     - Block, ``25dddef`` (b6)
     - Compact, first layout (c1)
     - Compact, ``25dddef`` (c6)
   * - Banks
     - 552
     - 15
     - 390 (after the tree)
     - 0
   * - Ports
     - 367
     - 533
     - 272 (after the tree)
     - 426
   * - Scan
     - 277
     - 261
     - 213 (after the tree)
     - 221
   * - Functional
     - 266
     - 367
     - 44 (after the tree)
     - 459
   * - Synchronizers
     - 1
     - 1
     - 1 (after the tree)
     - 2
   * - All
     - 1,463
     - 1,177
     - 929
     - 1,108
   * - Hold at FF, sign-off
     - +9.7 ps
     - +10.8 ps
     - +9.1 ps
     - +11.3 ps

The bank class is gone as a cost. The port class grew with the 12 ps margin,
which pads the port endpoints that the tree's repair leaves between 10 and
12 ps. The functional class is mostly short paths between registers behind
different clock gates: the lane stages (about 110 buffers) and the shifts of
the write history from one entry to the next (90 to 160), each entry behind
a gate of its own. These paths meet hold at 0 ps and take buffers only for
the margin. They were not changed.

Not checked
-----------

The tap rule reads slack on placement parasitics. Its 2% setup floor and 10
ps hold excess were set from these layouts and not swept. The functional
class was not reduced.
