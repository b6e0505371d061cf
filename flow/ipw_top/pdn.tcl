# Top power grid, from the rails to the M9 bumps and down to the banks' M6 pins

source [file join [file dirname [info script]] floorplan.tcl]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 and M6 keep a 10.8 um pitch, twice the bank's, because every M6 strap in
# the spine takes tracks from the buses. M7 is 0.544 um wide at 10.8 um, over
# the banks too. M8 and M9 carry no signals. They are 2 um wide, the deck's
# widest (M8.W.5, M9.W.5), at a sixth of the bump pitch, which leaves
# 1.33 um between the rails against the 1 um that wide straps need (M8.S.8,
# M9.S.8). At a quarter of the bump pitch the top dropped 2.30% at
# closing-01, at the west banks' pins, against 2.0%. The cut pitches keep the
# V6, V7 and V8 arrays at the deck's spacing, which pdngen's default breaks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_gap \
  -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {$bump_pitch / 12 - 2.0}] \
  -pitch [expr {$bump_pitch / 6}] -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$bump_pitch / 12 - 2.0}] \
  -pitch [expr {$bump_pitch / 6}] -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks
# Their supply pins are the M6 straps, reached from the M7 straps above. The
# abstract obstructs M1 to M6 over the whole bank, so the core grid's M5 and
# M6 straps stop at its edge and never cross its pins. The grid halo is half
# the row halo. With the full one the M5 straps ended short of the last rail
# beside a bank, and PDNSim saw 4% of drop on that row.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells ipw_bank \
  -halo [lrepeat 4 [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
