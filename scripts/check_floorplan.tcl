# ======================================================================
#  check_floorplan.tcl       placed design against floorplan targets
# ======================================================================

set build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/place.odb"}]
set netlist $build/synth.v

set failures 0

proc verdict {item ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc settle {} {
    puts "floorplan check: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# ----------------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------------

set start_utilization 52.0
set aspect_ratio      2.0
set die_width         292.46
set die_height        147.42
set halo              2.0
set channel_rows      14.0
set pin_pitch         0.24
set top_layer         M7
set scan_chains       8
set south_groups      {lane0_* lane1_* link_tx_* link_rx_* rc_* cpl_*}
set north_groups      {clk apb_clk rst_n apb_rst_n apb_p* scan_*}

# ----------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------

if {![file exists $design] || ![file exists $netlist]} {
    verdict inputs 0 "missing $design or $netlist"
    settle
}
if {[file extension $design] eq ".def"} {
    set lef $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeregfile_128x64 fakeram7_256x34} {
        read_lef $lef/$name.lef
    }
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ----------------------------------------------------------------------
#  Outline and utilization
# ----------------------------------------------------------------------

# Starting utilization is the synthesized netlist over the core.
set areas {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set areas [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set synthesized 0.0
set stream [open $netlist]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\S+\s*\($} $line -> cell] && [dict exists $areas $cell]} {
        set synthesized [expr {$synthesized + [dict get $areas $cell]}]
    }
}
close $stream
set utilization [expr {100.0 * $synthesized / $core_area}]
verdict utilization [expr {abs($utilization - $start_utilization) <= 1.0}] \
    [format "synthesized cells and macros %.1f%% of the core (target %.0f%%)" $utilization $start_utilization]

# Outline fixed at RTL freeze
set die [$block getDieArea]
set width  [expr {[um [$die xMax]] - [um [$die xMin]]}]
set height [expr {[um [$die yMax]] - [um [$die yMin]]}]
verdict outline [expr {abs($width - $die_width) <= 0.01 && abs($height - $die_height) <= 0.01}] \
    [format "die %.2f x %.2f um (frozen %.2f x %.2f)" $width $height $die_width $die_height]

set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict aspect [expr {abs($ratio - $aspect_ratio) <= 0.1}] \
    [format "core %.2f x %.2f um, ratio %.2f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $ratio]

# ----------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------

set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set bad {}
dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set inst [$block findInst $name]
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        lappend bad "$name outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name is [$inst getPlacementStatus]"
    }
    dict for {other other_box} $boxes {
        if {$other eq $name} continue
        lassign $other_box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            lappend bad "$name overlaps $other"
        }
    }
}
verdict macros_legal [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join [lsort -unique $bad] "; "] : "[llength $macros] macros inside the core, fixed, apart"}]

# Macros stacked in one column keep two halos between them, so that no
# pin at a macro's foot or head is routed against its neighbour.
set bad {}
dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    dict for {other other_box} $boxes {
        lassign $other_box a0 b0 a1 b1
        if {$other eq $name || $a1 <= $x0 || $a0 >= $x1 || $b0 < $y1 - 1e-6} continue
        if {$b0 - $y1 < 2 * $halo - 1e-6} {
            lappend bad [format "%s %.2f um under %s" $name [expr {$b0 - $y1}] $other]
        }
    }
}
verdict macro_stacking [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad "; "] : "stacked macros at least [expr {2 * $halo}] um apart"}]

# Pins face a channel: R0 puts them west, MY east. The space in front of
# them reaches the core edge or the next macro beyond two halos and the
# rows that still get taps.
set bad {}
dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set orient [[$block findInst $name] getOrient]
    if {$orient ni {R0 MY}} {
        lappend bad "$name is $orient"
        continue
    }
    set front [expr {$orient eq "R0" ? $x0 - $core_x0 : $core_x1 - $x1}]
    dict for {other other_box} $boxes {
        lassign $other_box a0 b0 a1 b1
        if {$other eq $name || $b1 <= $y0 || $b0 >= $y1} continue
        if {$orient eq "R0" && $a1 <= $x0} {
            set front [expr {min($front, $x0 - $a1)}]
        }
        if {$orient eq "MY" && $a0 >= $x1} {
            set front [expr {min($front, $a0 - $x1)}]
        }
    }
    if {$front < 2 * $halo + $channel_rows - 1e-6} {
        lappend bad [format "%s pins face %.2f um" $name $front]
    }
}
verdict macro_orientation [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad "; "] : "every macro R0 or MY with its pins on a channel"}]

# ----------------------------------------------------------------------
#  Keep-outs and halos
# ----------------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    dict for {name macro_box} $boxes {
        lassign $macro_box a0 b0 a1 b1
        if {$x0 < $a1 + $halo - 1e-6 && $a0 - $halo + 1e-6 < $x1 && $y0 < $b1 + $halo - 1e-6 && $b0 - $halo + 1e-6 < $y1} {
            lappend intruders "[$inst getName] in the halo of $name"
            break
        }
    }
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
verdict halos [expr {[llength $intruders] == 0 && $unplaced == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $halo um of a macro, $unplaced unplaced"}]

# ----------------------------------------------------------------------
#  Lane hashes
# ----------------------------------------------------------------------

# Specification 7.2 gives each lane's fp_hash the south column of its
# lane, under its own buffer macros and input pins. A hash placed beside
# the column stretches the input registers' nets to it. The registers of
# each hash are counted by the center of their cells; at least half
# of them (hash_share) lie in the column.
set hash_share   0.5
set lane_columns {0 {1.0 79.0} 1 {83.0 160.0}}
dict for {lane span} $lane_columns {
    lassign $span col_x0 col_x1
    set total 0
    set inside 0
    set outside {}
    foreach inst [$block getInsts] {
        if {![string match u_lane${lane}.u_hash.* [$inst getName]]} continue
        incr total
        set box [$inst getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        if {$x >= $col_x0 && $x <= $col_x1} {
            incr inside
        } elseif {[llength $outside] == 0} {
            lappend outside [format "%s at x %.1f um" [$inst getName] $x]
        }
    }
    set share [expr {$total ? double($inside) / $total : 0.0}]
    verdict lane${lane}_hash [expr {$total > 0 && $share >= $hash_share}] \
        [expr {$total ? [format "%d of %d hash registers in x %.0f to %.0f um (%.0f%%, at least %.0f%%)%s" $inside $total $col_x0 $col_x1 \
            [expr {100.0 * $share}] [expr {100.0 * $hash_share}] [expr {[llength $outside] ? ", first outside [lindex $outside 0]" : ""}]] : "no hash register found"}]
}

# ----------------------------------------------------------------------
#  Supplies
# ----------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies [expr {[llength $floating] == 0}] \
    [expr {[llength $floating] ? "[llength $floating] supply pins off VDD/VSS, first [lindex $floating 0]" : "every supply pin on VDD or VSS"}]

# ----------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------

set declared {}
set stream [open $netlist]
regexp {module\s+dwm_top\s*\(([^)]*)\)} [read $stream] -> declared
close $stream
set declared [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $declared]

# Pin name, edge, layer and center, in declaration order and bit order
proc pin_list {patterns} {
    set result {}
    foreach pattern $patterns {
        foreach base [lsearch -all -inline -glob $::declared $pattern] {
            set bits {}
            foreach bterm [$::block getBTerms] {
                set name [$bterm getName]
                if {$name eq $base} {
                    lappend bits [list 0 $bterm]
                } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> stem bit] && $stem eq $base} {
                    lappend bits [list $bit $bterm]
                }
            }
            foreach entry [lsort -integer -index 0 $bits] {
                lappend result [lindex $entry 1]
            }
        }
    }
    return $result
}

proc pin_shape {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            return [list [[$box getTechLayer] getName] $x $y]
        }
    }
    return {}
}

set die [$block getDieArea]
set die_y1 [um [$die yMax]]

proc check_edge {item patterns edge} {
    set bad {}
    set previous -1e9
    set count 0
    foreach bterm [pin_list $patterns] {
        incr count
        set shape [pin_shape $bterm]
        if {$shape eq ""} {
            lappend bad "[$bterm getName] unplaced"
            continue
        }
        lassign $shape layer x y
        set on_edge [expr {$edge eq "south" ? $y < 1.0 : $y > $::die_y1 - 1.0}]
        if {!$on_edge || $layer ne "M5"} {
            lappend bad "[$bterm getName] on $layer at ($x, $y)"
        }
        if {$x < $previous + $::pin_pitch - 1e-6} {
            lappend bad [format "%s at x %.3f, %.3f after the previous pin" [$bterm getName] $x [expr {$x - $previous}]]
        }
        set previous $x
    }
    verdict $item [expr {[llength $bad] == 0 && $count > 0}] \
        [expr {[llength $bad] ? "[llength $bad] faults, first: [lindex $bad 0]" : "$count pins on M5, west to east in order, pitch >= $::pin_pitch um"}]
}

check_edge south_pins $south_groups south
check_edge north_pins $north_groups north

set listed [llength [pin_list [concat $south_groups $north_groups]]]
set total [llength [$block getBTerms]]
set supply 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply
    }
}
verdict pin_sides [expr {$listed + $supply == $total}] "$listed signal pins in edge groups, $supply supply pins, $total ports"

# ----------------------------------------------------------------------
#  Routing layers
# ----------------------------------------------------------------------

set above {}
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$bterm getName] pin on [$layer getName]"
            }
        }
    }
}
foreach script [glob -nocomplain flow/*.tcl] {
    set stream [open $script]
    set text [read $stream]
    close $stream
    foreach {match upper} [regexp -all -inline {set_routing_layers[^\n]*-\w+\s+M\d+-(M\d+)} $text] {
        if {[string range $upper 1 end] > [string range $top_layer 1 end]} {
            lappend above "$script routes to $upper"
        }
    }
}
verdict routing_layers [expr {[llength [lsort -unique $above]] == 0}] \
    [expr {[llength $above] ? [join [lrange [lsort -unique $above] 0 4] "; "] : "supply, pins and flow settings on M1 to $top_layer"}]

# ----------------------------------------------------------------------
#  Scan chains
# ----------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walk back from scan_out through port buffers and SI pins to scan_in.
proc trace_chain {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    for {set steps 0} {$steps < 20000} {incr steps} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_in\[$index\]"} {
                return [lreverse $flops]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list error "undriven net [$net getName] after [llength $flops] flops"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list error "chain runs into $master [$inst getName]"]
        }
        if {$net eq "NULL"} {
            return [list error "open scan input after [llength $flops] flops"]
        }
    }
    return [list error "no scan_in after 20000 steps"]
}

proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
    }
}

if {$scan_flops == 0} {
    verdict scan_chains 1 "no scan flops yet (netlist before the scan swap)"
    settle
}

set chained 0
set bad {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [trace_chain $index]
    if {[lindex $chain 0] eq "error"} {
        lappend bad "chain $index: [lindex $chain 1]"
        continue
    }
    incr chained [llength $chain]
    set clocks {}
    foreach inst $chain {
        dict set clocks [clock_port $inst] 1
    }
    set expected [expr {$index == $scan_chains - 1 ? "apb_clk" : "clk"}]
    if {[dict keys $clocks] ne [list $expected]} {
        lappend bad "chain $index clocked by [dict keys $clocks], not $expected"
    }
    if {[string match *stage1_q* [[lindex $chain end] getName]]} {
        lappend bad "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    puts [format "     chain %d: %5d flops on %s" $index [llength $chain] [dict keys $clocks]]
}
if {$chained != $scan_flops} {
    lappend bad "$chained flops in chains, $scan_flops scan flops"
}
set plain [expr {$flops - $scan_flops}]
if {$plain != 4} {
    lappend bad "$plain flops without scan, only the four reset synchronizer flops may be"
}
verdict scan_chains [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad "; "] : "$scan_chains chains hold all $scan_flops scan flops, $plain reset synchronizer flops left out"}]

# ----------------------------------------------------------------------
#  Flow settings
# ----------------------------------------------------------------------

proc setting {file pattern} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {[regexp $pattern $text -> value]} {
        return $value
    }
    return ""
}

set flow_halo [setting flow/floorplan.tcl {set halo\s+([\d.]+)}]
set flow_chains [setting flow/scan.tcl {set scan_chains\s+(\d+)}]
verdict flow_settings [expr {$flow_halo ne "" && $flow_halo >= $halo && $flow_chains == $scan_chains}] \
    "halo $flow_halo um, $flow_chains chains"

settle
