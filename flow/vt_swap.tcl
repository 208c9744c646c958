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

# The database instance of a timing pin, or "" for a top-level port. The
# timer names an instance without the escapes that the database keeps in
# a name with brackets, so a name from the timer is never looked up in
# the database.
proc pin_inst {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
        error "no database instance for pin [get_full_name $pin]"
    }
    return $inst
}

# Output pins of instances on a path with the delay of their stage, in
# path order; an output port is not a stage
proc path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port] && $previous ne ""} {
            lappend stages [list $pin [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $stages
}

# Database names of the drivers of the nets with a pin over the slew
# limit at the slow corner
proc slew_drivers {report limit} {
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set drivers {}
    foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet $pin_name]
        if {$pin ne ""} {
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict set drivers [[pin_inst $driver] getName] 1
            }
            continue
        }
        # An output port takes the driver of its net; an input port that
        # drives the net has no instance to swap.
        set port [get_ports -quiet $pin_name]
        if {$port eq ""} {
            error "slew violator $pin_name not found"
        }
        set net [[sta::sta_to_db_port $port] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    return [dict keys $drivers]
}
