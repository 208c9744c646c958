# ======================================================================
#  final.tcl                 fill, final database and routed timing
# ======================================================================

set build $::env(BUILD)
set input $build/swap.odb
set corners {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]
set reports $build/reports

# ----------------------------------------------------------------------
#  Fill
# ----------------------------------------------------------------------

# Decaps first, from the largest, then plain fillers close the gaps.
set fill_cells {}
foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {R L SL} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
#  Final views
# ----------------------------------------------------------------------

write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# ----------------------------------------------------------------------
#  Routed timing
# ----------------------------------------------------------------------

# The platform's extraction rules, one SPEF for both corners. Sign-off
# extracts again on its own, so these figures are the flow's view.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set summary {}
foreach corner $corners {
    foreach {check side} {setup -max hold -min} {
        lappend summary [format "%-5s %-5s WNS %7.1f ps, TNS %9.1f ps" $corner $check \
            [sta::worst_slack -corner $corner $side] [sta::total_negative_slack -corner $corner $side]]
    }
}
# Macro inputs at FF, where the macro clock lead must cover the hold
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"]
set macro_paths [find_timing_paths -path_delay min -corner fast -to $macro_inputs]
lappend summary [format "fast  hold  WNS %7.1f ps at the macro inputs" \
    [get_property [lindex $macro_paths 0] slack]]
report_checks -path_delay min -corner fast -to $macro_inputs -digits 1 > $reports/final_macro_hold.rpt

# Tree figures on the extracted parasitics
source flow/clock_balance.tcl
proc refresh_parasitics {} {}
lappend summary {*}[clock_tree_figures droute]

set file [open $reports/final_summary.rpt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

report_clock_skew -digits 1 > $reports/final_skew.rpt
report_checks -path_delay max -group_path_count 1 -digits 1 -corner slow > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 -corner fast > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/final_electrical.rpt
