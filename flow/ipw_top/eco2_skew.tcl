# Top ECO, second round, with useful skew on the nobody flag's paths
#
# On the top rebuilt after the descriptor queue and release router changes,
# the first round left the nobody flag (u_ingress/head_fields[42]) launching
# every path under -10 ps, worst -82.5 ps into u_schedule/copy_mask, whose
# data crosses the spine four times (about 950 ps of data). The flag's own
# D had 39.6 ps to spare and copy_mask's paths out of it 52.7 ps (all back
# into copy_mask) and 74.6 ps elsewhere, with 53.5 ps of hold into it. So
# the flag is clocked one more level up the tree, and copy_mask's registers
# one leaf buffer chain later, before the second round's own steps
# (flow/ipw_top/eco2_pre.tcl), whose hold repair then sees both.
set block [ord::get_db_block]
set db [ord::get_db]

# The flag, one level earlier
set clock_buffer [$block findInst eco_nobody_clkbuf]
if {$clock_buffer eq "NULL"} {
  error "eco2_skew.tcl: no eco_nobody_clkbuf from the first round"
}
set input [$clock_buffer findITerm A]
set level_net [$input getNet]
set level_driver ""
foreach iterm [$level_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set level_driver [$iterm getInst]
  }
}
if {$level_driver eq "" || ![string match clkbuf_* [$level_driver getName]]} {
  error "eco2_skew.tcl: eco_nobody_clkbuf's input net [$level_net getName] is not driven by a tree buffer"
}
set upper_net [[$level_driver findITerm A] getNet]
$input disconnect
$input connect $upper_net
puts "eco2_skew.tcl: eco_nobody_clkbuf from [$upper_net getName], above [$level_driver getName]"

# copy_mask, three buffers later on each of its leaf nets
set delay_cell BUFx4f_ASAP7_75t_SL
set delay_stages 3
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_schedule/copy_mask\\?\[} [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  dict lappend leaves [[$pin getNet] getName] [$inst getName]
}
if {[dict size $leaves] == 0} {
  error "eco2_skew.tcl: no copy_mask registers"
}
set count 0
dict for {net_name insts} $leaves {
  for {set stage 0} {$stage < $delay_stages} {incr stage} {
    set pins {}
    foreach name $insts {
      lappend pins [get_pins "$name/CLK"]
    }
    if {[llength $pins] != [llength $insts]} {
      error "eco2_skew.tcl: [llength $pins] clock pins found for [llength $insts] copy_mask registers on $net_name"
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name eco_copy_clk_$count -net_name eco_copy_clk_net_$count
    foreach net [$block getNets] {
      if {[string match eco_copy_clk_net_${count}* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    incr count
  }
  puts "eco2_skew.tcl: [llength $insts] copy_mask registers on $net_name behind $delay_stages ${delay_cell}s"
}

source flow/ipw_top/eco2_pre.tcl
