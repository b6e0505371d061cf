# Figures of one level for the design targets, printed as FIGURE lines for check_targets.py

set level $::env(TARGETS_LEVEL)
set out $::env(TARGETS_OUT)
file mkdir $out

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc missing {name reason} {
  puts "MISSING $name $reason"
}

# Cells, taps and macros over the core, as report_design_area counts them.
# Fillers and decaps only fill the rows of a finished layout and are left out.
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [format %.2f [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]]
}

# Databases
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(TARGETS_PLACED_DB)
figure utilization_placed_pct [utilization [[$placed getChip] getBlock]]
odb::dbDatabase_destroy $placed

foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}
read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
figure utilization_final_pct [utilization $block]

# Pin sides
set pins [open $out/pins.tsv w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side none
  set layer none
  set bpins [$bterm getBPins]
  if {[llength $bpins]} {
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side inside
    }
  }
  puts $pins "[$bterm getName]\t$side\t$layer"
}
close $pins
figure pins $out/pins.tsv

# Channels between neighbouring banks
# Banks in one row share their y. A channel is the gap to the next bank east,
# and it is plain when no instance overlaps it.
if {$level eq "ipw_top"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ipw_bank"} {
      set box [$inst getBBox]
      lappend banks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  figure banks [llength $banks]
  set channels 0
  foreach bank $banks {
    lassign $bank name x0 y0 x1 y1
    set next ""
    foreach other $banks {
      lassign $other other_name ox0 oy0
      if {$oy0 == $y0 && $ox0 >= $x1 && ($next eq "" || $ox0 < [lindex $next 1])} {
        set next $other
      }
    }
    if {$next eq ""} {
      continue
    }
    set gap_x1 [lindex $next 1]
    set gap_y1 [expr {min($y1, [lindex $next 4])}]
    set cells 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $x1 && [$box xMin] < $gap_x1 && [$box yMax] > $y0 && [$box yMin] < $gap_y1} {
        incr cells
      }
    }
    figure channel_${name}_[lindex $next 0] "[format %.3f [expr {double($gap_x1 - $x1) / $dbu}]] $cells"
    incr channels
  }
  figure channels $channels
}

# Signal wire layers
# Routed wires are walked path by path, and a via counts on the layer it lands on.
set layers [dict create]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      dict incr layers [[odb::dbWirePath_layer_get $path] getName]
      while {[$walker getNextShape $shape]} {
        dict incr layers [[odb::dbWirePathShape_layer_get $shape] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        dict incr layers [[$via getTopLayer] getName]
        dict incr layers [[$via getBottomLayer] getName]
      } else {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
}
if {[dict size $layers]} {
  set used {}
  foreach layer [$tech getLayers] {
    if {[dict exists $layers [$layer getName]]} {
      if {[$layer getRoutingLevel] > 0} {
        lappend used "[$layer getName]:[$layer getRoutingLevel]:[dict get $layers [$layer getName]]"
      }
    }
  }
  figure wire_layers [join $used ,]
} else {
  missing wire_layers "no routed signal wire in [file tail $::env(TARGETS_DB)]"
}

# Threshold voltage mix
# Every placed standard cell counts but taps, fillers and decaps. ASAP7 names
# its SLVT cells with the suffix _SL.
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
figure std_cells $cells
figure slvt_cells $slvt
figure std_cell_area_um2 [format %.3f $cell_area]
figure slvt_area_um2 [format %.3f $slvt_area]

# Everything below needs the timer
if {$::env(TARGETS_TIMING) ne "1"} {
  exit
}

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TARGETS_SPEF) ne ""} {
  read_spef $::env(TARGETS_SPEF)
  figure parasitics $::env(TARGETS_SPEF)
} else {
  estimate_parasitics -placement
  figure parasitics placement
}

# Clock latency at the slow corner
# The SDC is read as after the tree, and the latencies are the sign-off
# helper's, taken at each register's active edge midway between early and late.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TARGETS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
  missing clock_latency_min_ps "clk reaches no register clock pin"
} else {
  set port_arrival 0.0
  if {$level eq "ipw_bank"} {
    set port [sta::find_pin clk]
    set arrival [::clock_arrival::at_vertex [lindex [$port vertices] 0] rise]
    set port_arrival [lindex [dict get $arrival clk] 1]
  }
  # Registers that the level's sign-off configuration clocks apart on
  # purpose ([[timing.offset]], TARGETS_OFFSET) are counted but not timed.
  set times {}
  set offset 0
  dict for {pin corners} [dict get $latencies clk] {
    # The helper keys its dict by pin object: the patterns match the name.
    set name [get_full_name $pin]
    set apart 0
    foreach pattern $::env(TARGETS_OFFSET) {
      if {[string match $pattern $name] || [string match $pattern/* $name]} {
        set apart 1
      }
    }
    if {$apart} {
      incr offset
      continue
    }
    lappend times [expr {1e12 * ([lindex $corners 1] - $port_arrival)}]
  }
  figure clock_registers_offset $offset
  figure clock_registers [llength $times]
  figure clock_latency_min_ps [format %.2f [tcl::mathfunc::min {*}$times]]
  figure clock_latency_max_ps [format %.2f [tcl::mathfunc::max {*}$times]]
  figure clock_latency_mean_ps [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  figure clock_period_ps [format %.1f [sta::time_sta_ui [[sta::find_clock clk] period]]]
}
if {$level eq "ipw_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ipw_bank"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival clk]} {
      figure clock_pin_[$inst getName]_ps [format %.2f [expr {1e12 * [lindex [dict get $arrival clk] 1]}]]
    } else {
      missing clock_pin_[$inst getName] "clk does not reach [$inst getName]/clk"
    }
  }
}

# Static IR drop
# The kit's sheet and via resistances go on every layer, because setRC.tcl
# leaves M8 and M9 at zero, and those take M7's figure. Cells draw their power at the slow corner with an input
# activity of 0.2, and each listed instance draws a fixed power instead. The
# bank is fed over its M6 pins, the top at its bumps.
if {$::env(TARGETS_IR) ne "1"} {
  exit
}
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  set found [$tech findLayer $layer]
  if {$found ne "NULL"} {
    $found setResistance $value
  }
}
set_power_activity -input -activity 0.2

# A placed database has no clock tree, so its clocks are ideal for power
if {$::env(TARGETS_SPEF) eq ""} {
  unset_propagated_clock [all_clocks]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(TARGETS_POWER_MW) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(TARGETS_POWER_MW) $master] / 1000.0}]
  }
}
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set sources {}
  if {[dict exists $::env(TARGETS_SOURCES) $net]} {
    set sources [list -vsrc [dict get $::env(TARGETS_SOURCES) $net]]
  }
  set voltages $out/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net {*}$sources -voltage_file $voltages
  if {![file exists $voltages]} {
    missing ir_$net "analyze_power_grid wrote no voltages"
    continue
  }

  # Worst drop at a cell's supply pin
  # A ground net fed from the bump files sits at the supply voltage that they
  # give every source, so each net's drop is taken from the level it sits at.
  set channel [open $voltages]
  set header [split [gets $channel] ,]
  set instance_column [lsearch -regexp $header {^\s*Instance\s*$}]
  set voltage_column [lsearch -regexp $header {^\s*Voltage\s*$}]
  set rows {}
  while {[gets $channel line] >= 0} {
    set row [split $line ,]
    set name [string trim [lindex $row $instance_column]]
    if {$name ne ""} {
      lappend rows [list $name [string trim [lindex $row $voltage_column]]]
    }
  }
  close $channel
  if {![llength $rows]} {
    missing ir_$net "analyze_power_grid gave no cell voltages"
    continue
  }
  set reference [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] > $supply / 2 ? $supply : 0.0}]
  set worst 0.0
  set where ""
  foreach row $rows {
    lassign $row name voltage
    set drop [expr {abs($voltage - $reference)}]
    if {$drop > $worst} {
      set worst $drop
      set where $name
    }
  }
  figure ir_${net}_pct "[format %.3f [expr {100.0 * $worst / $supply}]] $where"
}
