# ======================================================================
#  own_checks_mutate.tcl     bad database for the own-checks self-test
# ======================================================================

# Two SLVT tie cells and two swapped south pins, on a copy of the input
set input  $::env(OWN_MUTATE_INPUT)
set output $::env(OWN_MUTATE_OUTPUT)

read_db $input
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
#  SLVT tie cells
# ----------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(TIE(HI|LO)x1)_ASAP7_75t_[LR]$} $name -> stem]} continue
    $inst swapMaster [$db findMaster ${stem}_ASAP7_75t_SL]
    incr swapped
}
if {$swapped == 0} {
    error "no tie cell to swap"
}

# ----------------------------------------------------------------------
#  Swapped south pins
# ----------------------------------------------------------------------

# Renaming bit 0 and bit 1 of the first lane0 bus trades their places in
# the bit order without moving any shape.
set buses {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(lane0_\w+)\[1\]$} [$bterm getName] -> bus]} {
        lappend buses $bus
    }
}
set bus [lindex [lsort $buses] 0]
set bit0 [$block findBTerm "$bus\[0\]"]
set bit1 [$block findBTerm "$bus\[1\]"]
if {$bus eq "" || $bit0 eq "NULL" || $bit1 eq "NULL"} {
    error "no two-bit lane0 bus"
}
$bit0 rename "${bus}_swap"
$bit1 rename "$bus\[0\]"
$bit0 rename "$bus\[1\]"

write_db $output
puts "mutated: $swapped tie cells to SLVT, $bus bits 0 and 1 swapped"
