# scg block: the layout, modes and design facts that both speed grades judge
design = "design.json"

# Layout folder; a trial layout is judged with -D flow=ITS_FOLDER
[vars]
flow = "build/flow"

[files]
synth = "build/synth/scg.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Functional mode at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/scg_func.sdc"]
vars = { SCG_CLK_PERIOD = "$clk_period" }

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/scg_shift.sdc"]
vars = { SCG_CLK_PERIOD = "$clk_period" }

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
files = ["tests/bench/scg_tiles_tb.sv"]
plusargs = ["+test=tile_carry"]
