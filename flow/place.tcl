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
#  Decide registers
# ----------------------------------------------------------------------

# The decide cycle's registers are held in the center column while the
# rest is placed, because a free placement spread them over 200 um of
# the die. Their arrangement comes from a quadratic placement.
global_placement -skip_nesterov_place -density 0.55

set halo 2.0
set cache_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend cache_boxes [$inst getBBox]
    }
}
set cache_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $cache_boxes]
set dbu [$block getDbUnitsPerMicron]
set column_x0 [expr {[[lindex $cache_boxes 3] xMax] + $halo * $dbu}]
set column_x1 [expr {[[lindex $cache_boxes 4] xMin] - $halo * $dbu}]
set column_y0 [expr {[[lindex $cache_boxes 0] yMin] - $halo * $dbu}]
set column_y1 [[$block getCoreArea] yMax]

set decide_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_decide|u_cache\.u_result|u_cache\.u_insert)\.} $name]
        && ![string match u_decide.u_table.* $name]
        && [string match SDF* [[$inst getMaster] getName]]} {
        lappend decide_registers $inst
    }
}

# The middle 90% of their spread in each axis is scaled onto the column,
# 2 um inside its edges so that legalization keeps them in it.
set count [llength $decide_registers]
set margin [expr {2 * $dbu}]
set xs [lsort -integer [lmap inst $decide_registers {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $decide_registers {lindex [$inst getLocation] 1}]]
set low  [expr {int(0.05 * $count)}]
set high [expr {int(0.95 * $count)}]
set spread_x0 [lindex $xs $low]
set spread_x1 [lindex $xs $high]
set spread_y0 [lindex $ys $low]
set spread_y1 [lindex $ys $high]
set reach_x [expr {$column_x1 - $column_x0 - 2 * $margin}]
set reach_y [expr {$column_y1 - $column_y0 - 2 * $margin}]
foreach inst $decide_registers {
    lassign [$inst getLocation] x y
    set x [expr {($x - $spread_x0) / double($spread_x1 - $spread_x0)}]
    set y [expr {($y - $spread_y0) / double($spread_y1 - $spread_y0)}]
    set x [expr {$column_x0 + $margin + min(max($x, 0.0), 1.0) * $reach_x}]
    set y [expr {$column_y0 + $margin + min(max($y, 0.0), 1.0) * $reach_y}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
}
puts [format "decide registers: %d in x %.2f to %.2f um, y %.2f to %.2f um" $count \
    [expr {$column_x0 / double($dbu)}] [expr {$column_x1 / double($dbu)}] \
    [expr {$column_y0 / double($dbu)}] [expr {$column_y1 / double($dbu)}]]

# ----------------------------------------------------------------------
#  Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

foreach inst $decide_registers {
    $inst setPlacementStatus PLACED
}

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
