Register-file slices
====================

Runs: the layout flow at commits 61a3e71 (operand flops in the lanes),
the operand flops in the file's region, and 1474fb4 (one fence per slice),
each to GDS with four threads, then the register-file net check on the
routed database.

The requirement holds the longest routed net on any path from a storage flop
to a lane operand flop under 60 um. The first layouts missed it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Longest storage-to-operand net
     - Setup slack, clk_core, SS (flow)
     - Hold slack, FF (flow)
   * - Operand flops in the lane fences
     - 81.4 um
     - +21.9 ps
     - +5.6 ps
   * - Operand flops in the file's fence
     - 65.6 um
     - +27.1 ps
     - +9.4 ps
   * - One fence per slice, operand flops inside
     - 23.6 um
     - +14.7 ps
     - +8.1 ps

With the operand flops in the lanes, 38 of the 46 nets over 60 um were the
last read-multiplexer output, about 55 um west of its operand flop:

.. code-block:: text

   FAIL rf_wire: longest storage to operand net 81.44 um, limit under 60 um
        net _38035_, _65906_/Y -> u_lane1/operand_a_q[23]/D

Moving the operand flops into the file's square shortened those nets, but
the storage of each bit still spread over the whole file, and the longest
nets became the multiplexer's inner ones (65.6 um).

The plan builds the file as 32 bit slices. The floorplan now makes that
physical. It traces the fan-in cone of each operand flop back to the storage
flops, and gives slice j (128 storage flops, their multiplexers and the four
operand flops of bit j) a fence of its own, in four rows of eight inside the
file's square. Cells in the cones of several slices, the address decode,
stay free between them. The longest storage-to-operand net is now 23.6 um:

.. code-block:: text

   PASS rf_wire: longest storage to operand net 23.62 um, limit under 60 um

The cost is 12 ps of setup slack on the core clock at SS, from the address
fan-out, which now reaches 32 fences instead of one square. The longest
address or select net in the operand cones is 157.8 um, which the check
shows but does not judge.
