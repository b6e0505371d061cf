# Ports on the edge of their interface

source [file join [file dirname [info script]] floorplan.tcl]

# Bits of each port, lowest first
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> port bit
  lappend bits($port) [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
}
proc pins_of {ports} {
  upvar bits bits
  set pins {}
  foreach port $ports {
    if {![info exists bits($port)]} {
      error "pins.tcl: port $port is not in the netlist"
    }
    foreach entry [lsort -integer -index 0 $bits($port)] {
      lappend pins [lindex $entry 1]
    }
    unset bits($port)
  }
  return $pins
}

# Edges
# West and east pins are on M4 and face the spine, spread over the middle of
# the edge. North and south pins are on M7, which crosses the bank rows.
set west_pins [pins_of {in_valid in_sop in_eop in_bytes in_dest in_data in_ready}]
set east_pins [pins_of {eg_req_valid eg_req_ready eg_req_ptr eg_rsp_valid eg_rsp_last eg_rsp_next eg_rsp_data}]
set north_pins [pins_of {
  qm_desc_valid qm_desc_ready qm_desc_dest qm_desc_head qm_desc_chain qm_desc_nobody qm_desc_bytes
  qm_rel_valid qm_rel_ready qm_rel_head qm_rel_chain qm_rel_nobody
}]

# South edge, west to east: scan inputs, the AXI4-Lite write channels, clk,
# rst_n and the forwarded clock at the middle, the read channels, and the
# scan outputs. The AXI4-Lite port straddles the middle so that its logic and
# the divider stand at the south side of the spine's centre, where the plan
# puts them. With the whole port west of clk (top-route-03), its pins ran
# from x 105 to 272 um, and global placement put the AXI4-Lite logic, its
# port buffers, the divider and the reset logic in the die's south-west
# corner, 170 um from the clk entry: clk_axi then reached its registers
# 600 ps after clk.
set south_pins [pins_of {
  scan_in scan_en
  s_axi_aresetn s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp
  clk rst_n s_axi_aclk
  s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
  scan_out
}]
if {[array size bits]} {
  error "pins.tcl: ports without an edge: [array names bits]"
}

# A pin on M7 under a supply strap could only leave sideways, and there is no
# horizontal layer over the banks. Such pins move past the strap pair.
proc place_row {pins layer edge from to} {
  upvar die_width die_width die_height die_height margin_x margin_x
  upvar mesh_pitch mesh_pitch mesh_offset mesh_offset
  upvar strap_width strap_width strap_gap strap_gap
  set tech [[ord::get_db] getTech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer_width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  set size [expr {$edge in {west east} ? [list 0.3 $layer_width] : [list $layer_width 0.3]}]
  set band_start [expr {$margin_x + $mesh_offset - $strap_width / 2 - 0.2}]
  set band_width [expr {2 * $strap_width + $strap_gap + 0.4}]
  set pitch [expr {($to - $from) / [llength $pins]}]
  set along [expr {$from + $pitch / 2}]
  foreach pin $pins {
    set into [expr {fmod($along - $band_start, $mesh_pitch)}]
    if {$layer eq "M7" && $into >= 0 && $into < $band_width} {
      set along [expr {$along - $into + $band_width}]
    }
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
  puts [format "%-5s %3d pins on %s at a %.3f um pitch" $edge [llength $pins] $layer $pitch]
}

set spine_middle [expr {$spine_y + $spine_height / 2}]
place_row $west_pins M4 west [expr {$spine_middle - 90}] [expr {$spine_middle + 90}]
place_row $east_pins M4 east [expr {$spine_middle - 90}] [expr {$spine_middle + 90}]
set middle [expr {$die_width / 2}]
place_row $north_pins M7 north [expr {$middle - 80}] [expr {$middle + 80}]

# clk and rst_n must land at the middle, so the south row is centred on them.
set clock_index [lsearch -exact $south_pins clk]
set south_pitch 1.5
set south_from [expr {$middle - ($clock_index + 0.5) * $south_pitch}]
place_row $south_pins M7 south $south_from [expr {$south_from + [llength $south_pins] * $south_pitch}]
