# ======================================================================
#  floorplan.tcl             outline, macros, pins and taps
# ======================================================================

set build $::env(BUILD)
set input $build/synth.v
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------

# Outline fixed at RTL freeze, so that no change of netlist area moves
# the die or the pins. Height in whole rows, width in whole 0.432 um
# steps (common multiple of the site and M5 pitch).
set row_height  0.27
set core_height [expr {538 * $row_height}]
set core_width  [expr {672 * 0.432}]
set margin      1.08

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, cells and macros %.0f um2 (%.1f%%)" \
    $core_width $core_height $die_x1 $die_y1 $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
#  Macro classes
# ----------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Lane of a buffer macro: walk back from its write data to a port.
proc lane_of {name} {
    set frontier {}
    foreach iterm [[$::block findInst $name] getITerms] {
        if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[regexp {^lane([01])_data} [$bterm getName] -> lane]} {
                    return $lane
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    error "no lane data port reaches the write data of $name"
}

set cache_macros  [instances_of fakeram_256x128]
set cpl_macros    [instances_of fakeram7_256x34]
set buffer_macros {0 {} 1 {}}
foreach name [instances_of fakeregfile_128x64] {
    dict lappend buffer_macros [lane_of $name] $name
}

if {[llength $cache_macros] != 8 || [llength $cpl_macros] != 2 ||
    [llength [dict get $buffer_macros 0]] != 4 || [llength [dict get $buffer_macros 1]] != 4} {
    error "expected 8 cache, 2 completion and 4 + 4 buffer macros"
}

# ----------------------------------------------------------------------
#  Macro placement
# ----------------------------------------------------------------------

# Every macro has its pins on one edge (M4): west in R0, east in MY.
# Pairs face each other across a channel that holds 16 um of rows, so
# that its rows still get taps. Backs abut, which gives the center
# column the 8 um that global routing needed at its foot.
set halo    2.0
set channel 20.0
set backs   0.0

# place_macro puts pins on M4 tracks by rounding the origin to 48 nm, so
# origins are rounded down here to keep every macro inside the core.
proc on_grid {value} {
    return [expr {floor($value / 0.048 + 1e-9) * 0.048}]
}

proc place_pairs {names x y} {
    set y [on_grid $y]
    set index 0
    foreach name $names {
        set master [[$::block findInst $name] getMaster]
        set width  [microns [$master getWidth]]
        if {$index % 2 == 0} {
            place_macro -macro_name $name -location [list $x $y] -orientation MY
            set x [expr {$x + $width + $::channel}]
        } else {
            place_macro -macro_name $name -location [list $x $y] -orientation R0
            set x [expr {$x + $width + $::backs}]
        }
        incr index
    }
    return [expr {$x - $::backs}]
}

proc group_width {names} {
    set width 0.0
    foreach name $names {
        set width [expr {$width + [microns [[[$::block findInst $name] getMaster] getWidth]]}]
    }
    set pairs [expr {[llength $names] / 2}]
    return [expr {$width + $pairs * $::channel + ($pairs - 1) * $::backs}]
}

# north band: cache banks 0-1 west, 2-3 east, flush with the top edge
set cache_height [microns [[[$block findInst [lindex $cache_macros 0]] getMaster] getHeight]]
set cache_y      [on_grid [expr {$core_y1 - $cache_height}]]
set west_end     [place_pairs [lrange $cache_macros 0 3] $core_x0 $cache_y]

# completion macros stacked at the north-east corner, pins west. Abutted,
# a pin at the foot of the upper macro was routed too close to the lower
# one's blockage (M4 spacing), so the stack keeps two halos between them.
set cpl_master [[$block findInst [lindex $cpl_macros 0]] getMaster]
set cpl_width  [microns [$cpl_master getWidth]]
set cpl_height [microns [$cpl_master getHeight]]
set cpl_x      [expr {$core_x1 - $cpl_width}]
set stack_gap  [expr {2 * $halo}]
set upper_y    [on_grid [expr {$core_y1 - $cpl_height}]]
set lower_y    [on_grid [expr {$upper_y - $cpl_height - $stack_gap}]]
place_macro -macro_name [lindex $cpl_macros 1] -location [list $cpl_x $upper_y] -orientation R0
place_macro -macro_name [lindex $cpl_macros 0] -location [list $cpl_x $lower_y] -orientation R0

# banks 2-3 end one channel west of the completion macros
set east_start [expr {$cpl_x - $channel - [group_width [lrange $cache_macros 4 7]]}]
set center_width [expr {$east_start - $backs - $west_end}]
if {$center_width < 20.0} {
    error [format "center column only %.1f um wide" $center_width]
}
place_pairs [lrange $cache_macros 4 7] $east_start $cache_y
set center_x0 [expr {$west_end + $halo}]
set center_x1 [expr {$east_start - $halo}]
puts [format "center column: %.2f to %.2f um" $center_x0 $center_x1]

# south band: each lane's buffers under the cache band, lane 0 at the
# west edge and lane 1 back to back with it
set buffer_master [[$block findInst [lindex [dict get $buffer_macros 0] 0]] getMaster]
set buffer_y [on_grid [expr {$cache_y - 2 * $halo - [microns [$buffer_master getHeight]]}]]
set lane_x {}
set x $core_x0
foreach lane {0 1} {
    dict set lane_x $lane [list $x [expr {$x + [group_width [dict get $buffer_macros $lane]]}]]
    set x [expr {[place_pairs [dict get $buffer_macros $lane] $x $buffer_y] + $backs}]
}

# ----------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------

# Ports by group in declaration order, each bus bit-ascending
set netlist [open $build/synth.v]
regexp {module\s+dwm_top\s*\(([^)]*)\)} [read $netlist] -> declared
close $netlist
set declared [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $declared]

proc ports_with {pattern} {
    set names {}
    foreach base [lsearch -all -inline -glob $::declared $pattern] {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list 0 $name]
            } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> stem bit] && $stem eq $base} {
                lappend bits [list $bit $name]
            }
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

# Pins sit on every fifth M5 track (0.24 um).
set track_pitch 0.048
set track_x0    0.012
set pin_pitch   [expr {5 * $track_pitch}]

# pin centers half a pin length inside the die edge
set pin_y(south) 0.096
set pin_y(north) [expr {$die_y1 - 0.096}]

proc on_track {x} {
    return [expr {$::track_x0 + round(($x - $::track_x0) / $::track_pitch) * $::track_pitch}]
}

proc place_row {names x0 y} {
    set x [on_track $x0]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $::pin_pitch}]
    }
}

# south edge: lanes centerd under their buffers, the rest spread evenly
set south_groups {}
foreach prefix {lane0_ lane1_ link_tx_ link_rx_ rc_ cpl_} {
    lappend south_groups [ports_with ${prefix}*]
}
foreach lane {0 1} {
    set names [lindex $south_groups $lane]
    lassign [dict get $lane_x $lane] left right
    set span [expr {[llength $names] * $pin_pitch}]
    place_row $names [expr {($left + $right - $span) / 2.0}] $pin_y(south)
}

set rest [lrange $south_groups 2 end]
set rest_pins 0
foreach names $rest {
    incr rest_pins [llength $names]
}
set rest_x0 [expr {[lindex [dict get $lane_x 1] 1] + $halo}]
set gap [expr {($core_x1 - $rest_x0 - $rest_pins * $pin_pitch) / ([llength $rest] + 1)}]
if {$gap < 0} {
    error "south edge too short for its pins"
}
set x [expr {$rest_x0 + $gap}]
foreach names $rest {
    place_row $names $x $pin_y(south)
    set x [expr {$x + [llength $names] * $pin_pitch + $gap}]
}

# north edge over the center column
set north {}
foreach pattern {clk apb_clk rst_n apb_rst_n apb_p* scan_*} {
    lappend north {*}[ports_with $pattern]
}
set span [expr {[llength $north] * $pin_pitch}]
place_row $north [expr {($center_x0 + $center_x1 - $span) / 2.0}] $pin_y(north)

# ----------------------------------------------------------------------
#  Rows and taps
# ----------------------------------------------------------------------

# Rows stop at each macro halo. A row piece under 14 um gets no tap, so
# no channel is narrower than that.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $build/floorplan.odb
