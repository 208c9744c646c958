# ======================================================================
#  route.tcl                 global routing and its timing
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
    -congestion_report_file $reports/route_congestion.rpt
write_guides $build/route.guide

# ----------------------------------------------------------------------
#  Timing on global-route parasitics
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

write_db $build/route.odb

# ----------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------

set summary [open $reports/route_summary.rpt w]
foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
        set line [format "%-5s %-5s WNS %7.1f ps, TNS %9.1f ps" $corner $check \
            [sta::worst_slack -corner $corner $side] [sta::total_negative_slack -corner $corner $side]]
        puts $line
        puts $summary $line
    }
}

# Shift paths with the scan enable free, for hold at FF
unset_case_analysis [get_ports scan_en]
set line [format "fast  hold  WNS %7.1f ps, TNS %9.1f ps (scan enable free)" \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
puts $line
puts $summary $line
close $summary
set_case_analysis 0 [get_ports scan_en]

report_clock_skew -digits 1 > $reports/route_skew.rpt
report_checks -path_delay max -group_path_count 1 -digits 1 -corner slow > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 -corner fast > $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/route_electrical.rpt
