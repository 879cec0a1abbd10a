# Give the chip 50 ps more of the ingress inputs' cycle, which the block then lacks
s/^set_input_delay 400\.000000 \(-clock \[get_clocks {clk}\] -max .*\[get_ports {s_axis_\)/set_input_delay 450.000000 \1/
