# Top outline from the bank abstract, also sourced by the later hooks

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set bank_master [$db findMaster ipw_bank]
if {$bank_master eq "NULL"} {
  error "floorplan.tcl: the ipw_bank abstract is not loaded"
}
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Grids
# Sites (54 nm) and the vertical tracks of M3, M5 and M7 (36, 48 and 64 nm)
# all line up every 1.728 um, so the banks and the core edges stand on that x
# grid and the banks' pins keep the top's tracks. Rows are 0.27 um.
set x_grid 1.728
set row_height 0.27
proc up_to {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc down_to {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Spine height
# The spine carries every long horizontal wire, on M4 and M6. From the bank
# abstract at 832 pins:
#   bank inputs broadcast to all eight (wr_*, hw_*, rd_*, rel_*)      502
#   the response OR chain, passed column to column (rs_*)             266
#   offers and release status of every bank (fr_*, rel_*), 8 x 34     272
#   the top's own (schedule to the east end, egress reads, resets)   ~100
# which is 1,140 wires. One um of spine holds 20.8 M4 tracks (48 nm) and
# 15.6 M6 tracks (64 nm), or 21.9 wires at 60% use, so the wires need 52 um.
# The M6 straps, the via stacks under the M5 straps and the pin access of the
# spine's own cells take about 12% of those tracks, which makes 59.4 um
# (220 rows). The count is redone here from the abstract's pins.
set broadcast 0
set response 0
set per_bank 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set input [expr {[$mterm getIoType] eq "INPUT"}]
  if {$input && [regexp {^(wr|hw|rd|rel)_} $name]} {
    incr broadcast
  } elseif {[regexp {^rs_} $name]} {
    incr response
  } elseif {!$input && [regexp {^(fr|rel)_} $name]} {
    incr per_bank
  }
}
set wires [expr {$broadcast + $response + 8 * $per_bank + 100}]
set wires_per_um [expr {0.6 * (1.0 / 0.048 + 1.0 / 0.064)}]
set spine_height [up_to [expr {$wires / $wires_per_um / 0.88}] $row_height]

# Columns and channels
# The west column holds the ingress pipeline and the rewrite table, the east
# column the egress return. The channels between banks take no cells.
set column_width 25.0
set channel_width 12.0
set margin_x $x_grid
set margin_y [expr {4 * $row_height}]

# M7 supply straps
# VDD and VSS pairs every 10.8 um, the first strap centred 1 um from the core
# edge. The north and south pins, also on M7, keep clear of them.
set strap_width 0.544
set strap_gap 0.096
set mesh_pitch 10.8
set mesh_offset 1.0

# Bumps
# Each rail has a bump every 40 um in both directions. The M8 and M9 pairs
# repeat at a sixth of that, so a bump lands on every sixth M9 strap of its
# net. With the banks at 33 mW each, PDNSim gives a worst static drop of
# 1.8% against the 2% budget, and 2.3% for 50 um bumps on a grid half as
# dense.
set bump_pitch 40.0

# Bank sites, die coordinates
# North row u_bank_0 to u_bank_3 west to east, R0. South row u_bank_4 to
# u_bank_7 east to west, MX, so both rows have their pins on the spine.
set bank_pitch [down_to [expr {$bank_width + $channel_width}] $x_grid]
set bank_rows [up_to $bank_height $row_height]
set west_edge [up_to [expr {$margin_x + $column_width}] $x_grid]
set south_y $margin_y
set spine_y [expr {$south_y + $bank_rows}]
set north_y [expr {$spine_y + $spine_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_edge + $column * $bank_pitch}]
  set site(u_bank_$column) [list $x $north_y R0]
  set site(u_bank_[expr {7 - $column}]) [list $x $south_y MX]
}
set east_edge [expr {$west_edge + 3 * $bank_pitch + $bank_width}]

# Core and die
set core_x1 [up_to [expr {$east_edge + $column_width}] $x_grid]
set core_y1 [expr {$north_y + $bank_rows}]
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x1 $core_y1]

puts [format "Top outline: %.2f x %.2f um die, banks %.2f x %.2f um, channels %.2f um" \
  $die_width $die_height $bank_width $bank_height [expr {$bank_pitch - $bank_width}]]
puts [format "Spine: %d wires (%d broadcast, %d response, 8 x %d per bank, 100 own), %.2f um from y %.2f" \
  $wires $broadcast $response $per_bank $spine_height $spine_y]
