# ======================================================================
#  setup.tcl                 ASAP7 views, corners and parasitics
# ======================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x128 fakeregfile_128x64 fakeram7_256x34}
source $platform/liberty_suppressions.tcl

# ----------------------------------------------------------------------
#  Physical views
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------
#  Timing views
# ----------------------------------------------------------------------

# A stage names its corners before sourcing this file, slow first.
if {![info exists corners]} {
    set corners {slow}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach corner $corners {
    set tag [dict get {slow SS fast FF typ TT} $corner]
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        dict for {family suffix} $families {
            read_liberty {*}$where $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$suffix
        }
    }
    foreach macro $macros {
        read_liberty {*}$where $platform/lib/NLDM/$macro.lib
    }
}

# ----------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------

# A stage names its input (netlist or database) before sourcing this file.
if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design dwm_top
} else {
    read_db $input
}
if {![info exists mode]} {
    set mode func
}
read_sdc constraints/$mode.sdc

# ----------------------------------------------------------------------
#  Cells and parasitics
# ----------------------------------------------------------------------

# DFFHQx4 has no scan twin, so it stays out of repair as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

source $platform/setRC.tcl

# ----------------------------------------------------------------------
#  Scan enable during repair
# ----------------------------------------------------------------------

# Repair runs with the scan enable free, so that shift paths get buffers
# and hold repair too. Functional mode gives it no delay, so the shift
# mode's earliest arrival (0 against either clock) is added for hold. No
# late delay is set, since shift setup has a 10 ns period to meet.
proc release_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk]     -min 0 -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival apb_clk] -min 0 -add_delay [get_ports scan_en]
}

# ----------------------------------------------------------------------
#  Decide cycle target
# ----------------------------------------------------------------------

# Rev A keeps 150 ps of setup slack at SS in the decide cycle (F+4) for
# the rev B change. Placement and repair hold the decide registers to
# the period less that margin. This is a target of the flow only: the
# sign-off constraints time them at the full period, and the project's
# own check reads the slack there.
proc tighten_decide_cycle {margin} {
    set endpoints {}
    foreach cell [get_cells u_decide.*] {
        if {![regexp {^u_decide\.(u_table|u_data_count|u_ref_count|ack_seq_q)} [get_full_name $cell]]} {
            lappend endpoints $cell
        }
    }
    set_max_delay [expr {1000 - $margin}] -to $endpoints
    puts "decide cycle: [llength $endpoints] registers held to [expr {1000 - $margin}] ps"
}
