# Proofs of the harnesses in pair_position.sv on the patched RTL; make
# eco-pair-proof runs them, and eco-pair-proof-fails the two faults.
[tasks]
evaluator eval prove
ranker rank plain prove
evaluator_cover eval cover
ranker_cover rank plain cover
fault_pair rank prove
fault_short rank prove

[options]
prove: mode prove
cover: mode cover
evaluator_cover: depth 24
ranker_cover: depth 60
multiclock on
timeout 900

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
eval: read_slang gre_log2.sv gre_group_eval.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_evaluator
eval: prep -top pair_position_evaluator
plain: read_slang gre_ranker.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_ranker
fault_pair: read_slang -D FAULT_PAIR gre_ranker.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_ranker
fault_short: read_slang -D FAULT_SHORT gre_ranker.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_ranker
rank: prep -top pair_position_ranker

[files]
build/eco/src/rtl/gre_log2.sv
build/eco/src/rtl/gre_group_eval.sv
build/eco/src/rtl/gre_ranker.sv
build/eco/src/rtl/gre_clock_gate.sv
build/eco/src/tb/models/ICGx1_ASAP7_75t_L.v
eco/formal/pair_position.sv
