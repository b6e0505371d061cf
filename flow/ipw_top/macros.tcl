# Banks in two rows around the spine, rows only in the spine and the end columns

source [file join [file dirname [info script]] floorplan.tcl]

# Bank placement
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ipw_bank"} {
    continue
  }
  set name [$inst getName]
  if {![info exists site($name)]} {
    error "macros.tcl: bank instance $name has no site"
  }
  lassign $site($name) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "%-9s %-2s at %8.3f %8.3f" $name $orient $x $y]
  incr placed
}
if {$placed != 8} {
  error "macros.tcl: found $placed of the 8 bank instances"
}

# Rows
# Rows beside the banks stay only in the end columns. The channels get none,
# so they take no cells at all, taps and repair buffers included, and the
# top's logic goes to the spine and the columns.
set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]
set west_limit [expr {round($west_edge * $dbu)}]
set east_limit [expr {round(($margin_x + [up_to [expr {$east_edge - $margin_x}] $site_width]) * $dbu)}]
set split 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($south_y * $dbu) + 1 || \
      ([$box yMin] >= round($spine_y * $dbu) - 1 && [$box yMax] <= round($north_y * $dbu) + 1)} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL \
    [expr {($west_limit - $x0) / $spacing}] $spacing
  odb::dbRow_create $block ${name}_east $row_site $east_limit $y $orient HORIZONTAL \
    [expr {($x1 - $east_limit) / $spacing}] $spacing
  incr split
}
puts "Cut $split rows down to the end columns"

# AXI4-Lite fence
# The AXI4-Lite logic stands in a fence at the south side of the spine's
# centre, above its pins and beside the clk entry, where the divider joins
# it in the tree step (flow/ipw_top/cts_pre.tcl). The
# south pins sit on the die's edge under the bank row, so global placement
# sees every cell that joins them to the spine over a bank, and the density
# force pushed the port's control logic out over the bank's edge into the
# die's south-west corner: 122 of its 333 cells at top-route-03, and 81 with
# the pins moved to the middle (top-route-04's trials). The fence is 28 x grid steps
# (48.4 um) wide and 30 rows (8.1 um) tall, about eight times the cells'
# area, and centred on the die's middle. Its edges stay on the site grid:
# with a width of 48.0 um, cells that global placement left at the east
# edge were legalized across it (DPL-0008).
set fence_width [expr {28 * $x_grid}]
set fence_height [expr {30 * $row_height}]
set fence_x0 [down_to [expr {$die_width / 2 - $fence_width / 2}] $x_grid]
set fence_y0 $spine_y
set region [odb::dbRegion_create $block axi_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
  [expr {round(($fence_x0 + $fence_width) * $dbu)}] [expr {round(($fence_y0 + $fence_height) * $dbu)}]
set group [odb::dbGroup_create $region axi_group]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_axi_lite/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 100} {
  error "macros.tcl: only $members cells for the AXI4-Lite fence"
}
puts [format "AXI4-Lite fence: %d cells in %.1f x %.2f um at %.3f %.3f" \
  $members $fence_width $fence_height $fence_x0 $fence_y0]

# Descriptor output region
# The descriptor output stage takes qm_desc_ready with 329 ps left and drives
# the qm_desc_* outputs with 329 ps left, both across 115 um of M7 over the
# north bank row, so its registers belong at the spine's north side under
# the queue manager's descriptor pins (flow/ipw_top/pins.tcl puts the north
# pins over the 160 um west and east of the die's middle, the descriptor
# pins first). Left to global placement they moved from run to run: their
# input and output paths missed by 41.5 and 33.5 ps placed on top-route-05,
# 46.0 and 80.4 ps on top-route-06, and the stage was the worst group after
# every repair since top-route-03. The region is inclusive: the stage's
# cells stay inside it, and other cells may stand there too. It spans the
# descriptor pins, from 80 um west of the die's middle to 20 um east of it,
# and is 30 rows tall at the spine's north edge.
set desc_width [expr {round(100.0 / $x_grid) * $x_grid}]
set desc_height [expr {30 * $row_height}]
set desc_x0 [down_to [expr {$die_width / 2 - 80.0}] $x_grid]
set desc_y0 [expr {$north_y - $desc_height}]
set region [odb::dbRegion_create $block desc_output_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($desc_x0 * $dbu)}] [expr {round($desc_y0 * $dbu)}] \
  [expr {round(($desc_x0 + $desc_width) * $dbu)}] [expr {round(($desc_y0 + $desc_height) * $dbu)}]
set group [odb::dbGroup_create $region desc_output_group]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_desc_queue/u_output/* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 100} {
  error "macros.tcl: only $members cells for the descriptor output region"
}
puts [format "Descriptor output region: %d cells in %.1f x %.2f um at %.3f %.3f" \
  $members $desc_width $desc_height $desc_x0 $desc_y0]
