# ======================================================================
#  eco_route.tcl             detailed route and fill of the ECO
# ======================================================================

set build $::env(BUILD)
set eco   $build/eco
set input $eco/placed.odb
source flow/setup.tcl

set block   [ord::get_db_block]
set reports $eco/reports

# ----------------------------------------------------------------------
#  Memory
# ----------------------------------------------------------------------

# The route of the whole block takes about 28 GB, and another one of the
# same size may be running. Without 32 GB available the stage stops
# with status 4 and leaves placed.odb for a later attempt.
regexp {Mem:\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+\s+(\d+)} [exec free -g] -> available
if {$available < 32} {
    puts "eco_route: $available GB available, 32 GB needed; placed.odb is ready for the route"
    exit 4
}

# ----------------------------------------------------------------------
#  Pins without access
# ----------------------------------------------------------------------

# An earlier attempt that stopped with DRT-1231 listed its pin's
# instance in eco_stuck.txt. The signal nets of that instance and of the
# cells around it lose their wires, since those may hold the pin's only
# access.
set stuck {}
if {[file exists $reports/eco_stuck.txt]} {
    set file [open $reports/eco_stuck.txt]
    set stuck [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
}
set nets {}
foreach name $stuck {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco_route: stuck instance $name is not in the database"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 1000}]
    set y0 [expr {[$box yMin] - 300}]
    set x1 [expr {[$box xMax] + 1000}]
    set y1 [expr {[$box yMax] + 300}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
            [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_route: [llength $stuck] stuck instances, wires of [dict size $nets] more nets removed"

# ----------------------------------------------------------------------
#  Detailed route
# ----------------------------------------------------------------------

# A stopped route leaves the router unusable in its session, so the
# session ends with status 3 and make starts the next attempt.
set_routing_layers -signal M2-M7 -clock M4-M7
if {[catch {
    detailed_route \
        -droute_end_iter 64 \
        -or_seed 42 \
        -output_drc $reports/eco_drc.rpt \
        -verbose 1
} message]} {
    puts "eco_route: route stopped ($message)"
    exit 3
}

set file [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type:} [read $file]]
close $file

check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets"
}

# ----------------------------------------------------------------------
#  Fill and views
# ----------------------------------------------------------------------

set fill_cells {}
foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {R L SL} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# eco_vt.tcl reads this database, swaps thresholds and writes final.odb.
write_db $eco/routed.odb

set file [open $reports/eco_route.rpt w]
puts $file "attempts after a stop: [llength $stuck]"
puts $file "router markers: $markers"
close $file
puts "eco_route: routed with $markers router markers"
