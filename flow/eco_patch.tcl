# ======================================================================
#  eco_patch.tcl             netlist models, simulation and compare
# ======================================================================

# Both netlists are held as models in global arrays, B for the patched
# netlist and D for the database:
#   ${m}drv(net)   {gate inst pin}, {leaf key}, {const 0|1} or {alias net}
#   ${m}master(i)  master name
#   ${m}conn(i)    dict of input pin to net
#   ${m}out(i)     dict of output pin to net
#   ${m}loads(net) list of {inst pin}
#   ${m}end(key)   net at an endpoint (register input, gate enable, macro
#                  input, output port)
#   ${m}sig(net)   simulation value, one bit for each random pattern
# Registers, clock gate outputs, macro outputs and input ports are the
# leaves. A leaf takes the same random value in both models, drawn from
# its register or port name.

interp recursionlimit {} 20000

set eco_width 2048
set eco_mask  [expr {(1 << $eco_width) - 1}]
set eco_seed  1

# ----------------------------------------------------------------------
#  Cell functions
# ----------------------------------------------------------------------

proc eco_kind {master} {
    if {[info exists ::eco_kinds($master)]} {
        return $::eco_kinds($master)
    }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "eco: no master $master"
    }
    if {[$db_master isBlock]} {
        set kind macro
    } elseif {[regexp {^(DFFHQN|SDFH)x} $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind gate
    } elseif {[string match TIEHI* $master]} {
        set kind tie1
    } elseif {[string match TIELO* $master]} {
        set kind tie0
    } elseif {[$db_master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set kind physical
    } else {
        set kind logic
        eco_compile $master
    }
    set ::eco_kinds($master) $kind
    return $kind
}

# Liberty functions become Tcl procs of the input values, in pin order.
proc eco_compile {master} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell eq ""} {
        error "eco: no Liberty cell $master"
    }
    foreach port [get_lib_pins -of_objects $cell] {
        set function [$port function]
        if {$function eq ""} continue
        set pin [get_name $port]
        if {[regexp {IQ} $function]} {
            error "eco: $master/$pin is sequential"
        }
        set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
        set body [string map {! ~ * & + |} $function]
        set ::eco_expr($master/$pin) $body
        regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1} body
        proc ::eco_fn::$master/$pin $inputs "expr {($body) & \$::eco_mask}"
        set ::eco_inputs($master/$pin) $inputs
    }
}
namespace eval ::eco_fn {}

# ----------------------------------------------------------------------
#  Leaf values
# ----------------------------------------------------------------------

# Words of the value are drawn with ones at 1/2, 1/4, 3/4 and down to
# 1/16 and up to 15/16, the same for every bit of a register, so that
# enables and counts near zero or full are seen together.
proc eco_leaf {key} {
    if {[info exists ::eco_leaves($key)]} {
        return $::eco_leaves($key)
    }
    set hash [expr {14695981039346656037 ^ $::eco_seed}]
    foreach char [split $key ""] {
        scan $char %c code
        set hash [expr {(($hash ^ $code) * 1099511628211) & 0xFFFFFFFFFFFFFFFF}]
    }
    set group 2166136261
    foreach char [split [regsub -all {\[\d+\]} $key {}] ""] {
        scan $char %c code
        set group [expr {(($group ^ $code) * 16777619) & 0xFFFFFFFF}]
    }
    set value 0
    for {set word 0} {$word < $::eco_width / 64} {incr word} {
        set draws {}
        for {set draw 0} {$draw < 4} {incr draw} {
            set hash [expr {$hash ^ (($hash << 13) & 0xFFFFFFFFFFFFFFFF)}]
            set hash [expr {$hash ^ ($hash >> 7)}]
            set hash [expr {$hash ^ (($hash << 17) & 0xFFFFFFFFFFFFFFFF)}]
            lappend draws $hash
        }
        lassign $draws a b c d
        switch [expr {(($group * ($word + 1)) >> 11) % 8}] {
            1 { set bits [expr {$a & $b}] }
            2 { set bits [expr {$a | $b}] }
            3 { set bits [expr {$a & $b & $c}] }
            4 { set bits [expr {$a | $b | $c}] }
            5 { set bits [expr {$a & $b & $c & $d}] }
            6 { set bits [expr {$a | $b | $c | $d}] }
            default { set bits $a }
        }
        set value [expr {($value << 64) | $bits}]
    }
    set ::eco_leaves($key) $value
    return $value
}

# Ones in the low 256 bits, which is enough to rank distances
proc eco_popcount {value} {
    set count 0
    for {set word 0} {$word < 4} {incr word} {
        set x [expr {($value >> (64 * $word)) & 0xFFFFFFFFFFFFFFFF}]
        set x [expr {$x - (($x >> 1) & 0x5555555555555555)}]
        set x [expr {($x & 0x3333333333333333) + (($x >> 2) & 0x3333333333333333)}]
        set x [expr {($x + ($x >> 4)) & 0x0F0F0F0F0F0F0F0F}]
        incr count [expr {(($x * 0x0101010101010101) & 0xFFFFFFFFFFFFFFFF) >> 56}]
    }
    return $count
}

# ----------------------------------------------------------------------
#  Models
# ----------------------------------------------------------------------

proc eco_clear {m} {
    foreach name {drv master conn out loads end sig} {
        global $m$name
        array unset $m$name
    }
}

proc eco_add_inst {m inst master pins} {
    upvar #0 ${m}drv drv ${m}master masters ${m}conn conn ${m}out out ${m}loads loads ${m}end end
    set kind [eco_kind $master]
    if {$kind eq "physical"} return
    set masters($inst) $master
    set conn($inst) {}
    set out($inst) {}
    set db_master [[ord::get_db] findMaster $master]
    dict for {pin net} $pins {
        set mterm [$db_master findMTerm $pin]
        if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set out($inst) $pin $net
            switch $kind {
                logic   { set drv($net) [list gate $inst $pin] }
                tie0    { set drv($net) {const 0} }
                tie1    { set drv($net) {const 1} }
                default { set drv($net) [list leaf $inst/$pin] }
            }
            continue
        }
        dict set conn($inst) $pin $net
        lappend loads($net) [list $inst $pin]
        switch $kind {
            flop {
                if {$pin eq "D"} {
                    set end($inst/D) $net
                }
            }
            gate {
                if {$pin eq "ENA"} {
                    set end($inst/ENA) $net
                }
            }
            macro {
                set end($inst/$pin) $net
            }
        }
    }
}

# The database model. Instance names lose their escapes, so that they
# compare with the netlist's.
proc eco_read_database {} {
    eco_clear D
    global Ddrv Dend Dnames
    array unset Dnames
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        set name [string map {\\ {}} [$inst getName]]
        set Dnames($name) $inst
        eco_add_inst D $name [[$inst getMaster] getName] $pins
    }
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set Ddrv([$net getName]) [list leaf port:$name]
        } elseif {![string match scan_out* $name]} {
            set Dend(port:$name) [$net getName]
        }
    }
}

# Flat netlist as Yosys writes it: one instance per statement, one pin
# per line, no concatenations on pins.
proc eco_read_netlist {path} {
    eco_clear B
    global Bdrv Bend
    set file [open $path]
    set text [read $file]
    close $file
    set inputs {}
    set outputs {}
    set inst ""
    foreach line [split $text \n] {
        if {$inst ne ""} {
            if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
                set net [string trim $net]
                if {$net eq ""} continue
                if {[string index $net 0] ne "\{"} {
                    eco_netlist_pin $pin $net
                    continue
                }
                # a bus pin, most significant bit first
                set bits {}
                foreach item [split [string trim $net "{} "] ,] {
                    lappend bits {*}[eco_netlist_bits [string trim $item]]
                }
                set width [llength $bits]
                foreach item $bits {
                    incr width -1
                    eco_netlist_pin "$pin\[$width\]" $item
                }
            } elseif {[regexp {^\s*\);} $line]} {
                eco_add_inst B $inst $master $pins
                set inst ""
            }
            continue
        }
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ${direction}s $name
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    lappend ${direction}s "$name\[$bit\]"
                }
            }
        } elseif {[regexp {^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;} $line -> left right]} {
            if {[regexp {^1'h([01])$} $right -> bit]} {
                set Bdrv($left) [list const $bit]
            } else {
                set Bdrv($left) [list alias $right]
            }
        } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\($} $line -> master name]} {
            set inst [string trimleft $name \\]
            set pins {}
        }
    }
    foreach name $inputs {
        set Bdrv($name) [list leaf port:$name]
    }
    foreach name $outputs {
        if {![string match scan_out* $name]} {
            set Bend(port:$name) $name
        }
    }
}

proc eco_netlist_pin {pin net} {
    upvar pins pins
    if {[regexp {^1'h([01])$} $net -> bit]} {
        set ::Bdrv($net) [list const $bit]
    }
    dict set pins $pin $net
}

# Bits of a concatenation item, most significant first
proc eco_netlist_bits {item} {
    if {[regexp {^(\d+)'h([0-9a-fA-F]+)$} $item -> width digits]} {
        set value [expr 0x$digits]
        set bits {}
        for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
            lappend bits "1'h[expr {($value >> $bit) & 1}]"
        }
        return $bits
    }
    if {[regexp {^(.*?)\s*\[(\d+):(\d+)\]$} $item -> name high low]} {
        set bits {}
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
        return $bits
    }
    return [list $item]
}

# ----------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------

# Value of a net, with input pin overrides in the array named by pins
# (inst/pin) and a scratch array for the nets they change.
proc eco_sig {m net} {
    upvar #0 ${m}sig sig
    if {[info exists sig($net)]} {
        return $sig($net)
    }
    upvar #0 ${m}drv drv ${m}conn conn ${m}master masters
    if {![info exists drv($net)]} {
        set value [eco_leaf open:$net]
    } else {
        lassign $drv($net) kind first second
        switch $kind {
            leaf  { set value [eco_leaf $first] }
            value { set value $first }
            const { set value [expr {$first ? $::eco_mask : 0}] }
            alias { set value [eco_sig $m $first] }
            gate {
                set arguments {}
                set pins $conn($first)
                foreach pin $::eco_inputs($masters($first)/$second) {
                    if {[dict exists $pins $pin]} {
                        lappend arguments [eco_sig $m [dict get $pins $pin]]
                    } else {
                        lappend arguments [eco_leaf open:$first/$pin]
                    }
                }
                set value [::eco_fn::$masters($first)/$second {*}$arguments]
            }
        }
    }
    set sig($net) $value
    return $value
}

proc eco_simulate {m} {
    upvar #0 ${m}sig sig ${m}end end ${m}drv drv
    array unset sig
    foreach key [array names end] {
        eco_sig $m $end($key)
    }
    if {$m eq "D"} {
        foreach net [array names drv] {
            eco_sig D $net
        }
    }
}

# ----------------------------------------------------------------------
#  Compare
# ----------------------------------------------------------------------

# Endpoints whose value differs, and registers only in one netlist
proc eco_compare {} {
    global Bend Dend
    set changed {}
    set added {}
    set gone {}
    foreach key [lsort [array names Bend]] {
        if {![info exists Dend($key)]} {
            lappend added $key
        } elseif {[eco_sig B $Bend($key)] != [eco_sig D $Dend($key)]} {
            lappend changed $key
        }
    }
    foreach key [lsort [array names Dend]] {
        if {![info exists Bend($key)]} {
            lappend gone $key
        }
    }
    return [list $changed $added $gone]
}

# Registers that synthesis left unnamed get a new number in each run.
# A few of them are paired by trying every order, and the order under
# which all their inputs agree wins.
proc eco_pair_unnamed {added gone} {
    global Bend Bout Bdrv Bsig
    set added [lsearch -all -inline -regexp $added {^_\d+_/D$}]
    set gone [lsearch -all -inline -regexp $gone {^_\d+_/D$}]
    if {![llength $added] || [llength $added] != [llength $gone] || [llength $added] > 4} {
        return {}
    }
    foreach order [eco_permutations $gone] {
        foreach key $added target $order {
            set inst [string range $key 0 end-2]
            set Bdrv([dict get $Bout($inst) QN]) [list leaf [string range $target 0 end-2]/QN]
        }
        array unset Bsig
        set equal 1
        foreach key $added target $order {
            if {[eco_sig B $Bend($key)] != [eco_sig D $::Dend($target)]} {
                set equal 0
            }
        }
        if {$equal} {
            foreach key $added target $order {
                set Bend($target) $Bend($key)
                unset Bend($key)
            }
            eco_simulate B
            return [lmap key $added target $order {list $key $target}]
        }
    }
    foreach key $added {
        set inst [string range $key 0 end-2]
        set Bdrv([dict get $Bout($inst) QN]) [list leaf $inst/QN]
    }
    eco_simulate B
    return {}
}

proc eco_permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        set rest [lsearch -all -inline -exact -not $items $item]
        foreach tail [eco_permutations $rest] {
            lappend result [list $item {*}$tail]
        }
    }
    return $result
}
