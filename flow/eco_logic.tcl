# ======================================================================
#  eco_logic.tcl             new logic of the patch, synthesized apart
# ======================================================================

# Model edits, listed for the database:
#   eco_new_cells   {name master}
#   eco_new_nets    names
#   eco_rewires     {inst pin net}

set eco_count     0
set eco_new_cells {}
set eco_new_nets  {}
set eco_rewires   {}
set eco_released  {}

proc eco_new_net {} {
    set name eco_net_[incr ::eco_count]
    lappend ::eco_new_nets $name
    return $name
}

proc eco_rewire {inst pin net} {
    global Dconn Dloads Dend
    set old [dict get $Dconn($inst) $pin]
    set index [lsearch -exact $Dloads($old) [list $inst $pin]]
    set Dloads($old) [lreplace $Dloads($old) $index $index]
    lappend ::eco_released $old
    dict set Dconn($inst) $pin $net
    lappend Dloads($net) [list $inst $pin]
    if {[info exists Dend($inst/$pin)]} {
        set Dend($inst/$pin) $net
    }
    lappend ::eco_rewires [list $inst $pin $net]
}

# ----------------------------------------------------------------------
#  New flops
# ----------------------------------------------------------------------

# A scan flop of the netlist flop's size and threshold, whose output is
# a leaf of the model like any register's
proc eco_add_flop {key} {
    if {![regexp {^(.*)/D$} $key -> inst]} {
        error "eco: new endpoint $key is no register"
    }
    if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $::Bmaster($inst) -> suffix]} {
        error "eco: new register $inst is a $::Bmaster($inst)"
    }
    set net [eco_new_net]
    eco_add_inst D $inst SDFH$suffix [list QN $net]
    lappend ::eco_new_cells [list $inst SDFH$suffix]
    return $inst
}

# ----------------------------------------------------------------------
#  Module ports
# ----------------------------------------------------------------------

proc logic_reset {} {
    set ::logic_inputs  [dict create]
    set ::logic_outputs [dict create]
    set ::logic_lines   {}
}

# Port for a database net
proc logic_input {net} {
    if {![dict exists $::logic_inputs $net]} {
        dict set ::logic_inputs $net i[dict size $::logic_inputs]
    }
    return [dict get $::logic_inputs $net]
}

# Output port with its purpose, a list handed back after synthesis
proc logic_output {purpose expression} {
    set port o[dict size $::logic_outputs]
    dict set ::logic_outputs $port $purpose
    lappend ::logic_lines "assign $port = $expression;"
    return $port
}

# Database net of a leaf key, through the input buffer of a port
proc logic_leaf_net {key} {
    if {![info exists ::logic_leafnet]} {
        foreach net [array names ::Ddrv] {
            if {[lindex $::Ddrv($net) 0] eq "leaf"} {
                set ::logic_leafnet([lindex $::Ddrv($net) 1]) $net
            }
        }
    }
    if {[regexp {^(.*)/([^/]+)$} $key -> inst pin] && [info exists ::Dout($inst)] &&
        [dict exists $::Dout($inst) $pin]} {
        return [dict get $::Dout($inst) $pin]
    }
    if {![info exists ::logic_leafnet($key)]} {
        error "eco: leaf $key has no database net"
    }
    set net $::logic_leafnet($key)
    if {[string match port:* $key] && [info exists ::Dloads($net)]} {
        foreach load $::Dloads($net) {
            set inst [lindex $load 0]
            if {[string match BUF* $::Dmaster($inst)]} {
                return [dict get $::Dout($inst) Y]
            }
        }
    }
    return $net
}

proc logic_support {m net} {
    upvar #0 ${m}drv drv ${m}conn conn
    set seen {}
    set leaves {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![info exists drv($net)]} continue
        lassign $drv($net) kind first
        switch $kind {
            leaf  { dict set leaves $first 1 }
            gate  { lappend stack {*}[dict values $conn($first)] }
            alias { lappend stack $first }
        }
    }
    return [dict keys $leaves]
}

# ----------------------------------------------------------------------
#  D logic of a new flop, from its sibling
# ----------------------------------------------------------------------

# The sibling is the database register whose netlist D cone reads the
# same leaves but its own output and one other leaf. The sibling's
# database cone is copied with those two leaves replaced, as far as it
# depends on them.
proc logic_mirror {flop} {
    set own $flop/QN
    set leaves [logic_support B $::Bend($flop/D)]
    set prefix [lindex [split $flop .] 0]
    set found {}
    foreach key [lsort [array names ::Bend -glob "$prefix.*/D"]] {
        set sibling [string range $key 0 end-2]
        if {$sibling eq $flop || ![info exists ::Dend($key)] || [eco_kind $::Bmaster($sibling)] ne "flop"} continue
        set theirs [logic_support B $::Bend($key)]
        set only_flop    [lmap leaf $leaves {expr {[lsearch -exact $theirs $leaf] < 0 ? $leaf : [continue]}}]
        set only_sibling [lmap leaf $theirs {expr {[lsearch -exact $leaves $leaf] < 0 ? $leaf : [continue]}}]
        if {[llength $only_flop] != [llength $only_sibling] || [llength $only_flop] > 2 ||
            [lsearch -exact $only_flop $own] < 0 || [lsearch -exact $only_sibling $sibling/QN] < 0} continue
        set map [dict create $sibling/QN $own]
        foreach leaf $only_sibling {
            if {$leaf ne "$sibling/QN"} {
                dict set map $leaf [lsearch -inline -exact -not $only_flop $own]
            }
        }
        lappend found [list $sibling $map]
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] sibling registers for $flop: [lmap item $found {lindex $item 0}]"
    }
    lassign [lindex $found 0] best map
    puts "eco: $flop copies the D logic of $best with [join [lmap {from to} $map {set from "$from -> $to"}] {, }]"

    # database nets of the replaced leaves, and what depends on them
    set replace {}
    dict for {from to} $map {
        dict set replace [logic_leaf_net $from] [logic_input [logic_leaf_net $to]]
    }
    array unset ::logic_depends
    set wire [logic_copy $::Dend($best/D) $replace m[string map {. _ [ _ ] _ $ _} $flop]]
    return [logic_output [list flop $flop] $wire]
}

proc logic_depends {net replace} {
    if {[info exists ::logic_depends($net)]} {
        return $::logic_depends($net)
    }
    set result [dict exists $replace $net]
    if {!$result && [info exists ::Ddrv($net)] && [lindex $::Ddrv($net) 0] eq "gate"} {
        foreach input [dict values $::Dconn([lindex $::Ddrv($net) 1])] {
            if {[logic_depends $input $replace]} {
                set result 1
                break
            }
        }
    }
    set ::logic_depends($net) $result
    return $result
}

# Expression wires for the cone of net that depends on replaced leaves
proc logic_copy {net replace prefix} {
    if {[dict exists $replace $net]} {
        return [dict get $replace $net]
    }
    if {![logic_depends $net $replace]} {
        return [logic_input $net]
    }
    set name ${prefix}_[incr ::logic_copies]
    lassign $::Ddrv($net) kind inst pin
    set map {}
    foreach input $::eco_inputs($::Dmaster($inst)/$pin) {
        dict set map $input [logic_copy [dict get $::Dconn($inst) $input] $replace $prefix]
    }
    lappend ::logic_lines "wire $name = [prove_subst $::eco_expr($::Dmaster($inst)/$pin) $map];"
    return $name
}

# ----------------------------------------------------------------------
#  Read data of ID and CTRL
# ----------------------------------------------------------------------

# Rev B reads ID bit 0 as 1 and CTRL bit 1 as ACK_RULE, where rev A read
# 0. Both terms are added to the D input of the read data register.
proc logic_readback {ack_rule} {
    set index [lmap bit {11 10 9 8 7 6 5 4 3 2} {logic_input [logic_leaf_net "port:apb_paddr\[$bit\]"]}]
    lappend ::logic_lines "wire \[9:0\] a_index = {[join $index ,]};"
    set result {}
    foreach bit {0 1} term [list "a_index == 10'd0" "a_index == 10'd1 && ~[logic_input [dict get $::Dout($ack_rule) QN]]"] {
        set inst [rule_register "u_apb.apb_prdata\[$bit\]"]
        set old [logic_input $::Dend($inst/D)]
        lappend result [list $inst [logic_output [list readback $inst] "$old | ($term)"]]
    }
    return $result
}

# ----------------------------------------------------------------------
#  Decide rule
# ----------------------------------------------------------------------

# The compares are ripple chains of majority cells, instanced as such so
# that ABC keeps them small: a > b is the carry of a + ~b. Rev A keeps
# both polarities of ack_seq_q and one of next_seq, which sets the
# chains' inputs.
proc logic_chain {name first last} {
    set maj MAJx2_ASAP7_75t_R
    lassign $first cell a b
    lappend ::logic_lines "wire ${name}_0;" "$cell ${name}_c0 (.A($a), .B($b), .Y(${name}_0));"
    set bit 1
    foreach pair $last {
        lassign $pair a b
        lappend ::logic_lines "wire ${name}_$bit;" \
            "$maj ${name}_c$bit (.A($a), .B($b), .C(${name}_[expr {$bit - 1}]), .Y(${name}_$bit));"
        incr bit
    }
    return ${name}_[expr {$bit - 1}]
}

proc logic_rule {moved flop} {
    global rule
    set and AND2x2_ASAP7_75t_R
    set or  OR2x2_ASAP7_75t_R
    set ack_qn  [lmap inst $rule(ack)  {logic_input [dict get $::Dout($inst) QN]}]
    set next_qn [lmap inst $rule(next) {logic_input [dict get $::Dout($inst) QN]}]
    set ack {}
    foreach inst $rule(ack) qn $ack_qn {
        set true ""
        foreach load $::Dloads([dict get $::Dout($inst) QN]) {
            if {[string match INV* $::Dmaster([lindex $load 0])]} {
                set true [logic_input [dict get $::Dout([lindex $load 0]) Y]]
            }
        }
        if {$true eq ""} {
            set true r_ack[llength $ack]
            lappend ::logic_lines "wire $true = ~$qn;"
        }
        lappend ack $true
    }

    # ack_seq_q >= next_seq, and per entry s > ack_seq_q and ~(s < next_seq)
    set pairs [lmap n [lrange $next_qn 1 end] a [lrange $ack 1 end] {list $n $a}]
    set wraps [logic_chain r_wraps [list $or [lindex $next_qn 0] [lindex $ack 0]] $pairs]
    foreach k {0 1} {
        set reference [lmap net $rule(ref$k) {logic_input $net}]
        set pairs [lmap s [lrange $reference 1 end] a [lrange $ack_qn 1 end] {list $s $a}]
        set above [logic_chain r_above$k [list $and [lindex $reference 0] [lindex $ack_qn 0]] $pairs]
        set pairs [lmap n [lrange $next_qn 1 end] s [lrange $reference 1 end] {list $n $s}]
        set not_below [logic_chain r_below$k [list $or [lindex $next_qn 0] [lindex $reference 0]] $pairs]
        lappend ::logic_lines "wire r_u$k = $wraps ? ($above | ~$not_below) : ($above & ~$not_below);"
    }
    lappend ::logic_lines "wire r_rule = ~[logic_input [dict get $::Dout($flop) QN]];"
    dict for {flag inst} $rule(flags) {
        lappend ::logic_lines "wire r_$flag = ~[logic_input [dict get $::Dout($inst) QN]];"
    }
    lappend ::logic_lines {*}[rule_virtual_lines r]

    # one output for each function that a moved load reads
    array set table $rule(table)
    set outputs {}
    set result {}
    foreach load $moved {
        lassign $load inst pin net
        set function $table($net)
        if {![dict exists $outputs $function]} {
            dict set outputs $function [logic_output [list rule $function] [dict get $rule(virtual) $net]]
        }
        lappend result [list $inst $pin [dict get $outputs $function]]
    }
    puts "eco: the rule drives [llength $moved] loads from [dict size $outputs] new nets"
    return $result
}

# ----------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------

proc logic_write {path} {
    set ports [concat [dict values $::logic_inputs] [dict keys $::logic_outputs]]
    set file [open $path w]
    puts $file "module eco_logic ([join $ports {, }]);"
    foreach port [dict values $::logic_inputs] {
        puts $file "  input $port;"
    }
    foreach port [dict keys $::logic_outputs] {
        puts $file "  output $port;"
    }
    foreach line $::logic_lines {
        puts $file "  $line"
    }
    puts $file "endmodule"
    close $file
}

# The settings of rev A's synthesis (flow/config.mk): slow corner, LVT
# and RVT, the ORFS speed script at 1000 ps and the same cells barred.
proc logic_synthesize {dir} {
    set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set liberty {}
    foreach vt {LVT RVT} {
        foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                          OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                          SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
            lappend liberty $lib/asap7sc7p5t_$name
        }
    }
    set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    set file [open $dir/abc.constr w]
    puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
    puts $file "set_load 3.898"
    close $file

    set file [open $dir/logic.ys w]
    foreach path $liberty {
        puts $file "read_liberty -lib $path"
    }
    puts $file "read_verilog $dir/eco_logic.v"
    puts $file "synth -top eco_logic -flatten -noabc"
    puts $file "opt -purge"
    puts $file "setundef -zero"
    puts $file "abc -script $::env(FLOW_HOME)/scripts/abc_speed.script [join [lmap path $liberty {set path "-liberty $path"}]] [join [lmap cell $dont_use {set cell "-dont_use $cell"}]] -constr $dir/abc.constr -D 1000"
    puts $file "opt_clean -purge"
    puts $file "tee -o $dir/logic_stat.txt stat"
    puts $file "write_verilog -noattr -noexpr $dir/eco_logic_mapped.v"
    close $file
    exec yosys -q -s $dir/logic.ys -l $dir/logic.log
}

# Cells of the mapped module enter the database model. Returns a dict of
# output port to database net.
proc logic_insert {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set alias {}
    foreach {match left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
        dict set alias $left $right
    }
    if {[regexp {1'h[01]} $text]} {
        error "eco: the mapped logic has a constant"
    }
    set nets {}
    dict for {net port} $::logic_inputs {
        dict set nets $port $net
    }
    set cells {}
    foreach {match master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {pmatch pin wire} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
            dict set pins $pin [string trim $wire]
        }
        lappend cells [list $master $pins]
    }
    # every wire that a cell drives becomes a new net
    foreach cell $cells {
        lassign $cell master pins
        set db_master [[ord::get_db] findMaster $master]
        dict for {pin wire} $pins {
            if {[[$db_master findMTerm $pin] getIoType] eq "OUTPUT"} {
                dict set nets $wire [eco_new_net]
            }
        }
    }
    set resolve {{wire} {
        while {![dict exists $::logic_nets $wire] && [dict exists $::logic_alias $wire]} {
            set wire [dict get $::logic_alias $wire]
        }
        if {![dict exists $::logic_nets $wire]} {
            error "eco: mapped wire $wire has no driver"
        }
        return [dict get $::logic_nets $wire]
    }}
    set ::logic_nets $nets
    set ::logic_alias $alias
    foreach cell $cells {
        lassign $cell master pins
        set name eco_cell_[incr ::eco_count]
        set connected {}
        dict for {pin wire} $pins {
            dict set connected $pin [apply $resolve $wire]
        }
        eco_add_inst D $name $master $connected
        lappend ::eco_new_cells [list $name $master]
    }
    set result {}
    foreach port [dict keys $::logic_outputs] {
        dict set result $port [apply $resolve $port]
    }
    puts "eco: [llength $cells] cells of new logic"
    return $result
}

# ----------------------------------------------------------------------
#  Dead cells
# ----------------------------------------------------------------------

# Cells that the rewiring left unread, and the cells behind them that it
# leaves unread in turn. Only nets that lost a load are followed.
proc eco_dead_cells {} {
    global Dmaster Dout Dloads Dconn Ddrv
    set removed {}
    set nets [lsort -unique $::eco_released]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[info exists Dloads($net)] && [llength $Dloads($net)]} continue
            if {![info exists Ddrv($net)] || [lindex $Ddrv($net) 0] ne "gate"} continue
            set inst [lindex $Ddrv($net) 1]
            if {![info exists Dmaster($inst)] || [eco_kind $Dmaster($inst)] ne "logic"} continue
            set read 0
            dict for {pin out} $Dout($inst) {
                if {[info exists Dloads($out)] && [llength $Dloads($out)]} {
                    set read 1
                }
            }
            if {$read} continue
            lappend removed $inst
            dict for {pin input} $Dconn($inst) {
                set index [lsearch -exact $Dloads($input) [list $inst $pin]]
                set Dloads($input) [lreplace $Dloads($input) $index $index]
                lappend next $input
            }
            dict for {pin out} $Dout($inst) {
                unset Ddrv($out)
            }
            unset Dmaster($inst)
        }
        set nets [lsort -unique $next]
    }
    return $removed
}
