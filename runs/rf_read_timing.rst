Register-file read and SRAM paths
=================================

Run: the routed layout of commit acacd0f, functional constraints with the SS derates, parasitics extracted by
the flow, propagated clocks, one timing session at SS.

The plan budgets the one-cycle read at about 815 ps after clock-to-output,
setup, uncertainty and derates, with about 200 ps for the address fan-out and
about 200 ps for the multiplexer. The worst read path starts at the shared
element-pair address and ends at a lane operand flop:

.. code-block:: text

   Startpoint: u_seq/element_pair_q[1]$_DFFE_PP_
   Endpoint: u_lane1/operand_a_q[7]$_DFF_P_
    Fanout   Cap  Slew  Delay   Time   Description
                  35.8    0.4  218.8 ^ u_seq/element_pair_q[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        1    1.2  36.9   92.8  311.6 v u_seq/element_pair_q[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        9    5.6  37.1   24.2  335.8 ^ rebuffer3742/Y (INVx2_ASAP7_75t_SL)
        ...
       14   19.0 149.6   86.5  518.5 ^ rebuffer3760/Y (INVx2_ASAP7_75t_R)
       36   31.2 109.4  114.7  633.2 ^ rebuffer3614/Y (BUFx5_ASAP7_75t_R)
        1    2.0  41.8   97.8  731.0 ^ _63921_/Y (OA332x1_ASAP7_75t_R)
        ...
        1    2.6  47.5   93.4 1054.7 v _65762_/Y (OR5x1_ASAP7_75t_R)
                  47.5    0.6 1055.3 v u_lane1/operand_a_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                               1161.0   data required time
                               105.7   slack (MET)

The address leaves its flop at 312 ps and reaches the slices' pair select at
633 ps, so the fan-out across the 32 slice fences takes about 320 ps, more
than the plan's 200 ps. The multiplexer takes 420 ps. The path still meets
with 106 ps to spare.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS (ps)
   * - Element-pair address to lane operand flop
     - +105.7
   * - Register-file storage flop to lane operand flop
     - +386.1
   * - Codebook SRAM read to fetch staging register (SRAM derated 40 percent)
     - +548.1

The SRAM figures rest on the kit's typical-only view, derated as review
finding R11 asks, and are estimates.
