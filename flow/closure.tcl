# ======================================================================
#  closure.tcl               last repair on the routed database
# ======================================================================

set build $::env(BUILD)
set input $build/droute.odb
set corners {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]
set reports $build/reports

foreach corner $corners {
    read_spef -corner $corner $build/droute.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc timing_line {label} {
    set line [format "%-14s setup SS %7.1f ps (TNS %9.1f), hold FF %7.1f ps (TNS %9.1f)" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
    puts "closure: $line"
    lappend ::summary $line
}
set summary {}
timing_line "routed"

# ----------------------------------------------------------------------
#  Cell state before repair
# ----------------------------------------------------------------------

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
set before [cell_state]

# ----------------------------------------------------------------------
#  Repair on extracted parasitics
# ----------------------------------------------------------------------

# Repaired nets fall back to the placement estimate, every other net
# keeps its extracted parasitics.
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
detailed_placement
global_connect
check_placement -verbose
timing_line "repaired"

# ----------------------------------------------------------------------
#  Rerouting
# ----------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wires, and the
# router connects them again around the fixed rest.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
# Nets that the router left with a violation are routed again too.
set violations [open $reports/droute_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $violations]] {
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
            break
        }
    }
}
close $violations

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "closure: [dict size $touched] nets rerouted"

global_route -end_incremental -allow_congestion
detailed_route \
    -droute_end_iter 64 \
    -or_seed 42 \
    -output_drc $reports/closure_drc.rpt \
    -verbose 1
check_antennas -report_file $reports/closure_antennas.rpt
if {![design_is_routed]} {
    error "closure: the design has unrouted nets"
}

write_db $build/closure.odb

set file [open $reports/closure_summary.rpt w]
puts $file [join $summary \n]
close $file
