# scg scan shift mode

# Functional clk period of the grade, which bounds the resets and crossings as in the functional mode
set clk_period $::env(SCG_CLK_PERIOD)

# Clocks, both shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shifts in this mode: scan_en is held high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Budget the ports from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# Ports on clk: the streams and scan chains 0 to 7, each with the tester's 4.5 ns
set main_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main_clock -max 4500 $main_inputs
set_input_delay {*}$main_clock -min 0 $main_inputs
set_output_delay {*}$main_clock -max 4500 $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs

# Ports on apb_pclk: APB and scan chain 8, each with the tester's 4.5 ns
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Asynchronous resets
# rst_n asserts at any time and is released through its reset synchronizer, so it has no input delay.
# It keeps the functional mode's bound of one clk period, so that one layout serves both modes.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold does not apply to an asynchronous assertion
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is bounded like rst_n
set_max_delay $clk_period -ignore_clock_latency -from [get_ports apb_presetn]
# Hold does not apply to an asynchronous assertion
set_false_path -hold -from [get_ports apb_presetn]

# Crossings between clk and apb_pclk
# Each single bit enters a two-flop synchronizer. One clk period bounds the path to the first stage,
# which leaves that stage nearly a full cycle to resolve.
set_max_delay $clk_period -ignore_clock_latency -to [get_cells -hierarchical {*request_sync.stage* *acknowledge_sync.stage* *main_reset_sync.stage*}]
# Hold does not apply between asynchronous clocks
set_false_path -hold -to [get_cells -hierarchical {*request_sync.stage* *acknowledge_sync.stage* *main_reset_sync.stage*}]
# The request fields are loaded with the request and read only after it has passed its synchronizer,
# at least one clk period later, so one clk period bounds them.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells -hierarchical {*request_write* *request_index* *request_data*}] -to [get_clocks clk]
# Hold does not apply between asynchronous clocks
set_false_path -hold -from [get_cells -hierarchical {*request_write* *request_index* *request_data*}] -to [get_clocks clk]
# The response data is loaded with the acknowledge and held while it is high. The APB side loads it at
# every apb_pclk edge while it waits. The last load, at the edge at which the synchronized acknowledge
# rises, comes an apb_pclk cycle after the first synchronizer stage took the acknowledge, so with one
# clk period bounding the path the data has settled for most of a cycle. The response error is held too
# unless rst_n falls: the main reset sets it to 1 at the first clk edge after the fall, which may land
# at that last load. The error flag then has most of an apb_pclk cycle to resolve before the master
# samples apb_pslverr, and either value is allowed, since the reset and the load fall on the same edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells -hierarchical {*response_data* *response_error*}] -to [get_clocks apb_pclk]
# Hold does not apply between asynchronous clocks
set_false_path -hold -from [get_cells -hierarchical {*response_data* *response_error*}] -to [get_clocks apb_pclk]
