Clock edges at the registers
============================

Runs: six layout runs from commit 8fea31f onwards, each to GDS with four
threads, judged by a timing session at SS on the flow's extracted
parasitics with a 60 ps limit on clock-pin slew. Sign-off holds the register
clock pins to 60 ps at TT, and the third sign-off found 32 pins over.

.. list-table::
   :header-rows: 1

   * - Change
     - Register pins over 60 ps at SS
     - Worst (ps)
     - Skew (ps)
     - Setup / hold (ps, flow)
   * - Sink-slew aim 75 ps (third sign-off's layout)
     - not counted
     - 65.5 at TT (sign-off)
     - 42.6
     - +24.5 / +6.7 (sign-off)
   * - Aim 55 ps, M2 and above for the router
     - 117
     - 91
     - 45.7
     - +19.3 / +5.1
   * - Leaf clusters of at most 40 um
     - detailed placement failed after 1,444 hold buffers in the slice fences
     -
     - 58.9
     -
   * - Codebook channel 20 um, repair may use the file's padding
     - 69
     - 82
     - 53.1
     - +28.7 / +4.5
   * - Only BUFx12 and BUFx16f in the tree
     - 90
     - 80
     - 58.5
     - +22.6 / +3.2
   * - At most 16 flops a leaf
     - 30
     - 111
     - 59.4
     - +20.4 / +6.9
   * - SRAM leaves on the strongest buffer
     - 0
     - under 60
     - 59.4
     - +23.3 / +7.0

Aiming the tree builder at a lower slew changed little: its estimate said
48 ps where routing gave 80 to 110. Reading the worst paths showed two
causes. Leaves of 30 or more flops spread along the codebook channel and the
report port, and the four leaves that also drive an SRAM clock pin carried
25 fF more, as much as fifty flop clock pins, on a BUFx4:

.. code-block:: text

   net clknet_leaf_80_clk_core length 23.365
     clkbuf_leaf_80_clk_core BUFx4_ASAP7_75t_L Y
     u_rpt_ingest/beat_ue_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_R CLK   ... 10 more flops
     u_codebook/u_sram_lo/u_macro fakeram_256x128 clk

Leaves of at most 16 flops cured the first cause and a BUFx16f on each SRAM
leaf the second. Stronger buffers throughout made no difference, and
capping the cluster diameter at 40 um raised the skew and the hold repair
until the slice fences overflowed, so both were dropped.
