# ======================================================================
#  eco_check_mutate.tcl      ECO database with one clock buffer moved
# ======================================================================

read_db $::env(ECO_MUTATE_INPUT)
set block [ord::get_db_block]

# The first buffer on the clk port's net moves by one site.
set net [[$block findBTerm clk] getNet]
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        puts "eco_check_mutate: [$inst getName] moved by one site"
        break
    }
}
write_db $::env(ECO_MUTATE_OUTPUT)
