# ======================================================================
#  scan.tcl                  scan flop swap and chain stitching
# ======================================================================

set scan_chains 8

# ----------------------------------------------------------------------
#  Flop classes
# ----------------------------------------------------------------------

# Synchronizer flops are found by the first stage name of sync_cell.
# Both flops of a cell share the instance prefix.
proc synchronizer_prefixes {} {
    set prefixes {}
    foreach inst [$::block getInsts] {
        if {[regexp {^(.*[./])stage1_q} [$inst getName] -> prefix]} {
            dict set prefixes $prefix $inst
        }
    }
    return $prefixes
}

proc synchronizer_of {name prefixes} {
    foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
            return $prefix
        }
    }
    return ""
}

# A reset synchronizer samples rst_n or apb_rst_n, at most through
# buffers and inverters.
proc is_reset_synchronizer {first_stage} {
    set net [[$first_stage findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {rst_n apb_rst_n}}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc is_flop {inst} {
    return [regexp {^(DFFHQN|SDFH)x} [[$inst getMaster] getName]]
}

# Clock port behind a register clock pin, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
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
#  Swap
# ----------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold, with the same name and
# connections. The reset synchronizer flops stay plain.
proc swap_scan_flops {} {
    set resets {}
    dict for {prefix first_stage} [synchronizer_prefixes] {
        if {[is_reset_synchronizer $first_stage]} {
            lappend resets $prefix
        }
    }
    set swapped 0
    set kept {}
    foreach inst [$::block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> suffix]} continue
        set name [$inst getName]
        if {[synchronizer_of $name $resets] ne ""} {
            lappend kept $name
            continue
        }
        set scan_master [[ord::get_db] findMaster SDFH$suffix]
        if {$scan_master eq "NULL"} {
            error "no scan master SDFH$suffix for $name"
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $::block $scan_master $name]
        dict for {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $kept] reset synchronizer flops kept: $kept"
}

# ----------------------------------------------------------------------
#  Stitching
# ----------------------------------------------------------------------

# Order by location: columns of equal size, each walked up and down in
# bands of 5 um.
proc order_by_location {units columns} {
    set sorted [lsort -real -index 1 $units]
    set size [expr {int(ceil([llength $sorted] / double($columns)))}]
    set chains {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $sorted [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set keyed {}
        foreach unit $members {
            set band [expr {int([lindex $unit 2] / 5.0)}]
            set along [expr {$band % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
            lappend keyed [list $band $along $unit]
        }
        set chain {}
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend chain {*}[lindex [lindex $entry 2] 0]
        }
        lappend chains $chain
    }
    return $chains
}

# Chains 0 to 6 take the clk flops, chain 7 the apb_clk flops. A
# synchronizer's two stages stay adjacent, so no chain ends on a first
# stage and no first stage feeds anything but its second.
proc stitch_scan_chains {} {
    set prefixes [dict keys [synchronizer_prefixes]]
    set dbu [$::block getDbUnitsPerMicron]
    set domains {clk {} apb_clk {}}
    set pairs {}
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $domains $source]} {
            error "scan flop $name is clocked from '$source'"
        }
        lassign [$inst getLocation] x y
        set unit [list [list $inst] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set prefix [synchronizer_of $name $prefixes]
        if {$prefix ne ""} {
            set stage [expr {[string match *stage1_q* $name] ? 1 : 2}]
            dict set pairs $prefix $stage $unit
            dict set pairs $prefix domain $source
            continue
        }
        dict lappend domains $source $unit
    }
    dict for {prefix pair} $pairs {
        if {![dict exists $pair 1] || ![dict exists $pair 2]} {
            error "synchronizer $prefix has no two scan stages"
        }
        lassign [dict get $pair 1] first x y
        set unit [list [concat $first [lindex [dict get $pair 2] 0]] $x $y]
        dict lappend domains [dict get $pair domain] $unit
    }

    set chains [order_by_location [dict get $domains clk] [expr {$::scan_chains - 1}]]
    lappend chains {*}[order_by_location [dict get $domains apb_clk] 1]

    set scan_en [[$::block findBTerm scan_en] getNet]
    set report {}
    for {set index 0} {$index < $::scan_chains} {incr index} {
        set chain [lindex $chains $index]
        set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SE] connect $scan_en
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        connect_scan_out $index $previous
        lappend report [format "chain %d: %d flops, %s to %s" $index [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    puts "scan: [join $report "\nscan: "]"
    return $chains
}

# The RTL ties each scan_out low through a port buffer, which is fed
# from the chain end instead.
proc connect_scan_out {index net} {
    set port [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] has no port buffer"
    }
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    remove_dangling_tie $tie
}

proc remove_dangling_tie {net} {
    if {$net eq "NULL"} return
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------
#  Scan enable tree
# ----------------------------------------------------------------------

# Left to repair_design, the enable became a chain of 17 large buffers
# (6.5 ns at SS). It is built here as a tree instead: one buffer for
# each 15 um bin of enable pins, one for each 75 um region of those, and
# the port buffer at the root. repair_design then adds repeaters on the
# long region nets where slew or capacitance needs them.
proc cluster_loads {iterms bin} {
    set dbu [$::block getDbUnitsPerMicron]
    set bins {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend bins [list [expr {int($x / ($bin * $dbu))}] [expr {int($y / ($bin * $dbu))}]] $iterm
    }
    return [dict values $bins]
}

proc drive_loads {net loads master name} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set branch [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

proc build_scan_enable_tree {} {
    set port_net [[$::block findBTerm scan_en] getNet]
    set root ""
    foreach iterm [$port_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq "" || [llength [$port_net getITerms]] != 1} {
        error "scan_en has no single port buffer"
    }
    $root swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set net [[$root findITerm Y] getNet]

    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    set leaves {}
    set index 0
    foreach loads [cluster_loads $pins 15.0] {
        lappend leaves [drive_loads $net $loads BUFx6f_ASAP7_75t_L scan_enable_leaf_$index]
        incr index
    }
    set regions 0
    foreach loads [cluster_loads $leaves 75.0] {
        drive_loads $net $loads BUFx12f_ASAP7_75t_L scan_enable_region_$regions
        incr regions
    }
    puts "scan: enable tree of [llength $pins] pins, $index leaf and $regions region buffers"
}
