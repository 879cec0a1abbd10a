include = ["signoff/scg_1g1.limits.toml", "signoff/scg_layout.toml"]

# 1.1 GHz grade: clk at 909 ps
[vars]
clk_period = "909"

# Scan inputs keep their scan-input checks in the functional mode, half a clk cycle
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4545]

# The workload runs clk at the grade's period for the power and drop analysis
[power]
workload = "test=workload +period_ns=0.909"

# Workload power at TT on the layout that both grades share, in all and in the standard cells alone.
# The standard cells' goal allows release 1.1's 20.0 mW plus 1.0 mW for the speed-up, scaled with the clock.
[[goal]]
figure = "power_mw"
max = 78.5

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 23.1
