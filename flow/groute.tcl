# ======================================================================
#  groute.tcl                global routing
# ======================================================================

set build $::env(BUILD)
set input $build/cts.odb
set corners {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]
set reports $build/reports

# ----------------------------------------------------------------------
#  Global routing
# ----------------------------------------------------------------------

# M8 and M9 belong to the SoC.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The router drops a non-default rule where it is congested and then
# starts its overflow iterations again, once for each net. Taking the
# rules off the tree's root nets up front keeps it to one pass.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

global_route -congestion_iterations 20 -allow_congestion -verbose \
    -congestion_report_file $reports/groute_congestion.rpt

write_db $build/groute.odb

