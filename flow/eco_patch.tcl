# ======================================================================
#  eco_patch.tcl             netlist compare and logic patch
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

# Values are indexed by their first 320 patterns, and a lookup compares
# the whole value.
proc eco_key {value} {
    return [expr {$value & 0xFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF}]
}

proc eco_lookup {index value} {
    upvar #0 $index table
    set key [eco_key $value]
    if {[info exists table($key)]} {
        foreach {net full} $table($key) {
            if {$full == $value} {
                return $net
            }
        }
    }
    return ""
}

proc eco_enter {index value net} {
    upvar #0 $index table
    lappend table([eco_key $value]) $net $value
}

# Database values, to reuse any net that the netlist's value already has
proc eco_index {} {
    global Dsig
    array unset ::eco_by_sig
    array unset ::eco_built
    foreach net [array names Dsig] {
        eco_enter ::eco_by_sig $Dsig($net) $net
    }
}

proc eco_netlist_index {} {
    array unset ::eco_b_index
    foreach net [array names ::Bdrv] {
        eco_enter ::eco_b_index [eco_sig B $net] $net
    }
}

# ----------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------

# The edits are kept in the D model and listed for the database:
#   eco_new_cells   {name master}
#   eco_new_nets    names
#   eco_rewires     {inst pin net}
set eco_count 0
set eco_new_cells {}
set eco_new_nets {}
set eco_rewires {}

proc eco_new_net {} {
    set name eco_net_[incr ::eco_count]
    lappend ::eco_new_nets $name
    return $name
}

# Database net with the value of a netlist net; missing logic is copied
# from the netlist.
proc eco_build {bnet} {
    global Bdrv Bconn Bmaster Bsig Dsig Ddrv
    if {[info exists ::eco_built($bnet)]} {
        return $::eco_built($bnet)
    }
    set value [eco_sig B $bnet]
    set found [eco_lookup ::eco_by_sig $value]
    if {$found ne ""} {
        set ::eco_built($bnet) $found
        return $found
    }
    if {![info exists Bdrv($bnet)]} {
        error "eco: netlist net $bnet has no driver"
    }
    lassign $Bdrv($bnet) kind first second
    switch $kind {
        alias {
            set net [eco_build $first]
        }
        gate {
            set pins {}
            dict for {pin input} $Bconn($first) {
                dict set pins $pin [eco_build $input]
            }
            set name eco_cell_[incr ::eco_count]
            set net [eco_new_net]
            dict set pins $second $net
            lappend ::eco_new_cells [list $name $Bmaster($first)]
            eco_add_inst D $name $Bmaster($first) $pins
            set Dsig($net) $value
        }
        leaf {
            # a register output that nothing read before
            global Dmaster Dout
            if {![regexp {^(.*)/([^/]+)$} $first -> inst pin] || ![info exists Dmaster($inst)]} {
                error "eco: netlist net $bnet ($first) has no match in the database"
            }
            if {[dict exists $Dout($inst) $pin]} {
                error "eco: $first differs between the netlist and the database"
            }
            set net [eco_new_net]
            dict set Dout($inst) $pin $net
            set Ddrv($net) [list leaf $first]
            set Dsig($net) $value
            lappend ::eco_rewires [list $inst $pin $net]
        }
        default {
            error "eco: netlist net $bnet ($kind $first) has no match in the database"
        }
    }
    set ::eco_built($bnet) $net
    eco_enter ::eco_by_sig $value $net
    return $net
}

set eco_released {}

proc eco_rewire {inst pin net} {
    global Dconn Dloads Dend
    set old [dict get $Dconn($inst) $pin]
    lappend ::eco_released $old
    set index [lsearch -exact $Dloads($old) [list $inst $pin]]
    set Dloads($old) [lreplace $Dloads($old) $index $index]
    dict set Dconn($inst) $pin $net
    lappend Dloads($net) [list $inst $pin]
    if {[info exists Dend($inst/$pin)]} {
        set Dend($inst/$pin) $net
    }
    lappend ::eco_rewires [list $inst $pin $net]
}

# New registers: scan flops of the netlist flop's size and threshold,
# with their output nets known before any logic is copied.
proc eco_add_flops {keys} {
    global Bmaster Bout Ddrv
    set flops {}
    foreach key $keys {
        if {![regexp {^(.*)/D$} $key -> inst]} {
            error "eco: new endpoint $key is no register"
        }
        if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $Bmaster($inst) -> suffix]} {
            error "eco: new register $inst is a $Bmaster($inst)"
        }
        set net [eco_new_net]
        set ::eco_built([dict get $Bout($inst) QN]) $net
        eco_add_inst D $inst SDFH$suffix [list QN $net]
        lappend ::eco_new_cells [list $inst SDFH$suffix]
        lappend flops $inst
    }
    set ::eco_new_flops $flops
    return $flops
}

# ----------------------------------------------------------------------
#  Rectification
# ----------------------------------------------------------------------

# The changed function enters the old logic through a few nets, here
# the hit flags. Behind them every database net has a value that the
# netlist lacks (it is stale). The first stale gates on the way back
# from a changed endpoint read only current nets, and one of those
# inputs is the old form of a new netlist net: a copy of the new net
# takes over each load of the old one that then computes a netlist
# value and did not before. Loads that read the old value in the
# netlist too (the window allocation here) keep it, and the old logic
# behind the hit flags stays in use.
proc eco_in_netlist {value} {
    return [expr {[eco_lookup ::eco_b_index $value] ne ""}]
}

proc eco_stale {net} {
    return [expr {[info exists ::Ddrv($net)] && [lindex $::Ddrv($net) 0] eq "gate" &&
                  ![eco_in_netlist $::Dsig($net)]}]
}

# Loads {inst pin} behind changed endpoints that read only current nets
# but compute a stale value, and endpoints that read a current net
proc eco_frontier {changed} {
    set loads {}
    set frontier {}
    set seen {}
    foreach key $changed {
        set net $::Dend($key)
        if {[eco_stale $net]} {
            lappend frontier $net
        } else {
            dict set loads [split [regsub {/([^/]+)$} $key { \1}]] 1
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set inst [lindex $::Ddrv($net) 1]
            set stale_inputs {}
            dict for {pin input} $::Dconn($inst) {
                if {[eco_stale $input]} {
                    lappend stale_inputs $input
                }
            }
            if {[llength $stale_inputs]} {
                lappend next {*}$stale_inputs
                continue
            }
            dict for {pin input} $::Dconn($inst) {
                dict set loads [list $inst $pin] 1
            }
        }
        set frontier $next
    }
    return [dict keys $loads]
}

proc eco_gate_value {inst out_pin overrides} {
    set arguments {}
    foreach pin $::eco_inputs($::Dmaster($inst)/$out_pin) {
        if {[dict exists $overrides $pin]} {
            lappend arguments [dict get $overrides $pin]
        } elseif {[dict exists $::Dconn($inst) $pin]} {
            lappend arguments $::Dsig([dict get $::Dconn($inst) $pin])
        } else {
            lappend arguments [eco_leaf open:$inst/$pin]
        }
    }
    return [::eco_fn::$::Dmaster($inst)/$out_pin {*}$arguments]
}

# A load agrees with a value when, fed with it, its cell computes a
# netlist value, or when it is an endpoint that wants the value.
proc eco_agrees {load value} {
    lassign $load inst pin
    if {[info exists ::Dend($inst/$pin)]} {
        set key $inst/$pin
        return [expr {[info exists ::Bend($key)] && [eco_sig B $::Bend($key)] == $value}]
    }
    if {[eco_kind $::Dmaster($inst)] ne "logic"} {
        return 0
    }
    dict for {out_pin out_net} $::Dout($inst) {
        if {![eco_in_netlist [eco_gate_value $inst $out_pin [dict create $pin $value]]]} {
            return 0
        }
    }
    return 1
}

# New netlist nets behind the new registers. Synthesis also maps
# unchanged logic in new ways, and those nets have no database twin
# either, but they never depend on a new register.
proc eco_new_values {} {
    set frontier {}
    foreach flop $::eco_new_flops {
        lappend frontier [dict get $::Bout($flop) QN]
    }
    set seen {}
    set result {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net] || ![info exists ::Bloads($net)]} continue
            dict set seen $net 1
            foreach load $::Bloads($net) {
                set inst [lindex $load 0]
                if {[eco_kind $::Bmaster($inst)] ne "logic"} continue
                dict for {pin out} $::Bout($inst) {
                    if {[eco_lookup ::eco_by_sig [eco_sig B $out]] eq ""} {
                        lappend result [list $out [eco_key [eco_sig B $out]]]
                    }
                    lappend next $out
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $result]
}

# Nearest new nets by the ones of the difference in 256 patterns
proc eco_nearest {value candidates count} {
    set key [eco_key $value]
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate bnet bkey
        set distance [eco_popcount [expr {$key ^ $bkey}]]
        if {$distance > 0 && $distance < 64} {
            lappend ranked [list $distance $bnet]
        }
    }
    return [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]]
}

# Database cells that the copy of a netlist net would read. No load
# among them may move onto the copy, or it would close a loop.
proc eco_fanin_cells {bnet} {
    set frontier {}
    set seen {}
    set bnets [list $bnet]
    while {[llength $bnets]} {
        set next {}
        foreach net $bnets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set found [eco_lookup ::eco_by_sig [eco_sig B $net]]
            if {$found ne ""} {
                lappend frontier $found
            } elseif {[info exists ::Bdrv($net)]} {
                lassign $::Bdrv($net) kind first
                if {$kind eq "alias"} {
                    lappend next $first
                } elseif {$kind eq "gate"} {
                    lappend next {*}[dict values $::Bconn($first)]
                }
            }
        }
        set bnets $next
    }
    set cells {}
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net] || ![info exists ::Ddrv($net)]} continue
            dict set seen $net 1
            lassign $::Ddrv($net) kind first
            if {$kind eq "gate"} {
                dict set cells $first 1
                lappend next {*}[dict values $::Dconn($first)]
            }
        }
        set frontier $next
    }
    return $cells
}

# A move is kept only if it leaves fewer endpoints changed and changes
# none that was right, tried on a scratch net with the copy's value.
proc eco_improves {moves value changed} {
    global Dconn Ddrv Dsig
    set saved {}
    foreach load $moves {
        lassign $load inst pin
        lappend saved $inst $pin [dict get $Dconn($inst) $pin]
        dict set Dconn($inst) $pin eco_trial
    }
    set Ddrv(eco_trial) [list value $value]
    array set kept [array get Dsig]
    array unset Dsig
    set after [lindex [eco_compare] 0]
    foreach {inst pin net} $saved {
        dict set Dconn($inst) $pin $net
    }
    unset Ddrv(eco_trial)
    array unset Dsig
    array set Dsig [array get kept]
    if {[llength $after] >= [llength $changed]} {
        return 0
    }
    foreach key $after {
        if {[lsearch -exact $changed $key] < 0} {
            return 0
        }
    }
    return 1
}

proc eco_rectify {changed} {
    set new_values [eco_new_values]
    set tried {}
    foreach load [eco_frontier $changed] {
        lassign $load inst pin
        set old [dict get $::Dconn($inst) $pin]
        if {[dict exists $tried $old]} continue
        dict set tried $old 1
        set candidates [eco_nearest $::Dsig($old) $new_values 40]
        if {[info exists ::Bend($inst/$pin)]} {
            set candidates [linsert $candidates 0 [list - $::Bend($inst/$pin)]]
        }
        foreach candidate $candidates {
            lassign $candidate distance bnet
            set value [eco_sig B $bnet]
            if {![eco_agrees $load $value]} continue
            set fanin [eco_fanin_cells $bnet]
            set moves {}
            foreach other $::Dloads($old) {
                set cell [lindex $other 0]
                if {[string match eco_* $cell] || [dict exists $fanin $cell]} continue
                if {[eco_agrees $other $value] && ![eco_agrees $other $::Dsig($old)]} {
                    lappend moves $other
                }
            }
            if {![llength $moves]} continue
            if {![eco_improves $moves $value $changed]} {
                if {[llength $moves] == 1 || ![eco_improves [list $load] $value $changed]} continue
                set moves [list $load]
            }
            set copy [eco_build $bnet]
            foreach other $moves {
                eco_rewire {*}$other $copy
            }
            puts "eco: [llength $moves] of [llength $::Dloads($old)] loads of $old moved to a copy of netlist net $bnet"
            return 1
        }
    }
    return 0
}

# Changed endpoints are rectified first. What is left reads copies of
# the netlist cones, which stop at every net whose value the database
# already has. Random patterns can miss a change behind a rare
# condition, so the compare is repeated with fresh patterns until a set
# of them finds nothing more.
proc eco_patch_endpoints {seeds} {
    global Bend Dend
    set patched {}
    set clean 0
    set seed $::eco_seed
    eco_netlist_index
    while {$clean < $seeds} {
        lassign [eco_compare] changed added gone
        if {[llength $added] || [llength $gone]} {
            error "eco: endpoints only in one netlist: $added $gone"
        }
        puts "eco: patterns of seed $seed, [llength $changed] endpoints changed, [llength $::eco_new_cells] cells new"
        if {[llength $changed]} {
            set clean 0
            if {![eco_rectify $changed]} {
                foreach key $changed {
                    if {[string match port:* $key]} {
                        error "eco: output port [string range $key 5 end] changed"
                    }
                    set net [eco_build $Bend($key)]
                    eco_rewire {*}[split [regsub {/([^/]+)$} $key { \1}]] $net
                    lappend patched $key
                    puts "eco: $key reads a copy of its netlist cone"
                }
            }
            eco_simulate D
            eco_index
            continue
        }
        incr clean
        set ::eco_seed [incr seed]
        array unset ::eco_leaves
        array unset ::eco_built
        eco_simulate B
        eco_simulate D
        eco_netlist_index
        eco_index
    }
    return $patched
}

# Cells that the rewiring left unread, and the cells behind them that
# it leaves unread in turn. Only nets that lost a load are followed, so
# cells that were unread before, such as the tree's dummy loads, stay.
proc eco_dead_cells {} {
    global Dmaster Dout Dloads Dconn Ddrv
    set removed {}
    set nets [lsort -unique $::eco_released]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[info exists Dloads($net)] && [llength $Dloads($net)]} continue
            if {[eco_is_port_net $net] || ![info exists Ddrv($net)]} continue
            lassign $Ddrv($net) kind inst
            if {$kind ni {gate const} || ![info exists Dmaster($inst)]} continue
            if {[eco_kind $Dmaster($inst)] ni {logic tie0 tie1}} continue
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
            unset Dmaster($inst)
        }
        set nets [lsort -unique $next]
    }
    return $removed
}

proc eco_is_port_net {net} {
    set db_net [$::block findNet $net]
    return [expr {$db_net ne "NULL" && [llength [$db_net getBTerms]] > 0}]
}
