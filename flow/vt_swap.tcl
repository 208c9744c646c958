# ======================================================================
#  vt_swap.tcl               threshold swap helpers
# ======================================================================

# The platform's R, L and SL variants of a cell share one abstract, so a
# swap moves no cell and no wire. Flops, clock gates, tie cells and fill
# keep their masters.
proc sl_master {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|DECAP|FILLER|TAP|TIE)} $master]} {
        return ""
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        return ""
    }
    set target [[ord::get_db] findMaster ${stem}SL]
    if {$target eq "NULL"} {
        return ""
    }
    return $target
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Output pins on a path with the delay of their stage, in path order
proc path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous ne ""} {
            lappend stages [list $pin [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $stages
}

# Drivers of the nets with a pin over the slew limit at the slow corner
proc slew_drivers {report limit} {
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set drivers {}
    foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        set pin [get_pins $pin_name]
        if {$pin eq ""} {
            error "slew violator $pin_name not found"
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}
