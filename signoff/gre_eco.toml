include = ["signoff/gre.limits.toml", "signoff/gre_power.toml"]
design = "eco/design_eco.json"
patience = 3
related_clocks = [["clk_core", "clk_cfg"]]   # one PLL, aligned edges

[files]
synth = "build/synth_eco/gre_synth.v"
def = "build/flow_eco/final.def"
gds = "build/flow_eco/gre.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gre_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the chains after the first global placement"

# CLOCK DOMAINS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through its own two-flop synchronizer"

# PORT ENVIRONMENT
# Every port is driven by a BUFx2 and loaded with 5 fF. Ports that no locked
# budget names (scan, clocks and resets, and every port in shift mode) are
# held to the tightest functional budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rpt_tdata[24]", "rpt_tdata[25]", "rpt_tdata[26]", "rpt_tdata[27]", "rpt_tdata[28]", "rpt_tdata[29]",
         "rpt_tdata[30]", "rpt_tdata[31]", "rpt_tdata[32]", "rpt_tdata[33]", "rpt_tdata[34]", "rpt_tdata[35]",
         "rpt_tdata[36]", "rpt_tdata[37]", "rpt_tdata[38]", "rpt_tdata[39]", "rpt_tdata[40]", "rpt_tdata[41]",
         "rpt_tdata[42]", "rpt_tdata[43]", "rpt_tdata[44]", "rpt_tdata[45]", "rpt_tdata[46]", "rpt_tdata[47]",
         "rpt_tdata[48]", "rpt_tdata[49]", "rpt_tdata[50]", "rpt_tdata[51]", "rpt_tdata[52]", "rpt_tdata[53]",
         "rpt_tdata[54]", "rpt_tdata[55]", "rpt_tdata[56]", "rpt_tdata[57]", "rpt_tdata[58]", "rpt_tdata[59]",
         "rpt_tdata[60]", "rpt_tdata[61]", "rpt_tdata[62]", "rpt_tdata[63]"]
reason = "report beat bits 63 to 24 are ignored by the interface notes"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2)"

[[allow]]
what = "constant_output"
names = ["res_tdata[31]"]
reason = "result beat bit 31 is reserved and always 0"

# ECO
# The pair-correlation limit is a functional ECO on the grade's routed
# release 1.3 layout. The goals follow from the size of the change, as the
# run record of the ECO derives them.
[frozen]
start = "build/flow_eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The old logic that the ECO removes, as its run lists it in reports/eco_removed.rpt
except = ["_45226_", "_45228_", "_61207_", "_61210_", "_61211_", "_61212_", "_61216_", "_61217_",
          "_61219_", "_61220_", "_61221_", "_61223_", "_61224_", "_61225_", "_61226_", "_61227_",
          "_61228_", "_61229_", "_61987_", "_61988_", "_61989_", "_61990_", "_61991_", "_61992_",
          "_61994_", "_61995_", "_62000_", "_62002_", "_62085_", "_62086_", "_62088_", "hold7314"]
reason = "a functional ECO: new cells go into free sites; the cells excepted are the write channel and read error logic, with their buffers, that the copied cones replace and nothing reads any more"

[[goal]]
figure = "cells_added"
max = 460

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
