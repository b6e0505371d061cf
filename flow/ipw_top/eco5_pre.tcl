# Top ECO, fifth round, ahead of the common repairs (flow/common/eco_timing.tcl)
#
# The fourth round's layout passes the top's sign-off and misses two of the
# project's own targets on its sign-off netlists and parasitics:
# * skew across levels (make targets): registers of both levels within 5%
#   of the period of their mean arrival at SS. The registers that a branch
#   of the tree clocks far ahead of the mean are brought up to it here
#   (Early registers, below).
# * flat timing (make flat-timing): hold at FF on paths between the levels,
#   which the top judges through the bank's view, and that view reads the
#   bank's clock-to-output later than the flat netlist does. Every path
#   between the levels gets a larger hold margin here (Hold, below).
#
# The parasitics are the source database's, every net extracted; the
# incremental global route may end with congestion, as in the second round.

source flow/ipw_top/eco_common.tcl
ipw_eco_read_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Early registers
# The project's skew target counts each register's clock arrival as the
# middle of its early and late arrival at SS, against the mean of all of
# them (sign-off's clock_arrival helper, as scripts/flat_timing.tcl takes
# it). This view holds the top's registers only; the banks' registers'
# mean, balanced to the top's by the trunk (flow/ipw_top/cts_post.tcl),
# came 4.4 ps above it in the fourth round's flat timing (419.5 ps against
# 415.1 ps). A register earlier than the top's mean less the window is
# early. The delay buffers' nets have no parasitics here, and routed they
# came about 1 ps a buffer later (the round's first try, with a window of
# 42 ps, runs/closing-05.rst); that try clocked the flag one buffer later
# than this window does, for 14 ps of setup on its paths that no repair
# gave back. A window of 44 ps keeps every register within 48.4 ps of the
# flat mean, as counted here. Its clock path is followed up while every register behind the
# next cell up is early too, and delay buffers go in front of the highest
# such pin, one at a time, until the earliest register behind it is within
# the window. Registers later than the mean plus the window are counted,
# not moved. The divider's flop, which sign-off clocks apart
# ([[timing.offset]] in signoff/ipw_top.toml), is left out, as make targets
# leaves it out.
set early_window 44
set apart {u_clock_divider/clk_axi_high*}
set skew_buffer BUFx4f_ASAP7_75t_SL
set skew_limit 8

set arrivals [ipw_eco_arrivals $apart]
set mean [ipw_eco_mean $arrivals]
set bound [expr {$mean - $early_window}]
set early [dict create]
dict for {name value} $arrivals {
  if {$value < $bound} {
    dict set early $name $value
  }
}
puts [format "eco5_pre.tcl: %d register clock pins, mean %.1f ps at SS; %d earlier than %.1f ps" \
  [dict size $arrivals] $mean [dict size $early] $bound]
dict for {name value} $early {
  puts [format "eco5_pre.tcl: early %s %.1f ps" $name $value]
}
set roots [dict create]
dict for {name value} $early {
  set root [ipw_eco_root [sta::sta_to_db_pin [sta::find_pin $name]] $early]
  dict set roots [ipw_eco_name $root] $root
}
set moved 0
dict for {root_name root} $roots {
  set sinks [ipw_eco_sinks $root]
  set first [tcl::mathfunc::min {*}[lmap sink $sinks {dict get $arrivals $sink}]]
  set stages 0
  set earliest $first
  while {$earliest < $bound} {
    if {$stages == $skew_limit} {
      error [format "eco5_pre.tcl: %s still at %.1f ps after %d delay buffers" $root_name $earliest $stages]
    }
    insert_buffer -load_pins [list [sta::find_pin $root_name]] -buffer_cell $skew_buffer \
      -buffer_name eco5_skew -net_name eco5_skew_net
    [$root getNet] setSigType CLOCK
    incr stages
    set arrivals [ipw_eco_arrivals $apart]
    set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {dict get $arrivals $sink}]]
  }
  incr moved [llength $sinks]
  puts [format "eco5_pre.tcl: %s, %d registers, earliest from %.1f to %.1f ps behind %d %s" \
    $root_name [llength $sinks] $first $earliest $stages $skew_buffer]
}
set mean [ipw_eco_mean $arrivals]
set values [dict values $arrivals]
puts [format "eco5_pre.tcl: %d registers moved; top registers now %.1f to %.1f ps, mean %.1f ps at SS" \
  $moved [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
set late 0
dict for {name value} $arrivals {
  if {$value > $mean + $early_window} {
    incr late
  }
}
puts [format "eco5_pre.tcl: %d registers later than the mean plus %s ps, left" $late $early_window]
report_worst_slack -max
report_worst_slack -min

# Long wires
# The paths from the flag cross the spine four times (about 950 ps of data
# at SS) and share five nets whose wires take 27 to 77 ps each, the longest
# between two buffers whose rebuffering the common repair fails on
# (RSZ-0075 on u_schedule/place7831). Each net on a path under 10 ps of
# setup at SS whose wire takes more than 25 ps, with one or two loads,
# gets a repeater halfway between its driver and its loads, chosen here
# with every net extracted, ahead of any change that would leave a net
# without parasitics. The wire delay of a net is the arrival at its load
# pin less the arrival at its driver's output, from report_checks with
# input pins.
set repeater_master BUFx12f_ASAP7_75t_SL
set setup_margin 10
set wire_limit 25
proc ipw_eco5_long_wires {margin limit} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -fields {input_pins} -digits 2
  set text [sta::redirect_string_end]
  set nets [dict create]
  set data 0
  foreach line [split $text "\n"] {
    if {[regexp {^Endpoint: } $line]} {
      set data 1
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set data 0
      continue
    }
    if {!$data || ![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time name cell]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input" || $delay <= $limit} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net] || [dict get $nets $net] < $delay} {
      dict set nets $net $delay
    }
  }
  return $nets
}

set wires [ipw_eco5_long_wires $setup_margin $wire_limit]
puts "eco5_pre.tcl: [dict size $wires] nets on paths under $setup_margin ps of setup at SS with more than $wire_limit ps of wire"
set repeaters 0
dict for {name delay} $wires {
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0 || [llength $loads] == 0 || [llength $loads] > 2 || [$net getSigType] eq "CLOCK"} {
    puts "eco5_pre.tcl: $name ($delay ps of wire, [llength $loads] loads) left"
    continue
  }
  lassign [$driver getAvgXY] ok x0 y0
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y1 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  set pins [lmap load $loads {get_pins [ipw_eco_name $load]}]
  insert_buffer -load_pins $pins -buffer_cell $repeater_master -location [list $x $y] \
    -buffer_name eco5_repeater -net_name eco5_repeater_net
  puts [format "eco5_pre.tcl: %s (%.1f ps of wire, %.1f um from driver to loads) gets a %s at %.1f %.1f um" \
    $name $delay [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}] $repeater_master $x $y]
  incr repeaters
}
puts "eco5_pre.tcl: $repeaters repeaters; their nets have no parasitics until routed"
report_worst_slack -max
report_worst_slack -min

# Hold
# A delay cell goes in front of each endpoint whose hold slack at FF is under
# the margin of its path's kind, unless its setup slack is under 40 ps, which
# the cell would take:
# * through a bank's pin, 14 ps. On the 621 top endpoints that the fourth
#   round's flat timing at FF and this view both list among their 3,000
#   worst paths between the levels, this view read 3.2 ps more hold slack
#   on average and up to 10.9 ps more (4.3 ps on flat timing's only miss,
#   u_bank_2/walk_out_index[0] into u_walk_ring/walk_in_index[24]; 8 to
#   11 ps into u_registers/free_body and free_head). The margin is the
#   largest of these and 3 ps for the nets routed again.
# * from an input port that is no clock's source, 10 ps: this view counts
#   the port budgets from another register than sign-off does and without
#   its 8 ps of hold uncertainty; the fourth round's own delay cells stand
#   at 10.9 ps and more here, and sign-off passed them all.
# * any other, 3 ps, as the second round's repair.
# A bank's input gets a buffer, not a delay cell, since the bank was signed
# off with a fast edge at each input (flow/ipw_top/eco2_pre.tcl, Bank
# inputs). Each endpoint takes up to two cells.
set margins [dict create boundary 14 port 10 other 3]
set floor 40
set widest [tcl::mathfunc::max {*}[dict values $margins]]

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
proc ipw_eco5_bank_pin {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "ipw_bank"}]
}
# The kind of a hold path: boundary, port or other
proc ipw_eco5_kind {path_end sources} {
  set pins [[$path_end path] pins]
  foreach pin $pins {
    if {![get_property $pin is_port] && [ipw_eco5_bank_pin $pin]} {
      return boundary
    }
  }
  foreach pin $pins {
    if {[get_property $pin is_port] && [get_full_name $pin] ni $sources} {
      return port
    }
  }
  return other
}
# Endpoints under their margin, by name, with their kind
proc ipw_eco5_hold_ends {margins widest sources} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $widest] {
    set slack [expr {1e12 * [$path_end slack]}]
    set kind [ipw_eco5_kind $path_end $sources]
    if {$slack < [dict get $margins $kind]} {
      dict set ends [get_full_name [[$path_end vertex] pin]] $kind
    }
  }
  return $ends
}

unset_dont_use [get_lib_cells */HB*]
set cells [dict create boundary 0 port 0 other 0]
set passes [dict create]
set left_setup {}
for {set pass 0} {$pass < 2} {incr pass} {
  set ends [ipw_eco5_hold_ends $margins $widest $clock_sources]
  puts "eco5_pre.tcl: pass $pass, [dict size $ends] endpoints under their hold margin at FF"
  dict for {name kind} $ends {
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      error "eco5_pre.tcl: $name is not found"
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$setup < $floor} {
      if {$name ni $left_setup} {
        lappend left_setup $name
        puts "eco5_pre.tcl: $name ($kind) left, hold $hold ps, setup $setup ps"
      }
      continue
    }
    set cell [expr {[ipw_eco5_bank_pin $pin] ? "BUFx4f_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
    insert_buffer -load_pins [list $pin] -buffer_cell $cell -buffer_name eco5_hold -net_name eco5_hold_net
    dict incr cells $kind
    puts "eco5_pre.tcl: $name ($kind) hold $hold ps, setup $setup ps, now [get_property $pin slack_min] ps and [get_property $pin slack_max] ps behind a $cell"
  }
}
set_dont_use [get_lib_cells */HB*]
set ends [ipw_eco5_hold_ends $margins $widest $clock_sources]
puts "eco5_pre.tcl: delay cells [dict get $cells boundary] between the levels, [dict get $cells port] from ports, [dict get $cells other] elsewhere; [llength $left_setup] endpoints left for setup; [dict size $ends] endpoints under their margin now"
report_worst_slack -max
report_worst_slack -min

ipw_eco_allow_congestion
