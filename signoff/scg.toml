include = "signoff/scg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/scg.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
