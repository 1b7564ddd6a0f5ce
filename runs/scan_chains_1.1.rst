Scan chains by clock group, and hold repair
===========================================

Release 1.0 placed 3,667 hold buffers, and 2,184 of them sat on scan hops
(``runs/baseline_1.0.rst``). The chains were stitched by location after the
first global placement, before the clock tree existed. The tree builder then
copied the register file's word clock gates and clustered the flops of each
copy, so a chain that ran through the file by location changed gate copy at
almost every hop, and each such hop met the skew between two copies. 2,158
of the scan-hop buffers served hops across clock groups, and only 26 hops
inside one group needed any.

Reorder after the tree
----------------------

The tree stage now stitches every chain again once the tree stands
(``flow/scan_reorder.tcl``, the plan's Test section). We tried two orders on
release 1.0's placement, tree stage only:

.. list-table::
   :header-rows: 1

   * - Order
     - Hops across groups
     - Hops between leaves of one gate
     - Scan port wire
     - Hold buffers, tree stage
   * - Release 1.0, by location
     - (about 2,000 buffered)
     -
     -
     - 2,507
   * - One Hilbert curve over the die, cut in 15
     - 255
     - 421
     - 3,950 um
     - 1,098
   * - 15 strips, groups along a U in each strip
     - 519
     - 691
     - 2,307 um
     - 1,121

The curve crossed fewer groups, but its cuts left chain ends all over the die,
and the port wires then took 308 buffers in 27 nets against 294 in 12. We kept
the strips, which also keep the chains where the integration notes and the
first stitch have them.

Hold repair that pads
---------------------

On full layouts the reorder alone ended at 2,028 hold buffers. The global-route
stage added most of the rest: its hold repair reported 253 ends under the
10 ps margin and inserted 1,331 buffers. With the margin set to 0 it still
reported 3 ends and inserted 1,108 (``tools/README.rst``). The repair keeps
slack in hand beyond the margin unless told not to. We made two changes:

- every hold repair pads only the ends under the flow's margin (the tool
  hook's option), and
- the kit's RVT delay cells HB1xp67 to HB4xp67 are freed for repair. The
  platform bars them with the other weak ``xp`` cells, but one HB4xp67 gives
  33.8 ps at FF against 12.8 ps for a BUFx2, in 1.4 times the area.

.. list-table::
   :header-rows: 1

   * - Full layout, after the reorder
     - Hold buffers
     - Placed cells (flow netlist)
   * - Default repair
     - 2,028
     - 43,628
   * - Delay cells freed
     - 2,149
     - 43,999
   * - Padding option, no delay cells
     - 1,265
     - 42,692
   * - Both
     - 722
     - 42,335

The last two rows also carry the constant-output pins and the recovery stage
(``runs/recovery_1.1.rst``). The final layout's hold slack stays above the ECO
margin, so the margins of the plan still hold.

The register-file read net
--------------------------

The first reorder took the leaves of each gate group along the strip's U. In
the register file a word group spans the file's height, so the chain jumped
back from one slice row to another, and each hop from a storage flop hangs
on that flop's read net. The longest storage-to-operand net grew from
20.75 um (release 1.0) to 54.24 um, against the specification's 60 um::

    45.78  _07377_  u_beam_rf/g_slice[5].g_word[15].storage_q[2]$_DFF_P_/QN -> _63757_/C2,
           u_beam_rf/g_slice[28].g_word[2].storage_q[6]$_DFF_P_/SI
    PASS rf_wire: longest storage to operand net 54.24 um, limit under 60 um

The leaves of a group now follow a south-north sweep in the direction nearest
to where the chain stands, and the flops of a leaf follow each other nearest
first. That gave 34.25 um, hop length 29.5 to 22.3 mm and 75 hops over 20 um
instead of 209. Taking the groups themselves nearest first was tried and
dropped: chains then ended inside the file, and one scan output put 105 um on
a read net (``FAIL``).

Result
------

Seventh sign-off's layout (commit da92c8e) against release 1.0, from
``make breakdown`` on each run:

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Release 1.0
     - Seventh sign-off
   * - Scan hops across clock groups (other gate, gated to ungated, other
       ungated leaf, copies of one gate)
     - 2,158
     - 62
   * - Scan hops inside one group (same leaf, same gate copy)
     - 26
     - 15
   * - Scan hops from logic, or through logic to a scan input
     - 0
     - 62
   * - Functional paths (SRAM pins, register data and enable pins)
     - 1,396
     - 605
   * - Input ports, scan inputs among them
     - 87
     - 2
   * - All, area
     - 3,667, 303.9 um2
     - 746, 52.2 um2
   * - Placed by the stages: place, tree, global route, recovery, ECO
     - 14, 2,507, 1,146, none, 0
     - 1, 543, 183, 12, 7

The target was at most 1,833. Of the 746, 298 delay the write data and
addresses into the SRAMs, whose typical-only views ask for 50 ps of hold at
every pin, and 173 sit on register data pins of functional paths. The 139
on scan hops cross groups only where a group ends, or reach the scan input
from a cell that is not a flop; the breakdown traces back through buffers
only, so we did not classify those further.

Chains: 15 of 631 or 632 ``clk_core`` flops and one of 631 ``clk_cfg``
flops, as in release 1.0, with the ports in place; chains 2, 4, 6, 8, 9,
10, 12 and 14 pass data unchanged and the others invert it. Equivalence
(sign-off, scan held off), the shift mode's timing (sign-off, +4,623.3 ps
setup at SS, +4.9 ps hold at FF) and ``check-scan-shift`` pass on the new
chains.
