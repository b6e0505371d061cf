# After the clock tree: macro clock leaves split, then repair against the
# built tree

# The builder hangs all of a level's SRAM clock pins on one leaf buffer. In
# the bank they stand along the north edge from x 17.8 to 102.8 um, so that
# buffer drove 85 um of wire and four clock pins (62 uW at sign-off's
# workload, against 11 to 18 uW for a register leaf), and dropped 7.2 mV
# where 3.5 mV are allowed, fed by the one via stack at the end of its row
# segment (bank-eco-02). A leaf of the builder's that drives macro clock
# pins is split where two neighbouring pins stand more than 30 um apart
# along x: each group gets a buffer of the leaf's type at the middle of its
# pins, on the leaf's input net. The top's banks hang on a trunk of their
# own (flow/ipw_top/cts_post.tcl), so this finds nothing there.
proc ipw_split_macro_leaves {gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match clkbuf_* [[$other getInst] getName]]} {
          lassign [$iterm getAvgXY] ok x y
          dict lappend leaves [[$other getInst] getName] [list $x $y $iterm]
        }
      }
    }
  }
  dict for {name pins} $leaves {
    set leaf [$block findInst $name]
    set groups {}
    set group {}
    set last ""
    foreach pin [lsort -integer -index 0 $pins] {
      if {$last ne "" && [lindex $pin 0] - $last > $gap_um * $dbu} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
      set last [lindex $pin 0]
    }
    lappend groups $group
    if {[llength $groups] < 2} {
      continue
    }
    set input [[$leaf findITerm A] getNet]
    set index 0
    foreach group $groups {
      set xs [lmap pin $group {lindex $pin 0}]
      set ys [lmap pin $group {lindex $pin 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      if {$index == 0} {
        set buffer $leaf
      } else {
        set buffer [odb::dbInst_create $block [$leaf getMaster] ${name}_macro$index]
        set net [odb::dbNet_create $block ${name}_macro${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        foreach pin $group {
          [lindex $pin 2] disconnect
          [lindex $pin 2] connect $net
        }
      }
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      puts [format "cts_post.tcl: macro clock leaf %s, %d pins, buffer at %.1f %.1f um" \
        [$buffer getName] [llength $group] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr index
    }
  }
}
ipw_split_macro_leaves 30
global_connect

# The SDC counts port delays from the mean clock arrival, which exists only
# once the tree is built, so it is read again here with the tree built. ORFS
# has unset SDC_FILE by this stage, so the path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(IPW_FLOW_SDC)
if {[info exists ::env(IPW_FLOW_EXCEPTIONS)]} {
  read_sdc $::env(IPW_FLOW_EXCEPTIONS)
}
estimate_parasitics -placement

# Setup and hold at both corners
# The SRAMs need 50 ps of hold on every input. The HB delay cells, barred
# with the rest of the *xp* cells, meet it with far fewer cells than buffers.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
