# A setting of the design's configuration that the flow clears before
# global routing
proc ipw_config_value {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  set stream [open $::env(DESIGN_CONFIG)]
  set config [read $stream]
  close $stream
  if {![regexp -line "^export $name\\s*=\\s*(.*\\S)\\s*$" $config -> value]} {
    error "global_route.tcl: no $name in $::env(DESIGN_CONFIG)"
  }
  return $value
}

# Supply straps over the banks (flow/ipw_top/bank_straps.tcl)
source [file join [file dirname [info script]] bank_straps.tcl]

# Legalization after repair
# The flow legalizes the repair's new cells with the placer's default reach
# (500 sites, 100 rows). At top-route-14's first global route, repair_design
# put a long-wire repeater (wire14111) where no row lay within that reach,
# since the banks and the channels between them hold no rows, and detailed
# placement stopped there (DPL-0036). Here it gets the reach that the flow
# gives detailed placement elsewhere (DETAIL_PLACEMENT_ARGS, up to 120 um
# across the rows), which spans half a bank's height from the spine.
if {[info commands ::ipw_flow_detailed_placement] eq ""} {
  rename ::detailed_placement ::ipw_flow_detailed_placement
  proc ::detailed_placement {args} {
    if {[llength $args] == 0} {
      set args [ipw_config_value DETAIL_PLACEMENT_ARGS]
    }
    ::ipw_flow_detailed_placement {*}$args
  }
}

# Global routing layers, shared with the ECO stage (flow/common/eco_timing.tcl)
source [file join [file dirname [info script]] grt_layers.tcl]

# Wire parasitics for global routing's repair
# Global routing's estimate was short of the extracted wires on the long
# nets. At top-route-13 the worst path's three longest nets extracted 11 to
# 31% more wire capacitance than estimated after global routing. Of the 120
# endpoints that failed with the extracted wires (-65.1 ps worst), only 31
# failed on the estimate after global routing's repair (-22.0 ps worst), and
# those read 45 ps better on average there. With the platform's signal layer
# resistance and capacitance raised by 10% on M2 to M7, the same database
# read 118 of the 120 failing, 9 ps worse on average than extracted (-76.7 ps
# worst), so repair here works against a figure just on the safe side of the
# final one. The ECO stage times the extracted wires.
set ipw_rc_scale 1.10
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance [expr {$r * $ipw_rc_scale}] -capacitance [expr {$c * $ipw_rc_scale}]
    incr scaled
  }
}
close $stream
if {$scaled != 6} {
  error "global_route.tcl: found $scaled of the 6 signal layers M2 to M7 in the platform's setRC.tcl"
}
puts "global_route.tcl: M2 to M7 resistance and capacitance at $ipw_rc_scale times the platform's for global routing's repair"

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
