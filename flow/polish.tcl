# ======================================================================
#  polish.tcl                last hold repair on the closure database
# ======================================================================

# BUILD is the polish folder of the flow, in which droute.odb links to the
# closure database and droute.spef is its extraction, so that extract.tcl
# and the closure route script serve this stage unchanged.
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
release_scan_enable

proc timing_line {label} {
    set line [format "%-14s setup SS %7.1f ps (TNS %9.1f), hold FF %7.1f ps (TNS %9.1f)" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
    puts "polish: $line"
    lappend ::summary $line
}
set summary {}
timing_line "closure"

# ----------------------------------------------------------------------
#  Hold repair
# ----------------------------------------------------------------------

# The closure reroute moves clock wires near its changes, and signoff-3
# lost 20 ps of hold on one scan path that way. Only hold is repaired
# here, with few buffers, so that the second reroute stays local.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set_dont_use {SDFH*}
repair_timing -hold -hold_margin 8 -max_buffer_percent 1
timing_line "repaired"

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}

# ----------------------------------------------------------------------
#  Legalization and nets to route
# ----------------------------------------------------------------------

# As in closure.tcl, only the new buffers move, with one free site on
# each side, while every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $added {
    $inst setPlacementStatus PLACED
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "polish: [llength $added] buffers added, [dict size $touched] nets rerouted"
lappend summary "[llength $added] buffers added, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion

write_db $build/closure_pre.odb

set file [open $reports/closure_summary.rpt w]
puts $file [join $summary \n]
close $file
