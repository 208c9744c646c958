# ======================================================================
#  check_eco.tcl             ECO size and frozen parts of two databases
# ======================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set base_path [setting ECO_CHECK_BASE ""]
set eco_path  [setting ECO_CHECK_ECO  ""]
set limit     [setting ECO_LIMIT      300]
set report    [setting ECO_CHECK_REPORT ""]

set lines {}
set failed 0

proc say {line} {
    puts $line
    lappend ::lines $line
}

proc verdict {item ok figures} {
    say [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figures]
    if {!$ok} {
        incr ::failed
    }
}

proc finish {} {
    say "eco check: [expr {$::failed ? "FAIL" : "PASS"}], $::failed failed"
    if {$::report ne ""} {
        set file [open $::report w]
        puts $file [join $::lines \n]
        close $file
    }
    exit [expr {$::failed ? 1 : 0}]
}

# ----------------------------------------------------------------------
#  Databases
# ----------------------------------------------------------------------

set missing {}
foreach path [list $base_path $eco_path] {
    if {$path eq "" || ![file readable $path]} {
        lappend missing "'$path'"
    }
}
if {[llength $missing]} {
    verdict input 0 "missing [join $missing {, }]"
    finish
}

proc load_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}
set base [load_block $base_path]
set eco  [load_block $eco_path]

proc is_fill {inst} {
    return [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]
}

proc place_of {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pins_of {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $pins
}

proc instances {block} {
    set result {}
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            dict set result [$inst getName] $inst
        }
    }
    return $result
}
set base_insts [instances $base]
set eco_insts  [instances $eco]

# ----------------------------------------------------------------------
#  Added and moved cells
# ----------------------------------------------------------------------

set added {}
set moved {}
set resized {}
dict for {name inst} $eco_insts {
    if {![dict exists $base_insts $name]} {
        lappend added $name
        continue
    }
    set old [dict get $base_insts $name]
    if {[$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient]} {
        lappend moved $name
    }
    if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set removed [lmap name [dict keys $base_insts] {
    expr {[dict exists $eco_insts $name] ? [continue] : $name}
}]
# A resized cell counts against the limit as a moved one does, and a
# cell both moved and resized counts once.
set changed [lsort -unique [concat $moved $resized]]
set count [expr {[llength $added] + [llength $changed]}]
verdict size [expr {$count <= $limit}] [format \
    "%d counted: %d added, %d moved, %d resized (limit %d), %d removed, fill left out" \
    $count [llength $added] [llength $moved] [llength $resized] $limit [llength $removed]]

# ----------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------

# Cells reached from the clock ports through buffers, inverters and
# clock gates, as the tree builder and the flow's gates left them
proc clock_cells {block} {
    set cells {}
    set frontier {}
    foreach port {clk apb_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend frontier [$bterm getNet]
        }
    }
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
                dict set cells [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $cells
}

set base_clock [clock_cells $base]
set eco_clock  [clock_cells $eco]
set changed {}
dict for {name inst} $base_clock {
    if {![dict exists $eco_clock $name]} {
        lappend changed "$name gone"
        continue
    }
    set other [dict get $eco_clock $name]
    if {[place_of $inst] ne [place_of $other] || [pins_of $inst] ne [pins_of $other]} {
        lappend changed "$name changed"
    }
}
dict for {name inst} $eco_clock {
    if {![dict exists $base_clock $name]} {
        lappend changed "$name new"
    }
}
verdict clock_tree [expr {![llength $changed]}] \
    "[dict size $base_clock] cells, [llength $changed] changed[expr {[llength $changed] ? ": [join [lrange $changed 0 9] {, }]" : ""}]"

# ----------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------

proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

set changed {}
set eco_pins {}
foreach bterm [$eco getBTerms] {
    dict set eco_pins [$bterm getName] $bterm
}
foreach bterm [$base getBTerms] {
    set name [$bterm getName]
    if {![dict exists $eco_pins $name]} {
        lappend changed "$name gone"
        continue
    }
    set other [dict get $eco_pins $name]
    if {[pin_shapes $bterm] ne [pin_shapes $other] || [$bterm getIoType] ne [$other getIoType]} {
        lappend changed "$name changed"
    }
    dict unset eco_pins $name
}
foreach name [dict keys $eco_pins] {
    lappend changed "$name new"
}
verdict pins [expr {![llength $changed]}] \
    "[llength [$base getBTerms]] pins, [llength $changed] changed[expr {[llength $changed] ? ": [join [lrange $changed 0 9] {, }]" : ""}]"

# ----------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------

set changed {}
set macros 0
dict for {name inst} $base_insts {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {![dict exists $eco_insts $name]} {
        lappend changed "$name gone"
    } elseif {[place_of $inst] ne [place_of [dict get $eco_insts $name]]} {
        lappend changed "$name changed"
    }
}
dict for {name inst} $eco_insts {
    if {[[$inst getMaster] isBlock] && ![dict exists $base_insts $name]} {
        lappend changed "$name new"
    }
}
verdict macros [expr {![llength $changed]}] \
    "$macros macros, [llength $changed] changed[expr {[llength $changed] ? ": [join $changed {, }]" : ""}]"

finish
