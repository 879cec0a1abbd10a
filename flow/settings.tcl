# Flow settings of the scg block

# Inputs and outputs
set design scg
set flow_dir [file normalize [file dirname [info script]]]
set netlist_file $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set build_dir [file normalize $::env(FLOW_BUILD)]
file mkdir $build_dir

# Technology set-up generated from the installed kit (released shapes only)
source $::env(FLOW_TECH)
set platform_dir $tech_platform
set macro_master [lindex $tech_macros 0]
set slow_libs [concat $tech_cell_libs(slow) $tech_macro_libs(slow)]

# Cells that no repair may pick
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan: die, core and the neighbouring block's quarter. The die is the
# bounding box of the L, and the core keeps whole rows and sites inside it.
# A side of 220 um gives 48% in the datapath area at placement of the frozen RTL; the make
# variable FLOW_DIE_SIZE overrides it.
set site asap7sc7p5t
set die_size [expr {[info exists ::env(FLOW_DIE_SIZE)] ? $::env(FLOW_DIE_SIZE) : 220.0}]
set core_margin 1.08
set die_area [list 0 0 $die_size $die_size]
set core_area [list $core_margin $core_margin \
  [expr {$core_margin + floor(($die_size - 2 * $core_margin) / 0.054 + 1e-6) * 0.054}] \
  [expr {$core_margin + floor(($die_size - 2 * $core_margin) / 0.27 + 1e-6) * 0.27}]]
set notch_area [list [expr {$die_size / 2}] [expr {$die_size / 2}] $die_size $die_size]
set notch_keepout 1.0

# Floorplan: banks, each a pair of macros that face a channel
set channel_width 10.0
set macro_halo 1.0
set macro_bank_regexp {bank[^0-9]*([0-9]).*half[^0-9]*([0-9])}

# Floorplan: each bank's own cells by instance name, %b standing for the bank
set bank_cell_pattern {gather.bank?%b?.pair.*}

# Floorplan: taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Floorplan: pins and routing layers
set pin_order_file $::env(FLOW_PIN_ORDER)
set min_signal_layer M2
set max_signal_layer M7

# Scan: flip-flops left alone are the synchronizers', found by instance name.
# Bit synchronizers are instances named *_sync, reset synchronizers are
# main_reset, apb_reset and the two port reset copies.
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_patterns {*_sync.* main_reset.* apb_reset.* ingress_port_reset.* egress_port_reset.*}
set scan_clocks {clk apb_pclk}
set scan_chains(clk) {0 1 2 3 4 5 6 7}
set scan_chains(apb_pclk) {8}
set scan_band_height 5.4
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Drive the scan_en trunk harder and wider apart than its leaves. Its nets span
# the die, and BUFx4 at a fanout of 16 left 0.326 ns at the SS slew limit of 0.32.
set scan_enable_trunk_buffer BUFx8_ASAP7_75t_R
set scan_enable_trunk_fanout 8
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_order_file $build_dir/scan_chains.txt
set scan_tree_order_file $build_dir/scan_chains_tree.txt

# Placement. A density of 0.62 packed the band's lowest rows, whose east to
# west nets then filled the gcells at the macro corners beside the channel
# mouths. At 0.56 the placed setup slack fell from +78 to +57 ps, within the
# 12 to 78 ps that placement seeds give at either density.
set place_density 0.56
set setup_margin 0
set port_buffer BUFx2_ASAP7_75t_R

# Layout stages from the clock tree on: corners, with setup signed off at the
# slow one and hold at both
set timing_corners {slow fast}

# Clock tree: LVT buffers from x4 to x12, which the tree builder sizes by
# load, with an x12 at the root, and clock wires priced on M5. With x12 alone
# every leaf was an x12, whose internal energy is twice an x6f's.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set min_clock_layer M4
set clock_max_skew 30

# Clock tree: port groups, each on one clock. The resets are asynchronous and
# scan is off in the functional mode, so their ports belong to no group. The
# register file ignores apb_pstrb (every write writes all 32 bits), so its
# ports alone may reach no register.
set port_groups {ingress egress apb}
set group_clock(ingress) clk
set group_ports(ingress) {s_axis_tvalid s_axis_tready s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}
set group_clock(egress) clk
set group_ports(egress) {m_axis_tvalid m_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}
set group_clock(apb) apb_pclk
set group_ports(apb) {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]
  apb_prdata[*] apb_pready apb_pslverr}
set ports_without_registers {apb_pstrb[*]}

# Clock tree: the stream groups' registers and the clock gates in front of
# them hang on a branch of clk, which is built alone to its own skew aim
# before the main tree balances its root with the rest. The aim is the 30 ps
# bar on a group's spread, less the range of the change from the tree's
# estimate to the final arrival over a group's registers, less 5 ps. That
# range was 10.1 ps in release 2.0 and 16.2 ps on the first layout with the
# branch (ingress at SS), so the aim is 30 - 16.2 - 5 = 8.8 ps, taken as 8 ps.
set port_clock_groups {ingress egress}
set port_clock_root_buffer BUFx12_ASAP7_75t_L
set port_clock_skew_aim 8

# Clock tree: the macros' clock edge comes ahead of the channel registers that
# launch into them, which covers the macros' input hold and gives the read cycle
# time. This advance is aimed at the fast corner, where hold is checked. There
# the macros' 50 ps hold and 28 ps of uncertainty, less a channel register's
# 30 ps clock to output, ask about 50 ps between the early launch and the late
# macro clock, and the derates take 15 to 25 ps more from the advance of mean
# arrivals.
set macro_clock_lead 65
set macro_clock_tap_buffer BUFx16f_ASAP7_75t_L

# The macro's clock pin takes 25 fF, on which the synthesized ICGx2 gave 80 ps
# of slew and 70 to 80 ps of delay at FF, which the advance could not spare
set macro_clock_gate_cell ICGx5_ASAP7_75t_L

# Repair after the tree and after global routing pads hold to the
# constraints' uncertainty and no further; the engineering change on the
# extracted layout mends what falls under its floor. The macros' clock pins
# take the constraints' 8 ps of hold uncertainty and 20 ps more.
set hold_margin 0
set macro_hold_uncertainty 28

# Hold repair behind the tree may use the RVT delay cells, which dont_use
# bars as weak cells. At FF HB4xp67 gives about 40 ps for 0.10 um2 and 28 pW,
# where BUFx2 gives 17 ps for 0.073 um2 and 87 pW.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold cells by instance name: hold repair names its cells holdN and the
# engineering change eco_holdN. A digit must follow hold, so that a register
# whose RTL name begins with hold is never taken for one. The hold cell count
# and the power split use these patterns too. The power split reads this line
# as it stands and fails without it, so keep it one line in this form.
set hold_cell_patterns {hold[0-9]* eco_hold*}

# ECO on the routed layout: a delay cell in front of each hold endpoint under
# its floor at FF, timed at sign-off's three corners. The least hold at FF must
# stay at release 2.0's +4.2 ps by sign-off and +0.6 ps at the ports in the
# hand-off timing model. Sign-off read 1.8 ps worse than the flow on scan_in[7]
# beyond the reference gap, and the model 5.1 ps worse than flat timing, so an
# internal endpoint needs 4.2 + 1.8 = 6.0 ps and an input 0.6 + 5.1 + 1.8 = 7.5 ps,
# rounded up to 8.0 ps.
set eco_hold_corners {slow typical fast}
set eco_hold_floor 6.0
set eco_port_hold_floor 8.0
set eco_hold_buffer HB1xp67_ASAP7_75t_R

# ECO: cells with setup slack to spare at the slow corner move to RVT. An LVT
# cell is about a fifth slower in RVT, so 150 ps leaves room for several on
# one path, and paths that end under the floor get their cells back. Then the
# RVT cells left on paths under the floor move to LVT.
set vt_swap_slack 150
set vt_swap_floor 60

# Global routing: capacity held back on each layer for detailed routing
set routing_adjustment 0.25

# Finishing: fill cells of each threshold flavour, since a gap takes the
# flavour of its neighbours, and the cells without logic that the netlist
# leaves out
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
