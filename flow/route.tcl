# ------------------------------------------------------------------
# route.tcl   Fill and detailed route
# ------------------------------------------------------------------

source flow/open.tcl

set out $::env(OUT)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
read_guides $out/groute.guide

# Fill
# Plain fill only, since the kit's decap cells break M1.b. Placed before
# routing, the router sees them and leaves them clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1

check_antennas -report_file $out/route_antenna.rpt
check_supplies route

write_db $out/routed.odb
