# Proofs of the harnesses in pair_position.sv on the patched RTL; make
# eco-pair-proof runs them, and eco-pair-proof-fails the three faults.
[tasks]
evaluator eval prove
ranker rank plain prove
evaluator_cover eval cover
ranker_cover rank plain cover
reply rep repplain prove
reply_cover rep repplain cover
fault_pair rank fault
fault_short rank fault
fault_reply rep fault

[options]
prove: mode prove
cover: mode cover
fault: mode bmc
fault: depth 60
evaluator_cover: depth 24
ranker_cover: depth 60
reply_cover: depth 80
multiclock on
timeout 900

[engines]
prove: abc pdr
cover: smtbmc yices
fault: abc bmc3

[script]
eval: read_slang gre_log2.sv gre_group_eval.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_evaluator
eval: prep -top pair_position_evaluator
plain: read_slang gre_ranker.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_ranker
fault_pair: read_slang -D FAULT_PAIR gre_ranker.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_ranker
fault_short: read_slang -D FAULT_SHORT gre_ranker.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_ranker
rank: prep -top pair_position_ranker
repplain: read_slang gre_ranker.sv gre_res_tx.sv gre_res_tx_m26.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_reply
fault_reply: read_slang -D FAULT_SHORT gre_ranker.sv gre_res_tx.sv gre_res_tx_m26.sv gre_clock_gate.sv ICGx1_ASAP7_75t_L.v pair_position.sv --top pair_position_reply
rep: prep -top pair_position_reply

[files]
build/eco/src/rtl/gre_log2.sv
build/eco/src/rtl/gre_group_eval.sv
build/eco/src/rtl/gre_ranker.sv
build/eco/src/rtl/gre_res_tx.sv
build/formal/gre_res_tx_m26.sv
build/eco/src/rtl/gre_clock_gate.sv
build/eco/src/tb/models/ICGx1_ASAP7_75t_L.v
eco/formal/pair_position.sv
