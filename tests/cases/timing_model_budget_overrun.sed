# Give the chip 500 ps more of the ingress inputs' cycle, which leaves the block negative slack
s/^set_input_delay 400\.000000 \(-clock \[get_clocks {clk}\] -max .*\[get_ports {s_axis_\)/set_input_delay 900.000000 \1/
