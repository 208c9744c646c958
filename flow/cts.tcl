# ======================================================================
#  cts.tcl                   clock tree, macro clocks and repair
# ======================================================================

set build $::env(BUILD)
set input $build/place.odb
set corners {slow fast}
source flow/setup.tcl
tighten_decide_cycle 150

set block [ord::get_db_block]
set reports $build/reports
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The router takes leaf nets, which hold most of the clock wire, through
# M2 and M3 (41 ohm/um), whatever the clock layer range, and the trunk
# through M4 to M7. The estimate uses the leaf layers, so the tree is
# sized for the slew that the routed leaves show.
set_wire_rc -clock -layers {M2 M3}

# Leave the scan enable free so that shift paths get hold repair too.
release_scan_enable

# ----------------------------------------------------------------------
#  Netlist queries
# ----------------------------------------------------------------------

source flow/clock_balance.tcl

# ----------------------------------------------------------------------
#  Macro clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well before
# the flops. Their pins are hung on the register tree after it instead.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend macro_pins [list [$inst getName] [[$iterm getNet] getName]] $pin
        $iterm disconnect
    }
}
puts "cts: [dict size $macro_pins] macros taken off the tree"

# ----------------------------------------------------------------------
#  Port registers
# ----------------------------------------------------------------------

set port_registers [port_registers]
puts "cts: [dict size $port_registers] port registers"

# ----------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------

# Leaf clusters of 30 um and 16 sinks gave clock pins up to 180 ps at
# TT once routed on M2 and M3, so clusters are kept to 20 um and 12
# sinks. The gates, which the builder treats as macros, stay at 80 um.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 20 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 80 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------
#  Long leaf nets and latency balance
# ----------------------------------------------------------------------

split_long_clock_nets 30.0 cts
split_slow_clock_nets 50.0 15.0 cts
balance_clock cts 6 8.0 18.0
delay_early_port_registers 30.0 cts
detailed_placement

# ----------------------------------------------------------------------
#  Macro clock pins on the register tree
# ----------------------------------------------------------------------

# Each macro is clocked from its own buffer, 40 to 60 ps ahead of the
# mean register arrival at FF. The read cycle gains that time and the
# macro input hold (50 ps) is met by skew rather than by hold buffers.
proc tree_taps {root} {
    set taps {}
    set frontier [list [$::block findNet $root]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lassign [location_of $inst] x y
                lappend taps [list $output [clock_arrival [$inst getName]/Y fast] $x $y]
                lappend next $output
            }
        }
        set frontier $next
    }
    return $taps
}

lassign [register_latencies] latencies means
set register_mean [dict get $means fast]
set buffer_delay 20.0
set index 0
dict for {key pins} $macro_pins {
    lassign $key name root
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_cost 1e12
    foreach tap [tree_taps $root] {
        lassign $tap net arrival tap_x tap_y
        set lead [expr {$register_mean - $arrival - $buffer_delay}]
        if {$lead < 45.0} continue
        # Each ps of lead beyond 45 counts like 1 um of distance.
        set cost [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) + ($lead - 45.0)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no tree buffer on $root is early enough for $name"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
advance_late_macros 40.0

# ----------------------------------------------------------------------
#  Scan order
# ----------------------------------------------------------------------

source flow/scan_order.tcl
scan_restitch 8

# ----------------------------------------------------------------------
#  Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only
# now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
tighten_decide_cycle 150
release_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
check_placement -verbose

write_db $build/cts.odb

# ----------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
lassign [register_latencies] latencies means

set summary [clock_tree_figures cts]

set index 0
dict for {key pins} $macro_pins {
    set lead [expr {[dict get $means fast] - [clock_arrival macro_clock_buffer_$index/Y fast]}]
    lappend summary [format "macro lead at FF %5.1f ps  %s" $lead [lindex $key 0]]
    incr index
}

foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
        lappend summary [format "%-5s %-5s WNS %7.1f ps, TNS %9.1f ps" $corner $check \
            [sta::worst_slack -corner $corner $side] [sta::total_negative_slack -corner $corner $side]]
    }
}
set file [open $reports/cts_summary.rpt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 1 -digits 1 -corner slow > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 -corner fast > $reports/cts_hold_paths.rpt
report_cts -out_file $reports/cts_tree.rpt
