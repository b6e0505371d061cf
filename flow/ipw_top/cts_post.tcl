# After the top's clock tree: the banks' clock trunk, then the common repair

# The trunk runs from the clk port to the middle of the spine, splits west
# and east, and ends in one tap per bank column at the columns' clock pins,
# which face each other across the spine. Its latency is set so that the
# banks' registers, behind the insertion delay that the bank's Liberty view
# gives, are clocked with the top's registers on average at SS.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx16f_ASAP7_75t_SL]

# Bank clock pins by column, west to east
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ipw_bank"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    error "cts_post.tcl: [$inst getName]/clk is already on a net"
  }
  lassign [$pin getAvgXY] ok x y
  dict lappend columns $x [list $pin $y]
}
if {[dict size $columns] != 4} {
  error "cts_post.tcl: the bank clock pins stand in [dict size $columns] columns, not 4"
}
set taps {}
foreach x [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $x]
  if {[llength $pins] != 2} {
    error "cts_post.tcl: column at x [expr {$x / double($dbu)}] um has [llength $pins] bank clock pins"
  }
  set ys {}
  foreach entry $pins {
    lappend ys [lindex $entry 1]
  }
  set tap_pins {}
  foreach entry $pins {
    lappend tap_pins [lindex $entry 0]
  }
  lappend taps [list $x [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}] $tap_pins]
}
set spine_y [lindex $taps 0 1]

proc trunk_buffer {name x y input} {
  upvar block block buffer buffer
  set inst [odb::dbInst_create $block $buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# A delay buffer ahead of an input pin, on the net that the pin was on
proc buffer_ahead {input name} {
  upvar block block buffer buffer
  lassign [[$input getInst] getLocation] x y
  set net [$input getNet]
  $input disconnect
  $input connect [trunk_buffer $name $x $y $net]
  return [[$block findInst $name] findITerm A]
}

proc legalize {} {
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
}

set port [[$block findBTerm clk] getNet]
set port_x [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2}]
set root [trunk_buffer bank_clk_root $port_x $spine_y $port]
set sides {}
foreach {side first} {west 0 east 2} {
  set a [lindex $taps $first 0]
  set b [lindex $taps [expr {$first + 1}] 0]
  dict set sides $side [trunk_buffer bank_clk_$side [expr {($a + $b) / 2}] $spine_y $root]
}
set index 0
foreach tap $taps {
  lassign $tap x y pins
  set side [expr {$index < 2 ? "west" : "east"}]
  set net [trunk_buffer bank_clk_tap$index $x $y [dict get $sides $side]]
  foreach pin $pins {
    $pin connect $net
  }
  incr index
}

# Latency
# The bank's view gives its registers' clock arrival behind the pin as the
# minimum and maximum clock tree path; their middle is balanced against the
# mean arrival at the top's registers.
set view ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match *ipw_bank_slow.lib $file]} {
    set view $file
  }
}
if {$view eq ""} {
  error "cts_post.tcl: no ipw_bank slow view in SLOW_LIB_FILES"
}
set stream [open $view]
set text [read $stream]
close $stream
set insertion {}
foreach kind {min max} {
  if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    error "cts_post.tcl: no ${kind}_clock_tree_path in $view"
  }
  lappend insertion $value
}
set bank_delay [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

set ::clock_tree_built 1
read_sdc $::env(IPW_FLOW_SDC)
set_propagated_clock [all_clocks]

proc bank_pin_arrival {} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ipw_bank"} {
      continue
    }
    set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set total [expr {$total + [sta::time_sta_ui [dict get $times clk slow]]}]
    incr count
  }
  return [expr {$total / $count}]
}

legalize
set target [expr {[mean_clock_arrival clk slow] - $bank_delay}]

# Trunk delay, where the bank pins come early
# A trunk buffer adds about 20 ps at SS: the first guess takes them all at
# once, and single ones follow until the pins are within 12 ps.
set added 0
set input [[$block findInst bank_clk_root] findITerm A]
proc add_delay {count} {
  upvar added added input input block block buffer buffer
  for {set i 0} {$i < $count} {incr i} {
    set input [buffer_ahead $input bank_clk_delay$added]
    incr added
  }
  legalize
}
set first [expr {int(($target - [bank_pin_arrival]) / 20.0)}]
if {$first > 0} {
  add_delay $first
}
while {[bank_pin_arrival] < $target - 12.0 && $added < 30} {
  add_delay 1
}

# Register tree delay, where the bank pins come late
# The trunk is the shortest path from the port to the spine's taps, and the
# bank's own tree comes behind it. Where the banks' registers still come after
# the top's, the top's trees wait for them behind delay buffers between the
# clk port and the builder's roots. They stand 10 um apart along the spine
# east of the trunk's root, where the port's wire enters the spine, since a
# cluster of clock buffers at the clk entry gave the top's worst drop at
# top-signoff-01, and the port's own wire must stay short (160 ps with the
# chain at the builder's root, top-route-11's first tree).
set roots {}
foreach iterm [$port getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "bank_clk_root"} {
    lappend roots $iterm
  }
}
if {![llength $roots]} {
  error "cts_post.tcl: no tree root on the clk port's net"
}
proc bank_lateness {} {
  upvar bank_delay bank_delay
  return [expr {[bank_pin_arrival] + $bank_delay - [mean_clock_arrival clk slow]}]
}
proc add_tree_delay {} {
  upvar tree_added tree_added tree_input tree_input roots roots port port block block buffer buffer port_x port_x spine_y spine_y dbu dbu
  set x [expr {$port_x + ($tree_added + 1) * 10 * $dbu}]
  if {$tree_added == 0} {
    set delay_net [trunk_buffer tree_clk_delay0 $x $spine_y $port]
    foreach iterm $roots {
      $iterm disconnect
      $iterm connect $delay_net
    }
    set tree_input [[$block findInst tree_clk_delay0] findITerm A]
  } else {
    set tree_input [buffer_ahead $tree_input tree_clk_delay$tree_added]
    [$tree_input getInst] setLocation $x $spine_y
  }
  incr tree_added
}

# About 20 ps a buffer: a guess for all but the last, then single ones
set tree_added 0
set lateness [bank_lateness]
while {$lateness > 12.0 && $tree_added < 30} {
  set count [expr {max(1, int($lateness / 20.0) - 1)}]
  for {set i 0} {$i < $count} {incr i} {
    add_tree_delay
  }
  legalize
  set lateness [bank_lateness]
}
puts [format "cts_post.tcl: bank clock trunk, 7 buffers and %d for delay; %d delay buffers ahead of the register trees; bank pins at %.1f ps, the bank's registers %.1f ps after its pin, the top's registers' mean %.1f ps, SS" \
  $added $tree_added [bank_pin_arrival] $bank_delay [mean_clock_arrival clk slow]]
if {abs([bank_lateness]) > 12.0} {
  puts [format "cts_post.tcl: WARNING the banks' registers come %.1f ps from the top's" [bank_lateness]]
}

# Divider clock
# The divider's flop, detached in cts_pre.tcl, takes clk from the port
# through one buffer of its own beside it. Delay buffers in front of that
# buffer then bring clk_axi's mean arrival at its registers up to clk's at
# SS, so that the paths between the two see the skew of one tree. The delay
# goes ahead of the divider rather than after it, so that the divider's own
# paths, rst_n among them, start as late as they can.
set flop [$block findInst $::ipw_divider_flop]
lassign [$flop getLocation] x y
set divider_net [trunk_buffer axi_divider_clk $x $y $port]
[$flop findITerm CLK] connect $divider_net
# The clock takes its own inverter from the flop's output, apart from the
# divider's inverter that carries clk_axi_high to the registers as data, and
# the clock's cells and nets up to the buffer that clk_axi is defined on are
# kept from repair. Without that, hold repair put three delay cells (345 ps)
# between the flop and the shared inverter for the data's sake, and clk_axi
# reached its registers at 916 ps instead of 474 (top-route-04, third tree).
set clock_buffer [$block findInst u_clock_divider/u_clk_axi_buf]
set flop_output [[$flop findITerm QN] getNet]
set clock_invert [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_L] axi_clk_invert]
set clock_net [odb::dbNet_create $block axi_clk_invert_net]
$clock_net setSigType CLOCK
[$clock_invert findITerm A] connect $flop_output
[$clock_invert findITerm Y] connect $clock_net
[$clock_buffer findITerm A] disconnect
[$clock_buffer findITerm A] connect $clock_net
$clock_invert setLocation $x $y
$clock_invert setPlacementStatus PLACED
legalize
# Each mean walks every register's latency, so both are taken once a step.
set added_axi 0
set axi_input [[$block findInst axi_divider_clk] findITerm A]
set axi_mean [mean_clock_arrival clk_axi slow]
set core_mean [mean_clock_arrival clk slow]
while {$axi_mean < $core_mean - 12.0 && $added_axi < 30} {
  set axi_input [buffer_ahead $axi_input axi_clk_delay$added_axi]
  legalize
  incr added_axi
  set axi_mean [mean_clock_arrival clk_axi slow]
  set core_mean [mean_clock_arrival clk slow]
}
puts [format "cts_post.tcl: divider clocked from the port, %d delay buffers; clk_axi registers' mean %.1f ps, clk registers' mean %.1f ps, SS" \
  $added_axi $axi_mean $core_mean]
set kept [list $flop $clock_invert $clock_buffer [$block findInst axi_divider_clk]]
for {set i 0} {$i < $added_axi} {incr i} {
  lappend kept [$block findInst axi_clk_delay$i]
}
# The kept cells get their supply pins first: global_connect passes over a
# dont_touch cell, and sign-off found the divider clock's ten cells on no
# supply net on top-route-04.
global_connect
set_dont_touch [get_cells [lmap inst $kept {$inst getName}]]
set_dont_touch [get_nets [list [$flop_output getName] [$clock_net getName]]]

# Reset into the divider
# rst_n is budgeted from the core's mean clock arrival, but the divider's flop
# is clocked from the port about 220 ps ahead of that mean, so its reset has
# the least time of any rst_n load. At closing-01 it reached the flop through
# the reset's whole buffer tree (about 275 ps) and missed by 89.8 ps at SS,
# the top's worst path. The divider's data gate now takes rst_n on a branch
# of its own: one buffer beside the divider, on the port's net, with the
# inversions of the old path kept. The old branch's buffers stay for the
# other loads.
proc ipw_reset_parity {iterm port_net} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[$net getId] == [$port_net getId]} {
      return $inversions
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}
set reset_port_net [[$block findBTerm rst_n] getNet]
set gate ""
set net [[$flop findITerm D] getNet]
while {$gate eq ""} {
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    error "cts_post.tcl: the divider flop's D has no driver"
  }
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  } else {
    set gate $driver
  }
}
set reset_pin ""
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set parity [ipw_reset_parity $iterm $reset_port_net]
    if {$parity >= 0} {
      set reset_pin $iterm
      break
    }
  }
}
if {$reset_pin eq ""} {
  error "cts_post.tcl: no input of the divider's gate [$gate getName] comes from rst_n through buffers and inverters only"
}
set reset_master [expr {$parity % 2 ? "INVx4_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
set reset_buffer [odb::dbInst_create $block [$db findMaster $reset_master] divider_reset_buf]
set reset_net [odb::dbNet_create $block divider_reset_net]
[$reset_buffer findITerm A] connect $reset_port_net
[$reset_buffer findITerm Y] connect $reset_net
$reset_pin disconnect
$reset_pin connect $reset_net
lassign [$gate getLocation] x y
$reset_buffer setLocation $x $y
$reset_buffer setPlacementStatus PLACED
legalize
puts [format "cts_post.tcl: the divider's gate %s/%s takes rst_n through %s (%d inversions on the old branch)" \
  [$gate getName] [[$reset_pin getMTerm] getName] $reset_master $parity]

# Long clock leaves
# A leaf of the builder's whose sinks stand more than 40 um from its buffer
# gets a second buffer of the leaf's type at the middle of the far sinks, on
# the leaf's input net. At closing-01 two port registers of the release
# router were clocked with 122 ps of slew at TT, against 60 ps.
proc ipw_split_long_leaves {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] ok x0 y0
    set far {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || [$sink isBlock] || [regexp {^(BUF|INV)} [[$sink getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $x0) + abs($y - $y0) > $reach} {
        lappend far [list $x $y $iterm]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set xs [lmap pin $far {lindex $pin 0}]
    set ys [lmap pin $far {lindex $pin 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set name [$inst getName]_far
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set far_net [odb::dbNet_create $block ${name}_net]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach pin $far {
      [lindex $pin 2] disconnect
      [lindex $pin 2] connect $far_net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts_post.tcl: clock leaf %s reached %d sinks beyond %.0f um; %s at %.1f %.1f um" \
      [$inst getName] [llength $far] $reach_um $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr split
  }
  puts "cts_post.tcl: $split long clock leaves split"
  return $split
}
if {[ipw_split_long_leaves 40] > 0} {
  legalize
}
global_connect

# Early clock for the nobody flag
# The head cell's nobody flag (u_ingress/head_fields[42]) starts every path
# under -35 ps after the tree, into the scheduler's masks and ready copies,
# the offer queues' late pops and the descriptor queue's room. At
# top-route-13's sign-off 88 of the 118 failing endpoints came from it
# (-65.1 ps), while its own D had +112 ps and no port reaches it or is
# reached from it. Its leaf clocked it at 430 ps at SS, 22 ps after the mean
# and 61 ps after the scheduler registers it feeds. The flop leaves its
# leaf buffer for that buffer's input net, which clocks it about 50 ps
# earlier; hold repair below then pads its short paths. Being on no port
# path, it stays outside sign-off's port-register window.
proc ipw_clock_early {name} {
  set block [ord::get_db_block]
  # The database keeps a bus bit's brackets escaped in instance names
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "cts_post.tcl: no register $name to clock early"
  }
  set clock_pin [$inst findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match clkbuf_* [$leaf getName]]} {
    error "cts_post.tcl: $name is not clocked by a leaf of the builder's tree"
  }
  set parent_net [[$leaf findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent_net
  puts "cts_post.tcl: $name clocked from [$parent_net getName], ahead of its leaf [$leaf getName]"
}
ipw_clock_early {u_ingress/head_fields[42]$_DFFE_PP_}

# Port buffers
# Scan stitching connects each chain's last QN to its scan_out port after
# the placer has buffered the ports, and takes away the buffers behind the
# RTL's tie. Repair then buffered three of the four ports, but scan_out[17]
# stayed on its flop's QN at top-route-13, and sign-off wants a buffer or a
# pad at each port that switches. Any output port whose driver is neither a
# buffer nor a tie cell gets a BUFx4f beside that driver, where
# there are rows (the south edge under the banks has none), and repair sizes
# it for the wire to the pin.
proc ipw_buffer_outputs {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster BUFx4f_ASAP7_75t_R]
  set added 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$port getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      continue
    }
    set name port_buffer_[regsub -all {[^A-Za-z0-9_]} [$port getName] _]
    set buffer [odb::dbInst_create $block $master $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts_post.tcl: output [$port getName] was driven by [$driver getName]; $name added"
    incr added
  }
  return $added
}
if {[ipw_buffer_outputs] > 0} {
  legalize
}
global_connect

# The scan enable is timed free in the flow (the top's SDC), so placement's
# repair has built its tree.
puts "cts_post.tcl: scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins from its port"

source flow/common/cts_post.tcl
