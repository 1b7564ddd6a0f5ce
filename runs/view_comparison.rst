Flow and sign-off views
=======================

The fifth sign-off closed hold with the ECO stage repairing to +20 ps in the
flow's view, because one scan endpoint had read about 10 ps worse in
sign-off. That cost 2,879 changed cells. We compared the two views endpoint
by endpoint on one routed layout to find where they part.

Method
------

On the fifth sign-off's layout (commit 116248c) we timed every endpoint,
setup at SS and hold at FF, in sessions that changed one thing at a time
against the sign-off run's own timing facts:

.. list-table:: Hold at FF, sign-off minus flow, endpoints under 20 ps in either view
   :header-rows: 1

   * - Session
     - Worst (ps)
     - Median (ps)
   * - The flow's view as it was: its extraction, both corners in one
       session, layout SDC read before the parasitics
     - -16.1
     - -12.2
   * - The same with the SDC read after the parasitics
     - -4.7
     - -1.1
   * - The same with the sign-off extraction's SPEF
     - -0.1
     - +1.3
   * - OpenROAD alone, FF only, func SDC after the sign-off SPEF
     - 0.0
     - 0.0

The last session reproduced sign-off exactly, so neither the corner that a
SPEF is read into, nor the propagated clocks, nor the layout that each reads
makes a difference.

Causes
------

1. **Port reference.** The port budgets count from the mean clock arrival
   at the registers, through a reference register that the SDC picks when it
   is read. The routed stages read the SDC before extraction, so the pick was
   made without wires, and the reference arrived 12.8 to 16 ps after the mean
   once the parasitics were in. Every input-port path then read that much
   better hold in the flow, and these were the worst endpoints in sign-off
   (``rpt_tdata[10]`` to ``u_rpt_ingest/beat_fields_q[2]``, +9.9 ps in sign-off
   and +26.0 ps in the flow).
2. **Extraction.** The flow extracts with the router's own extractor and the
   kit's rules, sign-off with OpenROAD's. Net by net, sign-off's capacitance is
   14 percent lower at the median and its resistance 2 percent higher
   (50.97 pF against 55.96 pF in all on the sixth sign-off's layout). The net
   of the worst hold path there, a scan hop from
   ``u_beam_rf/g_slice[6].g_word[5].storage_q[6]`` to its neighbour's SI pin,
   has 0.45 fF in sign-off and 0.68 fF in the flow.

Fix
---

The flow now reads the constraints again after each extraction and after the
global-route estimate (commit ddb50f3). The remaining difference is the
extractors', and the ECO stage's margins follow it: 6 ps of hold, 0 ps of
setup (plan, hold margin).

Sixth sign-off's layout, ``make compare-views``:

.. code-block:: text

   setup func SS: 20624 endpoints, sign-off minus flow (ps): min -10.1, 1% -0.7, median +3.0, 99% +26.3, max +31.0
   setup func SS: worst slack, flow +29.5 ps, sign-off +39.0 ps
   hold func FF: 20620 endpoints, sign-off minus flow (ps): min -8.9, 1% -5.2, median -0.6, 99% +7.3, max +12.6
   hold func FF: 8325 endpoints under 30 ps in either view: min -4.4, median -0.5, max +9.2
   hold func FF: worst slack, flow +6.7 ps, sign-off +7.1 ps
   hold shift FF: 8325 endpoints under 30 ps in either view: min -4.4, median -0.5, max +9.2

The endpoints that read up to 10 ps worse in sign-off all have more than
100 ps of slack. Shift-mode setup is not compared, since its 10 ns period
leaves every endpoint microseconds of slack.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Fifth sign-off (116248c)
     - Sixth sign-off (f2c447f)
   * - ECO hold / setup margin in the flow's view
     - 20 / 5 ps
     - 6 / 0 ps
   * - Cells changed by the ECO stage
     - 2,879
     - 0 (the routed layout met both margins)
   * - Hold buffers in the final layout
     - 6,484
     - 3,667
   * - Placed cells
     - 48,133
     - 45,358
   * - Cell area
     - 7,693 um2
     - 7,497 um2
   * - Sign-off hold, func and shift, FF
     - +9.9 ps
     - +7.1 ps
   * - Sign-off setup, func, SS
     - +32.3 ps
     - +39.0 ps
   * - Power on the workload
     - 30.6 mW
     - 30.7 mW

The sixth sign-off also carries the clock-tree change of the clock skew
record, so the hold buffers and power are the outcome of both. Power rose by
0.1 mW although 2,817 fewer hold buffers were placed. The clock network's
share rose from 1.77 to 1.88 mW with the copied word clock gates and their
leaf buffers, while the logic's fell from 2.22 to 2.16 mW.
The global-route stage placed 1,163 hold buffers and the ECO stage none,
against 1,646 and 2,235 before.
