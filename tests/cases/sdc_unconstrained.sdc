# Functional constraints that lack every port budget, leaving the outputs untimed

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_case_analysis 0 [get_ports scan_en]
