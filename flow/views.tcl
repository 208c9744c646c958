# ======================================================================
#  views.tcl                 hand-off views of the final database
# ======================================================================

set build [file normalize $::env(BUILD)]
set input $build/final.odb
set views $build/views
set flow  [file normalize flow]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $views

if {![info exists ::env(VIEW_CORNER)] && ![info exists ::env(VIEW_MODE)]} {

# ----------------------------------------------------------------------
#  Netlists and abstract
# ----------------------------------------------------------------------

    set corners {slow}
    source $flow/setup.tcl

    # Taps, fillers and decaps stay in the power-pin netlist only
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/dwm_top.v
    write_verilog -include_pwr_gnd                        $views/dwm_top_pg.v
    write_abstract_lef -bloat_occupied_layers $views/dwm_top.lef

# ----------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------

    # The kit has one set of extraction rules, so the SPEF of every corner
    # comes from the same extraction.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    foreach corner {slow typ fast} {
        write_spef $views/dwm_top_$corner.spef
    }
    read_spef $views/dwm_top_slow.spef

# ----------------------------------------------------------------------
#  Functional constraints
# ----------------------------------------------------------------------

    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/dwm_top_func.sdc

} elseif {[info exists ::env(VIEW_MODE)]} {

# ----------------------------------------------------------------------
#  Constraints of another mode
# ----------------------------------------------------------------------

    # A session of its own, since constraints read later add to the
    # functional ones rather than replace them.
    set corners {slow}
    set mode $::env(VIEW_MODE)
    source $flow/setup.tcl
    read_spef $views/dwm_top_slow.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/dwm_top_$mode.sdc

} else {

# ----------------------------------------------------------------------
#  Liberty view of one corner
# ----------------------------------------------------------------------

    # Every corner gets its own session, because with several corners
    # loaded the FF view takes the SS clock-to-output and hides hold.
    set corners [list $::env(VIEW_CORNER)]

    # The model adds the clock port's driving cell to every arc, so the
    # constraints are read without set_driving_cell. setup.tcl reads
    # constraints/func.sdc from the working folder, so the session runs
    # in a folder of the build that holds the stripped copy by that name.
    set work $build/objects/views_$corners
    file mkdir $work/constraints
    set original [open constraints/func.sdc]
    set kept {}
    foreach line [split [read -nonewline $original] \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            lappend kept $line
        } elseif {[string match {*\\} $line]} {
            error "set_driving_cell continues over several lines in constraints/func.sdc"
        }
    }
    close $original
    set stripped [open $work/constraints/func.sdc w]
    puts $stripped [join $kept \n]
    close $stripped
    cd $work

    source $flow/setup.tcl
    read_spef $views/dwm_top_$corners.spef

    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]

    write_timing_model -library_name dwm_top_$corners -cell_name dwm_top $views/dwm_top_$corners.lib
}
