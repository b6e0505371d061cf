# ipw_top functional mode, in ps and fF

# core clock
create_clock -name clk -period 941 [get_ports clk]

# AXI4-Lite clock, clk divided by two
set axi_root [get_pins u_clock_divider/u_clk_axi_buf/Y]

# We define clk_axi on the buffer after the divider register because the tree
# builder crashes on a generated clock at a register output.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 $axi_root

# clk_axi forwarded to the master, which times its port from this pin
create_generated_clock -name s_axi_aclk -source $axi_root -divide_by 1 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port electrical
# The timing views are written without port drivers, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::env(IPW_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The fakeram models have a typical view only, so they get twice the margin.
# They sit inside the banks, whose abstract has a view of its own at every
# corner and so takes the 5% above like any other cell.
set rams [get_lib_cells -quiet */fakeram*]
if {[llength $rams]} {
    set_timing_derate -early 0.90 -cell_delay $rams
    set_timing_derate -late 1.10 -cell_delay $rams
}

# Port budgets count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ingress, west
set ports [get_ports in_* -filter "direction == input"]
set_input_delay {*}$core -max 425 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports in_* -filter "direction == output"]
set_output_delay {*}$core -max 425 $ports
set_output_delay {*}$core -min 0 $ports

# egress, east
set ports [get_ports eg_* -filter "direction == input"]
set_input_delay {*}$core -max 375 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports eg_* -filter "direction == output"]
set_output_delay {*}$core -max 470 $ports
set_output_delay {*}$core -min 0 $ports

# queue manager, north
set ports [get_ports qm_* -filter "direction == input"]
set_input_delay {*}$core -max 612 $ports
set_input_delay {*}$core -min 0 $ports
set ports [get_ports qm_* -filter "direction == output"]
set_output_delay {*}$core -max 612 $ports
set_output_delay {*}$core -min 0 $ports

# reset
set ports [get_ports rst_n]
set_input_delay {*}$core -max 470 $ports
set_input_delay {*}$core -min 0 $ports

# Scan ports and scan enable
# scan_en is static in functional mode and switches only in shift, at 10 ns.
# Sign-off's modes hold it by case analysis (the shift SDC at 1), so the scan
# muxes and clock-gate test enables take their functional value here.
#
# The flow has no mode. It leaves scan_en free with no input delay, so the
# paths along the chains into the scan inputs are timed and get hold repair,
# placement's repair buffers the enable for slew and capacitance, and its own
# paths, which no mode times, are not held to the 941 ps cycle (a tree over
# the whole die and into the banks' scan_en pins would not meet it). The
# scan ports get their hold budget only: their setup budget is the shift
# SDC's, 3 ns at 10 ns.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_input_delay {*}$core -max 470 $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max 470 $scan_outputs
  set_output_delay {*}$core -min 0 $scan_outputs

  # The scan chains carry no data in this mode, because scan_en is 0, and
  # nothing outside samples their outputs. The bank abstract times its scan
  # pins without that condition, so the feedthroughs are cut here.
  set_false_path -from $scan_inputs
  set_false_path -to $scan_outputs
} else {
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -min 0 $scan_outputs
}

# AXI4-Lite, south. The budgets count from the forwarded clock at its port.
# The port s_axi_aclk itself carries no output delay, since it is the
# reference of these budgets and not data.
set ports [get_ports s_axi_* -filter "direction == input"]
set_input_delay -clock s_axi_aclk -max 940 $ports
set_input_delay -clock s_axi_aclk -min 0 $ports
set ports [get_ports s_axi_* -filter "direction == output && name != s_axi_aclk"]
set_output_delay -clock s_axi_aclk -max 940 $ports
set_output_delay -clock s_axi_aclk -min 0 $ports

# AXI4-Lite port enable
# The exception names the enable's net rather than its flop, because the
# scan swap rebuilds every flop and would leave a -from list empty.
set port_enable [get_nets -hierarchical *axi_port_enable]
set ports [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]

# The core-domain flop that gates the AXI4-Lite readies and valids changes
# only on an edge where clk_axi rises, or while clk_axi is stopped in reset.
# Its paths to the port therefore have a whole s_axi_aclk cycle, not the one
# clk cycle that the timer assumes from the two periods. The testbench fails
# if any of these outputs changes between s_axi_aclk edges.
set_multicycle_path 2 -setup -start -through $port_enable -to $ports
set_multicycle_path 1 -hold -start -through $port_enable -to $ports
