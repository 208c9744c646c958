# ======================================================================
#  eco_expand.tcl            decide logic expanded on the late flags
# ======================================================================

# The unacknowledged flags come one compare and one select after the
# clock, too late for rev A's decide logic. Every moved load reads the
# virtual region with both flags at 0, so rev A's own gates compute that
# cofactor. The logic behind the moved loads up to the nets whose rev A
# required time reaches the set point is copied once for each other value
# of the flags that it depends on, and a select on the flags drives the
# loads past those nets.

# With the new nets repaired, the flags' selects come out at about
# 1.0 ns at the slow corner, with clock latency, so the copy ends where
# rev A requires a net at 1,000 ps or later (runs/eco-5.rst, section 4).
# ECO_SET_POINT overrides it.
set expand_set_point [expr {[info exists ::env(ECO_SET_POINT)] ? $::env(ECO_SET_POINT) : 1000.0}]
set expand_select    AO22x2_ASAP7_75t_R
set expand_group     8

# ----------------------------------------------------------------------
#  Late nets
# ----------------------------------------------------------------------

# The flags that the virtual value of each region net depends on, as a
# dict of net to {u0 u1}
proc expand_region_flags {} {
    global rule
    set mask $rule(mask)
    foreach c {00 01 10 11} {
        set x $rule(x)
        dict set x u0 [expr {[string index $c 0] ? $mask : 0}]
        dict set x u1 [expr {[string index $c 1] ? $mask : 0}]
        array set value$c {}
        rule_region value$c [rule_phi $x $mask]
    }
    set deps {}
    foreach net [array names value00] {
        set v00 [expr {$value00($net) & $mask}]
        set v01 [expr {$value01($net) & $mask}]
        set v10 [expr {$value10($net) & $mask}]
        set v11 [expr {$value11($net) & $mask}]
        dict set deps $net [list [expr {$v00 != $v10 || $v01 != $v11}] [expr {$v00 != $v01 || $v10 != $v11}]]
    }
    return $deps
}

proc expand_logic {inst pin} {
    return [expr {![info exists ::Dend($inst/$pin)] && [info exists ::Dmaster($inst)] &&
                  [eco_kind $::Dmaster($inst)] eq "logic"}]
}

# Rev A required time at the driver of a net, at the slow corner
proc expand_required {net} {
    lassign $::Ddrv($net) kind inst pin
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $inst]/$pin]
    if {[llength $pins] != 1} {
        incr ::expand(unknown)
        return -1e9
    }
    set required 1e9
    foreach edge {rise fall} {
        set arrival [get_property $pins arrival_max_$edge]
        set slack [get_property $pins slack_max_$edge]
        if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6} {
            set required [expr {min($required, $arrival + $slack)}]
        }
    }
    return $required
}

proc expand_plan {moved} {
    global expand Dloads Dout Ddrv
    array unset expand
    set expand(unknown) 0
    set expand(moved) [dict create]
    foreach load $moved {
        lassign $load inst pin net
        dict set expand(moved) $inst $pin $net
    }
    set deps [expand_region_flags]
    set expand(deps) $deps

    # nets behind a moved load whose virtual value reads a flag
    set expand(late) [dict create]
    set stack {}
    foreach load $moved {
        lassign $load inst pin net
        lassign [dict get $deps $net] d0 d1
        if {($d0 || $d1) && [expand_logic $inst $pin]} {
            foreach out [dict values $Dout($inst)] {
                lappend stack [list $out $d0 $d1]
            }
        }
    }
    while {[llength $stack]} {
        lassign [lindex $stack end] net d0 d1
        set stack [lrange $stack 0 end-1]
        if {[dict exists $expand(late) $net]} {
            lassign [dict get $expand(late) $net] old0 old1
            if {($old0 || !$d0) && ($old1 || !$d1)} continue
            set d0 [expr {$old0 || $d0}]
            set d1 [expr {$old1 || $d1}]
        }
        dict set expand(late) $net [list $d0 $d1]
        if {![info exists Dloads($net)]} continue
        foreach load $Dloads($net) {
            lassign $load inst pin
            if {[expand_logic $inst $pin]} {
                foreach out [dict values $Dout($inst)] {
                    lappend stack [list $out $d0 $d1]
                }
            }
        }
    }

    # gates inside the set point, copied for each flag value
    set required [dict create]
    dict for {net flags} $expand(late) {
        dict set required $net [expand_required $net]
    }
    foreach point {1000 1050 1100 1150 1200 1250 1300} {
        set count 0
        dict for {net time} $required {
            incr count [expr {$time < $point}]
        }
        puts "eco: $count late nets before $point ps"
    }
    set expand(inside) [dict create]
    dict for {net time} $required {
        if {$time < $::expand_set_point} {
            dict set expand(inside) [lindex $Ddrv($net) 1] 1
        }
    }

    # A gate inside reads no late net from outside, or a select would
    # feed a gate that computes the cofactor with both flags at 0. Rise
    # and fall times can break the order of required times, so the
    # drivers of such nets join the inside.
    set grew 1
    while {$grew} {
        set grew 0
        foreach inst [dict keys $expand(inside)] {
            dict for {pin net} $::Dconn($inst) {
                if {![dict exists $expand(late) $net]} continue
                set driver [lindex $Ddrv($net) 1]
                if {![dict exists $expand(inside) $driver]} {
                    dict set expand(inside) $driver 1
                    set grew 1
                }
            }
        }
    }

    # frontier nets, with their loads outside
    set expand(frontier) [dict create]
    dict for {net flags} $expand(late) {
        if {![dict exists $expand(inside) [lindex $Ddrv($net) 1]]} continue
        foreach load $Dloads($net) {
            lassign $load inst pin
            if {![expand_logic $inst $pin] || ![dict exists $expand(inside) $inst]} {
                dict lappend expand(frontier) $net $load
            }
        }
    }

    # moved loads past the set point whose virtual net reads a flag get a
    # select of its cofactors, every other one the cofactor with both
    # flags at 0
    set expand(virtual) [dict create]
    set expand(early) {}
    foreach load $moved {
        lassign $load inst pin net
        lassign [dict get $deps $net] d0 d1
        if {($d0 || $d1) && !([expand_logic $inst $pin] && [dict exists $expand(inside) $inst])} {
            dict lappend expand(virtual) $net [list $inst $pin]
        } else {
            lappend expand(early) $load
        }
    }
    puts "eco: [dict size $expand(late)] nets read the late flags, [dict size $expand(inside)] gates before the set point of $::expand_set_point ps, [dict size $expand(frontier)] frontier nets and [dict size $expand(virtual)] late region nets with loads past it ($expand(unknown) without timing)"
}

# ----------------------------------------------------------------------
#  Cofactors and selects
# ----------------------------------------------------------------------

# Wire of a region net's virtual value for flag values c
proc expand_virtual {net c} {
    return [dict get $::expand_map($c) $net]
}

# Wire of a late net for flag values c: the net itself for both flags
# at 0, else the copy of its cone
proc expand_wire {net c} {
    global expand
    lassign [dict get $expand(late) $net] d0 d1
    set c [expr {$d0 ? [string index $c 0] : 0}][expr {$d1 ? [string index $c 1] : 0}]
    if {$c eq "00"} {
        return [logic_input $net]
    }
    if {[dict exists $expand(wires) $net $c]} {
        return [dict get $expand(wires) $net $c]
    }
    lassign $::Ddrv($net) kind inst pin
    if {$kind ne "gate"} {
        error "eco: late net $net has no gate driver"
    }

    # a buffer's copy is its input's copy
    if {[regexp {^(BUF|HB)} $::Dmaster($inst)] && ![dict exists $expand(moved) $inst]} {
        set wire [expand_wire [dict get $::Dconn($inst) A] $c]
        dict set expand(wires) $net $c $wire
        return $wire
    }
    set map {}
    foreach input $::eco_inputs($::Dmaster($inst)/$pin) {
        if {[dict exists $expand(moved) $inst $input]} {
            dict set map $input [expand_virtual [dict get $expand(moved) $inst $input] $c]
            continue
        }
        if {![dict exists $::Dconn($inst) $input]} {
            error "eco: $inst/$input is not connected"
        }
        set source [dict get $::Dconn($inst) $input]
        if {[dict exists $expand(late) $source]} {
            dict set map $input [expand_wire $source $c]
        } else {
            dict set map $input [logic_input $source]
        }
    }
    set wire x[incr expand(count)]_$c
    lappend ::logic_lines "wire $wire = [prove_subst $::eco_expr($::Dmaster($inst)/$pin) $map];"
    dict set expand(wires) $net $c $wire
    return $wire
}

# Select of four cofactor wires (a dict of flag values to wire) by the
# flags that the net reads
proc expand_mux {flags wires} {
    global expand
    lassign $flags d0 d1
    set cell $::expand_select
    set name s[incr expand(count)]
    if {$d0 && $d1} {
        lassign [expand_flag 1] u1 u1n
        lappend ::logic_lines "wire ${name}_1, ${name}_0, $name;" \
            "$cell ${name}_c1 (.A1($u1), .A2([dict get $wires 11]), .B1($u1n), .B2([dict get $wires 10]), .Y(${name}_1));"
        lassign [expand_flag 1] u1 u1n
        lappend ::logic_lines \
            "$cell ${name}_c0 (.A1($u1), .A2([dict get $wires 01]), .B1($u1n), .B2([dict get $wires 00]), .Y(${name}_0));"
        lassign [expand_flag 0] u0 u0n
        lappend ::logic_lines \
            "$cell ${name}_c (.A1($u0), .A2(${name}_1), .B1($u0n), .B2(${name}_0), .Y($name));"
    } elseif {$d0} {
        lassign [expand_flag 0] u0 u0n
        lappend ::logic_lines "wire $name;" \
            "$cell ${name}_c (.A1($u0), .A2([dict get $wires 10]), .B1($u0n), .B2([dict get $wires 00]), .Y($name));"
    } else {
        lassign [expand_flag 1] u1 u1n
        lappend ::logic_lines "wire $name;" \
            "$cell ${name}_c (.A1($u1), .A2([dict get $wires 01]), .B1($u1n), .B2([dict get $wires 00]), .Y($name));"
    }
    return $name
}

# Both polarities of flag k for one more select. Every group of selects
# gets its own copy of the flag's last gate and inverter, so that the
# flag never drives a long net.
proc expand_flag {k} {
    global expand
    set group [expr {$expand(loads_u$k) / $::expand_group}]
    incr expand(loads_u$k)
    if {$group == 0} {
        return [list e_u$k e_u${k}n]
    }
    set name e_u${k}_$group
    if {![dict exists $expand(copies) $name]} {
        dict set expand(copies) $name 1
        lappend ::logic_lines "wire $name, ${name}n;" \
            "OR2x4_ASAP7_75t_R ${name}_cell (.A(r_t$k), .B(r_v$k), .Y($name));" \
            "INVx3_ASAP7_75t_R ${name}n_cell (.A($name), .Y(${name}n));"
    }
    return [list $name ${name}n]
}

# Lines of the expansion. Returns the rewires {inst pin port}.
proc expand_lines {} {
    global expand
    set expand(count) 0
    set expand(wires) [dict create]
    set expand(loads_u0) 0
    set expand(loads_u1) 0
    set expand(copies) [dict create]
    set rewires {}

    dict for {net loads} $expand(frontier) {
        set flags [dict get $expand(late) $net]
        set wires [dict create]
        foreach c {00 01 10 11} {
            dict set wires $c [expand_wire $net $c]
        }
        set port [logic_output [list frontier $net] [expand_mux $flags $wires]]
        foreach load $loads {
            lappend rewires [list {*}$load $port]
        }
    }
    # Moved loads past the set point read one more copy of the virtual
    # region, on the flags themselves. Their gates are late enough for the
    # few gates of the region after the flags, and one copy costs less
    # than a select for each of its nets.
    if {[dict size $expand(virtual)]} {
        lappend ::logic_lines "wire lv_rule = r_rule;" \
            "wire lv_u0 = [lindex [expand_flag 0] 0];" "wire lv_u1 = [lindex [expand_flag 1] 0];"
        dict for {flag inst} $::rule(flags) {
            lappend ::logic_lines "wire lv_$flag = r_$flag;"
        }
        lappend ::logic_lines {*}[rule_virtual_lines lv]
        set late $::rule(virtual)
    }
    dict for {net loads} $expand(virtual) {
        set port [logic_output [list late $net] [dict get $late $net]]
        foreach load $loads {
            lappend rewires [list {*}$load $port]
        }
    }
    puts "eco: [dict size $expand(wires)] nets copied, selects load the flags $expand(loads_u0) and $expand(loads_u1) times"
    return $rewires
}
