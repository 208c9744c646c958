# ======================================================================
#  swap.tcl                  threshold swap on the polished database
# ======================================================================

set build $::env(BUILD)
set input $build/swap/droute.odb
set corners {slow fast}
source flow/setup.tcl
source flow/vt_swap.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build/reports

# ----------------------------------------------------------------------
#  Extraction and constraints
# ----------------------------------------------------------------------

# The SPEF comes from a session of its own (extract.tcl), since a
# database written after the extraction loses wires in the GDS.
foreach corner $corners {
    read_spef -corner $corner $build/swap/droute.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
release_scan_enable

proc timing_line {label} {
    set line [format "%-8s setup SS %7.1f ps (TNS %8.1f), hold SS %6.1f ps, hold FF %6.1f ps" $label \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
    puts "swap: $line"
    lappend ::summary $line
}
set summary {}
timing_line "polished"

# ----------------------------------------------------------------------
#  Swaps on the setup paths
# ----------------------------------------------------------------------

# Hold buffers that the closure stage put on input paths can leave a few
# of them short of setup after the reroute (rc_req_ready to the rc read
# gate in signoff-9). Each round takes the endpoints below the margin at
# SS and gives the stage with the most delay on each worst path its SL
# variant. The margin covers the difference to the sign-off extraction.
set margin 5.0
set hold_floor [expr {min(5.0, [sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]

# A swapped cell on a hold path below the floor goes back to its master
# and is not picked again.
proc restore_hold {} {
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $::hold_floor] {
            if {[get_property $path slack] >= $::hold_floor} continue
            foreach point [get_property $path points] {
                set inst [pin_inst [get_property $point pin]]
                if {$inst eq ""} continue
                set name [$inst getName]
                if {[dict exists $::swapped $name]} {
                    $inst swapMaster [$::db findMaster [dict get $::swapped $name]]
                    dict unset ::swapped $name
                    dict set ::kept_back $name 1
                }
            }
        }
    }
}

set swapped {}
set kept_back {}
for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} break
    set picks {}
    foreach path $paths {
        set best ""
        set best_delay -1
        foreach stage [path_stages $path] {
            lassign $stage pin delay
            set inst [pin_inst $pin]
            if {$inst eq "" || [dict exists $kept_back [$inst getName]]} continue
            if {[sl_master $inst] eq "" || [on_clock_net $inst]} continue
            if {$delay > $best_delay} {
                set best $inst
                set best_delay $delay
            }
        }
        if {$best ne ""} {
            dict set picks [$best getName] $best
        }
    }
    if {[dict size $picks] == 0} break
    dict for {name inst} $picks {
        dict set swapped $name [[$inst getMaster] getName]
        $inst swapMaster [sl_master $inst]
    }

    restore_hold
    puts "swap: round $round, [llength $paths] endpoints below $margin ps, [dict size $picks] picked, [dict size $swapped] swapped, [dict size $kept_back] kept back for hold"
}
timing_line "swapped"

# ----------------------------------------------------------------------
#  Slew
# ----------------------------------------------------------------------

# The Liberty limit of 320 ps binds at SS. The polish stage's reroute can
# leave a long net a few ps over it (net5745 at 328.7 ps in signoff-9), so
# the driver of a pin within 5 ps of the limit takes its SL variant too.
set slew_swapped 0
foreach name [slew_drivers $reports/swap_slew.rpt 315] {
    set inst [$block findInst $name]
    if {[dict exists $swapped $name] || [dict exists $kept_back $name]} continue
    if {[sl_master $inst] eq "" || [on_clock_net $inst]} continue
    dict set swapped $name [[$inst getMaster] getName]
    $inst swapMaster [sl_master $inst]
    incr slew_swapped
}
restore_hold
puts "swap: $slew_swapped drivers swapped for slew"
timing_line "slew"

# ----------------------------------------------------------------------
#  Database and report
# ----------------------------------------------------------------------

check_placement -verbose
write_db $build/swap.odb

set file [open $reports/swap_summary.rpt w]
puts $file "setup margin $margin ps at SS, hold floor [format %.1f $hold_floor] ps"
puts $file [join $summary \n]
puts $file "swapped to SL: [dict size $swapped]"
dict for {name old} $swapped {
    puts $file "  $name $old"
}
puts $file "kept back for hold: [dict size $kept_back]"
close $file
