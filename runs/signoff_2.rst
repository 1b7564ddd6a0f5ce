Second sign-off, port buffers and one synchronizer per close copy
=================================================================

Run: the layout flow on commit 61a3e71 (37,780 cells), four threads, then
``signoff run signoff/gre.toml -j 4``, 23 minutes. The register block's
write decode was being rewritten while the run went on, so its function
checks are not taken from this run.

The two fixes of the first sign-off held:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    ...
   PASS  electrical   ...
   PASS  slack        ...

Two new failures came from the layout:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 69.971 ps (at most 60), u_rpt_ingest/beat_fields_q[4]$_DFF_P_/CLK;
           21 of 10117 pins over
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
           direction perpendicular to the M1 length' at (156.79, 52.78) in gre; stock blocks
           have none

The first run had 54.5 ps at the worst register clock pin, so the tree had
no margin on the 60 ps typical-corner limit. The tree builder now aims every
register clock pin at 75 ps at SS, about 54 ps at TT, through its sink-slew
option, and reports 73.8 ps at SS on the next layout.

The DRC marker sits among OA222 and OA332 cells of the correlation store in
one of the 47 windows that the deck sampled. The next layout moved those
cells, so the marker is judged again on it rather than mended here.

The exceptions check also failed, on line numbers that the constraints had
before an edit made during the run. That failure is an artefact of the edit
and is judged again on the next run.
