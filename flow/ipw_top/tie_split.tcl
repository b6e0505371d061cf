# Tie cells, one for each load
#
# Synthesis keeps the hierarchy, and the floorplan's repair_tie_fanout counts
# a module port as one load: on top-route-04 one TIELOx1 in the scheduler
# drove 64 gates inside the rewrite table through such a port, and sign-off
# read 1.09 ns of slew there against 320 ps. Timing repair leaves a tie
# cell's net alone, so each tie cell here keeps its first load and gets a twin
# beside every other one; detailed placement legalizes them.
set block [ord::get_db_block]
set tie_count 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load [lrange $loads 1 end] {
    set name tie_split_$tie_count
    incr tie_count
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$twin findITerm [[$output getMTerm] getName]] connect $net
    $load disconnect
    $load connect $net
    lassign [[$load getInst] getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
  }
}
puts "tie_split.tcl: $tie_count tie cells added, one for each load"
