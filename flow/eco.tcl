# ======================================================================
#  eco.tcl                   rev B patch of the routed rev A database
# ======================================================================

set build $::env(BUILD)
set eco   $build/eco
set input [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build/final.odb"}]
set spef  [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/final.spef"}]
set corners {slow fast}
source flow/setup.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $eco/reports
file mkdir $reports

# ----------------------------------------------------------------------
#  Rev A timing
# ----------------------------------------------------------------------

foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source flow/eco_timing.tcl
set timing_before [decide_slack]
puts "eco: rev A decide cycle: $timing_before"

# ----------------------------------------------------------------------
#  Cell state before the patch
# ----------------------------------------------------------------------

# Fill goes first and is placed again at the end, as final.tcl does.
remove_fillers

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
set before [cell_state]

# ----------------------------------------------------------------------
#  Netlist compare and patch
# ----------------------------------------------------------------------

source flow/eco_patch.tcl

eco_read_database
eco_read_netlist $eco/synth.v
eco_simulate B
eco_simulate D

lassign [eco_compare] changed added gone
set pairs [eco_pair_unnamed $added $gone]
foreach pair $pairs {
    puts "eco: unnamed register [lindex $pair 0] is [lindex $pair 1] of the database"
}
lassign [eco_compare] changed added gone
puts "eco: [llength $changed] endpoints changed, [llength $added] new, [llength $gone] gone"
if {[llength $gone]} {
    error "eco: registers missing from the netlist: $gone"
}

eco_index
set new_flops [eco_add_flops $added]
foreach flop $new_flops {
    set net [eco_build [set Bend($flop/D)]]
    dict set Dconn($flop) D $net
    lappend Dloads($net) [list $flop D]
    set Dend($flop/D) $net
}
# Sets of fresh patterns that must find no change before the patch
# stands
set seeds [expr {[info exists ::env(ECO_SEEDS)] ? $::env(ECO_SEEDS) : 4}]
set patched [eco_patch_endpoints $seeds]
set dead [eco_dead_cells]

# A copied cell that a later move left unread is dropped with the dead
set new_names [lmap cell $eco_new_cells {lindex $cell 0}]
set dead_new {}
foreach name $dead {
    if {[lsearch -exact $new_names $name] >= 0} {
        lappend dead_new $name
    }
}
set eco_new_cells [lmap cell $eco_new_cells {
    expr {[lsearch -exact $dead_new [lindex $cell 0]] >= 0 ? [continue] : $cell}
}]
set dead [lmap name $dead {
    expr {[lsearch -exact $dead_new $name] >= 0 ? [continue] : $name}
}]
puts "eco: [llength $patched] endpoints patched, [llength $eco_new_cells] cells new, [llength $dead] cells dead"

# ----------------------------------------------------------------------
#  Database edits
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc db_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}

set touched {}
foreach cell $eco_new_cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    set Dnames($name) $inst
    foreach pins [list $Dconn($name) $Dout($name)] {
        dict for {pin net} $pins {
            [$inst findITerm $pin] connect [db_net $net]
            dict set touched $net 1
        }
    }
}

foreach name $eco_new_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

foreach rewire $eco_rewires {
    lassign $rewire name pin net
    if {[lsearch -exact -index 0 $eco_new_cells $name] >= 0} continue
    set iterm [$Dnames($name) findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [db_net $net]
    dict set touched $net 1
}

set removed {}
foreach name $dead {
    set inst $Dnames($name)
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# ----------------------------------------------------------------------
#  New flops: clock leaf and scan chain
# ----------------------------------------------------------------------

proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Mean location of the placed cells on the nets of an instance
proc centroid {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [location_of $cell] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# A new flop takes the clock leaf of a database flop that the netlist
# clocks from the same net, the one with the longest common name (its
# sibling in the RTL), then the nearest, and enters the scan chain just
# ahead of it. Synchronizer stages are never the neighbour, so that no
# first stage feeds a new flop.
proc common_length {first second} {
    set length 0
    while {$length < [string length $first] &&
           [string index $first $length] eq [string index $second $length]} {
        incr length
    }
    return $length
}

proc scan_neighbour {flop} {
    set clock [dict get $::Bconn($flop) CLK]
    set target [centroid $::Dnames($flop)]
    set best ""
    set best_score {}
    foreach load $::Bloads($clock) {
        lassign $load name pin
        if {$pin ne "CLK" || ![info exists ::Dnames($name)] || $name eq $flop} continue
        if {[regexp {stage[12]_q|u_sync\.} $name]} continue
        set inst $::Dnames($name)
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [location_of $inst] x y
        set distance [expr {$target eq "" ? 0 : abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
        set score [list [expr {-[common_length $flop $name]}] $distance]
        if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && $distance < [lindex $best_score 1])} {
            set best $inst
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "eco: no scan flop on the clock of $flop"
    }
    return $best
}

set neighbours {}
foreach flop $new_flops {
    set inst $Dnames($flop)
    set neighbour [scan_neighbour $flop]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
    }
    set si [$neighbour findITerm SI]
    set previous [$si getNet]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $previous
    foreach pin {CLK SE SI QN} {
        dict set touched [[[$inst findITerm $pin] getNet] getName] 1
    }
    dict set touched [$previous getName] 1
    lappend neighbours "$flop ahead of [$neighbour getName] on [[[$inst findITerm CLK] getNet] getName]"
    puts "eco: [lindex $neighbours end]"
}

# ----------------------------------------------------------------------
#  Placement of the new cells
# ----------------------------------------------------------------------

# Each new cell goes to the mean of its placed neighbours. A few passes
# let cells behind other new cells follow them.
set new_insts [lmap cell $eco_new_cells {set Dnames([lindex $cell 0])}]
for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $new_insts {
        set target [centroid $inst]
        if {$target ne ""} {
            $inst setLocation {*}$target
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# Legalization moves only the new cells, with one free site on each
# side, while every other cell is locked.
set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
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

set reroute [signal_nets_of $new_insts]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set reroute $name $net
    }
}
destroy_wires $reroute
puts "eco: [dict size $reroute] nets rerouted"
global_route -end_incremental -allow_congestion

# The patched and placed database is kept before the detailed route,
# which can then be tried again from it.
write_db $eco/placed.odb

# The detailed route shares the machine with whole flow runs, so it
# waits for 20 GB of free memory.
proc free_gb {} {
    regexp {Mem:\s+\d+\s+\d+\s+(\d+)\s+\d+\s+\d+\s+(\d+)} [exec free -g] -> free available
    return $available
}
for {set wait 0} {[free_gb] < 20} {incr wait} {
    if {$wait >= 60} {
        error "eco: less than 20 GB free for the detailed route"
    }
    puts "eco: [free_gb] GB free, waiting"
    after 30000
}

proc route_detail {} {
    detailed_route \
        -droute_end_iter 64 \
        -or_seed 42 \
        -output_drc $::reports/eco_drc.rpt \
        -verbose 1
}

# A pin left without an access point stops the router (DRT-1231). The
# nets of its cell lose their wires too and the route starts again, up
# to three times, before every signal wire is removed and routed from
# the guides.
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log route_detail} message]} {
        set routed 1
        break
    }
    set stuck {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
        set inst_name [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set inst [$block findInst [db_name $inst_name]]
        if {$inst ne "NULL"} {
            lappend stuck $inst
        }
    }
    puts "eco: route attempt $attempt stopped ($message), [llength $stuck] cells without pin access"
    if {![llength $stuck]} break
    destroy_wires [signal_nets_of $stuck]
}
if {!$routed} {
    puts "eco: every signal wire is removed and routed again from the guides"
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_detail
}

check_antennas -report_file $reports/eco_antennas.rpt
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# ----------------------------------------------------------------------
#  Fill and views
# ----------------------------------------------------------------------

set fill_cells {}
foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {R L} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db      $eco/final.odb
write_def     $eco/final.def
write_verilog $eco/final.v

# ----------------------------------------------------------------------
#  Cell report
# ----------------------------------------------------------------------

proc is_fill {master} {
    return [regexp {^(DECAP|FILLER)} $master]
}

set added_cells {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_fill $master]} continue
    if {![dict exists $before $name]} {
        lappend added_cells "$name $master"
        continue
    }
    lassign [dict get $before $name] old_master x y
    if {$old_master ne $master} {
        lappend resized "$name $old_master $master"
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved $name
    }
}

set file [open $reports/eco_cells.rpt w]
puts $file "rev A decide cycle (slow setup): $timing_before"
puts $file "endpoints patched: [llength $patched]"
foreach key $patched {
    puts $file "  $key"
}
puts $file "new flops:"
foreach line $neighbours {
    puts $file "  $line"
}
foreach {label items} [list added $added_cells moved $moved resized $resized removed $removed] {
    puts $file "$label: [llength $items]"
    foreach item $items {
        puts $file "  $item"
    }
}
close $file
puts "eco: [llength $added_cells] cells added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed"
