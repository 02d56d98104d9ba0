# ------------------------------------------------------------------
# route.tcl   Detailed route, antenna repair and fill
# ------------------------------------------------------------------

source flow/open.tcl
source flow/route_steps.tcl

set out $::env(OUT)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
read_guides $out/groute.guide

route_and_fill route

write_db $out/routed.odb
