# ======================================================================
#  place.tcl                 scan, placement and pre-CTS repair
# ======================================================================

set build $::env(BUILD)
set input $build/pdn.odb
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set reports $build/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------
#  Scan flops
# ----------------------------------------------------------------------

# Swapped ahead of placement so that the placer sees the scan flop size
swap_scan_flops
global_connect
tighten_decide_cycle 150

# ----------------------------------------------------------------------
#  Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

stitch_scan_chains
estimate_parasitics -placement

# ----------------------------------------------------------------------
#  Port buffers and electrical repair
# ----------------------------------------------------------------------

# Scan enable stays free while buffering and repairing: buffer_ports
# passes over an input under case analysis, and repair_design leaves a
# constant net unbuffered. Functional mode is restored for the reports.
release_scan_enable
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
build_scan_enable_tree
repair_design
global_connect

# ----------------------------------------------------------------------
#  Legalization
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def

# ----------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set macros [get_cells -filter "ref_name =~ fake*"]
group_path -name inputs  -from [all_inputs]
group_path -name outputs -to   [all_outputs]
group_path -name macro_read  -from $macros
group_path -name macro_write -to   $macros

check_setup -verbose -unconstrained_endpoints > $reports/place_check_setup.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_endpoints.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/place_hold_paths.rpt

set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set summary [open $reports/place_summary.rpt w]
foreach channel [list stdout $summary] {
    puts $channel [format "cells:          %d (no taps or macros)" $cells]
    puts $channel [format "utilization:    %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core_area}]]
    puts $channel [format "SLVT share:     %.1f%%" [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $channel [format "setup WNS:      %s ps" [sta::format_time [sta::worst_slack_cmd max] 1]]
    puts $channel [format "setup TNS:      %s ps" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
    puts $channel [format "hold WNS ideal: %s ps" [sta::format_time [sta::worst_slack_cmd min] 1]]
}
close $summary
report_timing_histogram -num_bins 20
