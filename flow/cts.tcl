# ======================================================================
#  cts.tcl                   clock tree, macro clocks and repair
# ======================================================================

set build $::env(BUILD)
set input $build/place.odb
set corners {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]
set reports $build/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The platform estimates clock wire at 51 ohm/um; the tree is routed on
# M5, which has 19.
set_wire_rc -clock -layer M5

# Leave the scan enable free so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------
#  Macro clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, clocked well before
# the flops. Their pins are hung on the register tree after it instead.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# ----------------------------------------------------------------------
#  Port registers
# ----------------------------------------------------------------------

# Registers that face a port, found by walking from each core port to
# the first register. Their latency is reported against the mean, which
# the port budgets count from.
proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc port_registers {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {![regexp {^(lane|link_|rc_|cpl_)} [$bterm getName]]} continue
        set direction [$bterm getIoType]
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
                        if {[is_register $inst]} {
                            dict set found [$inst getName] 1
                        } elseif {![[$inst getMaster] isBlock]} {
                            foreach output [$inst getITerms] {
                                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                    lappend next [$output getNet]
                                }
                            }
                        }
                    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                        if {[is_register $inst]} {
                            dict set found [$inst getName] 1
                        } elseif {[$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
                            lappend next [[$inst findITerm A] getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict keys $found]
}

set port_registers [port_registers]
puts "cts: [llength $port_registers] port registers"

# ----------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable
detailed_placement

# ----------------------------------------------------------------------
#  Macro clock pins on the register tree
# ----------------------------------------------------------------------

# Each macro is clocked from its own tree at least 40 ps ahead of the
# mean register arrival at the fast corner. The read cycle gains the
# same time and the macro input hold (50 ps) is met by skew rather than
# by hold buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk fast]

# Clock arrival (ps) of a rising edge at a pin, at one corner
proc clock_arrival {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk $corner]} {
        return 1e9
    }
    return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

# Tree buffers below a clock net, with their output net, fast-corner
# arrival and place. A macro stays on the tree of its own clock net, so
# a gated macro clock stays gated.
proc tree_taps {root} {
    set taps {}
    set frontier [list [$::block findNet $root]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
                set output [[$inst findITerm Y] getNet]
                lassign [$inst getLocation] x y
                lappend taps [list $output [clock_arrival [$inst getName]/Y fast] $x $y]
                lappend next $output
            }
        }
        set frontier $next
    }
    return $taps
}

# A macro clock pin loads 25 fF, so each macro gets a buffer of its own
# beside its pins, fed from a tap that leaves room for that buffer.
set buffer_delay 20.0
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry name pin root
    dict lappend macro_pins [list $name $root] $pin
}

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
        if {$lead < 40.0} continue
        # Each ps of lead beyond 40 counts like 1 um of distance.
        set cost [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu) + ($lead - 40.0)}]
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
estimate_parasitics -placement

# The buffer and its wire add more than the estimate where the tap is
# far off, so a buffer that is still late moves up the tree one level
# at a time. Its output is read a few um from the macro pins.
proc upstream {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match clkbuf* [$inst getName]]} {
            return [[$inst findITerm A] getNet]
        }
    }
    return ""
}

set index 0
dict for {key pins} $macro_pins {
    set input [[$block findInst macro_clock_buffer_$index] findITerm A]
    for {set step 0} {$step < 6} {incr step} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min
        set arrival [clock_arrival macro_clock_buffer_$index/Y fast]
        set parent [upstream [$input getNet]]
        if {$register_mean - $arrival >= 40.0 || $parent eq ""} break
        $input disconnect
        $input connect $parent
    }
    puts [format "cts: %s clock at %.1f ps at FF, %.1f ps ahead of the register mean" \
        [lindex $key 0] $arrival [expr {$register_mean - $arrival}]]
    incr index
}

# ----------------------------------------------------------------------
#  Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only
# now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------

repair_clock_nets
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement -verbose

write_db $build/cts.odb

# ----------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------

report_clock_skew

foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    set worst 0.0
    foreach name $port_registers {
        set arrival [clock_arrival $name/CLK $corner]
        if {$arrival < 1e8} {
            set worst [expr {max($worst, abs($arrival - $mean))}]
        }
    }
    puts [format "cts: %s mean register latency %.1f ps, port registers within %.1f ps of it" $corner $mean $worst]
}
report_checks -path_delay max -group_path_count 1 -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 -corner fast > $reports/cts_hold_paths.rpt
report_tns
report_wns
report_worst_slack -min
