# Global routing layers, shared with the ECO stage (flow/common/eco_timing.tcl)
source [file join [file dirname [info script]] grt_layers.tcl]

# Overflow repair
# At top-route-01 each of the router's extra iterations took two to five
# minutes. Since top-route-05 the top has routed without overflow after three
# of them, so the router gets 15 and the run stops if any overflow is left.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 15 -congestion_report_iter_step 5 -verbose"

# The divider's clock nets
# The tree hook keeps the divider's clock cells and nets from repair
# (flow/ipw_top/cts_post.tcl). A dont_touch net stops the repair after global
# routing when it would connect a new cell to it: top-route-08 ended there
# with ODB-0373 on the divider flop's output, which also feeds the divider's
# data inverter. The clock has had its own inverter from that flop since
# top-route-04, so the nets are released here and the cells stay kept; a
# repair buffer for the data side then stands between the flop and the data
# inverter, not in the clock's path.
set block [ord::get_db_block]
set invert [$block findInst axi_clk_invert]
if {$invert eq "NULL"} {
  error "global_route.tcl: the divider clock's inverter axi_clk_invert is missing"
}
foreach pin {A Y} {
  set net [[$invert findITerm $pin] getNet]
  $net setDoNotTouch 0
  puts "global_route.tcl: [$net getName] released from dont_touch"
}
