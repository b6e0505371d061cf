# Global routing layers

# GRT blocks the top signal layer over any macro whose obstructions reach the
# layer just below it. The banks are obstructed up to M6, so with M7 on top
# there would be no track over them at all. We give global routing M8 as its
# top layer at zero capacity, which keeps M7 open over the banks and puts
# nothing on M8.
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0

# Overflow repair
# At top-route-01 each of the router's extra iterations took two to five
# minutes, with the overflow in the spine between x 250 and 350 um falling
# from 2,784 at the fifth to 1,983 at the tenth. The router stops after 15
# and keeps what overflow is left, which the report names and detailed
# routing must clear, so that the first complete pass reaches sign-off.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose"

# Clock nets without their non-default rule
# The tree builder gives each tree's root nets double spacing. At
# top-route-02 the register tree's root ran along the spine's bottom row,
# beside the south banks, and global routing counted 200 tracks of overflow
# in each gcell of it over the bank (5,800 of 15,020 at the tenth
# iteration), until it dropped the rule itself after 15 iterations (GRT-0273)
# and did the same to the next net 15 iterations later. The rule is taken off
# every clock net here instead; the specification asks for no spacing rule on
# the clock.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global_route.tcl: non-default rule taken off $cleared clock nets"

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
