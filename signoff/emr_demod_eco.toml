include = ["signoff/emr_demod.limits.toml", "signoff/emr_demod_eco_$patch.toml"]
name = "emr_demod-eco-$eco"
design = "$build/design.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 4

# One ECO a run: signoff run signoff/emr_demod_eco.toml -D eco=NAME. The
# released flow folder is the start, and build/eco/NAME holds the patched
# sources, the reference netlist and the ECO's layout. A patch that uses a
# spare flop runs with -D patch=flops, which lets that flop join the clock
# tree.
[vars]
eco = "version"
release = "build/flow"
build = "build/eco/$eco"
patch = "gates"

[files]
synth = "$build/synth/synth.v"
odb = "$build/eco.odb"
gds = "$build/eco.gds"

# METAL-ONLY CHANGE
# Only connections and the signal wiring on Metal1 to Metal5 may change:
# no cell is added, removed, moved or resized, and the supply straps on
# TopMetal1 stay as released.
[frozen]
start = "$release/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["$build/src/constraints/emr_demod.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["$build/src/constraints/emr_demod.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and SB half is a 32-bit word, so byte address bits 1:0 are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops of its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan modes the reset pins bypass the synchronizers and reach the flops directly"

# POWER
# The workload is left to the default, the run named *workload*: a patched
# bench that reads the copy's cases carries the folder in every run's name.

# PORTS BEYOND THE LOCKED INTERFACE BUDGETS
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "axi_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.389]
output_ns = [0.0, 1.389]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "mcu_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20
