# ------------------------------------------------------------------
# dtp_quad_pdn.tcl   Partition power grid
# ------------------------------------------------------------------

source flow/open.tcl

# Supply nets
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Metal1 rails and TopMetal1 stripes, which are also the partition's supply
# pins. Metal5 runs parallel to the rails and joins them only through
# TopMetal1, so its straps are drawn over the SRAMs alone.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps every 20 um cross both supply bands of each SRAM: the
# Metal4 VDD! stripes of the pin band (47 um) and VDDARRAY! of the array band.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains Core -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply check
check_supplies pdn -floorplanning

write_db $::env(OUT)/pdn.odb
