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
foreach vt {L R} {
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
    set tag [dict get {slow SS fast FF} $corner]
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT} {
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
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------
#  Cells and parasitics
# ----------------------------------------------------------------------

# DFFHQx4 has no scan twin, so it stays out of repair as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

source $platform/setRC.tcl
