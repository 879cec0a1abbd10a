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
from = ["regs.response_data"]
reason = "the response data is loaded with the acknowledge and held while it is high; the APB side loads it at every apb_pclk edge while it waits, and the last load, at the edge at which the synchronized acknowledge rises, comes at least an apb_pclk cycle less the one clk period that bounds its path after the data settled"

[[crossing]]
scheme = "qualified"
from = ["regs.response_error"]
reason = "the response error is held while the acknowledge is high unless rst_n falls: the main reset sets it to 1 at the first clk edge after the fall, which may land at the APB side's last load, at the edge at which the synchronized acknowledge rises; the error flag loaded then has most of an apb_pclk cycle to resolve before the master samples apb_pslverr, and either value is allowed, since the reset and the load fall on the same edge"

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
