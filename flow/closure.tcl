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

# repair_design left a BUFx3 driving eight loads over 50 um at 342 ps
# (closure-5), so a buffer that still misses the slew limit is upsized.
report_check_types -max_slew -violators > $reports/closure_slew.rpt
set stream [open $reports/closure_slew.rpt]
set upsized {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} [read $stream]] {
    if {[catch {sta::sta_to_db_pin [get_pins $pin]} iterm] || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        error "closure: slew violator $pin not found"
    }
    foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} continue
        set driver [$load getInst]
        if {[dict exists $upsized [$driver getName]]} continue
        if {[regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] match vt]} {
            $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
            dict set upsized [$driver getName] 1
        }
    }
}
close $stream
puts "closure: [dict size $upsized] buffers upsized for slew"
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

# The detailed route runs in a session of its own (closure_route.tcl),
# which reads this database. A route that stops there (DRT-1231) is
# started again in a new session with the stuck pin's nets unrouted too.
write_db $build/closure_pre.odb

set file [open $reports/closure_summary.rpt w]
puts $file [join $summary \n]
close $file
