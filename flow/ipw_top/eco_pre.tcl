# Top ECO, ahead of the common repairs (flow/common/eco_timing.tcl)
#
# Sign-off on top-route-14 before its ECO found three things that the
# common repairs do not mend:
# * the nobody flag's clock pin, which the tree hook hung on its leaf
#   buffer's input net, sat at the far end of that net's 30 um wire with
#   99.6 ps of slew at TT, against 60 ps;
# * hold at the release port's input registers (qm_rel_valid into
#   u_release_router/u_port/held_data) missed by up to 10.6 ps at SS and
#   7.6 ps at FF, on paths of one input buffer;
# * the common hold repair, run after the setup repair, timed the nets that
#   repair had made without parasitics (EST-0027) and left hold worse than
#   it found it (-23.2 to -42.0 ps at the ECO's first attempt).
#
# The SDC is read again once the parasitics are in, since its port budgets
# count from the mean clock arrival that the SDC finds when it is read.

set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(IPW_FLOW_SDC)
if {[info exists ::env(IPW_FLOW_EXCEPTIONS)]} {
  read_sdc $::env(IPW_FLOW_EXCEPTIONS)
}
read_spef $::env(IPW_ECO_SOURCE)/6_final.spef
report_worst_slack -max
report_worst_slack -min

# The nobody flag's clock
# A BUFx12 of its own beside the flop, fed from the net one level above the
# one it hangs on, keeps the flop's early clock and gives its pin a sharp
# edge: its old net's arrival plus a buffer's delay comes to about the same
# as that net's far end, and the flop's paths had 6.9 ps to spare.
proc ipw_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set flop [$block findInst {u_ingress/head_fields\[42\]$_DFFE_PP_}]
if {$flop eq "NULL"} {
  error "eco_pre.tcl: no nobody flag register"
}
set clock_pin [$flop findITerm CLK]
set level_net [$clock_pin getNet]
set level_buffer [ipw_eco_driver $level_net]
if {$level_buffer eq "" || ![string match clkbuf_* [$level_buffer getName]]} {
  error "eco_pre.tcl: the nobody flag's clock net [$level_net getName] is not driven by a tree buffer"
}
set upper_net [[$level_buffer findITerm A] getNet]
set clock_buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_SL] eco_nobody_clkbuf]
set clock_net [odb::dbNet_create $block eco_nobody_clk]
$clock_net setSigType CLOCK
[$clock_buffer findITerm A] connect $upper_net
[$clock_buffer findITerm Y] connect $clock_net
$clock_pin disconnect
$clock_pin connect $clock_net
lassign [$flop getLocation] x y
$clock_buffer setLocation $x $y
$clock_buffer setPlacementStatus PLACED
puts "eco_pre.tcl: [$flop getName] clocked by eco_nobody_clkbuf from [$upper_net getName], above [$level_buffer getName]"

# Hold at the ports
# Each data pin whose hold slack, at either corner, is under the margin
# takes one delay cell in front of it, where its setup slack leaves room
# for about twice the cell's delay at SS. With the SDC read after the
# parasitics, this session read the worst hold miss within 0.3 ps of
# sign-off's (-10.9 against -10.6 ps), so the margin is small: at 10 ps
# it took in some 100 scan and data pins that pass.
set margin 3.0
set cell HB1xp67_ASAP7_75t_R
set room 80.0
unset_dont_use [get_lib_cells */HB*]
set pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [lsearch -exact $pins $pin] >= 0} {
    continue
  }
  lappend pins $pin
}
set added 0
foreach pin $pins {
  set name [get_full_name $pin]
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {![string match */D $name] && ![string match */SI $name]} {
    puts "eco_pre.tcl: hold $hold ps at $name, not a data pin, left"
    continue
  }
  if {$setup < $room} {
    puts "eco_pre.tcl: hold $hold ps at $name, setup $setup ps, left"
    continue
  }
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  puts "eco_pre.tcl: hold $hold ps at $name, setup $setup ps: $cell eco_hold_$added"
  incr added
}
puts "eco_pre.tcl: $added delay cells for hold"
set_dont_use [get_lib_cells */HB*]
report_worst_slack -max
report_worst_slack -min

# The descriptor ready
# After the ECO of top-route-14, sign-off's last 81 setup misses (-30.6 ps)
# all started at qm_desc_ready. Its pin stood at x 191 um, at the west end
# of the descriptor pins, and its input buffer below it at the spine's north
# side; the buffer's three branches began 40 to 47 um east of it, and the
# registers they reach span x 210 to 285 um. So the ready crossed 113 um of
# M7 down from the pin and then about 45 um east before its first branch,
# and the stage from the input buffer to that branch took 43 ps at SS. Two
# buffers further on each drove a single buffer beside it, for 16 ps each.
#
# The pin moves to the middle of a gap between two north pins above the
# centre of its branches, the input buffer to below it (as a BUFx16f, which
# also lets legalization place it), and the buffers that only drive one
# buffer beside them on the ready's way are taken out. Hold on the ready's
# paths had 63 ps at FF.
proc ipw_eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ready [$block findBTerm qm_desc_ready]
set ready_net [$ready getNet]
set ready_loads [ipw_eco_loads $ready_net]
if {[llength $ready_loads] != 1} {
  error "eco_pre.tcl: qm_desc_ready has [llength $ready_loads] loads, not one input buffer"
}
set input_buffer [[lindex $ready_loads 0] getInst]
set tree_net [[$input_buffer findITerm Y] getNet]
set sum_x 0
set branches [ipw_eco_loads $tree_net]
foreach iterm $branches {
  set sum_x [expr {$sum_x + [lindex [[$iterm getInst] getLocation] 0]}]
}
set target_x [expr {$sum_x / [llength $branches]}]

# Gaps between the north pins and the M7 supply straps at the die's top
set top [$die yMax]
set taken {}
foreach bterm [$block getBTerms] {
  if {$bterm eq $ready} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M7" && [$box yMax] >= $top} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M7" && [$box yMax] >= $top - 5 * $dbu \
          && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set taken [lsort -integer -index 0 $taken]
set clearance [expr {round(0.3 * $dbu)}]
set best ""
for {set i 1} {$i < [llength $taken]} {incr i} {
  set left [lindex $taken [expr {$i - 1}] 1]
  set right [lindex $taken $i 0]
  if {$right - $left < 2 * $clearance + 64} {
    continue
  }
  set x [expr {($left + $right) / 2}]
  if {$best eq "" || abs($x - $target_x) < abs($best - $target_x)} {
    set best $x
  }
}
if {$best eq ""} {
  error "eco_pre.tcl: no gap between the north pins"
}
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set track [lindex [$grid getGridX] 0]
set track_pitch [expr {[lindex [$grid getGridX] 1] - $track}]
set pin_x [expr {$track + round(double($best - $track) / $track_pitch) * $track_pitch}]
lassign [[$ready getBBox] xMin] old_x
set width [expr {double([[[ord::get_db_tech] findLayer M7] getWidth]) / $dbu}]
place_pin -pin_name qm_desc_ready -layer M7 -location [list [expr {double($pin_x) / $dbu}] [expr {double($top) / $dbu}]] \
  -pin_size [list $width 0.3] -force_to_die_boundary
puts [format "eco_pre.tcl: qm_desc_ready from x %.3f to %.3f um (branches' mean %.3f, %d pins and straps on M7)" \
  [expr {double($old_x) / $dbu}] [expr {double([[$ready getBBox] xMin]) / $dbu}] [expr {double($target_x) / $dbu}] [llength $taken]]
if {[$ready_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$ready_net getWire]
}
lassign [$input_buffer getLocation] x y
$input_buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
$input_buffer setLocation [expr {$pin_x - [[$input_buffer getMaster] getWidth] / 2}] $y
puts [format "eco_pre.tcl: [$input_buffer getName] as BUFx16f from x %.3f to %.3f um" \
  [expr {double($x) / $dbu}] [expr {double([lindex [$input_buffer getLocation] 0]) / $dbu}]]

# The ready's tree
# With the pin above the tree, sign-off's last ten setup misses (-3.7 ps,
# top-eco-02 variant h) ran through the tree's east branch: the input buffer
# and three buffers in a row, 65 ps at SS, before the OR2. Taking the whole
# tree out, so that the input buffer drove the 25 gates itself, read
# -68.4 ps once routed (variant f): its one net took 94 um of M2 to M4. The
# tree is built again with two levels: the gates that take the ready, split
# at their median x, get one buffer each at their centre, and the input
# buffer drives those two. Every buffer of the old tree goes.
set gates {}
set tree_cells {}
set front [list $tree_net]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [ipw_eco_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] && ![$master isSequential] && [$master getType] eq "CORE"} {
        lappend tree_cells $inst
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend gates $iterm
      }
    }
  }
  set front $next
}
if {[llength $gates] < 2} {
  error "eco_pre.tcl: the ready's tree reaches [llength $gates] gates"
}
foreach iterm $gates {
  $iterm disconnect
}
set tree_nets {}
foreach inst $tree_cells {
  lappend tree_nets [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    error "eco_pre.tcl: [$net getName] keeps a pin once the ready's tree is gone"
  }
  odb::dbNet_destroy $net
}
set ordered {}
foreach iterm $gates {
  lappend ordered [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
}
set ordered [lsort -integer -index 0 $ordered]
set half [expr {[llength $ordered] / 2}]
set side_master [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach side {west east} part [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
  set sum_x 0
  set sum_y 0
  foreach entry $part {
    lassign [[[lindex $entry 1] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $part]}]
  set y [expr {$sum_y / [llength $part]}]
  set inst [odb::dbInst_create $block $side_master eco_ready_$side]
  set net [odb::dbNet_create $block eco_ready_${side}_net]
  [$inst findITerm A] connect $tree_net
  [$inst findITerm Y] connect $net
  foreach entry $part {
    [lindex $entry 1] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco_pre.tcl: eco_ready_$side (BUFx12f) at %.3f %.3f um drives %d gates" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $part]]
}
puts "eco_pre.tcl: the ready's tree of [llength $tree_cells] buffers taken out, [llength $gates] gates behind two buffers"
report_worst_slack -max
report_worst_slack -min

# The banks' clock trunk, where asked (IPW_ECO_CLOCK_TRUNK = 1)
# make targets on variant h put the east banks' clock pins 21 to 22 ps after
# the west banks' (221.2 to 222.0 ps against 192.3 to 200.4 ps at SS), and
# the registers of both levels 69.9 ps from their mean against 47 ps. The
# trunk is symmetric in place, but its wires are not in load: the root's
# one net to both sides carries 53 fF on 253 um, and the east buffer's net
# 27.2 fF against the west's 17.1 fF on the same 123 um of M4, so the east
# buffer's input reads 135 ps of slew against 104 ps and 40 ps of delay
# from the root's output against 28 ps. The east side gets a root buffer of
# its own beside the first, on the clk port's net, so that each root drives
# one side's wire.
if {[env_var_or_empty IPW_ECO_CLOCK_TRUNK] eq "1"} {
  set root [$block findInst bank_clk_root]
  set east [$block findInst bank_clk_east]
  if {$root eq "NULL" || $east eq "NULL"} {
    error "eco_pre.tcl: no bank clock trunk root or east buffer"
  }
  set port_net [[$root findITerm A] getNet]
  set east_root [odb::dbInst_create $block [$root getMaster] bank_clk_root_east]
  set east_net [odb::dbNet_create $block bank_clk_root_east_net]
  $east_net setSigType CLOCK
  [$east_root findITerm A] connect $port_net
  [$east_root findITerm Y] connect $east_net
  [$east findITerm A] disconnect
  [$east findITerm A] connect $east_net
  lassign [$root getLocation] x y
  $east_root setLocation [expr {$x + [[$root getMaster] getWidth]}] $y
  $east_root setPlacementStatus PLACED
  # The west side's net is made anew too, so that the stage routes it again.
  set west [$block findInst bank_clk_west]
  set root_net [[$root findITerm Y] getNet]
  set west_net [odb::dbNet_create $block bank_clk_root_west_net]
  $west_net setSigType CLOCK
  foreach iterm [list [$root findITerm Y] [$west findITerm A]] {
    $iterm disconnect
    $iterm connect $west_net
  }
  if {[llength [$root_net getITerms]] > 0} {
    error "eco_pre.tcl: [$root_net getName] keeps a pin"
  }
  odb::dbNet_destroy $root_net
  puts "eco_pre.tcl: bank_clk_east driven by bank_clk_root_east beside bank_clk_root, from [$port_net getName]"
}

# Slew at the banks' inputs
# The bank's timing view has scalar setup and hold constraints and no slew
# limit on its inputs, so neither the top's flow nor its sign-off sees the
# slew that the top delivers there: on top-route-14's ECO database, 404 bank
# input pins on 208 nets read more than 320 ps at SS (the standard cells'
# limit, which the bank's own input cells are held to), up to 1.03 ns on
# rel_chain[21]. Flat timing, which times the bank's cells with that slew,
# found its worst miss there (-106.2 ps into u_bank_0 and u_bank_7 through
# the bank's input delay cell). With IPW_ECO_MAX_SLEW (ps) the design gets
# that limit, so that the repairs that follow buffer those nets; it holds
# the ports to it as well.
if {[env_var_or_empty IPW_ECO_MAX_SLEW] ne ""} {
  set_max_transition $::env(IPW_ECO_MAX_SLEW) [current_design]
  puts "eco_pre.tcl: max transition $::env(IPW_ECO_MAX_SLEW) ps on the design, [sta::max_slew_violation_count] pins over it"
}
