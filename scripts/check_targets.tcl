# ======================================================================
#  check_targets.tcl         targets beyond the sign-off command
# ======================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build [setting BUILD build/flow]
set input [setting OWN_CHECKS_INPUT $build/final.odb]

file mkdir $build/reports
set report [open $build/reports/own_checks.rpt w]
set passed 0
set failed 0

proc say {line} {
    puts $line
    puts $::report $line
    flush $::report
}

proc verdict {item ok figures} {
    say [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figures]
    if {$ok} {
        incr ::passed
    } else {
        incr ::failed
    }
}

proc settle {} {
    say "own checks: $::passed passed, $::failed failed"
    close $::report
    exit [expr {$::failed || $::passed != 7 ? 1 : 0}]
}

# Run one item, so that an error fails it instead of ending the script.
proc item {name body} {
    if {[catch {uplevel 1 $body} message] == 1} {
        verdict $name 0 "error: [lindex [split $message \n] 0]"
    }
}

# ----------------------------------------------------------------------
#  Bars
# ----------------------------------------------------------------------

set slvt_max_pct   [setting OWN_SLVT_MAX_PCT 25]
set outline_width  [setting OUTLINE_WIDTH    292.46]
set outline_height [setting OUTLINE_HEIGHT   147.42]
set outline_tol    0.01
set aspect_range   {1.8 2.2}
# The latency spread bar is the project's own, not the customer's.
set skew_max_ps    [setting OWN_SKEW_MAX_PS  100]
set clock_sdc      [setting OWN_CLOCK_SDC    ""]
set clock_names    {clk apb_clk}
set density_max    [setting OWN_DENSITY_MAX_PCT     60]
set decide_min_ps  [setting OWN_DECIDE_SLACK_MIN_PS 150]
set south_groups   {lane0_* lane1_* link_tx_* link_rx_* rc_* cpl_*}
set north_groups   {clk apb_clk rst_n apb_rst_n apb_p* scan_en scan_in scan_out}

# ----------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------

set missing {}
foreach path [list $input constraints/func.sdc $clock_sdc [setting SPEF_SLOW ""] [setting SPEF_FAST ""]] {
    if {$path ne "" && ![file readable $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    verdict input 0 "missing [join $missing {, }]"
    settle
}

set corners {slow fast}
if {[catch {source flow/setup.tcl} message]} {
    verdict input 0 "views of $input not loaded: [lindex [split $message \n] 0]"
    settle
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------
#  SLVT share
# ----------------------------------------------------------------------

# Standard cells only: macros, taps, fill and decap are left out.
proc is_logic {master} {
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|FILL|DECAP)} [$master getName]]}]
}

item slvt {
    set flavors {L 0 R 0 SL 0}
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_logic $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        } else {
            lappend unknown [$master getName]
        }
    }
    set total [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL] + [llength $unknown]}]
    if {$total == 0} {
        error "no standard cells"
    }
    set slvt [dict get $flavors SL]
    set share [expr {100.0 * $slvt / $total}]
    set figures [format "%d SLVT of %d cells, %.3f%% (LVT %d, RVT %d), limit %s%%" \
        $slvt $total $share [dict get $flavors L] [dict get $flavors R] $slvt_max_pct]
    if {[llength $unknown]} {
        append figures ", [llength $unknown] of no known flavor ([lindex $unknown 0])"
    }
    verdict slvt [expr {$share <= $slvt_max_pct && [llength $unknown] == 0}] $figures
}

# ----------------------------------------------------------------------
#  Outline and utilization
# ----------------------------------------------------------------------

item outline {
    set die [$block getDieArea]
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

    # Taps count as cells, fill does not.
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|FILL)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set ratio [expr {$width / $height}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

    lassign $aspect_range ratio_min ratio_max
    set ok [expr {$ratio >= $ratio_min && $ratio <= $ratio_max
                  && abs($width - $outline_width) <= $outline_tol
                  && abs($height - $outline_height) <= $outline_tol}]
    verdict outline $ok [format "die %.2f x %.2f um (frozen %s x %s), %.1f um2, ratio %.3f (%s to %s), utilization %.1f%% (cells %.1f + macros %.1f over core %.1f um2)" \
        $width $height $outline_width $outline_height [expr {$width * $height}] $ratio $ratio_min $ratio_max \
        $utilization $cell_area $macro_area $core_area]
}

# ----------------------------------------------------------------------
#  Pin order
# ----------------------------------------------------------------------

proc group_of {base groups} {
    set index 0
    foreach pattern $groups {
        if {[string match $pattern $base]} {
            return $index
        }
        incr index
    }
    return -1
}

item pin_order {
    set die [$block getDieArea]
    set faults {}
    set south {}
    set north 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bit 0
        if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            set base $name
        }
        set south_index [group_of $base $south_groups]
        set north_index [group_of $base $north_groups]
        if {$south_index < 0 && $north_index < 0} {
            lappend faults "$name in no edge group"
            continue
        }

        if {[llength [$bterm getBPins]] == 0} {
            lappend faults "$name has no pin"
            continue
        }
        set box [$bterm getBBox]
        set gaps [dict create \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
            west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        if {[dict get $gaps $side] > $dbu / 2} {
            set side inside
        }

        if {$south_index >= 0} {
            if {$side ne "south"} {
                lappend faults "$name on the $side edge"
                continue
            }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            dict lappend south $south_index [list $base $bit $x $name]
        } elseif {$side ne "north"} {
            lappend faults "$name on the $side edge"
        } else {
            incr north
        }
    }

    # Bits rise west to east within a bus, groups follow one another.
    set spans {}
    set previous_east -1e9
    for {set index 0} {$index < [llength $south_groups]} {incr index} {
        set label [string trimright [lindex $south_groups $index] *_]
        if {![dict exists $south $index]} {
            lappend faults "no $label ports"
            continue
        }
        set pins [dict get $south $index]
        set buses {}
        foreach pin $pins {
            dict lappend buses [lindex $pin 0] $pin
        }
        dict for {base bits} $buses {
            set last_x -1e9
            foreach pin [lsort -integer -index 1 $bits] {
                lassign $pin - bit x name
                if {$x <= $last_x} {
                    lappend faults [format "%s at x %.3f, not east of bit below" $name $x]
                }
                set last_x $x
            }
        }
        set xs [lsort -real [lmap pin $pins {lindex $pin 2}]]
        set west [lindex $xs 0]
        set east [lindex $xs end]
        if {$west <= $previous_east} {
            lappend faults [format "%s starts at x %.3f, west of the previous group's end" $label $west]
        }
        set previous_east $east
        lappend spans [format "%s %d (%.1f-%.1f)" $label [llength $pins] $west $east]
    }

    set count [llength [concat {*}[dict values $south]]]
    if {[llength $faults]} {
        verdict pin_order 0 "[llength $faults] faults, first: [lindex $faults 0]"
    } else {
        verdict pin_order 1 "south $count pins west to east: [join $spans {, }] um; north $north pins"
    }
}

# ----------------------------------------------------------------------
#  Decide and APB density
# ----------------------------------------------------------------------

# Overlap of an object with a box, in dbu squared
proc overlap {box region} {
    lassign $region x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    return [expr {double($dx) * $dy}]
}

# The region is taken two ways, and both must stay under the limit. The
# box spans the registers and clock gates of decide, apb_regs and the
# crossing, the only cells that synthesis names after their unit. The
# column is the north center column of the floorplan, the rows between
# the fourth and fifth cache macros from the west, above their foot.
item density {
    set box {1e12 1e12 -1e12 -1e12}
    set cache {}
    foreach inst [$block getInsts] {
        set bounds [$inst getBBox]
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend cache [list [$bounds xMin] [$bounds yMin] [$bounds xMax]]
        }
        if {![regexp {^u_(decide|apb|cfg)\.} [$inst getName]]} continue
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
                      [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
    }
    if {[lindex $box 0] > [lindex $box 2]} {
        error "no decide or APB cells"
    }
    if {[llength $cache] != 8} {
        error "[llength $cache] cache macros, not 8"
    }
    set cache [lsort -integer -index 0 $cache]
    set column [list [lindex $cache 3 2] [lindex $cache 3 1] [lindex $cache 4 0] [[$block getCoreArea] yMax]]
    set regions [dict create box $box column $column]

    # Free sites are row area less taps. Fill and decap count as free.
    set sites {box 0.0 column 0.0}
    set taps  {box 0.0 column 0.0}
    set cells {box 0.0 column 0.0}
    foreach row [$block getRows] {
        dict for {name region} $regions {
            dict set sites $name [expr {[dict get $sites $name] + [overlap [$row getBBox] $region]}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
            set kind taps
        } elseif {[is_logic $master]} {
            set kind cells
        } else {
            continue
        }
        dict for {name region} $regions {
            set area [overlap [$inst getBBox] $region]
            if {$area > 0} {
                dict set $kind $name [expr {[dict get [set $kind] $name] + $area}]
            }
        }
    }

    set ok 1
    set figures {}
    dict for {name region} $regions {
        set free [expr {[dict get $sites $name] - [dict get $taps $name]}]
        if {$free <= 0} {
            error "no free sites in the $name"
        }
        set density [expr {100.0 * [dict get $cells $name] / $free}]
        if {$density >= $density_max} {
            set ok 0
        }
        lassign [lmap value $region {um $value}] x0 y0 x1 y1
        lappend figures [format "%s (%.1f-%.1f, %.1f-%.1f) %.1f%% (%.1f of %.1f um2)" \
            $name $x0 $x1 $y0 $y1 $density [um [um [dict get $cells $name]]] [um [um $free]]]
    }
    verdict density $ok "[join $figures {, }], limit $density_max%"
}

# ----------------------------------------------------------------------
#  Parasitics and clocks
# ----------------------------------------------------------------------

# A failure here is held for both clock items, which then fail.
set spef_slow [setting SPEF_SLOW ""]
set spef_fast [setting SPEF_FAST ""]
set timing_error ""
set code [catch {
    if {$spef_slow ne "" || $spef_fast ne ""} {
        if {$spef_slow eq "" || $spef_fast eq ""} {
            error "SPEF_SLOW and SPEF_FAST must be given together"
        }
        read_spef -corner slow $spef_slow
        read_spef -corner fast $spef_fast
        set parasitics "SPEF $spef_slow, $spef_fast"
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global routes"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    say "     parasitics     $parasitics"

    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    if {$clock_sdc ne ""} {
        read_sdc $clock_sdc
    }
    set_propagated_clock [all_clocks]
} message]
if {$code == 1} {
    set timing_error "timing not set up: [lindex [split $message \n] 0]"
}

# ----------------------------------------------------------------------
#  Clock latency and spread
# ----------------------------------------------------------------------

# Edge that launches the register, from its clock-to-output arcs
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Early or late latency of one clock at a pin, by corner, in ps
proc pin_latency {vertex edge side clock_name} {
    set found {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> corner clock mark kind]} continue
        if {$clock ne $clock_name} continue
        if {$kind ne "prop"} {
            error "$clock_name is not propagated"
        }
        set origin [lindex $::waveform($clock) [expr {$mark eq "^" ? 0 : 1}]]
        set latency [expr {[$path arrival] * 1e12 - $origin}]
        if {![dict exists $found $corner]} {
            dict set found $corner $latency
        } elseif {$side eq "max"} {
            dict set found $corner [expr {max($latency, [dict get $found $corner])}]
        } else {
            dict set found $corner [expr {min($latency, [dict get $found $corner])}]
        }
    }
    $paths finish
    return $found
}

proc summary {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

item clock_latency {
    if {$timing_error ne ""} {
        error $timing_error
    }
    # Arrivals are searched only once some slack is asked for.
    foreach corner $corners {
        sta::worst_slack -corner $corner -max
    }

    set spreads {}
    set ok 1
    foreach clock_name $clock_names {
        set clock [sta::find_clock $clock_name]
        if {$clock eq "NULL"} {
            error "no clock $clock_name"
        }
        # Waveform times in ps, for registers on the falling edge
        set ::waveform($clock_name) [lmap time [$clock waveform] {expr {$time * 1e12}}]

        set latencies {}
        foreach pin [all_registers -clock_pins -clock $clock_name] {
            set kind [expr {[get_property [$pin instance] ref_name] in $macros ? "macros" : "registers"}]
            set vertex [lindex [$pin vertices] 0]
            set edge [active_edge $vertex]
            if {$edge eq ""} {
                error "no active edge at [get_full_name $pin]"
            }
            set early [pin_latency $vertex $edge min $clock_name]
            set late  [pin_latency $vertex $edge max $clock_name]
            foreach corner $corners {
                if {![dict exists $early $corner] || ![dict exists $late $corner]} {
                    error "no $clock_name arrival at [get_full_name $pin] in $corner"
                }
                # Taken midway between early and late, which the derates pull apart
                dict lappend latencies "$corner $kind" [expr {([dict get $early $corner] + [dict get $late $corner]) / 2.0}]
            }
        }

        foreach corner $corners {
            if {![dict exists $latencies "$corner registers"]} {
                error "no registers on $clock_name"
            }
            lassign [summary [dict get $latencies "$corner registers"]] low mean high spread
            set line [format "     %-8s %-4s registers %5d  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" \
                $clock_name $corner [llength [dict get $latencies "$corner registers"]] $low $mean $high $spread]
            if {[dict exists $latencies "$corner macros"]} {
                lassign [summary [dict get $latencies "$corner macros"]] low mean high
                append line [format ", macros %2d  min %6.1f  mean %6.1f  max %6.1f ps" \
                    [llength [dict get $latencies "$corner macros"]] $low $mean $high]
            }
            say $line
            lappend spreads [format "%s %s %.1f" $clock_name $corner $spread]
            if {$spread > $skew_max_ps} {
                set ok 0
            }
        }
    }
    verdict clock_latency $ok "register spread [join $spreads {, }] ps, limit $skew_max_ps ps"
}

# ----------------------------------------------------------------------
#  Clock-path slew
# ----------------------------------------------------------------------

# Limits per clock name from set_max_transition -clock_path, in ps
proc clock_slew_limits {files} {
    set limits {}
    foreach file $files {
        set stream [open $file]
        set text [read $stream]
        close $stream
        foreach line [split [string map {"\\\n" " "} $text] \n] {
            if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
            if {![regexp {\s(\d+(?:\.\d+)?)\s} "$line " -> value]} {
                error "no value in '$line'"
            }
            if {[regexp {\[all_clocks\]} $line]} {
                set names [lmap clock [all_clocks] {get_name $clock}]
            } elseif {[regexp {\[get_clocks\s+\{?([\w\s]+?)\}?\s*\]} $line -> names]} {
            } else {
                error "clocks not read from '$line'"
            }
            foreach name $names {
                if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                    dict set limits $name $value
                }
            }
        }
    }
    return $limits
}

item clock_slew {
    if {$timing_error ne ""} {
        error $timing_error
    }
    set files constraints/func.sdc
    if {$clock_sdc ne ""} {
        lappend files $clock_sdc
    }
    set limits [clock_slew_limits $files]
    if {[dict size $limits] == 0} {
        verdict clock_slew 1 "no clock-path slew limit set in [join $files {, }], none measured"
        return
    }

    set pins [lmap port [get_ports $clock_names] {sta::get_port_pin_error pin $port}]
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} {
            lappend pins $pin
        }
    }

    set over 0
    set worst {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] end]
        set limit ""
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
                set limit [dict get $limits $name]
            }
        }
        if {$limit eq ""} continue
        foreach corner $corners {
            set scene [sta::find_scene $corner]
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge $scene max 0 3]
                if {![string is double -strict $slew]} {
                    error "slew '$slew' at [get_full_name $pin]"
                }
                if {$slew > $limit} {
                    incr over
                }
                if {![dict exists $worst $corner] || $slew - $limit > [lindex [dict get $worst $corner] 0]} {
                    dict set worst $corner [list [expr {$slew - $limit}] $slew $limit [get_full_name $pin]]
                }
            }
        }
    }
    if {[dict size $worst] == 0} {
        error "no clock pin under a limit"
    }
    set figures [list "[llength $pins] clock pins"]
    dict for {corner entry} $worst {
        lassign $entry - slew limit name
        lappend figures [format "%s worst %.1f ps (limit %s) at %s" $corner $slew $limit $name]
    }
    verdict clock_slew [expr {$over == 0}] "$over over, [join $figures {, }]"
}

# ----------------------------------------------------------------------
#  Decide cycle
# ----------------------------------------------------------------------

# Every register of decide that closes F+4, by instance name. The segment
# table is written at F, the frame counters count a cycle after the
# decision, and ack_seq_q copies the acknowledgment, so these are left out.
item decide_slack {
    if {$timing_error ne ""} {
        error $timing_error
    }
    set endpoints {}
    foreach cell [get_cells u_decide.*] {
        if {![regexp {^u_decide\.(u_table|u_data_count|u_ref_count|ack_seq_q)} [get_full_name $cell]]} {
            lappend endpoints $cell
        }
    }
    if {[llength $endpoints] == 0} {
        error "no decide registers"
    }

    set worst ""
    foreach path [find_timing_paths -path_delay max -corner slow -to $endpoints -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq "" || ![string is double -strict [get_property $worst slack]]} {
        error "no constrained path into the decide registers"
    }
    set slack [get_property $worst slack]
    verdict decide_slack [expr {$slack >= $decide_min_ps}] [format \
        "slow setup %.1f ps from %s to %s, worst of %d cells, limit %s ps" $slack \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
        [llength $endpoints] $decide_min_ps]
}

settle
