# ======================================================================
#  route.tcl                 repair on global-route parasitics
# ======================================================================

set build $::env(BUILD)
set input $build/balance.odb
set corners {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]
set reports $build/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------
#  Constraints after the tree
# ----------------------------------------------------------------------

# The port delays refer to the register nearest the mean clock arrival,
# which is picked when the SDC is read, so the router's parasitics are
# loaded first.
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
tighten_decide_cycle 150
set_propagated_clock [all_clocks]

proc timing_line {label} {
    set line [format "%-14s setup SS %7.1f ps (TNS %9.1f), hold FF %7.1f ps (TNS %9.1f)" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
    puts "route: $line"
    lappend ::summary $line
}
set summary {}
timing_line "global route"

# ----------------------------------------------------------------------
#  Repair on global-route parasitics
# ----------------------------------------------------------------------

# The scan enable stays free, so that repair sees the shift paths, and
# each repair is followed by legalization and an incremental route.
release_scan_enable

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/route_congestion_design.rpt
estimate_parasitics -global_routing
timing_line "repair design"

# Detailed routing took about 17 ps of setup and 5 ps of hold from the
# global-route figures (closure-1), so both repairs aim above that.
repair_timing -setup -setup_margin 25 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/route_congestion_setup.rpt
estimate_parasitics -global_routing
timing_line "repair setup"

repair_timing -hold -hold_margin 12 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/route_congestion_hold.rpt
estimate_parasitics -global_routing
timing_line "repair hold"

check_placement -verbose
write_guides $build/route.guide
write_db $build/route.odb

# ----------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
timing_line "functional"

# Tree figures on the router's parasitics, which are loaded already
source flow/clock_balance.tcl
proc refresh_parasitics {} {}
lappend summary {*}[clock_tree_figures groute]

set file [open $reports/route_summary.rpt w]
puts $file [join $summary \n]
close $file

report_clock_skew -digits 1 > $reports/route_skew.rpt
report_checks -path_delay max -group_path_count 1 -digits 1 -corner slow > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 -corner fast > $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/route_electrical.rpt
