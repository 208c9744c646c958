# ======================================================================
#  eco_report.tcl            rev B parasitics and decide cycle timing
# ======================================================================

set build $::env(BUILD)
set eco   $build/eco
set input $eco/final.odb
set corners {slow fast}
source flow/setup.tcl

set reports $eco/reports

# ----------------------------------------------------------------------
#  Extraction
# ----------------------------------------------------------------------

# As in final.tcl: the platform's rules, one SPEF for both corners, in
# a session that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco/final.spef
foreach corner $corners {
    read_spef -corner $corner $eco/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
#  Timing
# ----------------------------------------------------------------------

source flow/eco_timing.tcl

set file [open $reports/eco_cells.rpt]
regexp {rev A decide cycle \(slow setup\): ([^\n]*)} [read $file] -> before
close $file

set lines [list \
    "decide cycle, slow setup, rev A: $before" \
    "decide cycle, slow setup, rev B: [decide_slack]"]
foreach corner $corners {
    foreach {check side} {setup -max hold -min} {
        lappend lines [format "rev B %-5s %-5s WNS %7.1f ps, TNS %9.1f ps" $corner $check \
            [sta::worst_slack -corner $corner $side] [sta::total_negative_slack -corner $corner $side]]
    }
}

set file [open $reports/eco_timing.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

report_checks -path_delay max -corner slow -digits 1 \
    -to [get_cells u_decide.*] > $reports/eco_decide_path.rpt
