# ======================================================================
#  scan_chains.tcl           netlist and scan chain order from a database
# ======================================================================

set database $::env(SCAN_DATABASE)
set work     $::env(SCAN_WORK)

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------

# Fill and decap cells carry no function and have no simulation model.
write_verilog -remove_cells {FILLER* DECAP*} $work/netlist.v

# The platform has simulation models of the RVT cells only. Every LVT
# and SLVT master in use gets a module of the same ports around its RVT
# twin. The flop models are zero-delay primitives, so a flop clocked
# through one more tree buffer than its chain neighbour would take the
# neighbour's new value in the same time step. The outputs of flops and
# latches therefore get 1 ps of delay, which is less than any clock edge
# spacing and more than the tree's zero-time buffers.
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} {
        dict set masters [$master getName] $master
    }
}
set shim [open $work/lvt_cells.v w]
puts $shim "`timescale 1ps/1ps\n"
dict for {name master} $masters {
    set ports {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
        lappend ports [$mterm getName]
        lappend directions "  $direction [$mterm getName];"
    }
    set sequential [regexp {^(SDF|DFF|DHL|DLL)} $name]
    puts $shim "module $name ([join $ports {, }]);"
    if {[llength $ports] > 0} {
        puts $shim [join $directions "\n"]
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set port [$mterm getName]
            if {$sequential && [$mterm getIoType] eq "OUTPUT"} {
                puts $shim "  wire ${port}_undelayed;"
                puts $shim "  assign #1 $port = ${port}_undelayed;"
                lappend pins ".${port}(${port}_undelayed)"
            } else {
                lappend pins ".${port}($port)"
            }
        }
        puts $shim "  [regsub {_S?L$} $name _R] rvt ([join $pins {, }]);"
    }
    puts $shim "endmodule\n"
}
close $shim

# ----------------------------------------------------------------------
#  Net walks
# ----------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Scan inputs and ports reached from a net through repeaters, as
# {kind object inversions}.
proc scan_loads {net inversions} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend loads [list flop $inst $inversions]
        } elseif {[is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads $output [expr {$inversions + [is_inverter $inst]}]]
            }
        }
    }
    return $loads
}

# Port behind a pin, through repeaters and clock gates, with the
# number of inverters on the way.
proc source_port {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[is_repeater $driver]} {
            set iterm [$driver findITerm A]
            incr inversions [is_inverter $driver]
        } else {
            return [list "" $inversions]
        }
    }
    return [list "" $inversions]
}

# ----------------------------------------------------------------------
#  Chains
# ----------------------------------------------------------------------

set summary [open $work/chains.txt w]
set order   [open $work/order.txt w]
set errors  0
set visited [dict create]

for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set clocks {}
    set inversions 0
    set problem ""

    while {$problem eq ""} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads after [llength $flops] flops"
            break
        }
        lassign [lindex $loads 0] kind target through
        incr inversions $through
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                set problem "ends on $target"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $visited $name]} {
            set problem "loops at $name"
            break
        }
        dict set visited $name 1

        lassign [source_port [$target findITerm SE]] enable enable_inversions
        if {$enable ne "scan_en" || $enable_inversions % 2} {
            set problem "$name has SE from '$enable'"
            break
        }
        lassign [source_port [$target findITerm CLK]] clock
        dict incr clocks $clock

        lappend flops $target
        incr inversions
        puts $order [format "%d %5d %s %s" $index [llength $flops] [[$target getMaster] getName] $name]
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            set problem "$name has no QN net"
        }
    }

    if {$problem eq "" && [dict size $clocks] != 1} {
        set problem "clocks [dict keys $clocks]"
    }
    if {$problem ne ""} {
        puts "scan_chains: chain $index broken, $problem"
        puts $summary [format "%d %-8s %5d %5d" $index none 0 0]
        incr errors
        continue
    }
    set clock [lindex [dict keys $clocks] 0]
    puts [format "scan_chains: chain %d on %-7s %5d flops, %5d inversions, %s to %s" $index $clock \
        [llength $flops] $inversions [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts $summary [format "%d %-8s %5d %5d" $index $clock [llength $flops] $inversions]
}

# Scan flops that no chain reaches
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
        incr loose
    }
}

close $summary
close $order
puts "scan_chains: $index chains, $errors broken, $loose scan flops on no chain"
