Trial synthesis and the choice of N
===================================

Run: synthesis at SS, 1.0 GHz, RTL of commit 616721b, four threads.

The plan sizes the block at about 50,000 cells and lets N range from 12 to
16. We synthesized the full RTL at four values of N. Logic counts leave out
buffers, ties and the four macros. The area includes the four macros'
3,511 um2.

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Flops
     - Logic
     - Area (um2)
     - SLVT share
   * - 12
     - 31,300
     - 8,254
     - 31,275
     - 8,449
     - 0.2 %
   * - 13
     - 33,000
     - 8,700
     - 32,975
     - 8,713
     - 0.1 %
   * - 14
     - 34,981
     - 9,159
     - 34,956
     - 8,976
     - 0.1 %
   * - 16
     - 38,081
     - 10,116
     - 38,056
     - 9,528
     - 0.1 %

N = 12 is below 50,000, so the rule of the plan applies and N is the value
nearest 50,000, which is 16. The n = 12 workload runs unchanged at N = 16.

At N = 16 the standard cells take about 6,000 um2, inside the plan's 6,700
to 7,500 um2 estimate, so at 46 percent utilization the core is 170.9 x
122.0 um rather than the planned 180 x 128 um. Each step of N adds about
1,700 cells, mostly the register-file words and their read multiplexers, and
the correlation store's new entries.

The synthesis estimate meets 1 ns at every N, with 0 to 4 ps to spare. With
ideal wires the register-file address path grows from 616 ps at N = 12 to
681 ps at N = 16, so the layout's margin on that path is the first thing to
watch at N = 16.
