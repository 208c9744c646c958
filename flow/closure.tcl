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
#  Clock pins
# ----------------------------------------------------------------------

# The helpers time on whatever parasitics are loaded here, so their
# refresh is turned off to keep the extracted ones.
source flow/clock_balance.tcl
proc refresh_parasitics {} {}

# The clock pin slew bar is 60 ps at TT. Routed, 150 register clock pins
# were over it, on leaf nets that the router had taken through M2 and
# M3, and their slew at SS was 63 ps or more (TT is 0.6 to 1.0 of SS).
# Every leaf net with a register pin over 55 ps at SS gets a buffer for
# each 15 um bin of its loads.
set slow_nets {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
    if {$slew <= 55.0} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [driver_of $net] ne ""} {
        dict set slow_nets [$net getName] $net
    }
}
set dbu [$block getDbUnitsPerMicron]
set added 0
dict for {name net} $slow_nets {
    set bins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [location_of [$iterm getInst]] x y
        dict lappend bins [list [expr {int($x / (15.0 * $dbu))}] [expr {int($y / (15.0 * $dbu))}]] $iterm
    }
    dict for {bin loads} $bins {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [location_of [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] clock_slew_$added]
        set branch [odb::dbNet_create $block clock_slew_net_$added]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        incr added
    }
}
puts "closure: [dict size $slow_nets] clock nets with slow pins, $added buffers"

# Port registers are allowed 50 ps from the register mean. An early one
# gets a buffer at its own clock pin.
lassign [register_latencies] latencies means
set delayed 0
dict for {name port} [port_registers] {
    set iterm [[$block findInst $name] findITerm CLK]
    if {![dict exists $latencies $iterm]} continue
    if {[dict get $latencies $iterm slow] - [dict get $means slow] < -40.0} {
        delay_unit $iterm clock_delay_closure_$delayed
        incr delayed
    }
}
puts "closure: $delayed early port registers delayed"

# ----------------------------------------------------------------------
#  Repair on extracted parasitics
# ----------------------------------------------------------------------

# Repaired nets fall back to the placement estimate, every other net
# keeps its extracted parasitics.
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 25 -repair_tns 100
# Shift mode times scan_en and scan_in[7] against other references than
# functional mode. One session cannot read both SDC files, because a port
# delay with a reference pin cannot be replaced, so the shift delays are
# added here for the hold repair.
set_input_delay {*}[at_mean_arrival clk]     -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival apb_clk] -min 0 -add_delay [get_ports {scan_in[7]}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5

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
set changed {}
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}

# The first reroute stopped on a pin of an unchanged cell beside a new one
# (DRT-1231, no access point), so the signal nets of the cells within
# 0.5 um of a changed cell in its row are routed again as well.
set reach [expr {round(0.5 * $dbu)}]
set neighbours 0
foreach inst $changed {
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x0 x1 other
        if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] $net
                incr neighbours
            }
        }
    }
}
puts "closure: [llength $changed] changed cells, $neighbours nets of their neighbours"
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
