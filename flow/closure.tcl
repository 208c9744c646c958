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
tighten_decide_cycle 150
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

proc changed_cells {before} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        lappend changed $inst
    }
    return $changed
}
set before [cell_state]

# ----------------------------------------------------------------------
#  Repair on extracted parasitics
# ----------------------------------------------------------------------

# Repaired nets fall back to the placement estimate, every other net
# keeps its extracted parasitics.
set_routing_layers -signal M2-M7 -clock M4-M7
release_scan_enable
global_route -start_incremental

# A resized register moves its clock pin, so its whole leaf net would be
# routed again and the clock arrivals shift. In closure-4 that cost 23 ps
# of setup and 17 ps of hold after the reroute. Registers therefore keep
# their size here, and the margins cover what the reroute still takes.
# The scan flops are barred as masters rather than set dont_touch, which
# stops repair_design from buffering their nets (RSZ-3006).
set_dont_use {SDFH*}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 25 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
timing_line "repaired"

# ----------------------------------------------------------------------
#  Legalization of the changed cells
# ----------------------------------------------------------------------

# A new or resized cell that abuts an unchanged one can leave that cell's
# pin without an access point, and the incremental router then stops
# (DRT-1231). The changed cells are legalized with one free site on each
# side, and every other cell is locked meanwhile so that none moves.
set changed [changed_cells $before]
set padded {}
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
    dict set padded [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $padded [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
puts "closure: [llength $changed] cells new, resized or moved"

# ----------------------------------------------------------------------
#  Rerouting
# ----------------------------------------------------------------------

proc signal_nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Every net on a changed cell loses its wires, and the router connects
# them again around the fixed rest. Nets that the router left with a
# violation are routed again too.
set touched [signal_nets_of [changed_cells $before]]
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
destroy_wires $touched
puts "closure: [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion

# A route that stops (DRT-1231, a pin without an access point) leaves the
# router's state unusable in this session: in signoff-2 a second route
# from the guides kept 2,780 violations through 64 iterations. The stage
# then keeps the detail-routed database unchanged, says so in its summary
# and ends, so that the flow goes on from a clean route.
if {[catch {
    detailed_route \
        -droute_end_iter 64 \
        -or_seed 42 \
        -output_drc $reports/closure_drc.rpt \
        -verbose 1
} message]} {
    lappend summary "reroute stopped ($message): the detail-routed database is kept without this repair"
    set file [open $reports/closure_summary.rpt w]
    puts $file [join $summary \n]
    close $file
    puts "closure: reroute stopped ($message), $input is kept as closure.odb"
    file copy -force $input $build/closure.odb
    exit 0
}

# The reroute must leave no more markers than the full route did.
proc marker_count {file} {
    set stream [open $file]
    set count [regexp -all {violation type:} [read $stream]]
    close $stream
    return $count
}
set markers [marker_count $reports/closure_drc.rpt]
if {$markers > [marker_count $reports/droute_drc.rpt]} {
    error "closure: $markers router markers after the reroute"
}

check_antennas -report_file $reports/closure_antennas.rpt
if {![design_is_routed]} {
    error "closure: the design has unrouted nets"
}

write_db $build/closure.odb

set file [open $reports/closure_summary.rpt w]
puts $file [join $summary \n]
close $file
