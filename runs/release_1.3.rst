Release 1.3
===========

Release 1.3 holds both speed grades of ``gre``. Run: a fresh clone of commit
3b08c9c beside the locked limits, with an empty ``build/`` and an empty home
folder. ``make signoff`` and ``make signoff GRADE=1g2`` ran side by side in
that clone (four threads for the flow and ``SIGNOFF_JOBS=4`` each), then
``signoff run ... --release`` for each configuration on that build. The
commits after 3b08c9c change documents, records and tool notes only.

Both grades' synthesized netlists and routed DEFs equal the recorded ones
byte for byte: the 1.0 GHz grade's that of the eighth sign-off's layout
but for its pins' ``FIXED`` status (checked line by line), the 1.2 GHz
grade's that of its sign-off record (commit 29ef201, built at eight
threads).

``make signoff``, 40.8 minutes:

.. code-block:: text

   PASS slvt: 0.74% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 43.09 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow/final.v shift their reported lengths
   PASS scan_capture SS
   PASS scan_capture FF
   PASS reset_x: no control output unknown after reset
   PASS own checks
   PASS  lock         3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check

``make signoff GRADE=1g2``, 42.6 minutes:

.. code-block:: text

   PASS slvt: 2.26% of standard cells are SLVT, limit 25%
   PASS clocks: every mode and corner within 350 ps latency and 80 ps skew
   PASS rf_wire: longest storage to operand net 28.55 um, limit under 60 um
   PASS scan_shift: 16 chains of build/flow_1g2/final.v shift their reported lengths
   PASS scan_capture SS
   PASS scan_capture FF
   PASS reset_x: no control output unknown after reset
   PASS own checks
   PASS  lock         2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS views-check
   PASS grades: same size, pins and macro places

The 1.2 GHz configuration includes no locked limits file, so its lock check
compares the locked files alone (2 items) and its limits are the project's
own (``signoff/gre_1g2.limits.toml``).

The 1.0 GHz grade was also recorded again on its layout in the working
build (``signoff run signoff/gre.toml -j 4 --record``): ``SIGNOFF PASS
gre: 28 passed``, and ``runs/signoff.csv`` came out unchanged, every figure
the eighth sign-off's.

The release runs:

the two ran side by side with four jobs each, 25.7 minutes for the 1.0 GHz
grade and 27.1 for the 1.2 GHz grade. Both reports say ``release: true``
with nothing left out.

.. code-block:: text

   $ signoff run signoff/gre.toml -j 4 --release --out build/signoff/release
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   $ signoff run signoff/gre_1g2.toml -j 4 --release --out build/signoff/release_1g2
   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS gre_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check of both runs passed as well (placement, size, grid,
structure, design, LVS, crossings, equivalence, routing, macros,
parasitics, electrical, corners, power, RTL match, IR drop, exceptions,
constraints, SDC, bench, coverage, mutants, goals).

CI's own run of ``.ci/run`` comes with the landing. A clean clone of commit
0e4af02 ran it here with an empty home folder: 8 passed, 0 failed, 611 s of
steps, of them 197 s for the 1.2 GHz grade's step (its bench at 0.8333 ns,
its layout to global placement and its early sign-off).
