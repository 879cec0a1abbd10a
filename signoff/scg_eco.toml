# Metal-only ECO of release 1.1
include = "signoff/scg_eco.limits.toml"
design = "eco/design.json"

# Layout folder of the ECO
[vars]
flow = "build/eco/flow"

# Synthesis of the patched RTL, the functional reference of the changed layout
[files]
synth = "build/eco/synth/scg.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/scg_func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/scg_shift.sdc"]

# The kit's model ORs each write into the old data; this one overwrites, as the Liberty view describes
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# The ready outputs and inputs of the streams take their stream's budget
[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.45]

# Scan inputs keep their scan-input checks in the functional mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Crossings between clk and apb_pclk
[[crossing]]
scheme = "synchroniser"
from = ["apb.main_pending", "apb.request", "regs.acknowledge"]
reason = "levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb.request_data", "apb.request_write", "apb.request_index"]
reason = "request fields are held while the request is high and read only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["regs.response_data", "regs.response_error"]
reason = "the response is held while the acknowledge is high and read only after the acknowledge has passed its synchronizer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the main reset asserts asynchronously and is released through its reset synchronizer and its two port copies"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
reason = "the APB reset asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["main_reset.rst_out_n"]
reason = "the APB side sees the main domain's reset state through a two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["apb_pstrb"]
reason = "the specification ignores apb_pstrb: every write writes all 32 bits"

# Second carry of the TILES counter, which needs 131,072 tiles and so a bench of its own
[[extra_bench]]
top = "scg_tiles_tb"
files = ["build/eco/src/tests/bench/scg_tiles_tb.sv"]
plusargs = ["+test=tile_carry"]

# Workload power, in all and in the standard cells alone, as in release 1.1
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 20.0

# Layout of release 1.1, which the ECO changes in its signal wiring alone
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
# Layers above the routing's top layer M7, which carry the power grid alone, and the vias onto them
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_g025_sdff_0"]
reason = "release 1.2 changes only the signal wiring of release 1.1's signed-off layout. The spare flip-flop that holds STATUS done moves its clock pin from its group's tie cell to an ungated clk leaf, so it joins the clock tree as a new sink; no clock cell is added, moved or resized"

# Frozen figures: no cell added, removed, resized or moved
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

# Nets that the ECO rewires: the 25 nets that eco/spare_eco.tcl changes and eco/eco_route.tcl routes
[[goal]]
figure = "nets_rerouted"
max = 25
