# Top ECO, second round, ahead of the common repairs (flow/common/eco_timing.tcl)
#
# The first round (flow/ipw_top/eco_pre.tcl) at top-eco-03 gave sign-off
# setup met in both modes at every corner, and left three things:
# * hold -0.6 ps at FF on one endpoint, qm_rel_chain[10] into
#   u_release_router/u_port/held_data[12], which the first round's hold step
#   had not taken since the slew buffers that came after it made the path
#   faster;
# * four pins over the 320 ps slew limit at SS, the inputs of two buffers
#   that the first round's slew repair had put on long nets (wire15211/A
#   355.9 ps, wire14766/A 350.7 ps), timed there before their nets had
#   wires;
# * flat timing -64.4 ps at SS on the write broadcast into two banks, where
#   slow edges reach the banks' pins (Bank inputs, below).
#
# Here every net has the first round's extracted parasitics. The buffers
# into the slow bank inputs are sized up first, hold is repaired after them,
# and the drivers of the nets over the design's slew limit are sized up
# last; the common slew repair is off (Slew, below).

read_sdc $::env(IPW_FLOW_SDC)
if {[info exists ::env(IPW_FLOW_EXCEPTIONS)]} {
  read_sdc $::env(IPW_FLOW_EXCEPTIONS)
}
read_spef $::env(IPW_ECO_SOURCE)/6_final.spef
report_worst_slack -max
report_worst_slack -min

# Bank inputs
# Flat timing on the first round's sign-off netlist and parasitics missed by
# 64.4 ps at SS, all 42 endpoints the write broadcast into u_bank_3 and
# u_bank_4: u_write_launch/wr_data[164] reached the bank's pin through three
# BUFx3 placement buffers and two BUFx2 buffers of the slew repair (268 ps in
# the two), and the bank's hold delay cell behind the pin took 180.2 ps with
# 182 ps of slew at its input. The bank was signed off with a BUFx4 on each
# input and no wire, and its views carry no slew limit, so neither the
# top's flow nor its sign-off sees what a slow edge costs inside it. Here
# every bank data input over 150 ps at SS has the buffers of its chain
# below BUFx6 sized up to BUFx6f, from the pin back to the first cell that
# is not a buffer. The clock, reset, scan and tied inputs are left: the
# scan inputs' shift paths want no speed. The limit is IPW_ECO_BANK_SLEW
# (ps; empty: the step is left out).
set block [ord::get_db_block]
set db [ord::get_db]

# The cell output that drives a net, or "" for a net that a port drives
proc ipw_eco2_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set bank_slew_limit [env_var_or_empty IPW_ECO_BANK_SLEW]
if {$bank_slew_limit ne ""} {
  set bank_skip {^(clk|rst_n|scan_en|scan_in.*|bank_id.*)$}
  set bank_pins 0
  set bank_slow {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ipw_bank"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {![$iterm isInputSignal] || [regexp $bank_skip [$mterm getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr bank_pins
      set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
      if {$pin eq ""} {
        error "eco2_pre.tcl: [$inst getName]/[$mterm getName] is not found in timing"
      }
      if {[get_property $pin slew_max] > $bank_slew_limit && [lsearch -exact $bank_slow $net] < 0} {
        lappend bank_slow $net
      }
    }
  }
  set bank_sized [dict create]
  set bank_other [dict create]
  foreach net $bank_slow {
    set seen 0
    while {$net ne "NULL" && $seen < 12} {
      incr seen
      set driver [ipw_eco2_net_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^BUFx([0-9]+)} $master -> drive]} {
        dict set bank_other [$inst getName] $master
        break
      }
      if {$drive < 6} {
        dict set bank_sized [$inst getName] $inst
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  set target [$db findMaster BUFx6f_ASAP7_75t_SL]
  dict for {name inst} $bank_sized {
    set master [[$inst getMaster] getName]
    $inst swapMaster $target
    puts "eco2_pre.tcl: bank input chain $name from $master to BUFx6f_ASAP7_75t_SL"
  }
  set bank_left 0
  foreach net $bank_slow {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ipw_bank" && [$iterm isInputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > $bank_slew_limit} {
          incr bank_left
        }
      }
    }
  }
  puts "eco2_pre.tcl: [llength $bank_slow] of $bank_pins bank data inputs over $bank_slew_limit ps, [dict size $bank_sized] buffers sized up, [dict size $bank_other] chains start at a cell that is not a buffer, $bank_left bank inputs of those nets over $bank_slew_limit ps left"
} else {
  puts "eco2_pre.tcl: no slew limit at the banks' inputs (IPW_ECO_BANK_SLEW)"
}
report_worst_slack -max
report_worst_slack -min

# Hold: delay cells where a path is within 3 ps of a miss at either corner,
# as the first round's margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 3 -verbose
set_dont_use [get_lib_cells */HB*]
report_worst_slack -max
report_worst_slack -min

# Slew
# The common slew repair stops on this database: it builds each net's tree
# from the incremental global route, which reached 1 of the 23 pins of a net
# into the banks (RSZ-0074 at this round's first attempt). The driver of
# each net over the limit is sized up instead, buffers only; a net with
# another driver is an error. The round runs without the common repair
# (IPW_ECO_REPAIR_DESIGN empty, in the Makefile).
if {[env_var_or_empty IPW_ECO_MAX_SLEW] eq ""} {
  error "eco2_pre.tcl: no slew limit (IPW_ECO_MAX_SLEW)"
}
set_max_transition $::env(IPW_ECO_MAX_SLEW) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "eco2_pre.tcl: $name is over the slew limit and is not found"
  }
  # A port's slew is its budget's, which sign-off judges; the first round's
  # sign-off passed every port.
  if {[get_property $pin is_port]} {
    puts "eco2_pre.tcl: port $name over the slew limit in this view, left"
    continue
  }
  # An input buffer's pin takes its slew from the port's drive, which is
  # the port budget's too.
  set driver [ipw_eco2_net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
  if {$driver eq ""} {
    puts "eco2_pre.tcl: $name over the slew limit on a net that a port drives, left"
    continue
  }
  set inst [$driver getInst]
  if {[lsearch -exact $drivers $inst] < 0} {
    lappend drivers $inst
  }
}
if {[llength $drivers] == 0 && [sta::max_slew_violation_count] > 0} {
  error "eco2_pre.tcl: [sta::max_slew_violation_count] pins over the slew limit, none read from the report"
}
foreach inst $drivers {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx([0-9]+)} $master -> drive]} {
    puts "eco2_pre.tcl: [$inst getName] ($master) drives a net over the slew limit and is no buffer, left"
    continue
  }
  set target [expr {$drive < 6 ? "BUFx6f_ASAP7_75t_SL" : ($drive < 12 ? "BUFx12f_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL")}]
  if {$target eq $master} {
    puts "eco2_pre.tcl: [$inst getName] is a $master already and its net is over the slew limit, left"
    continue
  }
  $inst swapMaster [$db findMaster $target]
  puts "eco2_pre.tcl: [$inst getName] from $master to $target"
}
puts "eco2_pre.tcl: [llength $drivers] buffers sized up for slew, [sta::max_slew_violation_count] pins over $::env(IPW_ECO_MAX_SLEW) ps left"

# Congestion
# The incremental global route of the first round's database ends with
# GRT-0116 (congestion) at this round's second attempt, with 18 cells
# changed and 422 nets to route, and an earlier attempt found a net whose
# global route reached 1 of its 23 pins: the global router's model of the
# database that the first round routed in detail is congested where its
# 717 slew buffers stand. The nets are routed in detail and judged there
# (the stage's open-net check, then sign-off's routing and lvs), so this
# round lets the incremental global route end with congestion.
rename global_route ipw_eco2_global_route
proc global_route {args} {
  if {[lsearch -exact $args -end_incremental] >= 0} {
    lappend args -allow_congestion
    puts "eco2_pre.tcl: the incremental global route may end with congestion"
  }
  ipw_eco2_global_route {*}$args
}
