Hand-off views read back
========================

``make views`` followed by ``make views-check`` on the sixth sign-off's
layout (commit f2c447f, view scripts of commit 968c379). Each part runs in a
fresh session with the kit's files and the views alone. The routed DEF is the
reference for the LEF's pins and the sign-off run for the worst slacks. All
parts passed.

LEF
---

Read with the kit's technology LEF:

.. code-block:: text

   lef outline 175.176 x 126.360 um, class BLOCK
   lef obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
   lef pins 419, routed DEF pins 419
   lef pins INOUT M7 inside: 2
   lef pins INPUT M5 S: 95
   lef pins OUTPUT M5 S: 57
   lef pins INPUT M4 E: 131
   lef pins OUTPUT M4 E: 67
   lef pins INPUT M4 W: 66
   lef pins OUTPUT M4 W: 1
   PASS lef

Names, directions, layers, edges and rectangles equal the DEF's. M8 and M9
carry no obstruction. The LEF has no ``SYMMETRY`` statement, which the
integration notes point out.

Netlist, SPEF and standalone SDC
--------------------------------

Timed with the kit's Liberty, one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, views / sign-off (ps)
     - Hold WNS, views / sign-off (ps)
   * - func, SS
     - 39.02 / 39.0
     - 20.90 / 20.9
   * - func, FF
     - 330.65 / 330.7
     - 7.11 / 7.1
   * - shift, SS
     - 4,676.87 / 4,676.9
     - 20.90 / 20.9
   * - shift, FF
     - 4,833.17 / 4,833.2
     - 7.11 / 7.1

The check allows 1 ps, since sign-off's reports round to 0.1 ps. It also
fails on a loaded net without parasitics and on a register clock pin without
a rising edge. In shift mode the kit's clock-gate Liberty passes no rising
edge through a gate whose SE is held at 1, so the sessions read a run-time
copy of the sequential libraries without that arc's condition
(``scripts/views_kit.tcl``). With the libraries as shipped, 7,031 of the
10,121 register clock pins had no clock in shift mode.

A first version of the views took its SPEF from the router's own extraction.
Setup then read 30.1 ps at func SS against sign-off's 39.0 ps, and near-critical
hold endpoints moved by up to 4.4 ps. The views now take OpenROAD's
extraction with the kit's rules and via resistances, as sign-off does. An
attempt to leave the unread inputs' nets out inside the extractor's SPEF
writer (``write_spef -nets``) crashed after 30 minutes, so a short script
drops their port entries instead (``scripts/views_spef.py``, 44 ports).

Liberty models in a wrapper
---------------------------

One ``gre`` instance from each Liberty model, read with the LEF, driven by
BUFx2 cells and loaded with 5 fF, clocks propagated and the SoC's 5 percent
derate applied. Worst slack of each port group against the specification's
budgets, and the clock-to-output range from the clock port, in ps:

.. code-block:: text

   model SS: clk_core reference mean 233.1 ps, early 214.2 ps, late 251.9 ps
   group            budget   in_setup    in_hold  out_setup   out_hold    out_max    out_min
   report_stream       450      202.3       25.4      248.5      219.5      523.4      441.7
   command             400      291.4       34.4      230.1      195.2      591.9      417.4
   results             400      147.7       31.8      252.2      127.9      569.8      350.1
   axi4_lite          1100      420.6       38.0      551.5      150.2      532.1      369.9
   model FF: clk_core reference mean 138.6 ps, early 127.8 ps, late 149.3 ps
   group            budget   in_setup    in_hold  out_setup   out_hold    out_max    out_min
   report_stream       450      347.2        8.9      381.7      109.0      287.7      244.8
   command             400      434.2        9.5      412.9       92.7      306.4      228.5
   results             400      330.7       13.6      421.3       54.7      298.0      190.5
   axi4_lite          1100      614.8        8.4      705.5       68.3      280.4      203.9

The models' setup and hold arcs carry the block's 5 percent derate, but
their clock-to-output arcs are nominal (on the first views, ``rpt_tready``
501.4 / 466.6 ps in the model against 526.3 / 443.6 ps flat), so the wrapper
applies the derate to the instance. With ideal clocks OpenSTA takes the
models' clock-tree tables as the latency of every port register, and on the
first views it read report-stream input hold at FF as 51.7 ps instead of
10.2 ps, so the wrapper propagates its clocks. The
integration notes tell the SoC both.

GDS
---

.. code-block:: text

   gds top gre, 175.176 x 126.360 um
   gds macro fakeram_256x128: 2 instances, empty
   gds macro fakeram7_256x32: 2 instances, empty
   gds labels: 419 LEF pins, 419 with a label on a pin shape of the LEF

The check fails once
--------------------

``make views-check-fails`` removes ``rpt_tvalid`` from a copy of the LEF:

.. code-block:: text

   FAIL lef: pin rpt_tvalid of the routed DEF is missing
   LEF check fails on a LEF without rpt_tvalid, as it must

Not checked: the Liberty models cover functional mode only; pin access on
the abstract, which blocks M1 to M7 over the whole block, is not tried; the
GDS check does not compare the SRAM placement with the DEF and runs no DRC;
the budgets, periods and outline are set in the check scripts.
