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
