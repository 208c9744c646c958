# ======================================================================
#  scan_order.tcl            scan chain order by clock leaf
# ======================================================================

# Placement stitches the chains by location, across the groups of the
# clock tree. After the tree a shift path between two leaves sees their
# skew directly, and at FF most of the hold buffers sat on SI pins. The
# chains are therefore stitched again with the flops of one leaf net
# next to each other, and the leaves walked by location.

# ----------------------------------------------------------------------
#  Net walks
# ----------------------------------------------------------------------

proc scan_is_repeater {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The SI pin reached from a net through buffers only
proc scan_next_si {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[scan_is_repeater $inst]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $next
    }
    return ""
}

# The buffer input that carries the last flop of a chain to scan_out
proc scan_tail {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set load ""
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $load
        }
        if {![scan_is_repeater $inst]} break
        set load [$inst findITerm A]
        set net [$load getNet]
    }
    error "scan_out\[$index\] is not driven through buffers from a scan flop"
}

# Clock source port behind a clock pin, through the tree and its gates
proc scan_clock_port {iterm} {
    for {set depth 0} {$depth < 48} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------
#  Ordering
# ----------------------------------------------------------------------

# Serpentine walk over units {insts x y}: bands of 5 um, walked east and
# west in turn.
proc scan_serpentine {units} {
    set keyed {}
    foreach unit $units {
        set band [expr {int([lindex $unit 2] / 5.0)}]
        set along [expr {$band % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
        lappend keyed [list $band $along $unit]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

proc scan_restitch {chains} {
    set dbu [$::block getDbUnitsPerMicron]

    # heads and tails of the present chains
    set heads {}
    set tails {}
    for {set index 0} {$index < $chains} {incr index} {
        set si [scan_next_si [[$::block findBTerm "scan_in\[$index\]"] getNet]]
        if {$si eq ""} {
            error "scan_in\[$index\] reaches no SI pin"
        }
        lappend heads [$si getNet]
        lappend tails [scan_tail $index]
    }

    # synchronizer pairs: the first stage and the other flop of its cell
    set flops {}
    set firsts {}
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend flops $inst
        if {[regexp {^(.*[./])stage1_q} [$inst getName] -> prefix]} {
            dict set firsts $prefix $inst
        }
    }
    set seconds {}
    foreach inst $flops {
        set name [$inst getName]
        dict for {prefix first} $firsts {
            if {[string first $prefix $name] == 0 && $inst ne $first} {
                if {[dict exists $seconds $prefix]} {
                    error "synchronizer $prefix has more than two scan stages"
                }
                dict set seconds $prefix $inst
            }
        }
    }
    set second_names {}
    dict for {prefix first} $firsts {
        if {![dict exists $seconds $prefix]} {
            error "synchronizer $prefix has no second scan stage"
        }
        dict set second_names [[dict get $seconds $prefix] getName] 1
    }

    # units by domain and leaf net; a synchronizer pair is one unit
    set leaves {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $second_names $name]} continue
        set members [list $inst]
        if {[regexp {^(.*[./])stage1_q} $name -> prefix]} {
            lappend members [dict get $seconds $prefix]
        }
        set clock [$inst findITerm CLK]
        set domain [scan_clock_port $clock]
        if {$domain ni {clk apb_clk}} {
            error "scan flop $name is clocked from '$domain'"
        }
        lassign [$inst getLocation] x y
        dict lappend leaves [list $domain [[$clock getNet] getName]] \
            [list $members [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }

    # leaves walked by centroid, flops of a leaf walked by location
    set sequences {}
    foreach domain {clk apb_clk} {
        set groups {}
        dict for {key units} $leaves {
            if {[lindex $key 0] ne $domain} continue
            set sum_x 0.0
            set sum_y 0.0
            foreach unit $units {
                set sum_x [expr {$sum_x + [lindex $unit 1]}]
                set sum_y [expr {$sum_y + [lindex $unit 2]}]
            }
            set count [llength $units]
            lappend groups [list [scan_serpentine $units] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        set flops {}
        foreach group [scan_serpentine $groups] {
            foreach unit [lindex $group 0] {
                lappend flops {*}[lindex $unit 0]
            }
        }
        dict set sequences $domain $flops
    }

    # clk flops cut into equal chains, never between a synchronizer's stages
    set clk_flops [dict get $sequences clk]
    set clk_chains [expr {$chains - 1}]
    set size [expr {int(ceil([llength $clk_flops] / double($clk_chains)))}]
    set order {}
    set chain {}
    foreach inst $clk_flops {
        if {[llength $chain] >= $size && ![dict exists $second_names [$inst getName]]} {
            lappend order $chain
            set chain {}
        }
        lappend chain $inst
    }
    lappend order $chain
    if {[llength $order] != $clk_chains} {
        error "clk flops fill [llength $order] chains, not $clk_chains"
    }
    lappend order [dict get $sequences apb_clk]

    # rewire
    set dropped {}
    foreach inst [concat {*}$order] {
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        if {$old ne "NULL"} {
            lappend dropped [$old getName]
        }
    }
    for {set index 0} {$index < $chains} {incr index} {
        set previous [lindex $heads $index]
        foreach inst [lindex $order $index] {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                error "scan flop [$inst getName] has no QN net"
            }
        }
        set tail [lindex $tails $index]
        set old [$tail getNet]
        $tail disconnect
        $tail connect $previous
        lappend dropped [$old getName]
        puts [format "scan: chain %d restitched, %d flops" $index [llength [lindex $order $index]]]
    }

    # buffers left without loads by the old order
    set removed 0
    while {[llength $dropped]} {
        set next {}
        foreach name [lsort -unique $dropped] {
            set net [$::block findNet $name]
            if {$net eq "NULL"} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
            set driver [scan_driver $net]
            if {$driver eq ""} {
                odb::dbNet_destroy $net
                continue
            }
            set inst [$driver getInst]
            if {![scan_is_repeater $inst]} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            lappend next [$input getName]
            incr removed
        }
        set dropped $next
    }
    puts "scan: $removed buffers removed with the old order"
}
