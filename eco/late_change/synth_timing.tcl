# Paths through the count unit in a synthesized bank netlist, before
# placement: ideal clock, no wires, the slow corner and the partition's
# 600 ps port budgets. Only for comparing two netlists with each other.

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design ipw_bank

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05
set_input_delay 600 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 600 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# lane queue pops, operation register, drop count
report_checks -path_delay max -to [get_pins u_count/u_lane*_queue/*/D] -format end -group_path_count 3
report_checks -path_delay max -to [get_pins u_count/op_valid*/D] -format end
report_checks -path_delay max -to [get_pins u_count/rel_drop*/D] -format end

# link and walk grants behind the count read
report_checks -path_delay max -through [get_pins u_count/count_read] -to [get_pins u_walk/u_buffer/*/ENA] -format end
report_checks -path_delay max -through [get_pins u_count/count_read] -to [get_pins u_link_sram/u_link/*] -format end
