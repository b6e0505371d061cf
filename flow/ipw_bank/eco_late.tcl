# Late change on the signed-off bank
# Registers, macro inputs and outputs are compared with the patched netlist by
# their values over random patterns, drawn for every register, port and macro
# output by name, since synthesis renames gates and nets and repair has
# rebuilt the routed ones. Equal values are no proof: sign-off's equivalence
# check against the patched netlist is.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(IPW_ECO_SOURCE)
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(IPW_ECO_NETLIST)
set new_block [[$new_db getChip] getBlock]

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Register names without Yosys's cell suffix
set late_alias {}
set late_unmatched {}
proc late_register_name {name} {
  global late_alias
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  if {[dict exists $late_alias $name]} {
    return [dict get $late_alias $name]
  }
  return $name
}

proc late_is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc late_is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc late_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Net values
# Half of the 64 words lean towards ones or zeros, some of them strongly, as
# wide ANDs and comparisons need.
set late_mask [expr {(1 << 4096) - 1}]

proc late_random {name} {
  set state 14695981039346656037
  foreach char [split $name ""] {
    set state [expr {(($state ^ [scan $char %c]) * 1099511628211) & 0xFFFFFFFFFFFFFFFF}]
  }
  set value 0
  for {set word 0} {$word < 64} {incr word} {
    set draws {}
    for {set draw 0} {$draw < 8} {incr draw} {
      set state [expr {($state ^ ($state << 13)) & 0xFFFFFFFFFFFFFFFF}]
      set state [expr {$state ^ ($state >> 7)}]
      set state [expr {($state ^ ($state << 17)) & 0xFFFFFFFFFFFFFFFF}]
      lappend draws $state
    }
    switch [expr {$word % 8}] {
      1 {set bits [tcl::mathop::| {*}[lrange $draws 0 3]]}
      3 {set bits [tcl::mathop::& {*}[lrange $draws 0 3]]}
      5 {set bits [tcl::mathop::| {*}$draws]}
      7 {set bits [tcl::mathop::& {*}$draws]}
      default {set bits [lindex $draws 0]}
    }
    set value [expr {($value << 64) | $bits}]
  }
  return $value
}

proc late_function {master pin} {
  global late_functions late_mask
  set name "$master $pin"
  if {![info exists late_functions($name)]} {
    set function ""
    set cell [lindex [get_lib_cells */$master] 0]
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port name] eq $pin} {
        set function [$port function]
      }
    }
    if {[string match ICG* $master]} {
      set function "CLK*(ENA+SE)"
    }
    if {$function eq ""} {
      error "eco_late: $master has no function for $pin"
    }
    if {$function eq "1"} {
      set late_functions($name) {$late_mask}
    } else {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} function
      set late_functions($name) "([string map {! ~ * & + |} $function]) & \$late_mask"
    }
  }
  return $late_functions($name)
}

proc late_value {net} {
  global late_values late_mask
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists late_values($net)]} {
    return $late_values($net)
  }
  set driver [late_driver $net]
  if {$driver eq ""} {
    set name "open [$net getName]"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set name "port [$bterm getName]"
      }
    }
    set late_values($net) [late_random $name]
    return $late_values($net)
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]
  if {[$master isBlock]} {
    set late_values($net) [late_random "macro [$inst getName] $pin"]
  } elseif {[late_is_register $master]} {
    set name [late_register_name [$inst getName]]
    if {[dict exists $::late_unmatched $name]} {
      set name unmatched
    }
    set late_values($net) [late_random "register $name $pin"]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set in([[$iterm getMTerm] getName]) [late_value [$iterm getNet]]
      }
    }
    set late_values($net) [expr [late_function [$master getName] $pin]]
  }
  return $late_values($net)
}

# Net supports
# The registers, ports and macro outputs that a net's cone reads, a bit
# each. Random values rarely excite a wide compare under an AND: the late
# change's hit term needs a write of the last cell, the check and an
# 11-bit chain match at once, and on the earlier run the drop, op_valid and
# the lane queues kept their old cones because their values never differed.
# A cone that reads other sources than before has changed, whatever its
# values.
set late_sources {}
proc late_source {name} {
  global late_sources
  if {![dict exists $late_sources $name]} {
    dict set late_sources $name [dict size $late_sources]
  }
  return [expr {1 << [dict get $late_sources $name]}]
}

proc late_support {net} {
  global late_supports
  if {$net eq "NULL"} {
    return 0
  }
  if {[info exists late_supports($net)]} {
    return $late_supports($net)
  }
  set driver [late_driver $net]
  if {$driver eq ""} {
    set name open
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set name "port [$bterm getName]"
      }
    }
    set late_supports($net) [late_source $name]
    return $late_supports($net)
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]
  if {[$master isBlock]} {
    set late_supports($net) [late_source "macro [$inst getName] $pin"]
  } elseif {[late_is_register $master]} {
    set name [late_register_name [$inst getName]]
    if {[dict exists $::late_unmatched $name]} {
      set name unmatched
    }
    set late_supports($net) [late_source "register $name $pin"]
  } else {
    set support 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set support [expr {$support | [late_support [$iterm getNet]]}]
      }
    }
    set late_supports($net) $support
  }
  return $late_supports($net)
}

proc late_key {net} {
  list [late_value $net] [late_support $net]
}

# A value that is almost all ones or zeros tells too little to be trusted
proc late_weak {value} {
  set ones [llength [regexp -all -inline 1 [format %llb $value]]]
  expr {$ones < 8 || $ones > 4096 - 8}
}

# Clock sources
proc late_clock_source {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [late_driver $net]
  while {$driver ne "" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [late_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    return ""
  }
  return [$driver getInst]
}

proc late_clock_key {net} {
  set gate [late_clock_source $net]
  if {$gate eq ""} {
    return "port"
  }
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return "cell [$gate getName]"
  }
  return "gate [late_key [[$gate findITerm ENA] getNet]] [late_clock_key [[$gate findITerm CLK] getNet]]"
}

# Endpoints by name
proc late_endpoints {block} {
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[late_is_register $master]} {
      set name [late_register_name [$inst getName]]
      dict set points [list register $name CLK] [late_clock_key [[$inst findITerm CLK] getNet]]
      dict set points [list register $name D] [late_key [[$inst findITerm D] getNet]]
    } elseif {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          dict set points [list macro [$inst getName] [[$iterm getMTerm] getName]] [late_key [$iterm getNet]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      dict set points [list port [$bterm getName]] [late_key [$bterm getNet]]
    }
  }
  return $points
}

set registers {}
foreach inst [$block getInsts] {
  if {[late_is_register [$inst getMaster]]} {
    dict set registers [late_register_name [$inst getName]] $inst
  }
}

# Registers that synthesis named otherwise
# A register can take the name of another net that it drives, as
# write_pending took count_write's while the two were equal. Registers found
# on one side only are first drawn alike, and a pair with the same clock and
# next state is then taken as one register under its routed name.
set new_only {}
set new_names {}
foreach inst [$new_block getInsts] {
  set name [late_register_name [$inst getName]]
  if {[late_is_register [$inst getMaster]]} {
    dict set new_names $name 1
    if {![dict exists $registers $name]} {
      lappend new_only $name
      dict set late_unmatched $name 1
    }
  }
}
set routed_only {}
dict for {name flop} $registers {
  if {![dict exists $new_names $name]} {
    lappend routed_only $name
    dict set late_unmatched $name 1
  }
}
if {[llength $new_only] > 0 && [llength $routed_only] > 0} {
  set routed_points [late_endpoints $block]
  set new_points [late_endpoints $new_block]
  foreach name $new_only {
    foreach twin $routed_only {
      set next [dict get $new_points [list register $name D]]
      if {$next eq [dict get $routed_points [list register $twin D]] && ![late_weak [lindex $next 0]]
          && [dict get $new_points [list register $name CLK]] eq [dict get $routed_points [list register $twin CLK]]} {
        dict set late_alias $name $twin
        set routed_only [lsearch -all -inline -not -exact $routed_only $twin]
        puts "eco_late: $name is the routed $twin"
        break
      }
    }
  }
  array unset late_values
  array unset late_supports
}
set late_unmatched {}
set routed_points [late_endpoints $block]
set new_points [late_endpoints $new_block]

# Routed nets by value and support
set found {}
foreach net [$block getNets] {
  set driver [late_driver $net]
  if {[$net getSigType] eq "SIGNAL" && $driver ne "" && ![late_is_buffer [[$driver getInst] getMaster]]} {
    set key [late_key $net]
    if {![dict exists $found $key] && ![late_weak [lindex $key 0]]} {
      dict set found $key $net
    }
  }
}

# Changes
# An endpoint whose value is weak on both sides counts as changed, so that
# its cone is copied rather than trusted. A constant, with no support, is
# exact and stays.
set changed_points {}
set support_only 0
dict for {point key} $new_points {
  if {[lindex $point end] eq "CLK"} {
    if {![dict exists $routed_points $point] || [dict get $routed_points $point] ne $key} {
      lappend changed_points $point
    }
    continue
  }
  lassign $key value support
  if {![dict exists $routed_points $point] || [dict get $routed_points $point] ne $key
      || ([late_weak $value] && $support != 0)} {
    lappend changed_points $point
    if {[dict exists $routed_points $point] && [lindex [dict get $routed_points $point] 0] eq $value
        && ![late_weak $value]} {
      incr support_only
    }
  }
}
puts "eco_late: [dict size $late_sources] sources, $support_only endpoints changed in support alone"
set removed_registers {}
dict for {name flop} $registers {
  if {![dict exists $new_points [list register $name D]]} {
    lappend removed_registers $name
  }
}
puts "eco_late: [llength $changed_points] endpoints changed or new, [llength $removed_registers] registers removed"
foreach point $changed_points {
  puts "eco_late: changed $point"
}

set added {}
set removed {}
set touched {}
set losing {}
set rewired {}
proc late_touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

proc late_connect {iterm net} {
  global losing rewired
  lappend rewired [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    late_touch $old
    lappend losing $old
  }
  $iterm disconnect
  $iterm connect $net
  late_touch $net
}

proc late_net {name} {
  global block
  set base "${name}_late"
  set name $base
  set count 0
  while {[$block findNet $name] ne "NULL"} {
    set name "${base}_[incr count]"
  }
  return [odb::dbNet_create $block $name]
}

proc late_inst {master name} {
  global block db added
  set base "${name}_late"
  set name $base
  set count 0
  while {[$block findInst $name] ne "NULL"} {
    set name "${base}_[incr count]"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  return $inst
}

# New registers
# The netlist's plain flops become scan flops, as scan_replace.tcl makes them,
# so that the bank stays fully scanned and sign-off holds scan_en low as
# before.
set new_registers {}
set new_names {}
foreach inst [$new_block getInsts] {
  set master [$inst getMaster]
  if {![late_is_register $master]} {
    continue
  }
  set name [late_register_name [$inst getName]]
  dict set new_names $name $inst
  if {[dict exists $registers $name]} {
    continue
  }
  if {![regsub {^DFFHQN(x\d+)_} [$master getName] {SDFH\1_} scan_master]} {
    error "eco_late: new register $name is a [$master getName], which has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster $scan_master] [$inst getName]]
  lappend added $flop
  [$flop findITerm QN] connect [late_net [$inst getName]]
  dict set registers $name $flop
  lappend new_registers $flop
}

# Cones
# Clock pins are left for later.
proc late_realize {net} {
  global late_made found registers block
  if {[info exists late_made($net)]} {
    return $late_made($net)
  }
  set key [late_key $net]
  if {[dict exists $found $key]} {
    set late_made($net) [dict get $found $key]
    return $late_made($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set late_made($net) [[$block findBTerm [$bterm getName]] getNet]
      return $late_made($net)
    }
  }
  set driver [late_driver $net]
  if {$driver eq ""} {
    error "eco_late: net [$net getName] of the patched netlist has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set pin [[$driver getMTerm] getName]
  if {[late_is_buffer $master]} {
    set late_made($net) [late_realize [[$inst findITerm A] getNet]]
    return $late_made($net)
  }
  if {[late_is_register $master]} {
    set flop [dict get $registers [late_register_name [$inst getName]]]
    set late_made($net) [[$flop findITerm $pin] getNet]
    return $late_made($net)
  }
  if {[$master isBlock]} {
    set late_made($net) [[[$block findInst [$inst getName]] findITerm $pin] getNet]
    return $late_made($net)
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    set cell $::env(IPW_ECO_CLOCK_GATE)
  }
  set copy [late_inst $cell [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [late_net [[$iterm getNet] getName]]
      [$copy findITerm [[$iterm getMTerm] getName]] connect $output
      set late_made([$iterm getNet]) $output
      late_touch $output
    }
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && !([string match ICG* [$master getName]] && $name in {CLK SE})} {
      [$copy findITerm $name] connect [late_realize [$iterm getNet]]
    }
  }
  return $late_made($net)
}

# Endpoints take their new cones. A port keeps its output buffer, whose input
# is rewired instead.
set clock_points {}
foreach point $changed_points {
  lassign $point kind name pin
  if {$kind eq "register"} {
    if {$pin eq "CLK"} {
      lappend clock_points $name
      continue
    }
    set net [late_realize [[[dict get $new_names $name] findITerm $pin] getNet]]
    late_connect [[dict get $registers $name] findITerm $pin] $net
  } elseif {$kind eq "macro"} {
    set net [late_realize [[[$new_block findInst $name] findITerm $pin] getNet]]
    late_connect [[$block findInst $name] findITerm $pin] $net
  } else {
    set net [late_realize [[$new_block findBTerm $name] getNet]]
    set port [$block findBTerm $name]
    set driver [late_driver [$port getNet]]
    if {$driver ne "" && [late_is_buffer [[$driver getInst] getMaster]]} {
      late_connect [[$driver getInst] findITerm A] $net
    } else {
      late_touch [$port getNet]
      lappend losing [$port getNet]
      lappend rewired [list port $name]
      $port disconnect
      $port connect $net
      late_touch $net
    }
  }
}

# Clock gates whose enable changed
# Where every register under a routed clock gate is under one gate of the
# patched netlist too, the routed gate keeps its tree and takes the new
# enable.
set gated {}
dict for {name flop} $registers {
  set gate [late_clock_source [[$flop findITerm CLK] getNet]]
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    dict lappend gated $gate $name
  }
}
set kept {}
foreach name $clock_points {
  set gate [late_clock_source [[[dict get $registers $name] findITerm CLK] getNet]]
  set new_gate [late_clock_source [[[dict get $new_names $name] findITerm CLK] getNet]]
  if {![dict exists $gated $gate] || $new_gate eq "" || ![string match ICG* [[$new_gate getMaster] getName]]} {
    lappend kept $name
    continue
  }
  set same 1
  foreach other [dict get $gated $gate] {
    if {![dict exists $new_names $other]
        || [late_clock_source [[[dict get $new_names $other] findITerm CLK] getNet]] ne $new_gate} {
      set same 0
    }
  }
  if {!$same} {
    lappend kept $name
    continue
  }
  if {[[$gate findITerm ENA] getNet] ne [late_realize [[$new_gate findITerm ENA] getNet]]} {
    late_connect [$gate findITerm ENA] [late_realize [[$new_gate findITerm ENA] getNet]]
    puts "eco_late: [$gate getName] takes the enable of [$new_gate getName]"
    foreach other [dict get $gated $gate] {
      dict set routed_points [list register $other CLK] \
        [late_clock_key [[[dict get $registers $other] findITerm CLK] getNet]]
    }
  }
}
set clock_points $kept

# Clock gates that the routed bank lacks are copied with their enables
set clocked $new_registers
foreach name $clock_points {
  set flop [dict get $registers $name]
  if {[lsearch -exact $clocked $flop] < 0} {
    lappend clocked $flop
  }
}
set routed_clocks {}
dict for {point key} $routed_points {
  if {[lindex $point end] eq "CLK"} {
    dict set routed_clocks $key 1
  }
}
foreach flop $clocked {
  set clock [[[dict get $new_names [late_register_name [$flop getName]]] findITerm CLK] getNet]
  if {![dict exists $routed_clocks [late_clock_key $clock]]} {
    late_realize $clock
  }
}

# First places
# The middle of the placed cells on its small nets, repeated until every new
# cell has one
proc late_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set unplaced $added
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set centre [late_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
    } else {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco_late: [llength $waiting] new cells connect to nothing placed"
  }
  set unplaced $waiting
}


# Clock and scan enable
# A new or reclocked register takes the clock leaf of the nearest routed
# register on its clock, so that it lands on the tree as built, and a new
# clock gate likewise on its own clock.
proc late_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc late_nearest {inst {key ""}} {
  global routed_points registers added
  set best ""
  dict for {name flop} $registers {
    if {[lsearch -exact $added $flop] >= 0} {
      continue
    }
    if {$key ne "" && (![dict exists $routed_points [list register $name CLK]]
        || [dict get $routed_points [list register $name CLK]] ne $key)} {
      continue
    }
    if {$best eq "" || [late_distance $inst $flop] < [late_distance $inst $best]} {
      set best $flop
    }
  }
  return $best
}

proc late_clock {inst clock} {
  global late_made
  set reference [late_nearest $inst [late_clock_key $clock]]
  if {$reference ne ""} {
    late_connect [$inst findITerm CLK] [[$reference findITerm CLK] getNet]
    return
  }
  set driver [late_driver $clock]
  while {$driver ne "" && [late_is_buffer [[$driver getInst] getMaster]]} {
    set driver [late_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "eco_late: no routed register shares the clock of [$inst getName]"
  }
  set gate [[late_driver [late_realize $clock]] getInst]
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    late_clock $gate [[[$driver getInst] findITerm CLK] getNet]
    late_connect [$gate findITerm SE] [[[late_nearest $gate] findITerm SE] getNet]
  }
  late_connect [$inst findITerm CLK] [late_realize $clock]
}

foreach flop $clocked {
  set source [dict get $new_names [late_register_name [$flop getName]]]
  late_clock $flop [[$source findITerm CLK] getNet]
}
foreach flop $new_registers {
  late_connect [$flop findITerm SE] [[[late_nearest $flop] findITerm SE] getNet]
}

# Scan chains
# A new flop goes into a chain right after the nearest routed flop that is
# not the last of its chain, so the chains' ports stay as they are. Repair
# has buffered some links of the chains, which are followed through.
proc late_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[$iterm isInputSignal] && [late_is_buffer [[$iterm getInst] getMaster]]} {
      set input [late_scan_input [[[$iterm getInst] findITerm Y] getNet]]
      if {$input ne ""} {
        return $input
      }
    }
  }
  return ""
}

proc late_scan_output {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [late_is_buffer [[$iterm getInst] getMaster]]
        && [late_scan_output [[[$iterm getInst] findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

proc late_scan_next {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [late_scan_input $net]
}

foreach flop $new_registers {
  set best ""
  dict for {name other} $registers {
    if {[lsearch -exact $added $other] >= 0 || [late_scan_next $other] eq ""} {
      continue
    }
    if {$best eq "" || [late_distance $flop $other] < [late_distance $flop $best]} {
      set best $other
    }
  }
  set next [late_scan_next $best]
  late_connect [$flop findITerm SI] [[$best findITerm QN] getNet]
  late_connect $next [[$flop findITerm QN] getNet]
  puts "eco_late: [$flop getName] stitched after [$best getName]"
}

# Removed registers leave their chain, which closes over them
foreach name $removed_registers {
  set flop [dict get $registers $name]
  set previous [[$flop findITerm SI] getNet]
  set next [late_scan_next $flop]
  if {$next ne ""} {
    late_connect $next $previous
  } else {
    foreach port [[[$flop findITerm QN] getNet] getBTerms] {
      late_touch [$port getNet]
      $port disconnect
      $port connect $previous
    }
  }
  foreach iterm [$flop getITerms] {
    late_touch [$iterm getNet]
    lappend losing [$iterm getNet]
  }
  lappend removed [$flop getName]
  odb::dbInst_destroy $flop
  dict unset registers $name
}

# Sweep from the nets that lost a load
while {[llength $losing] > 0} {
  set net [lindex $losing end]
  set losing [lrange $losing 0 end-1]
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    continue
  }
  set driver [late_driver $net]
  if {$driver eq ""} {
    if {[llength [$net getITerms]] == 0} {
      set touched [lsearch -all -inline -not -exact $touched $net]
      set losing [lsearch -all -inline -not -exact $losing $net]
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [late_is_register $master]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set output [$iterm getNet]
    if {[$iterm isOutputSignal] && $output ne "NULL"
        && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[lsearch -exact $added $inst] >= 0} {
    set added [lsearch -all -inline -not -exact $added $inst]
  } else {
    lappend removed [$inst getName]
  }
  odb::dbInst_destroy $inst
  foreach other $nets {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      set touched [lsearch -all -inline -not -exact $touched $other]
      set losing [lsearch -all -inline -not -exact $losing $other]
      odb::dbNet_destroy $other
    } else {
      late_touch $other
      lappend losing $other
    }
  }
}

# Legalization
# Only the new cells move. The cells locked here are placed again afterwards.
proc late_legalize {} {
  global block added
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
late_legalize

# Timing of the change
# Repair may touch only the new cells and the changed nets, so everything
# else is held.
proc late_hold {} {
  global block added touched held
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}

# Cells that repair added or resized are returned, and the new ones join the
# change
proc late_release {masters} {
  global block added held
  set changed {}
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {![dict exists $masters $inst]} {
      lappend changed $inst
      lappend added $inst
    } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  return $changed
}

proc late_masters {} {
  global block
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

proc late_repair {buffering} {
  set options {}
  if {!$buffering} {
    lappend options -skip_buffering
  }
  repair_timing -setup -setup_margin $::env(IPW_ECO_SETUP_MARGIN) \
    -skip_gate_cloning -skip_buffer_removal -verbose {*}$options
  repair_timing -hold -hold_margin $::env(IPW_ECO_HOLD_MARGIN) -verbose
}

foreach inst $added {
  foreach iterm [$inst getITerms] {
    late_touch [$iterm getNet]
  }
}
set ::clock_tree_built 1
read_sdc $::env(IPW_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $source_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min

# Hold repair on the change alone
# The routed bank ends at +5.3 ps of hold on some 70 endpoints, below the
# 10 ps margin, and repair may touch none of their cells. It still tries, and
# on a changed net with held loads it stops with RSZ-3009 (the reset flop's
# output, which copied gates now read too, and a scan input beside them). The
# endpoints that no new cell and no rewired pin reaches are therefore false
# paths for hold in this session.
proc late_endpoint_key {inst pin} {
  return "[$inst getName]/$pin"
}

proc late_reached {} {
  global block added rewired
  set ends {}
  set nets {}
  set starts {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach pin $rewired {
    lassign $pin name term
    if {$name eq "port"} {
      dict set ends $term 1
      continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend starts [$inst findITerm $term]
    }
  }
  set seen {}
  while {[llength $nets] > 0 || [llength $starts] > 0} {
    if {[llength $starts] > 0} {
      set loads [list [lindex $starts end]]
      set starts [lrange $starts 0 end-1]
    } else {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set loads [$net getITerms]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set ends [$bterm getName] 1
        }
      }
    }
    foreach iterm $loads {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[late_is_register $master] || [$master isBlock] || [string match ICG* [$master getName]]} {
        dict set ends [late_endpoint_key $inst [[$iterm getMTerm] getName]] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $ends
}

set reached [late_reached]
set hold_left {}
set hold_kept 0
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_min] >= $::env(IPW_ECO_HOLD_MARGIN)} {
    continue
  }
  if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne ""} {
    set key [late_endpoint_key [$iterm getInst] [[$iterm getMTerm] getName]]
  } else {
    set key [get_full_name $pin]
  }
  if {[dict exists $reached $key]} {
    incr hold_kept
  } else {
    lappend hold_left $pin
  }
}
puts "eco_late: [dict size $reached] endpoints reached by the change, $hold_kept of them below the hold margin, [llength $hold_left] others left out of hold repair"
if {[llength $hold_left] > 0} {
  set_false_path -hold -to $hold_left
}

unset_dont_use [get_lib_cells */HB*]

# New nets have no parasitics until they are routed, so this first repair
# only sizes, and the margins stand in for their wires.
late_hold
set masters [late_masters]
late_repair 0
late_release $masters
late_legalize
check_placement

# Routing of the changed nets
# The router reads a routed clock net's pin wires, tapered to the default
# rule, at the net's doubled spacing (as in eco_timing.tcl), so nets that keep
# their wires lose their rule while it runs.
proc late_route {nets report} {
  global block
  set rerouted {}
  foreach net $nets {
    if {[$net isSpecial] || [lsearch -exact $rerouted $net] >= 0} {
      continue
    }
    lappend rerouted $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_late: [llength $rerouted] nets rerouted"
  global_route -end_incremental
  if {[llength $rerouted] == 0} {
    return
  }
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [lsearch -exact $rerouted $net] < 0} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $report
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

foreach inst $added {
  foreach iterm [$inst getITerms] {
    late_touch [$iterm getNet]
  }
}
late_route $touched $::env(REPORTS_DIR)/eco_late_drc.rpt

# Timing of the change, routed
# Repair before routing sees no wire on a new net. On the rebuilt bank the
# copied cones' loads on op_index[2] and on the count read cost the walk
# buffer's clock-gate enables 50 ps once routed (-35.9 ps at SS). The bank is
# extracted as the final report does it, and timing is read again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_late.spef
file delete $::env(DESIGN_NAME).totCap
read_spef $::env(RESULTS_DIR)/eco_late.spef
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# Routed nets that the change loads
# Repair cannot buffer them on the routed bank: it builds its trees from the
# router's routes, which still end at the pins a net had before (RSZ-0074,
# "found route to 3 pins, expected 4" on u_count/_0180_). So where a routed
# driver has less than 40 ps of setup slack, its new loads move behind a
# buffer of their own at the driver, and the routed net keeps its old load.
# The 40 ps covers the 10 to 20 ps that a buffer adds to the new paths.
set isolated {}
set isolated_nets {}
foreach net $touched {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [late_driver $net]
  if {$driver eq "" || [lsearch -exact $added [$driver getInst]] >= 0} {
    continue
  }
  set loads {}
  set routed_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[lsearch -exact $added [$iterm getInst]] >= 0} {
      lappend loads $iterm
    } else {
      incr routed_loads
    }
  }
  if {[llength $loads] == 0 || ($routed_loads == 0 && [llength [$net getBTerms]] == 0)} {
    continue
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[llength $pin] != 1 || [get_property $pin slack_max] >= 40} {
    continue
  }
  set buffer [late_inst BUFx2_ASAP7_75t_L [[$driver getInst] getName]]
  set output [late_net [$net getName]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  late_touch $output
  lappend isolated $buffer
  lappend isolated_nets $net $output
  puts "eco_late: [llength $loads] new loads of [$net getName] behind [$buffer getName]"
}
late_legalize
check_placement

# Sizing only, as before routing
late_hold
set masters [late_masters]
late_repair 0
set changed [concat $isolated [late_release $masters]]
late_legalize
check_placement
set nets $isolated_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      late_touch $net
      lappend nets $net
    }
  }
}
puts "eco_late: [llength $changed] cells added or resized after routing"
late_route $nets $::env(REPORTS_DIR)/eco_late_drc_2.rpt

puts "eco_late: [llength $added] cells added, [llength $removed] removed"
foreach inst $added {
  puts "eco_late: added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts "eco_late: removed $name"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Chain report, as scan_stitch.tcl writes it
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# [$block getName] scan chains after the late change, each listed from scan_in to scan_out"
puts $report [format "%-5s %-13s %-13s %-10s %-4s %-6s %-10s %-8s %s" \
  chain scan_in scan_out clock rate length inversions output "first last"]
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set chain {}
  while {![late_scan_output $net "scan_out\[$bit\]"]} {
    set input [late_scan_input $net]
    if {$input eq ""} {
      error "eco_late: chain $bit ends at [$net getName] without reaching scan_out\[$bit\]"
    }
    set flop [$input getInst]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  set length [llength $chain]
  puts $report [format "%-5d %-13s %-13s %-10s %-4d %-6d %-10d %-8s %s %s" \
    $bit "scan_in\[$bit\]" "scan_out\[$bit\]" clk 1 $length $length \
    [expr {$length % 2 ? "inverted" : "true"}] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "eco_late: chain $bit, $length flops"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
