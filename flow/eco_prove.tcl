# ======================================================================
#  eco_prove.tcl             formal compare of endpoint cones
# ======================================================================

# A failed proof returns its counterexample as leaf values, which the
# caller adds to its simulation patterns.

# ----------------------------------------------------------------------
#  Cone export
# ----------------------------------------------------------------------

proc prove_leaf {key} {
    if {![dict exists $::prove_leaves $key]} {
        dict set ::prove_leaves $key l[dict size $::prove_leaves]
    }
    return [dict get $::prove_leaves $key]
}

proc prove_wire {net} {
    if {![dict exists $::prove_wires $net]} {
        dict set ::prove_wires $net w[dict size $::prove_wires]
    }
    return [dict get $::prove_wires $net]
}

# Pin names are replaced token by token, since one can be part of
# another (A and A1).
proc prove_subst {expression map} {
    set out ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]+} $expression] {
        if {[dict exists $map $token]} {
            append out [dict get $map $token]
        } else {
            append out $token
        }
    }
    return $out
}

# Assignments for the cones of the nets, in model m. An override
# {inst {pin wire}} feeds a gate input from a wire of the caller.
proc prove_cones {m nets {overrides {}}} {
    upvar #0 ${m}drv drv ${m}conn conn ${m}master masters
    set lines {}
    set stack $nets
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set wire [prove_wire $net]
        if {![info exists drv($net)]} {
            lappend lines "assign $wire = [prove_leaf open:$net];"
            continue
        }
        lassign $drv($net) kind first second
        switch $kind {
            leaf  { lappend lines "assign $wire = [prove_leaf $first];" }
            const { lappend lines "assign $wire = 1'b$first;" }
            alias {
                lappend lines "assign $wire = [prove_wire $first];"
                lappend stack $first
            }
            gate {
                set map {}
                foreach pin $::eco_inputs($masters($first)/$second) {
                    if {[dict exists $overrides $first $pin]} {
                        dict set map $pin [dict get $overrides $first $pin]
                        continue
                    }
                    set input [dict get $conn($first) $pin]
                    dict set map $pin [prove_wire $input]
                    lappend stack $input
                }
                lappend lines "assign $wire = [prove_subst $::eco_expr($masters($first)/$second) $map];"
            }
        }
    }
    return $lines
}

# ----------------------------------------------------------------------
#  Miter
# ----------------------------------------------------------------------

# Starts an export. Each side is then written by prove_side.
proc prove_start {dir} {
    file delete -force $dir
    file mkdir $dir
    set ::prove_leaves [dict create]
    set ::prove_dir $dir
}

# A side is a module with the given body lines, whose outputs are the
# wires named in outputs, in endpoint order. The wire names of a side
# are reset by the caller (prove_wires) before its lines are built.
proc prove_side {module lines outputs} {
    set ::prove_body($module) [list $lines $outputs [dict values $::prove_wires]]
}

proc prove_write {} {
    set inputs [dict values $::prove_leaves]
    foreach module {gold gate} {
        lassign $::prove_body($module) lines outputs wires
        set ports [concat $inputs [lmap index [lsearch -all $outputs *] {set index e$index}]]
        set file [open $::prove_dir/$module.v w]
        puts $file "module $module ([join $ports {, }]);"
        foreach input $inputs {
            puts $file "input $input;"
        }
        set index 0
        foreach output $outputs {
            puts $file "output e$index;"
            incr index
        }
        foreach wire $wires {
            puts $file "wire $wire;"
        }
        puts $file [join $lines \n]
        set index 0
        foreach output $outputs {
            puts $file "assign e$index = $output;"
            incr index
        }
        puts $file "endmodule"
        close $file
    }
    set file [open $::prove_dir/leaves.txt w]
    dict for {key name} $::prove_leaves {
        puts $file "$name $key"
    }
    close $file
}

# Returns "proved" or a dict of leaf key to value. A proof that cannot
# finish is an error, never a pass.
proc prove_run {} {
    set dir $::prove_dir
    set file [open $dir/miter.ys w]
    puts $file "read_verilog $dir/gold.v $dir/gate.v"
    puts $file "miter -equiv -flatten -make_outputs gold gate miter"
    puts $file "hierarchy -top miter"
    puts $file "opt_clean"
    puts $file "sat -prove trigger 0 -show-inputs -show-outputs -timeout 900 miter"
    close $file
    catch {exec yosys -q -s $dir/miter.ys -l $dir/miter.log} message
    set file [open $dir/miter.log]
    set text [read $file]
    close $file
    if {[regexp {SAT proof finished - no model found: SUCCESS} $text]} {
        return proved
    }
    if {![regexp {SAT proof finished - model found: FAIL} $text]} {
        error "eco: the proof in $dir did not finish ($message)"
    }
    set names {}
    dict for {key name} $::prove_leaves {
        dict set names $name $key
    }
    set counterexample {}
    foreach {match name value} [regexp -all -inline -line {^\s+\\in_(l\d+)\s+(\d+)} $text] {
        dict set counterexample [dict get $names $name] $value
    }
    set differ {}
    foreach {match index gold} [regexp -all -inline -line {^\s+\\gold_e(\d+)\s+(\d+)} $text] {
        if {[regexp -line "^\\s+\\\\gate_e$index\\s+(\\d+)" $text -> gate] && $gate != $gold} {
            lappend differ $index
        }
    }
    set ::prove_differ $differ
    return $counterexample
}
