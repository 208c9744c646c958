# ======================================================================
#  closure_route.tcl         detailed reroute of the repaired database
# ======================================================================
#
# Reads the repaired database that closure.tcl wrote, removes the wires of
# the nets on every instance listed in reports/closure_stuck.txt (pins on
# which an earlier attempt stopped with DRT-1231), routes, and writes
# closure.odb. A stopped route leaves the router unusable in its session,
# so this script ends with status 3 and flow/closure_route.sh starts it
# again in a new session.

set build $::env(BUILD)
set input $build/closure_pre.odb
source flow/setup.tcl

set block [ord::get_db_block]
set reports $build/reports

set summary {}
set stuck_file $reports/closure_stuck.txt
set stuck {}
if {[file exists $stuck_file]} {
    set stream [open $stuck_file]
    set stuck [split [string trim [read $stream]] \n]
    close $stream
}

# The stuck pin's own nets and every signal net of its instance are routed
# again, as are the nets of the instances that abut it, whose wires may
# hold the pin's only access.
set nets {}
foreach name $stuck {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error "closure_route: stuck instance $name is not in the database"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 1000}]
    set y0 [expr {[$box yMin] - 300}]
    set x1 [expr {[$box xMax] + 1000}]
    set y1 [expr {[$box yMax] + 300}]
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
}
# The last attempt routes every signal net again from its guides.
if {[info exists ::env(CLOSURE_FULL)]} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
    lappend summary "full reroute of the signal nets from their guides"
}

dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "closure_route: [llength $stuck] stuck instances, wires of [dict size $nets] nets removed"
if {[llength $stuck] > 0} {
    lappend summary "reroute attempt [expr {[llength $stuck] + 1}]: wires of [dict size $nets] nets at [llength $stuck] stuck pins removed"
}

set_routing_layers -signal M2-M7 -clock M4-M7

if {[catch {
    detailed_route \
        -droute_end_iter 64 \
        -or_seed 42 \
        -output_drc $reports/closure_drc.rpt \
        -verbose 1
} message]} {
    puts "closure_route: route stopped ($message)"
    exit 3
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
    error "closure_route: $markers router markers after the reroute"
}

check_antennas -report_file $reports/closure_antennas.rpt
if {![design_is_routed]} {
    error "closure_route: the design has unrouted nets"
}

write_db $build/closure.odb

set file [open $reports/closure_summary.rpt a]
puts $file [join [concat $summary [list "rerouted: $markers router markers"]] \n]
close $file
