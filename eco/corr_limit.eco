# Registers whose next state the patch changes, as regular expressions over
# the synthesized names. New registers and clock gates are found by name.

# register block: 0x014 joins the settings addresses of the write channel
cone u_csr/write_state_q\[[0-2]\]\$.*
cone u_csr/awready_q\$.*
cone u_csr/bvalid_q\$.*
cone u_csr/bresp_error_q\$.*
cone u_csr/settings_req_q\$.*

# register block: 0x014 reads the limit without an error. Its word read 0
# before, so the limit is ORed into the read data.
select limit_word u_csr/read_word_q 14 5
or_in u_csr/rdata_q\[([0-9]|1[0-2])\]\$.* limit_word u_csr/corr_limit_q[{}]$_DFF_P_
cone u_csr/rresp_error_q\$.*

# evaluator: each member rate is cleared behind the compare's last stage
clear u_group_eval/u_log2_[abc]/rate\[[0-9]+\]\$.* u_group_eval/over_limit_q[4]$_DFF_P_
