# Before the top's clock tree

source flow/common/cts_pre.tcl

# The banks' clock pins leave the builder's tree. With them on it, the
# builder hangs the banks and every clock gate on one macro tree and delays
# the register tree's root by 240 ps to balance it (runs/top-cts-02); the
# banks then come 128 ps ahead of the top's registers at FF and every bank
# output needs hold buffers. cts_post.tcl feeds them from a trunk of their own.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ipw_bank"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    error "cts_pre.tcl: [$inst getName]/clk has no net"
  }
  $pin disconnect
  incr detached
}
if {$detached != 8} {
  error "cts_pre.tcl: detached $detached of the 8 bank clock pins"
}
puts "cts_pre.tcl: bank clock pins detached from the builder's tree: $detached"

# Clock divider
# The divider's flop, the gates beside it and the buffer that clk_axi is
# defined on go to the clk port's entry into the spine, at its south side,
# where the plan puts them. Global placement had left the flop and its gates
# in the die's south-west corner, 150 um of wire from the buffer, and the
# tree builder then clocked the flop as one of its leaves, at 600 ps:
# clk_axi's registers came 666 ps after clk's at SS, and the AXI4-Lite paths
# into clk failed by up to 1.2 ns with one corner loaded. The flop leaves the builder's tree here and
# cts_post.tcl clocks it from the port, so that clk_axi starts early and its
# latency can be set against clk's.
proc divider_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "cts_pre.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}
set clock_buffer [$block findInst u_clock_divider/u_clk_axi_buf]
if {$clock_buffer eq "NULL"} {
  error "cts_pre.tcl: no u_clock_divider/u_clk_axi_buf"
}
set divider_cells [list $clock_buffer]
set flop [divider_driver [$clock_buffer findITerm A]]
while {[regexp {^(BUF|INV)} [[$flop getMaster] getName]]} {
  lappend divider_cells $flop
  set flop [divider_driver [$flop findITerm A]]
}
if {![string match DFF* [[$flop getMaster] getName]]} {
  error "cts_pre.tcl: clk_axi comes from [$flop getName], not a flop"
}
lappend divider_cells $flop [divider_driver [$flop findITerm D]]
set ::ipw_divider_flop [$flop getName]

set clk_box [[$block findBTerm clk] getBBox]
set entry_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set pin_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ipw_bank"} {
    lassign [[$inst findITerm clk] getAvgXY] ok x y
    lappend pin_ys $y
  }
}
# The south row's clock pins lie on its edge towards the spine. The
# AXI4-Lite fence takes the first 8.1 um above it (flow/ipw_top/macros.tcl),
# and the divider goes just north of the fence.
set entry_y [expr {[tcl::mathfunc::min {*}$pin_ys] + 10 * [$block getDbUnitsPerMicron]}]
foreach inst $divider_cells {
  $inst setLocation $entry_x $entry_y
  $inst setPlacementStatus PLACED
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
[$flop findITerm CLK] disconnect
set dbu [$block getDbUnitsPerMicron]
puts "cts_pre.tcl: divider [join [lmap inst $divider_cells {$inst getName}] {, }] moved to [expr {$entry_x / double($dbu)}] [expr {$entry_y / double($dbu)}] um; its flop's clock pin detached"
