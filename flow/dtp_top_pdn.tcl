# ------------------------------------------------------------------
# dtp_top_pdn.tcl   Top power grid and joins to the partitions
# ------------------------------------------------------------------

source flow/open.tcl

# Supply nets
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Metal1 rails and TopMetal1 stripes in the spine, and horizontal TopMetal2
# chip power across the whole die, which also carries the supply pins.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -spacing 24.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their own TopMetal1 pins meet the chip power, so their grid needs only the
# vias.
define_pdn_grid -name quad -macro -cells dtp_quad -voltage_domains Core -grid_over_boundary
add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}

# FIFO SRAMs
# Turned upright, their Metal4 supply pins run across, so TopMetal1 stripes
# every 20 um cross the pin band and the array band of each.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains Core -halo 2.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -pitch 20.0 -spacing 6.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# Supply check
check_supplies pdn -floorplanning

write_db $::env(OUT)/pdn.odb
