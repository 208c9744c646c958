# ======================================================================
#  eco_vt.tcl                threshold swap of new cells after the route
# ======================================================================
#
# Reads the routed ECO database (routed.odb) with its extraction
# (routed.spef, written by flow/eco_extract.tcl in a session of its own),
# and gives cells the super-low threshold variant of their master: first
# every new cell of the ECO on setup paths with less than ECO_VT_MARGIN ps
# of slack at SS; then the driver of any pin within 5 ps of the slew
# limit; last, the slowest rev A stage of the worst setup path through a
# new cell, one at a time up to the count ECO_VT_COUNT. The platform's R,
# L and SL variants of a cell share one abstract: the same size, pins and
# obstructions, only the implant layer differs. A swap therefore moves no cell and no wire, so
# the routed database stays routed and the extraction stays valid. Flops,
# clock gates, tie cells and cells on clock nets keep their masters. A
# swap on a hold path below 0 ps at either corner is taken back. Writes
# final.odb, final.def, final.v and reports/eco_vt.rpt.

set build $::env(BUILD)
set eco   $build/eco
set input $eco/routed.odb
set corners {slow fast}
source flow/setup.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $eco/reports
set margin  [expr {[info exists ::env(ECO_VT_MARGIN)] ? $::env(ECO_VT_MARGIN) : 10.0}]

# ----------------------------------------------------------------------
#  The ECO's new cells
# ----------------------------------------------------------------------

# eco.tcl lists every added cell under "added: N" in eco_cells.rpt, one
# "name master" line each. A count that does not match stops the stage.
set stream [open $reports/eco_cells.rpt]
set text [read $stream]
close $stream
if {![regexp {\nadded: (\d+)\n((?:  [^\n]*\n)*)} $text -> count body]} {
    error "eco_vt: no added section in eco_cells.rpt"
}
set new_cells {}
foreach line [split [string trimright $body \n] \n] {
    if {[llength $line] != 2} {
        error "eco_vt: unparsed line in eco_cells.rpt: $line"
    }
    dict set new_cells [lindex $line 0] 1
}
if {[dict size $new_cells] != $count} {
    error "eco_vt: eco_cells.rpt lists [dict size $new_cells] added cells, its count says $count"
}
foreach name [dict keys $new_cells] {
    if {[$block findInst $name] eq "NULL"} {
        error "eco_vt: added cell $name is not in the routed database"
    }
}

# ----------------------------------------------------------------------
#  Extraction and constraints
# ----------------------------------------------------------------------

# flow/eco_extract.tcl wrote the SPEF in a session of its own, since a
# database written after the extraction loses wires in the GDS.
foreach corner $corners {
    read_spef -corner $corner $eco/routed.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/eco_timing.tcl

source flow/vt_swap.tcl

proc timing_line {label} {
    set line [format "%-10s setup SS WNS %7.1f ps TNS %9.1f ps, hold SS %6.1f ps, hold FF %6.1f ps, decide %s" \
        $label [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] [decide_slack]]
    puts "eco_vt: $line"
    lappend ::summary $line
}
set summary {}
timing_line "routed"
set hold_floor [expr {min(0.0, [sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]

# ----------------------------------------------------------------------
#  Swaps on the setup paths
# ----------------------------------------------------------------------

# Each round takes up to 1000 endpoints below the margin, their worst
# path each. In the first phase every new candidate on those paths is
# swapped. Rounds end when no path is below the margin or no candidate
# is left on those paths.
proc violating_paths {} {
    return [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::margin]
}

set swapped {}
for {set round 1} {$round <= 20} {incr round} {
    set paths [violating_paths]
    if {[llength $paths] == 0} break
    set picks {}
    foreach path $paths {
        foreach stage [path_stages $path] {
            set inst [pin_inst [lindex $stage 0]]
            set inst_name [$inst getName]
            if {![dict exists $new_cells $inst_name] || [dict exists $picks $inst_name]} continue
            if {[sl_master $inst] ne ""} {
                dict set picks $inst_name $inst
            }
        }
    }
    if {[dict size $picks] == 0} break
    dict for {name inst} $picks {
        dict set swapped $name [[$inst getMaster] getName]
        $inst swapMaster [sl_master $inst]
    }
    puts "eco_vt: new cells, round $round, [llength $paths] endpoints below $margin ps, [dict size $picks] cells swapped"
}
timing_line "new cells"

# ----------------------------------------------------------------------
#  Slew
# ----------------------------------------------------------------------

# The Liberty limit of 320 ps binds at SS. A pin within 5 ps of it gets
# its net's driver swapped, when that driver is a candidate: the ECO's
# reroute took net _23244_ of rev A over the limit once (signoff-6).
set swapped_reva {}
set swapped_slew {}
foreach inst_name [slew_drivers $reports/eco_vt_slew.rpt 315] {
    set inst [$block findInst $inst_name]
    if {[dict exists $swapped $inst_name] || [sl_master $inst] eq "" || [on_clock_net $inst]} continue
    dict set swapped $inst_name [[$inst getMaster] getName]
    if {![dict exists $new_cells $inst_name]} {
        dict set swapped_reva $inst_name 1
    }
    $inst swapMaster [sl_master $inst]
    dict set swapped_slew $inst_name 1
}
puts "eco_vt: [dict size $swapped_slew] drivers swapped for slew"
if {[dict size $swapped_slew] > 0} {
    timing_line "slew"
}

# ----------------------------------------------------------------------
#  Rev A cells on the rule's paths
# ----------------------------------------------------------------------

# Rev A's combinational cells on the rule's paths, which rev A timed
# with an earlier input: the worst path below the margin that passes
# through a new cell gives up its slowest rev A stage, one swap at a
# time, so that each swap is judged on the timing that the one before
# left. Paths of rev A's own logic are left as signed off. A cell on a
# clock net, a flop or a clock gate is never a candidate. Each swap is a
# resized rev A cell of the ECO's own count, so the swaps stop where
# added, moved and resized cells would pass ECO_VT_COUNT.
proc reva_candidate {path} {
    set stages [path_stages $path]
    set through_new 0
    foreach stage $stages {
        if {[dict exists $::new_cells [[pin_inst [lindex $stage 0]] getName]]} {
            set through_new 1
            break
        }
    }
    if {!$through_new} {
        return ""
    }
    set best ""
    set best_delay -1
    foreach stage $stages {
        lassign $stage pin delay
        set inst [pin_inst $pin]
        if {[dict exists $::new_cells [$inst getName]]} continue
        if {[sl_master $inst] eq "" || [on_clock_net $inst]} continue
        if {$delay > $best_delay} {
            set best $inst
            set best_delay $delay
        }
    }
    return $best
}

set count_limit [expr {[info exists ::env(ECO_VT_COUNT)] ? $::env(ECO_VT_COUNT) : 460}]
set budget [expr {$count_limit - [dict size $new_cells] - [dict size $swapped_reva]}]
puts "eco_vt: $budget rev A cells may be swapped within a count of $count_limit"
while {$budget > 0} {
    set pick ""
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set pick [reva_candidate $path]
        if {$pick ne ""} break
    }
    if {$pick eq ""} break
    dict set swapped [$pick getName] [[$pick getMaster] getName]
    dict set swapped_reva [$pick getName] 1
    $pick swapMaster [sl_master $pick]
    incr budget -1
    if {[dict size $swapped_reva] % 10 == 0} {
        puts "eco_vt: [dict size $swapped_reva] rev A cells swapped, setup SS WNS [format %.1f [sta::worst_slack -corner slow -max]] ps"
    }
}
timing_line "rev A cells"

# ----------------------------------------------------------------------
#  Hold
# ----------------------------------------------------------------------

# A swapped cell on a hold path below the floor (0 ps, or the routed
# figure if that was lower) goes back to its master.
set restored {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $hold_floor] {
        if {[get_property $path slack] >= $hold_floor} continue
        foreach point [get_property $path points] {
            set inst [pin_inst [get_property $point pin]]
            if {$inst eq ""} continue
            set inst_name [$inst getName]
            if {[dict exists $swapped $inst_name] && ![dict exists $restored $inst_name]} {
                $inst swapMaster [$db findMaster [dict get $swapped $inst_name]]
                dict set restored $inst_name 1
            }
        }
    }
}
if {[dict size $restored] > 0} {
    timing_line "restored"
}

# ----------------------------------------------------------------------
#  Database and report
# ----------------------------------------------------------------------

check_placement -verbose
write_db      $eco/final.odb
write_def     $eco/final.def
write_verilog $eco/final.v

set file [open $reports/eco_vt.rpt w]
puts $file "setup margin: $margin ps at SS, own extraction of routed.odb (routed.spef)"
puts $file [join $summary \n]
puts $file "swapped to SL: [expr {[dict size $swapped] - [dict size $restored]}]"
dict for {name old} $swapped {
    if {[dict exists $restored $name]} continue
    set origin [expr {[dict exists $swapped_reva $name] ? "rev A" : "new"}]
    puts $file "  $name $old $origin"
}
puts $file "swapped for slew: [dict size $swapped_slew]"
puts $file "taken back for hold: [dict size $restored]"
foreach name [dict keys $restored] {
    puts $file "  $name"
}
close $file
set reva_kept [llength [lmap name [dict keys $swapped_reva] {expr {[dict exists $restored $name] ? [continue] : $name}}]]
puts "eco_vt: [expr {[dict size $swapped] - [dict size $restored]}] cells swapped to SL ($reva_kept of rev A), [dict size $restored] taken back"
