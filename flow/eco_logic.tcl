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

# Database bus of register outputs as a Verilog concatenation, most
# significant bit first, in true polarity (the scan flops have QN only)
proc logic_bus {registers} {
    return "~{[join [lmap inst [lreverse $registers] {logic_input [dict get $::Dout($inst) QN]}] {, }]}"
}

# Instance of a cell in the new logic, whose Y pin drives a new wire
proc logic_cell {master name pins} {
    set connections [lmap {pin wire} $pins {set pin ".$pin\($wire\)"}]
    lappend ::logic_lines "wire $name;" \
        "${master}_ASAP7_75t_R ${name}_cell ([join $connections {, }], .Y($name));"
    return $name
}

# Unacknowledged flags of the heads from the slot registers. A stored
# number s is unacknowledged when s[15:9] equals ack[15:9] + b, with the
# borrow b = 1 when s[8:0] <= ack[8:0]. The cells are instanced, so that
# the compare keeps a depth of three gates and its size is known: the
# low bits as the carry c of s + ~ack with 3-bit lookahead, both equalities
# of the high bits, and f = c ? (s == ack) : (s == ack + 1) at the top.
# s == ack + 1 holds when s ^ ack equals ack ^ (ack + 1), whose bit i is
# the AND of the ack bits below i, so no adder is in series.
proc logic_unacked {} {
    global rule
    set ack_qn [lmap inst $rule(ack) {logic_input [dict get $::Dout($inst) QN]}]
    # mask bit i is the AND of ack bits 9 to 9 + i - 1, at most two gates
    # from the flops, each driving the four slots
    lassign [lrange $ack_qn 9 14] q0 q1 q2 q3 q4 q5
    set pair01 [logic_cell NOR2x2 r_m01 [list A $q0 B $q1]]
    set pair23 [logic_cell NOR2x1 r_m23 [list A $q2 B $q3]]
    set mask [list {} [logic_cell INVx2 r_mask1 [list A $q0]] $pair01 \
        [logic_cell AND2x4 r_mask3 [list A $pair01 B [logic_cell INVx1 r_m2 [list A $q2]]]] \
        [logic_cell AND2x4 r_mask4 [list A $pair01 B $pair23]] \
        [logic_cell AND3x2 r_mask5 [list A $pair01 B $pair23 C [logic_cell INVx1 r_m4 [list A $q4]]]] \
        [logic_cell AND3x2 r_mask6 [list A $pair01 B $pair23 C [logic_cell NOR2x1 r_m45 [list A $q4 B $q5]]]]]
    set ack_far $ack_qn
    foreach bit {9 10 11} {
        lset ack_far $bit [logic_cell BUFx2 r_ab$bit [list A [lindex $ack_qn $bit]]]
    }
    set ack {}
    for {set bit 0} {$bit < 9} {incr bit} {
        lappend ack [logic_cell INVx2 r_a$bit [list A [lindex $ack_qn $bit]]]
    }

    set flags {}
    set slot 0
    foreach bits $rule(slots) {
        set s_qn [lmap inst $bits {logic_input [dict get $::Dout($inst) QN]}]
        set n r$slot
        set generate {}
        set propagate {}
        for {set bit 0} {$bit < 9} {incr bit} {
            lappend generate [logic_cell NOR2x1 ${n}_g$bit [list A [lindex $s_qn $bit] B [lindex $ack $bit]]]
            lappend propagate [logic_cell NAND2x1 ${n}_p$bit [list A [lindex $s_qn $bit] B [lindex $ack $bit]]]
        }
        set group_g {}
        set group_p {}
        for {set group 0} {$group < 3} {incr group} {
            lassign [lrange $generate [expr {3 * $group}] [expr {3 * $group + 2}]] g0 g1 g2
            lassign [lrange $propagate [expr {3 * $group}] [expr {3 * $group + 2}]] p0 p1 p2
            lappend group_g [logic_cell AO322x2 ${n}_gg$group [list A1 $p2 A2 $p1 A3 $g0 B1 $p2 B2 $g1 C1 $g2 C2 $g2]]
            if {$group > 0} {
                lappend group_p [logic_cell AND3x1 ${n}_gp$group [list A $p2 B $p1 C $p0]]
            } else {
                lappend group_p {}
            }
        }
        lassign $group_g g0 g1 g2
        lassign $group_p - p1 p2
        set carry [logic_cell AO322x2 ${n}_c [list A1 $p2 A2 $p1 A3 $g0 B1 $p2 B2 $g1 C1 $g2 C2 $g2]]
        set carry_n [logic_cell INVx1 ${n}_cn [list A $carry]]

        set same {}
        set next {}
        for {set bit 9} {$bit < 16} {incr bit} {
            set equal [logic_cell XNOR2x1 ${n}_e$bit [list A [lindex $s_qn $bit] B [lindex $ack_far $bit]]]
            lappend same $equal
            if {$bit == 9} {
                lappend next [logic_cell INVx1 ${n}_n$bit [list A $equal]]
            } else {
                lappend next [logic_cell XOR2x1 ${n}_n$bit [list A $equal B [lindex $mask [expr {$bit - 9}]]]]
            }
        }
        set same_low [logic_cell AND4x1 ${n}_el [list A [lindex $same 0] B [lindex $same 1] C [lindex $same 2] D [lindex $same 3]]]
        set same_high [logic_cell AND3x1 ${n}_eh [list A [lindex $same 4] B [lindex $same 5] C [lindex $same 6]]]
        set next_low [logic_cell AND4x1 ${n}_nl [list A [lindex $next 0] B [lindex $next 1] C [lindex $next 2] D [lindex $next 3]]]
        set next_high [logic_cell AND3x1 ${n}_nh [list A [lindex $next 4] B [lindex $next 5] C [lindex $next 6]]]
        lappend flags [logic_cell AO33x2 ${n}_f [list A1 $carry A2 $same_low A3 $same_high \
            B1 $carry_n B2 $next_low B3 $next_high]]
        incr slot
    }

    # read pointer and rule first, then the slot flags: head k reads slot
    # j by read bit j - k
    set rule_qn [logic_input [dict get $::Dout($::rule(rule)) QN]]
    set read {}
    set slot 0
    foreach inst $rule(read) {
        lappend read [logic_cell NOR2x1 r_rr$slot [list A [logic_input [dict get $::Dout($inst) QN]] B $rule_qn]]
        incr slot
    }
    foreach k {0 1} {
        set pairs {}
        for {set slot 0} {$slot < 4} {incr slot} {
            lappend pairs [lindex $read [expr {($slot - $k + 4) % 4}]] [lindex $flags $slot]
        }
        lassign $pairs r0 f0 r1 f1 r2 f2 r3 f3
        logic_cell AO22x2 r_t$k [list A1 $r0 A2 $f0 B1 $r1 B2 $f1]
        logic_cell AO22x2 r_v$k [list A1 $r2 A2 $f2 B1 $r3 B2 $f3]
        logic_cell OR2x4 e_u$k [list A r_t$k B r_v$k]
        logic_cell INVx3 e_u${k}n [list A e_u$k]
    }
}

proc logic_rule {moved flop} {
    global rule expand
    lappend ::logic_lines "wire r_rule = ~[logic_input [dict get $::Dout($flop) QN]];"
    dict for {flag inst} $rule(flags) {
        lappend ::logic_lines "wire r_$flag = ~[logic_input [dict get $::Dout($inst) QN]];"
    }
    logic_unacked

    # the virtual region once for each value of the flags
    foreach c {00 01 10 11} {
        lappend ::logic_lines "wire c${c}_rule = r_rule;" \
            "wire c${c}_u0 = 1'b[string index $c 0];" "wire c${c}_u1 = 1'b[string index $c 1];"
        dict for {flag inst} $rule(flags) {
            lappend ::logic_lines "wire c${c}_$flag = r_$flag;"
        }
        lappend ::logic_lines {*}[rule_virtual_lines c$c]
        set ::expand_map($c) $rule(virtual)
    }

    expand_plan $moved
    set result [expand_lines]

    # moved loads that the flags do not reach, one output for each function
    array set table $rule(table)
    set outputs {}
    foreach load $expand(early) {
        lassign $load inst pin net
        set function $table($net)
        if {![dict exists $outputs $function]} {
            dict set outputs $function [logic_output [list rule $function] [expand_virtual $net 00]]
        }
        lappend result [list $inst $pin [dict get $outputs $function]]
    }
    puts "eco: the rule drives [llength $result] loads, [llength $expand(early)] of them from [dict size $outputs] early nets"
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
# and RVT and the same cells barred, with the ORFS area script, since the
# instanced compare and selects hold every late path.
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
    puts $file "abc -script $::env(FLOW_HOME)/scripts/abc_area.script [join [lmap path $liberty {set path "-liberty $path"}]] [join [lmap cell $dont_use {set cell "-dont_use $cell"}]] -constr $dir/abc.constr -D 1000"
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
