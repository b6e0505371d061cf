# Supply straps over the banks, added before global routing
#
# The floorplan's grid crosses each bank with the core's M7 pairs every
# 10.8 um, and each pair reaches the bank's M6 supply pins through one V6
# array a pin. Sign-off's drop at the top was 2.01% on VDD (14.1 mV) and
# 1.97% on VSS at top-route-13, against 2.0%, and all of it at the banks'
# pins: cells beside u_bank_3, in the east column, dropped under 1 mV. The
# banks draw 41.4 mW each (their own sign-off's figure), and the current
# ran along the M6 pins for up to 5.4 um to the nearest M7 pair. With M7
# pairs every 5.4 um over the banks, sign-off's drop check on that layout
# with its grid rebuilt read 1.43% on VDD and 1.54% on VSS (run irexp; its
# pairs stood in line with the core's, one more midway, where these start
# a quarter of the core pitch into each bank's grid).
#
# Nothing before routing sees M7 over a bank: placement and the clock tree
# keep to the rows, and the banks' abstract blocks M1 to M6. So the straps
# join the grid here, ahead of global routing, which then counts them. The
# grid is built again from the floorplan's definitions (flow/ipw_top/pdn.tcl)
# with the bank grid's M7 pairs at half the core pitch, connected down to the
# bank pins and up to M8, and the cells' supply pins are connected again.
# M7 carried 2.7% of global routing's demand at top-route-13.

# The flow clears MACRO_ROWS_HALO_Y, which pdn.tcl reads, before global
# routing, so it is read again from the design's configuration
# (ipw_config_value, flow/ipw_top/global_route.tcl).
set ::env(MACRO_ROWS_HALO_Y) [ipw_config_value MACRO_ROWS_HALO_Y]
source [file join [file dirname [info script]] pdn.tcl]
add_pdn_stripe -grid banks -layer M7 -width $strap_width -spacing $strap_gap \
  -pitch [expr {$mesh_pitch / 2}] -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch {0.078 0.078}
pdngen -ripup
pdngen
global_connect
