# ======================================================================
#  clock_balance.tcl         clock latency balance and macro clock lead
# ======================================================================

# ----------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------

# The balance runs after the tree on the placement estimate, and again
# after global routing on the router's parasitics. There each round's
# edits are legalized and routed incrementally before they are timed,
# so the caller opens an incremental route first.
set clock_parasitics placement

proc refresh_parasitics {} {
    if {$::clock_parasitics eq "placement"} {
        estimate_parasitics -placement
        return
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# ----------------------------------------------------------------------
#  Netlist queries
# ----------------------------------------------------------------------

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rising-edge clock arrival (ps) at a pin, midway between early and late
proc clock_arrival {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    foreach clock {clk apb_clk} {
        if {[dict exists $arrivals $clock $corner]} {
            return [expr {[dict get $arrivals $clock $corner] * 1e12}]
        }
    }
    return 1e9
}

# Register latencies (ps) of clk as {pin {corner ps}}, and their means.
# Macros are left out, as in the port budgets.
proc register_latencies {} {
    refresh_parasitics
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set latencies {}
    set sums {slow 0.0 fast 0.0}
    dict for {pin corners} [dict get $all clk] {
        set iterm [sta::sta_to_db_pin $pin]
        foreach corner {slow fast} {
            set value [expr {[dict get $corners $corner] * 1e12}]
            dict set latencies $iterm $corner $value
            dict set sums $corner [expr {[dict get $sums $corner] + $value}]
        }
    }
    set count [dict size $latencies]
    set means [dict map {corner sum} $sums {expr {$sum / $count}}]
    return [list $latencies $means]
}

# ----------------------------------------------------------------------
#  Port registers
# ----------------------------------------------------------------------

# The first registers from each data port, through any logic. Their
# latency is checked against the mean that the port budgets count from.
proc port_registers {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk apb_clk scan_en} || [$bterm getNet] eq "NULL"} continue
        set direction [$bterm getIoType]
        set frontier [list [$bterm getNet]]
        set seen {}
        for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
                        set side isOutputSignal
                    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                        set side isInputSignal
                    } else {
                        continue
                    }
                    if {[is_register $inst]} {
                        dict set found [$inst getName] $name
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other $side] && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return $found
}

# ----------------------------------------------------------------------
#  Long clock nets
# ----------------------------------------------------------------------

# The tree builder stops splitting at 15 sinks a region, and on M5 a net
# that spans a whole region can take 100 ps of wire at SS (east of bank
# 3). The far loads of such a net get a buffer of their own, one for
# each 30 um bin.
proc split_long_clock_nets {limit tag} {
    refresh_parasitics
    set block $::block
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf|clock_split|clock_delay)} [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set start [clock_arrival [$inst getName]/Y slow]
        if {$start > 1e8} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set worst [expr {max($worst, [clock_arrival $pin slow] - $start)}]
        }
        if {$worst < $limit} continue

        lassign [location_of $inst] x0 y0
        set bins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match macro_clock_buffer_* [[$iterm getInst] getName]]} continue
            lassign [location_of [$iterm getInst]] x y
            set bin [list [expr {round(($x - $x0) / (30.0 * $dbu))}] [expr {round(($y - $y0) / (30.0 * $dbu))}]]
            if {$bin ne {0 0}} {
                dict lappend bins $bin $iterm
            }
        }
        dict for {bin loads} $bins {
            set sum_x 0
            set sum_y 0
            foreach iterm $loads {
                lassign [location_of [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clock_split_${tag}_$split]
            set branch [odb::dbNet_create $block clock_split_net_${tag}_$split]
            $branch setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
            $buffer setPlacementStatus PLACED
            incr split
        }
        puts [format "clock: %s had %.1f ps of wire at SS" [$net getName] $worst]
    }
    puts "clock: $split split buffers"
}

# ----------------------------------------------------------------------
#  Latency balance
# ----------------------------------------------------------------------

# The tree builder balances the clock gates as one macro tree, in groups
# of four up to 168 um apart, so whole gated groups land 20 to 40 ps off
# the mean at SS, while each group is within a few ps. Each group is
# moved as one unit at its gate's clock pin, and each ungated leaf at
# its buffer (or at the split buffer above it): an early unit gets a
# buffer in front, and a late one is hung one level up the tree. A
# register that shares its net with tree buffers is a unit of its own,
# and is only ever delayed, since moving it up loads the trunk. At the
# leaf level, every buffered leaf is a unit, gated or not.
set clock_unit_level gate

proc clock_unit {iterm} {
    set first [driver_of [$iterm getNet]]
    if {$first eq ""} {
        return ""
    }
    set cursor $first
    if {$::clock_unit_level eq "leaf" && [string match BUF* [[[$first getInst] getMaster] getName]]} {
        set cursor ""
    }
    for {set depth 0} {$depth < 16 && $cursor ne ""} {incr depth} {
        set inst [$cursor getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst findITerm CLK]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set cursor [driver_of [$input getNet]]
    }
    set leaf [$first getInst]
    if {[string match clock_split_* [$leaf getName]]} {
        return [$leaf findITerm A]
    }
    foreach load [[$first getNet] getITerms] {
        if {[$load isInputSignal] && ![is_register [$load getInst]]} {
            return $iterm
        }
    }
    set upper [driver_of [[$leaf findITerm A] getNet]]
    if {$upper ne "" && [string match clock_split_* [[$upper getInst] getName]]} {
        set leaf [$upper getInst]
    }
    return [$leaf findITerm A]
}

proc delay_unit {iterm name} {
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set delayed [odb::dbNet_create $::block ${name}_net]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm Y] connect $delayed
    lassign [location_of [$iterm getInst]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc advance_unit {iterm} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    set parent [[$inst findITerm A] getNet]
    if {[driver_of $parent] eq ""} {
        return 0
    }
    $iterm disconnect
    $iterm connect $parent
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return 1
}

# A level of the tree is 20 to 30 ps at SS, so a unit moves up only when
# it is nearly that late, and once.
proc balance_clock {tag rounds early_limit late_limit} {
    set delayed 0
    set advanced {}
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [register_latencies] latencies means
        set units {}
        dict for {iterm corners} $latencies {
            set unit [clock_unit $iterm]
            if {$unit eq ""} continue
            dict lappend units $unit [expr {[dict get $corners slow] - [dict get $means slow]}]
        }
        set moved 0
        dict for {unit offsets} $units {
            set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
            if {$offset < -$early_limit} {
                delay_unit $unit clock_delay_${tag}_$delayed
                incr delayed
                incr moved
            } elseif {$offset > $late_limit && ![is_register [$unit getInst]] &&
                      ![dict exists $advanced $unit] && [advance_unit $unit]} {
                dict set advanced $unit 1
                incr moved
            }
        }
        puts [format "clock: balance round %d, SS mean %.1f ps, %d of %d units moved" \
            $round [dict get $means slow] $moved [dict size $units]]
        if {$moved == 0} break
    }
    puts "clock: $delayed delay buffers, [dict size $advanced] units hung higher"
}

# ----------------------------------------------------------------------
#  Macro clock lead
# ----------------------------------------------------------------------

# The buffer and its wire add more than the estimate where the tap is
# far off, so a macro that is still late moves up the tree one level.
proc upstream {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [[[$driver getInst] findITerm A] getNet]
}

proc advance_late_macros {minimum_lead} {
    for {set pass 0} {$pass < 4} {incr pass} {
        lassign [register_latencies] latencies means
        set register_mean [dict get $means fast]
        set late 0
        foreach inst [$::block getInsts] {
            set name [$inst getName]
            if {![string match macro_clock_buffer_* $name]} continue
            set input [$inst findITerm A]
            set lead [expr {$register_mean - [clock_arrival $name/Y fast]}]
            set parent [upstream [$input getNet]]
            if {$lead < $minimum_lead && $parent ne "" && [driver_of $parent] ne ""} {
                $input disconnect
                $input connect $parent
                incr late
            }
        }
        puts "clock: macro lead pass $pass, $late macros moved up"
        if {$late == 0} break
    }
}

# ----------------------------------------------------------------------
#  Slow clock pins
# ----------------------------------------------------------------------

# The clock pin slew bar is 60 ps at TT, and TT runs at 0.6 to 1.0 of
# SS. The builder drives some leaves from a branch point of a gated
# tree, up to 30 um away, and the router takes such leaves through
# congested M2 and M3 at two to three times the estimated length. So a
# leaf net gets a buffer for each 15 um bin of its loads where a register
# pin is over the slew limit at SS, or where a load lies farther than the
# reach from the driver.
proc split_slow_clock_nets {limit reach tag} {
    refresh_parasitics
    set dbu [$::block getDbUnitsPerMicron]
    set slow_nets {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $slow_nets [$net getName]]} continue
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        lassign [location_of [$driver getInst]] x0 y0
        lassign [location_of [$iterm getInst]] x y
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        if {$slew > $limit || $distance > $reach} {
            dict set slow_nets [$net getName] $net
        }
    }
    set added 0
    dict for {name net} $slow_nets {
        set bins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} continue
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
            set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] clock_slew_${tag}_$added]
            set branch [odb::dbNet_create $::block clock_slew_net_${tag}_$added]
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
    puts "clock: [dict size $slow_nets] leaf nets over $limit ps at SS or $reach um long, $added buffers"
}

# ----------------------------------------------------------------------
#  Tree figures
# ----------------------------------------------------------------------

# One line for each corner (insertion, spread, port registers, slowest
# clock pin) and the buffer count, on whatever parasitics are loaded.
proc clock_tree_figures {stage} {
    lassign [register_latencies] latencies means
    set ports [port_registers]
    set lines {}
    foreach corner {slow fast} {
        set values {}
        set worst_port 0.0
        dict for {iterm corners} $latencies {
            set value [dict get $corners $corner]
            lappend values $value
            set name [[$iterm getInst] getName]
            if {[dict exists $ports $name]} {
                set offset [expr {$value - [dict get $means $corner]}]
                if {abs($offset) > abs($worst_port)} {
                    set worst_port $offset
                }
            }
        }
        set values [lsort -real $values]
        lappend lines [format "%-8s %-4s insertion %6.1f ps  spread %6.1f ps  port registers %+6.1f ps" \
            $stage [dict get {slow SS fast FF} $corner] [dict get $means $corner] \
            [expr {[lindex $values end] - [lindex $values 0]}] $worst_port]
    }

    # The late slew of a vertex is the largest over the corners, so SS.
    set slew 0.0
    set slew_pin ""
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set value [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        if {$value > $slew} {
            set slew $value
            set slew_pin [get_full_name $pin]
        }
    }
    lappend lines [format "%-8s SS   slowest register clock pin %.1f ps (%s)" $stage $slew $slew_pin]
    set buffers 0
    foreach inst [$::block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            incr buffers
        }
    }
    lappend lines [format "%-8s clock buffers %d" $stage $buffers]
    puts [join $lines \n]
    return $lines
}

# ----------------------------------------------------------------------
#  Early port registers
# ----------------------------------------------------------------------

# Port registers must sit within 50 ps of the register mean at every
# corner. One that is earlier than the limit at SS gets a buffer at its
# own clock pin.
proc delay_early_port_registers {limit tag} {
    lassign [register_latencies] latencies means
    set delayed 0
    dict for {name port} [port_registers] {
        set iterm [[$::block findInst $name] findITerm CLK]
        if {![dict exists $latencies $iterm]} continue
        if {[dict get $latencies $iterm slow] - [dict get $means slow] < -$limit} {
            delay_unit $iterm clock_delay_${tag}_port_$delayed
            incr delayed
        }
    }
    puts "clock: $delayed early port registers delayed"
}

# ----------------------------------------------------------------------
#  Port registers on the router's parasitics
# ----------------------------------------------------------------------

# The limit is 50 ps from the mean at every corner, and detailed routing
# moved a port register by up to 9 ps from its global-route figure
# (signoff-2). A late one is hung one level up its leaf, an early one
# gets a buffer at its clock pin.
proc balance_port_registers {limit tag} {
    lassign [register_latencies] latencies means
    set delayed 0
    set advanced 0
    dict for {name port} [port_registers] {
        set iterm [[$::block findInst $name] findITerm CLK]
        if {![dict exists $latencies $iterm]} continue
        set late 0.0
        set early 0.0
        foreach corner {slow fast} {
            set offset [expr {[dict get $latencies $iterm $corner] - [dict get $means $corner]}]
            set late [expr {max($late, $offset)}]
            set early [expr {min($early, $offset)}]
        }
        if {$late > $limit && $early > -$limit} {
            if {[advance_unit $iterm]} {
                incr advanced
            }
        } elseif {$early < -$limit && $late < $limit} {
            delay_unit $iterm clock_delay_${tag}_port_$delayed
            incr delayed
        }
    }
    puts "clock: $advanced late port registers hung higher, $delayed early ones delayed"
}
