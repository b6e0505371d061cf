# Procedures of the top's ECO rounds from the fifth on, sourced by their
# pre-scripts (the earlier rounds keep their own copies of the first two,
# since an edit of their scripts would rebuild the rounds after them)

# The flow's SDC, its exceptions and the source database's extracted
# parasitics, read again after the incremental global route has started,
# so that the pre-script times every net as routed
proc ipw_eco_read_parasitics {} {
  read_sdc $::env(IPW_FLOW_SDC)
  if {[info exists ::env(IPW_FLOW_EXCEPTIONS)]} {
    read_sdc $::env(IPW_FLOW_EXCEPTIONS)
  }
  read_spef $::env(IPW_ECO_SOURCE)/6_final.spef
  report_worst_slack -max
  report_worst_slack -min
}

# The incremental global route may end with congestion: the global
# router's model of a database routed in detail is congested where earlier
# rounds put their buffers, and the nets are judged after detailed routing
# (the stage's open-net check, then sign-off's routing and lvs), as in the
# second round (flow/ipw_top/eco2_pre.tcl, Congestion)
proc ipw_eco_allow_congestion {} {
  if {[llength [info commands ::ipw_eco_global_route]]} {
    return
  }
  rename ::global_route ::ipw_eco_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0} {
      lappend args -allow_congestion
      puts "eco_common.tcl: the incremental global route may end with congestion"
    }
    ::ipw_eco_global_route {*}$args
  }
}

# Clock arrivals and clock paths

# Middle of early and late clock arrival at SS, in ps, of every register
# clock pin of the top, SRAM macros, banks and the registers clocked apart
# left out
proc ipw_eco_arrivals {patterns} {
  set skip [lsort -unique [lmap cell [get_lib_cells -quiet */fakeram*] {get_name $cell}]]
  lappend skip ipw_bank
  set latencies [::clock_arrival::latencies $skip]
  set arrivals [dict create]
  if {![dict exists $latencies clk]} {
    error "eco_common.tcl: clk reaches no register"
  }
  dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name $pin]
    set skipped 0
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern/* $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    if {![dict exists $corners slow]} {
      error "eco_common.tcl: no slow arrival at [get_full_name $pin]"
    }
    dict set arrivals $name [expr {1e12 * [dict get $corners slow]}]
  }
  return $arrivals
}

proc ipw_eco_mean {arrivals} {
  set total 0.0
  dict for {name value} $arrivals {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [dict size $arrivals]}]
}

# The timer's name of a database pin: the database keeps a bus bit's
# brackets escaped in instance names
proc ipw_eco_name {iterm} {
  return [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The clock input of a clock cell: a buffer's or an inverter's A, a clock
# gate's CLK; "" for any other cell
proc ipw_eco_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [$inst findITerm A]
  }
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# The timer's names of the pins behind a pin on a clock path: a register's
# clock pin stands for itself, a clock cell's input for every pin that its
# output reaches through clock cells
proc ipw_eco_sinks {iterm} {
  set inst [$iterm getInst]
  set input [ipw_eco_clock_input $inst]
  if {$input eq "" || [$input getId] != [$iterm getId]} {
    return [list [ipw_eco_name $iterm]]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks {*}[ipw_eco_sinks $sink]
      }
    }
  }
  return $sinks
}

proc ipw_eco_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The highest pin on an early register's clock path behind which every
# pin is an early register's clock pin
proc ipw_eco_root {clock_pin early} {
  set pin $clock_pin
  while 1 {
    set driver [ipw_eco_driver $pin]
    if {$driver eq ""} {
      return $pin
    }
    set input [ipw_eco_clock_input $driver]
    if {$input eq ""} {
      return $pin
    }
    foreach sink [ipw_eco_sinks $input] {
      if {![dict exists $early $sink]} {
        return $pin
      }
    }
    set pin $input
  }
}
