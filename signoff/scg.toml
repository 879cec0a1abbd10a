include = ["signoff/scg.limits.toml", "signoff/scg_layout.toml"]

# 1.0 GHz grade: clk at 1000 ps
[vars]
clk_period = "1000"

# Scan inputs keep their scan-input checks in the functional mode, half a clk cycle
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Workload power at TT on the layout that both grades share, in all and in the standard cells alone.
# The standard cells' goal allows release 1.1's 20.0 mW plus 1.0 mW for the speed-up, scaled with the clock.
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 21.0
