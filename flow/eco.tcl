# ======================================================================
#  eco.tcl                   rev B patch of the routed rev A database
# ======================================================================

set build $::env(BUILD)
set eco   $build/eco
set input [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build/final.odb"}]
set spef  [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "[file rootname $input].spef"}]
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

# Fill goes first and is placed again after the detailed route.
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
#  Netlist compare
# ----------------------------------------------------------------------

source flow/eco_patch.tcl
source flow/eco_prove.tcl
source flow/eco_rule.tcl
source flow/eco_expand.tcl
source flow/eco_logic.tcl

eco_read_database
eco_read_netlist $eco/synth.v
eco_simulate B
eco_simulate D

lassign [eco_compare] changed added gone
foreach pair [eco_pair_unnamed $added $gone] {
    puts "eco: unnamed register [lindex $pair 0] is [lindex $pair 1] of the database"
}
lassign [eco_compare] changed added gone
puts "eco: [llength $changed] endpoints changed, [llength $added] new, [llength $gone] gone"
if {[llength $gone]} {
    error "eco: registers missing from the netlist: $gone"
}

set new_flops [lmap key $added {eco_add_flop $key}]

# ----------------------------------------------------------------------
#  Loads of the hit flags
# ----------------------------------------------------------------------

rule_setup
set moved [rule_choose $eco/prove_rule {11 12}]
set file [open $reports/eco_moved.txt w]
puts $file [join $moved \n]
close $file

# ----------------------------------------------------------------------
#  New logic
# ----------------------------------------------------------------------

proc new_flop {pattern} {
    set found [lsearch -inline -glob $::new_flops $pattern]
    if {$found eq ""} {
        error "eco: the netlist has no new register $pattern"
    }
    return $found
}

logic_reset
set flop_ports {}
foreach flop $new_flops {
    dict set flop_ports $flop [logic_mirror $flop]
}
set readback [logic_readback [new_flop {u_apb.ack_rule$*}]]
set rule_loads [logic_rule $moved [new_flop {u_cfg.ack_rule$*}]]

file mkdir $eco/logic
logic_write $eco/logic/eco_logic.v
logic_synthesize $eco/logic
set outputs [logic_insert $eco/logic/eco_logic_mapped.v]

dict for {flop port} $flop_ports {
    set net [dict get $outputs $port]
    dict set Dconn($flop) D $net
    lappend Dloads($net) [list $flop D]
    set Dend($flop/D) $net
}
foreach item $readback {
    lassign $item inst port
    eco_rewire $inst D [dict get $outputs $port]
}
foreach load $rule_loads {
    lassign $load inst pin port
    eco_rewire $inst $pin [dict get $outputs $port]
}
set dead [eco_dead_cells]
puts "eco: [llength $eco_new_cells] cells new, [llength $eco_rewires] pins rewired, [llength $dead] cells dead"

# ----------------------------------------------------------------------
#  Checks of the patched model
# ----------------------------------------------------------------------

# Fresh patterns over the whole design, then a proof of every endpoint
# that the patch can reach
foreach seed {21 22 23} {
    set ::eco_seed $seed
    array unset ::eco_leaves
    eco_simulate B
    eco_simulate D
    lassign [eco_compare] changed added gone
    if {[llength $changed] || [llength $added] || [llength $gone]} {
        error "eco: patterns of seed $seed differ at [concat $changed $added $gone]"
    }
}
puts "eco: three sets of fresh patterns find no difference"

set proved [concat $rule(endpoints) [lmap flop $new_flops {set flop $flop/D}] \
    [lmap item $readback {set item [lindex $item 0]/D}]]
prove_start $eco/prove_patch
set ::prove_wires [dict create]
set gold [prove_cones B [lmap key $proved {set Bend($key)}]]
prove_side gold $gold [lmap key $proved {prove_wire $Bend($key)}]
set ::prove_wires [dict create]
set gate [prove_cones D [lmap key $proved {set Dend($key)}]]
prove_side gate $gate [lmap key $proved {prove_wire $Dend($key)}]
prove_write
if {[prove_run] ne "proved"} {
    error "eco: the patched cones differ from the netlist at [llength $::prove_differ] endpoints"
}
puts "eco: [llength $proved] patched endpoints proved equal to the netlist"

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
set new_names {}
foreach cell $eco_new_cells {
    lassign $cell name master
    dict set new_names $name 1
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    set Dnames($name) $inst
    foreach pins [list $Dconn($name) $Dout($name)] {
        dict for {pin net} $pins {
            [$inst findITerm $pin] connect [db_net $net]
            dict set touched $net 1
        }
    }
}

foreach rewire $eco_rewires {
    lassign $rewire name pin net
    if {[dict exists $new_names $name]} continue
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

# A cell that reads a stored number of a result slot is placed at its
# register and stays there. At the mean of its neighbours it sat between
# the slot and the acknowledgment register, about 70 um apart, so the
# repair buffered each of the 64 stored bits as well as the 16
# acknowledgment bits (runs/eco-7.rst).
set new_insts [lmap cell $eco_new_cells {set Dnames([lindex $cell 0])}]
set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set anchored {}
foreach flop [concat {*}$rule(slots)] {
    set register $Dnames($flop)
    foreach iterm [[[$register findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $new_names [$inst getName]]} {
            $inst setLocation {*}[location_of $register]
            $inst setPlacementStatus PLACED
            dict set anchored [$inst getName] 1
        }
    }
}
puts "eco: [dict size $anchored] cells placed at the slot registers"

# A new cell that drives only rev A cells is placed at the mean of those
# loads. Most of them are the selects at the set point, whose flag input
# is the rule's latest signal, while their rev A input is from before
# the set point. At the mean of all its neighbours a select sat beside
# rev A's flag region, up to 120 um from its loads, and the flag crossed
# that distance after the select (runs/signoff-10.rst).
set at_loads 0
foreach inst $new_insts {
    if {[dict exists $anchored [$inst getName]]} continue
    set output "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$output getITerms] {
        set cell [$iterm getInst]
        if {$cell eq $inst} continue
        if {[dict exists $new_names [$cell getName]] || [$cell getPlacementStatus] eq "NONE"} {
            set count 0
            break
        }
        lassign [location_of $cell] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set anchored [$inst getName] 1
    incr at_loads
}
puts "eco: $at_loads cells placed at their rev A loads"

# Every other new cell goes to the mean of its placed neighbours. A few
# passes let cells behind other new cells follow them.
for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $new_insts {
        if {[dict exists $anchored [$inst getName]]} continue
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
set locked {}
foreach inst $new_insts {
    dpl::set_padding_inst $inst 1 1
}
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
#  Rev B netlist and hold repair of the new paths
# ----------------------------------------------------------------------

# The patched netlist is rev B's synthesized netlist for the sign-off
# equivalence (files.synth): the rev A netlist of the database with the
# patch, so that the lane hashes keep the mapping that rev A proved.
# The hold buffers below are buffers to it.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco/patched.v

# The new and rewired pins carry no extracted parasitics yet, which
# shortens their paths and so errs to the safe side for hold. A margin
# of 2 ps leaves rev A's own endpoints alone (hold +7.9 ps at FF in
# signoff-4), and only the new paths from the APB ports get buffers.
release_scan_enable
set_dont_use {SDFH*}
set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 2 -max_buffer_percent 1
set hold_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        lappend hold_insts $inst
    }
}
puts "eco: [llength $hold_insts] hold buffers added"
if {[llength $hold_insts]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $hold_insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $hold_insts {
        $inst setPlacementStatus PLACED
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose
    set new_insts [concat $new_insts $hold_insts]
}

# ----------------------------------------------------------------------
#  Global route of the touched nets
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

set reroute [signal_nets_of $new_insts]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set reroute $name $net
    }
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $reroute] nets rerouted"
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------
#  Setup repair of the new nets
# ----------------------------------------------------------------------

# New and changed nets take estimated parasitics, and every other net
# keeps rev A's extraction, the clock nets above all. Estimates on all
# nets put rev A's launch and capture clocks 80 ps closer than extracted
# and misjudged the routed slack by 115 to 145 ps.
proc merged_parasitics {mode tag} {
    global eco spef corners
    estimate_parasitics -$mode -spef_file $eco/$tag.spef
    exec python3 flow/spef_merge.py $spef $eco/${tag}_slow.spef $eco/${tag}_merged.spef >@ stdout
    file delete $eco/${tag}_slow.spef $eco/${tag}_fast.spef
    foreach corner $corners {
        read_spef -corner $corner $eco/${tag}_merged.spef
    }
}

# The new cells sit at the mean of their neighbours and drive long nets
# to the four slots and the decide logic (runs/eco-4.rst). Repair buffers
# and sizes them. Every net that reaches no new cell is held, and so is
# every rev A cell on held nets only, so that nothing else changes. Rev A
# cells on the new nets stay open, so that buffers can take their pins,
# and any size that the resizer gives them is taken back, since a larger
# cell would have to move.
#
# The repair works on placement estimates. Over global-route estimates
# the resizer stopped on a signal 11 in three trials, with a margin of
# 150 ps or after the merged parasitics had been read.
merged_parasitics placement placement
puts "eco: before setup repair, decide cycle [decide_slack]"

set new_names {}
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set open_nets [signal_nets_of $new_insts]
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst isDoNotTouch]} continue
    set open 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $open_nets [$net getName]]} {
            set open 1
            break
        }
    }
    if {!$open} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

global_route -start_incremental
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
set_dont_use {SDFH* DFF* ICG*}
repair_design
repair_timing -setup -setup_margin 30 -skip_pin_swap

set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set master [lindex [dict get $before $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
        $inst swapMaster [$db findMaster $master]
        incr restored
    }
}
puts "eco: $restored rev A cells sized back"

# A second pass sizes the new cells only, the new flops included, with
# every rev A cell held, to win back what the sizes taken back cost.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
unset_dont_use {SDFH*}
repair_timing -setup -setup_margin 40 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
set_dont_use {SDFH*}

set repair_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        lappend repair_insts $inst
    }
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
puts "eco: setup repair added [llength $repair_insts] buffers"

# Resized new cells may overlap, so all new cells are legalized again.
set new_insts [concat $new_insts $repair_insts]
set movable {}
foreach inst $new_insts {
    dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $repair_insts {
    $inst setPlacementStatus PLACED
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
global_route -end_incremental -allow_congestion
write_db $eco/groute.odb

# ----------------------------------------------------------------------
#  Timing after the global route
# ----------------------------------------------------------------------

merged_parasitics global_routing groute

set timing_groute [decide_slack]
report_checks -path_delay max -corner slow -digits 1 -to [get_cells u_decide.*] > $reports/eco_groute_path.rpt
report_checks -path_delay max -corner slow -digits 1 -path_group clk >> $reports/eco_groute_path.rpt
foreach corner $corners {
    report_checks -path_delay min -corner $corner -digits 1 >> $reports/eco_groute_path.rpt
}
set lines [list "decide cycle, slow setup, rev A extracted: $timing_before" \
    "decide cycle, slow setup, after global route: $timing_groute" \
    "new and changed nets on global-route parasitics, the others as extracted in rev A"]
foreach corner $corners {
    foreach {check side} {setup -max hold -min} {
        lappend lines [format "%-5s %-5s WNS %7.1f ps, TNS %9.1f ps" $corner $check \
            [sta::worst_slack -corner $corner $side] [sta::total_negative_slack -corner $corner $side]]
    }
}
set file [open $reports/eco_groute.rpt w]
puts $file [join $lines \n]
close $file
puts "eco: after global route, decide cycle $timing_groute"

# The detailed route runs in sessions of its own (eco_route.tcl), which
# read this database. It is written only with the decide cycle met, or
# with ECO_ROUTE_ANYWAY set, to route a miss for its record.
if {[lindex $timing_groute 0] < 0 && [expr {[info exists ::env(ECO_ROUTE_ANYWAY)] ? $::env(ECO_ROUTE_ANYWAY) eq "" : 1}]} {
    error "eco: the decide cycle misses after global route ([lindex $timing_groute 0] ps)"
}
write_db $eco/placed.odb

# ----------------------------------------------------------------------
#  Cell report
# ----------------------------------------------------------------------

proc is_fill {master} {
    return [regexp {^(DECAP|FILLER)} $master]
}

set added_cells {}
set moved_cells {}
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
        lappend moved_cells $name
    }
}

set file [open $reports/eco_cells.rpt w]
puts $file "rev A decide cycle (slow setup): $timing_before"
puts $file "loads moved to the rule: [llength $rule_loads]"
foreach load $rule_loads {
    puts $file "  [lrange $load 0 1]"
}
puts $file "new flops:"
foreach line $neighbours {
    puts $file "  $line"
}
foreach {label items} [list added $added_cells moved $moved_cells resized $resized removed $removed] {
    puts $file "$label: [llength $items]"
    foreach item $items {
        puts $file "  $item"
    }
}
close $file
puts "eco: [llength $added_cells] cells added, [llength $moved_cells] moved, [llength $resized] resized, [llength $removed] removed"
