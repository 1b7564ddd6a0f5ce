Timed scan capture
==================

Design review T3 found the change from shift to capture untimed at gate
level. ``make check-scan-capture`` now loads every chain of a routed netlist
at 100 MHz with ``scan_mode`` and ``scan_en`` high, drops ``scan_en`` for
one rising edge of both clocks, raises it again and unloads every chain.
Functional inputs are held at one drawn value and both reset ports stay
high. Each unloaded bit is compared with the state that the synthesized
netlist reaches, zero delay, from the same load. The chain order and the
inversion from ``scan_in`` to every flop are traced in the routed netlist;
they must match the chain report's lengths and first and last flops, and
every scan flop must sit in exactly one chain. It runs in ``make signoff``
for each grade, among the own checks.

The reference is the synthesized netlist because it has no scan logic, no
copies of the clock gates and no layout changes. A broken shift path, a
wrong clock-gate connection or a layout change in the capture logic
therefore shows as a mismatch, not as a copied error. Its flops are written
by name with the load. The 13 reset-synchronizer flops are outside the
chains, so the reference first runs 16 clock cycles with the reset ports
high, as the routed netlist does during the load. Bits whose expected value
is unknown are counted, and the check fails above 1 percent. Up to
revision B they were SRAM read data: the SRAMs' contents are not in the
chains, so a flop that loads read data in the capture cycle was unknown in
the reference (section SRAM read data held, below).

What the simulator takes
------------------------

Each corner's SDF is written by OpenROAD from the routed DEF, the corner's
SPEF (the hand-off views' extraction) and that corner's Liberty alone, in a
session of its own. SS takes the SDF's late column and FF the early one.

- The kit ships Verilog models for its RVT cells only. Copies of the netlist
  and of the SDF name every LVT and SLVT cell by its RVT model, which has
  the same pins and arcs, so the LVT and SLVT delays stand in the SDF. The
  models' functions are the RVT cells'.
- The clock gates use the kit's RVT gate models with their specify blocks.
  The SRAMs use the project's behavioural models, whose pin delays come
  from the SDF.
- In one run with the simulator's own annotation report on the 1.0 GHz
  layout, every cell matched at SS (39,707 of 39,707), every IOPATH was
  applied (999,783) and 142,462 of 142,587 INTERCONNECT entries were
  applied; we did not find out which 125 were not.
- Timing checks are annotated. The simulator reports a violation without
  turning the flop's output unknown, so the check reads the count of
  violations from the run's log and fails on any, or on a log without one.
- The check proves annotation by the clock-to-``scan_out`` delay over the
  unload: it must be at least 20 ps, and slower at SS than at FF.

Results
-------

==========  ======  =============  =======  ==========  ==========  ====================
Grade       Corner  Bits compared  Unknown  Mismatches  Violations  Clock to scan_out
==========  ======  =============  =======  ==========  ==========  ====================
1.0 GHz     SS      10,089         15       0           0           0.343 to 0.550 ns
1.0 GHz     FF      10,089         15       0           0           0.181 to 0.274 ns
1.2 GHz     SS      10,072         32       0           0           0.338 to 0.468 ns
1.2 GHz     FF      10,072         32       0           0           0.172 to 0.232 ns
==========  ======  =============  =======  ==========  ==========  ====================

A corner takes about a minute, of which about 45 s write its SDF.

SRAM read data held
-------------------

On revision B's 1.2 GHz layout (commit 1cfdd82 with revision B's
synthesis) the drawn load opened the fetch unit's beam gates, which load
codebook read data, and 271 of 10,146 bits (2.67 percent) were unknown in
the reference, so the check failed at FF; at SS it had read a SPEF that
``make views`` was still writing, and stopped on its syntax. Since then
both runs hold each SRAM's read data at one fixed value through the capture
cycle, as they hold the functional inputs (``sram_read_word`` in
``tests/scan_capture_tb.sv``: the reference from the load to the capture
edge, the routed run from the fall of ``scan_en`` to the next falling
edge). Every chained bit is then compared, and the paths from the SRAM
outputs to their flops are timed with the rest. On the same layout:

==========  ======  =============  =======  ==========  ==========  ====================
Grade       Corner  Bits compared  Unknown  Mismatches  Violations  Clock to scan_out
==========  ======  =============  =======  ==========  ==========  ====================
1.0 GHz     SS      10,146         0        0           0           0.358 to 0.546 ns
1.0 GHz     FF      10,146         0        0           0           0.188 to 0.272 ns
1.2 GHz     SS      10,146         0        0           0           0.357 to 0.464 ns
1.2 GHz     FF      10,146         0        0           0           0.190 to 0.232 ns
==========  ======  =============  =======  ==========  ==========  ====================

A probe run, not kept, held one codebook SRAM's read data inverted in the
routed run only: 128 bits differed at SS and at FF (``u_fetch/beam_q``),
so the held read data reaches the compare.

Planted faults
--------------

``make check-scan-capture-fails`` ties the test enable of one copy of a
register-file word gate low in a copy of the netlist. On the 1.0 GHz layout
the flops behind it sit in chains 1, 2, 3, 13 and 14, and at SS 3,140 of
10,089 bits differ::

  FAIL scan_capture SS: chain 1 bit 0 (u_beam_rf/g_slice[2].g_word[11].storage_q[0]$_DFF_P_) expected 1, unloaded x
  FAIL scan_capture SS: chain 14 bit 0 (u_fetch/beam_q[153]$_DFF_P_) expected 1, unloaded 0
  FAIL scan_capture SS: 3140 of 10089 compared bits differ from the reference

It also feeds the check a run log whose count reads 3 violations, which
fails. With an empty or a missing SDF the routed run compared cleanly but
the check failed on the clock-to-``scan_out`` delay.

Not checked: one random pattern and one capture pulse a corner, so this is
a timing and connection check, not a pattern set for test; both clocks come
from one testbench clock; and a timing-check violation turns nothing
unknown, so the check relies on the count.
