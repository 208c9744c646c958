# ======================================================================
#  congestion.tcl            global route of the placed design
# ======================================================================

set build $::env(BUILD)
set input $build/place.odb
source flow/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The routed guides are not kept: this only maps congestion ahead of CTS.
global_route -congestion_report_file $build/reports/place_congestion.rpt -allow_congestion -verbose
