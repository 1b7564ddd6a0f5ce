Mutants and their survivors
===========================

Runs: ``signoff run signoff/gre.toml --only coverage,mutants`` at commits
5222998 and fbec736, default seed.

The first mutant run could not start: on the RTL as the mutation step reads
and writes it back, every correlation came out 0. The register block wrote
its codebook staging and SINR words with indexed part-selects, which the
written-back Verilog turns into a select at a negative offset that Verilator
shifts wrongly, so only word 0 was ever written. Each word now has its own
write decode, proved equal to the old one.

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants caught
     - Control mutants caught
     - Survivors
   * - Register-block decode fixed
     - 28 of 30
     - 18 of 20
     - 3, 25, 104, 109
   * - Latency checks and the write_timing run
     - 29 of 30
     - 19 of 20
     - 25, 109

Survivors 3 and 104 got better tests. Number 3 made the register block take a
write on ``cfg_wvalid`` alone. The write_timing run now drops ``rst_cfg_n``
in the cycle where a write would be taken and holds the valids past it.
Number 104 only delayed a write held off by a core reset by one cycle. The
interface notes now fix that latency and the bench checks it on every run.

Two survivors remain, and no test can reach them:

- 25, ``gre_fetch.sv`` line 166: the reset of ``stage2_q`` stuck inactive.
  ``stage1_q`` clears on the first reset edge, so ``stage2_q`` is 0 from the
  second. Only a reset of one cycle shows the difference, and the minimum is
  eight.
- 109, ``gre_fetch.sv`` line 126: the enable of ``read_k_q`` stuck active. It
  changes the register only while no read is in flight, when every use of it
  is masked by its stage's valid flag. The check's proof ran out of time on
  it, so it counts as a survivor rather than as proved.

The ECO configurations of release 1.4
-------------------------------------

Runs: the recorded sign-off runs of ``signoff/gre_eco.toml`` and
``signoff/gre_1g2_eco.toml`` and their release runs (``runs/release_1.4.rst``),
on the patched RTL and bench. Both caught 27 of 30 mutants and all 20 control
mutants. Survivors 8 and 23 are those of release 1.2 and 1.3 (an illegal
reset order reaches them). Survivor 26 ties the transmitter's triple bit of
the group ranked third to 1 in its term for position 13 only, which a pair
never reaches, since a ranked pair carries position c = 0. ``make
eco-pair-proof`` proves that for the evaluator and the ranker
(``runs/eco_corr_limit.rst``, Survivor 26 of the mutants check); the
transmitter's part rests on reading its RTL. No test can catch it, so it
stays a survivor of the check.

Revision B
----------

Runs: the recorded sign-off runs of ``signoff/gre.toml`` and
``signoff/gre_1g2.toml`` on revision B (``runs/revision_b.rst``), whose RTL
and bench are the ECO configurations' patched ones. The draw is the same:
both caught 27 of 30 mutants (90 percent) and 20 of 20 control mutants;
three more were set aside by the command (12, 18 and 21). The survivors are
8, 23 and 26, as in the ECO configurations. ``make pair-proof`` now proves
on the RTL all three steps for survivor 26, the transmitter's included (the
transmitter and a copy with the mutant send the same stream from reset,
for sets of at least eight groups, which is assumed and not proved).
