# ======================================================================
#  eco_rule.tcl              decide rule: hit nets and their loads
# ======================================================================

# Rev A's hit flags are rev B's match. A load outside the flag region
# either keeps its net or reads the region evaluated on virtual flags,
# for which the same gates give rev B's frame kind.

# ----------------------------------------------------------------------
#  Registers
# ----------------------------------------------------------------------

proc rule_register {pattern} {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found [lsearch -all -inline -glob [array names ::Dmaster] "$pattern\$*"]
    if {[llength $found] != 1} {
        error "eco: register $pattern found [llength $found] times"
    }
    return [lindex $found 0]
}

proc rule_bus {pattern} {
    set registers {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend registers [rule_register "$pattern\[$bit\]"]
    }
    return $registers
}

# Value of a register, from its output leaf
proc rule_q {inst} {
    return [expr {[eco_leaf $inst/QN] ^ $::eco_mask}]
}

# Leaves of the cone of a net
proc rule_support {net} {
    set seen {}
    set leaves {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {![info exists ::Ddrv($net)]} {
            dict set leaves open:$net 1
            continue
        }
        lassign $::Ddrv($net) kind first
        switch $kind {
            leaf  { dict set leaves $first 1 }
            gate  { lappend stack {*}[dict values $::Dconn($first)] }
            alias { lappend stack $first }
        }
    }
    return [dict keys $leaves]
}

# ----------------------------------------------------------------------
#  Rev B function
# ----------------------------------------------------------------------

# Both take a dict of values (truth tables or simulation words) and the
# mask of their width.
proc rule_rtl {x mask} {
    dict with x {}
    set match0 [expr {$d & ($w0 | $c0)}]
    set older  [expr {$d & $o & ~$match0 & $mask}]
    set match1 [expr {$older | ($d & ($w1 | $c1))}]
    set hit0   [expr {$match0 & ~($rule & ($w0 | $u0)) & $mask}]
    set hit1   [expr {$match1 & ~($rule & ($older | $w1 | $u1)) & $mask}]
    return [list $match0 $older $match1 $hit0 $hit1]
}

# Virtual flags: the rule clears the window flags and the older match,
# and a cache hit whose entry is unacknowledged or shadowed by the
# rule's other conditions.
proc rule_phi {x mask} {
    dict with x {}
    return [dict create \
        d  $d \
        o  [expr {$o & ~$rule & $mask}] \
        w0 [expr {$w0 & ~$rule & $mask}] \
        w1 [expr {$w1 & ~$rule & $mask}] \
        c0 [expr {$c0 & ~($rule & ($w0 | $u0)) & $mask}] \
        c1 [expr {$c1 & ~($rule & ($w1 | $u1 | ($o & ~($w0 | $c0)))) & $mask}]]
}

# Unacknowledged flags of both heads on bit-sliced words: a slot's
# number s is unacknowledged when the top seven bits of s + ~ack, which
# is s - ack - 1, are zero, and head k reads slot j by read bit j - k.
proc rule_unacked_words {} {
    global rule
    set mask $::eco_mask
    set ack [lmap inst $rule(ack) {rule_q $inst}]
    set flags {}
    foreach bits $rule(slots) {
        set carry 0
        set high 0
        set index 0
        foreach inst $bits a $ack {
            set s [rule_q $inst]
            set inverse [expr {$a ^ $mask}]
            set sum [expr {$s ^ $inverse ^ $carry}]
            set carry [expr {($s & $inverse) | ($s & $carry) | ($inverse & $carry)}]
            if {$index >= 9} {
                set high [expr {$high | $sum}]
            }
            incr index
        }
        lappend flags [expr {$high ^ $mask}]
    }
    set read [lmap inst $rule(read) {rule_q $inst}]
    set result {}
    foreach k {0 1} {
        set value 0
        for {set slot 0} {$slot < 4} {incr slot} {
            set select [lindex $read [expr {($slot - $k + 4) % 4}]]
            set value [expr {$value | ($select & [lindex $flags $slot])}]
        }
        lappend result $value
    }
    return $result
}

# ----------------------------------------------------------------------
#  Flag region
# ----------------------------------------------------------------------

proc rule_setup {} {
    global rule
    array unset rule

    # flags: the leaves of rev A's push kinds and older match
    set kinds [list [rule_register u_decide.push0_kind] [rule_register u_decide.push1_kind] \
        [rule_register u_decide.push1_older]]
    set leaves {}
    foreach inst $kinds {
        lappend leaves {*}[rule_support $::Dend($inst/D)]
    }
    set names {
        d  u_cfg.dedup_enable
        w0 u_cache.u_result.head_window_hit[0]
        c0 u_cache.u_result.head_cache_hit[0]
        w1 u_cache.u_result.head_window_hit[1]
        c1 u_cache.u_result.head_cache_hit[1]
        o  u_cache.u_result.head_older_match
    }
    set rule(flags) {}
    dict for {flag name} $names {
        set inst [rule_register $name]
        if {[lsearch -exact $leaves $inst/QN] < 0} {
            error "eco: $name is no input of the rev A hit flags"
        }
        dict set rule(flags) $flag $inst
    }
    if {[llength [lsort -unique $leaves]] != 6} {
        error "eco: the rev A hit flags read [lsort -unique $leaves]"
    }
    set rule(kinds) $kinds
    set rule(rule) [lsearch -inline -glob [array names ::Bmaster] {u_cfg.ack_rule$*}]
    if {$rule(rule) eq ""} {
        error "eco: the netlist has no u_cfg.ack_rule"
    }
    # the stored numbers of the result slots, the read pointer (named
    # after the head 0 select) and the registered acknowledgment
    set rule(ack) [rule_bus u_decide.ack_seq_q]
    set rule(slots) {}
    set rule(read) {}
    for {set slot 0} {$slot < 4} {incr slot} {
        set bits {}
        for {set bit 1} {$bit <= 16} {incr bit} {
            lappend bits [rule_register "u_cache.u_result.g_slot\[$slot\].fixed_reg\[$bit\]"]
        }
        lappend rule(slots) $bits
        lappend rule(read) [rule_register "u_cache.u_result.g_choice\[0\].g_head\[0\].slot\[$slot\]"]
    }

    # Exhaustive truth tables over the flags, the rule and both
    # unacknowledged bits
    set variables {d w0 c0 w1 c1 o rule u0 u1}
    set width [expr {1 << [llength $variables]}]
    set mask [expr {(1 << $width) - 1}]
    set x {}
    foreach variable $variables {
        set index [lsearch $variables $variable]
        set column 0
        for {set pattern 0} {$pattern < $width} {incr pattern} {
            if {($pattern >> $index) & 1} {
                set column [expr {$column | (1 << $pattern)}]
            }
        }
        dict set x $variable $column
    }

    # the region: gates that read only flag outputs and region nets
    set rule(leafnets) {}
    dict for {flag inst} $rule(flags) {
        dict set rule(leafnets) [dict get $::Dout($inst) QN] $flag
    }
    array set table {}
    dict for {net flag} $rule(leafnets) {
        set table($net) [expr {[dict get $x $flag] ^ $mask}]
    }
    set rule(region) {}
    set rule(order) {}
    set grew 1
    while {$grew} {
        set grew 0
        foreach net [array names table] {
            if {![info exists ::Dloads($net)]} continue
            foreach load $::Dloads($net) {
                set inst [lindex $load 0]
                if {[dict exists $rule(region) $inst] || [eco_kind $::Dmaster($inst)] ne "logic"} continue
                set inside 1
                dict for {pin input} $::Dconn($inst) {
                    if {![info exists table($input)]} {
                        set inside 0
                        break
                    }
                }
                if {!$inside} continue
                dict set rule(region) $inst 1
                lappend rule(order) $inst
                dict for {pin output} $::Dout($inst) {
                    set arguments [lmap input $::eco_inputs($::Dmaster($inst)/$pin) {
                        set table([dict get $::Dconn($inst) $input])
                    }]
                    set table($output) [expr {[::eco_fn::$::Dmaster($inst)/$pin {*}$arguments] & $mask}]
                }
                set grew 1
            }
        }
    }
    puts "eco: flag region of [dict size $rule(region)] gates"

    # Rev A's kinds must be rev B's matches, and on the virtual flags
    # rev B's kinds, for every value of the nine inputs.
    lassign [rule_rtl $x $mask] match0 older match1 hit0 hit1
    lassign [lmap inst $kinds {set table($::Dend($inst/D))}] kind0 kind1 older_a
    if {$kind0 != $match0 || $kind1 != $match1 || $older_a != $older} {
        error "eco: the rev A hit flags differ from the match of rev B"
    }
    array set virtual {}
    rule_region virtual [rule_phi $x $mask]
    set virtual0 [expr {$virtual($::Dend([lindex $kinds 0]/D)) & $mask}]
    set virtual1 [expr {$virtual($::Dend([lindex $kinds 1]/D)) & $mask}]
    if {$virtual0 != $hit0 || $virtual1 != $hit1} {
        error "eco: the virtual flags do not give the rev B frame kind"
    }
    puts "eco: rev A hit0, hit1 and older_hit1 equal the rev B match on all 512 inputs"
    set rule(table) [array get table]
    set rule(x) $x
    set rule(mask) $mask

    # loads outside the region, and the logic behind them
    set rule(boundary) {}
    foreach net [concat [dict keys $rule(leafnets)] [rule_region_nets]] {
        if {![info exists ::Dloads($net)]} continue
        foreach load $::Dloads($net) {
            if {![dict exists $rule(region) [lindex $load 0]]} {
                lappend rule(boundary) [list {*}$load $net]
            }
        }
    }
    rule_fanout
    puts "eco: [llength $rule(boundary)] loads of the flag region, [llength $rule(topo)] gates and [llength $rule(endpoints)] endpoints behind them"
}

proc rule_region_nets {} {
    set nets {}
    foreach inst $::rule(order) {
        lappend nets {*}[dict values $::Dout($inst)]
    }
    return $nets
}

# Region values on the given flag values, into the array named by var
proc rule_region {var flags} {
    upvar $var value
    dict for {net flag} $::rule(leafnets) {
        set value($net) [expr {[dict get $flags $flag] ^ $::eco_mask}]
    }
    foreach inst $::rule(order) {
        dict for {pin output} $::Dout($inst) {
            set arguments [lmap input $::eco_inputs($::Dmaster($inst)/$pin) {
                set value([dict get $::Dconn($inst) $input])
            }]
            set value($output) [::eco_fn::$::Dmaster($inst)/$pin {*}$arguments]
        }
    }
}

# Gates behind the boundary in topological order, their inputs, and the
# endpoints they reach
proc rule_fanout {} {
    global rule Dconn Dout Dloads Dmaster Dend
    set rule(fanout) {}
    set stack [lmap load $rule(boundary) {lindex $load 0}]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $rule(fanout) $inst] || ![info exists Dmaster($inst)] ||
            [eco_kind $Dmaster($inst)] ne "logic"} continue
        dict set rule(fanout) $inst 1
        dict for {pin net} $Dout($inst) {
            if {[info exists Dloads($net)]} {
                lappend stack {*}[lmap load $Dloads($net) {lindex $load 0}]
            }
        }
    }
    array set pending {}
    foreach inst [dict keys $rule(fanout)] {
        set pending($inst) 0
        dict for {pin net} $Dconn($inst) {
            if {[rule_behind $net]} {
                incr pending($inst)
            }
        }
    }
    set rule(topo) {}
    set ready [lmap inst [dict keys $rule(fanout)] {expr {$pending($inst) == 0 ? $inst : [continue]}}]
    while {[llength $ready]} {
        set inst [lindex $ready end]
        set ready [lrange $ready 0 end-1]
        lappend rule(topo) $inst
        dict for {pin net} $Dout($inst) {
            if {![info exists Dloads($net)]} continue
            foreach load $Dloads($net) {
                set next [lindex $load 0]
                if {[dict exists $rule(fanout) $next] && [incr pending($next) -1] == 0} {
                    lappend ready $next
                }
            }
        }
    }
    set rule(inputs) {}
    set rule(endpoints) {}
    foreach inst $rule(topo) {
        dict for {pin net} $Dconn($inst) {
            if {![rule_behind $net]} {
                dict set rule(inputs) $net 1
            }
        }
    }
    foreach load $rule(boundary) {
        dict set rule(inputs) [lindex $load 2] 1
        lassign $load inst pin
        if {[info exists Dend($inst/$pin)]} {
            dict set rule(endpoints) $inst/$pin 1
        }
    }
    foreach key [array names Dend] {
        if {[rule_behind $Dend($key)]} {
            dict set rule(endpoints) $key 1
        }
    }
    set rule(inputs) [dict keys $rule(inputs)]
    set rule(endpoints) [lsort [dict keys $rule(endpoints)]]
}

# A net driven by a gate behind the boundary
proc rule_behind {net} {
    return [expr {[info exists ::Ddrv($net)] && [lindex $::Ddrv($net) 0] eq "gate" &&
                  [dict exists $::rule(fanout) [lindex $::Ddrv($net) 1]]}]
}

# ----------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------

# Both models simulated with one seed. A counterexample fixes its leaves
# in pattern 0, and the other patterns flip a sixteenth of those bits,
# so that its neighbourhood is seen too.
proc rule_snapshot {seed {counterexample {}}} {
    global rule
    set mask $::eco_mask
    set ::eco_seed $seed
    array unset ::eco_leaves
    dict for {key bit} $counterexample {
        set noise [expr {[eco_leaf a:$key] & [eco_leaf b:$key] & [eco_leaf c:$key] & [eco_leaf d:$key]}]
        set ::eco_leaves($key) [expr {(($bit ? $mask : 0) ^ ($noise & ~1)) & $mask}]
    }
    eco_simulate B
    eco_simulate D

    set x [dict create rule [expr {[eco_leaf $rule(rule)/QN] ^ $mask}]]
    lassign [rule_unacked_words] u0 u1
    dict set x u0 $u0
    dict set x u1 $u1
    dict for {flag inst} $rule(flags) {
        dict set x $flag [rule_q $inst]
    }
    array set virtual {}
    rule_region virtual [rule_phi $x $mask]

    set snapshot [dict create]
    foreach net $rule(inputs) {
        dict set snapshot input $net $::Dsig($net)
    }
    foreach key $rule(endpoints) {
        dict set snapshot netlist $key [eco_sig B $::Bend($key)]
    }
    foreach load $rule(boundary) {
        set net [lindex $load 2]
        dict set snapshot virtual $net $virtual($net)
    }
    return $snapshot
}

# Endpoints that differ from the netlist when the loads in moved read
# the virtual region, with their difference words
proc rule_differ {snapshot moved} {
    array set value {}
    set override {}
    foreach load $moved {
        lassign $load inst pin net
        dict set override $inst $pin [dict get $snapshot virtual $net]
    }
    set inputs [dict get $snapshot input]
    foreach inst $::rule(topo) {
        dict for {out net} $::Dout($inst) {
            set arguments {}
            foreach pin $::eco_inputs($::Dmaster($inst)/$out) {
                if {[dict exists $override $inst $pin]} {
                    lappend arguments [dict get $override $inst $pin]
                    continue
                }
                set input [dict get $::Dconn($inst) $pin]
                lappend arguments [expr {[info exists value($input)] ? $value($input) : [dict get $inputs $input]}]
            }
            set value($net) [::eco_fn::$::Dmaster($inst)/$out {*}$arguments]
        }
    }
    set differ {}
    foreach key $::rule(endpoints) {
        lassign [split [regsub {/([^/]+)$} $key { \1}]] inst pin
        if {[dict exists $override $inst $pin]} {
            set got [dict get $override $inst $pin]
        } else {
            set net $::Dend($key)
            set got [expr {[info exists value($net)] ? $value($net) : [dict get $inputs $net]}]
        }
        set difference [expr {$got ^ [dict get $snapshot netlist $key]}]
        if {$difference} {
            dict set differ $key $difference
        }
    }
    return $differ
}

proc rule_cost {moved} {
    set cost 0
    foreach snapshot $::rule(snapshots) {
        dict for {key difference} [rule_differ $snapshot $moved] {
            incr cost [eco_popcount $difference]
        }
    }
    return $cost
}

# ----------------------------------------------------------------------
#  Choice of the moved loads
# ----------------------------------------------------------------------

proc rule_reach {inst} {
    if {[info exists ::rule_reach($inst)]} {
        return $::rule_reach($inst)
    }
    set reach {}
    if {[info exists ::Dmaster($inst)] && [eco_kind $::Dmaster($inst)] eq "logic"} {
        dict for {pin net} $::Dout($inst) {
            if {![info exists ::Dloads($net)]} continue
            foreach load $::Dloads($net) {
                lassign $load next input
                if {[info exists ::Dend($next/$input)]} {
                    dict set reach $next/$input 1
                } else {
                    foreach key [rule_reach $next] {
                        dict set reach $key 1
                    }
                }
            }
        }
    }
    set ::rule_reach($inst) [dict keys $reach]
    return $::rule_reach($inst)
}

# First guess: a load moves if it reaches endpoints that only the moved
# region gets right, and none that only the kept region gets right.
proc rule_first_guess {} {
    array set wrong {}
    foreach snapshot $::rule(snapshots) {
        foreach {moved bit} [list {} 1 $::rule(boundary) 2] {
            foreach key [dict keys [rule_differ $snapshot $moved]] {
                set wrong($key) [expr {[info exists wrong($key)] ? $wrong($key) | $bit : $bit}]
            }
        }
    }
    set moved {}
    foreach load $::rule(boundary) {
        lassign $load inst pin
        set reach [expr {[info exists ::Dend($inst/$pin)] ? [list $inst/$pin] : [rule_reach $inst]}]
        set kind 0
        set match 0
        foreach key $reach {
            if {![info exists wrong($key)]} continue
            if {$wrong($key) == 1} {
                set kind 1
            } elseif {$wrong($key) == 2} {
                set match 1
            }
        }
        if {$kind && !$match} {
            lappend moved $load
        }
    }
    return $moved
}

# Single loads change sides while that lowers the count of differing
# endpoint bits.
proc rule_improve {moved} {
    set cost [rule_cost $moved]
    for {set pass 0} {$pass < 6 && $cost > 0} {incr pass} {
        set improved 0
        foreach load $::rule(boundary) {
            set index [lsearch -exact $moved $load]
            if {$index >= 0} {
                set trial [lreplace $moved $index $index]
            } else {
                set trial [concat $moved [list $load]]
            }
            set trial_cost [rule_cost $trial]
            if {$trial_cost < $cost} {
                set moved $trial
                set cost $trial_cost
                set improved 1
            }
        }
        if {!$improved} break
    }
    return [list $moved $cost]
}

# ----------------------------------------------------------------------
#  Formal compare of the endpoints behind the region
# ----------------------------------------------------------------------

# Rev B's function of the virtual region, as the miter's gate side
# needs it: the compares as Verilog operators, then the region's gates
# on the virtual flags. Returns the lines and a dict of region net to
# virtual wire.
proc rule_behaviour {} {
    global rule
    set lines {}
    set q {{inst} {return "~[prove_leaf $inst/QN]"}}
    lappend lines "wire \[15:0\] v_ack = {[join [lmap inst [lreverse $rule(ack)] {apply $q $inst}] ,]};"
    lappend lines "wire \[3:0\] v_read = {[join [lmap inst [lreverse $rule(read)] {apply $q $inst}] ,]};"
    set slot 0
    foreach bits $rule(slots) {
        lappend lines "wire \[15:0\] v_s$slot = {[join [lmap inst [lreverse $bits] {apply $q $inst}] ,]};"
        lappend lines "wire \[15:0\] v_d$slot = v_s$slot - v_ack - 16'd1;"
        lappend lines "wire v_f$slot = v_d$slot\[15:9\] == 7'd0;"
        incr slot
    }
    lappend lines "wire \[3:0\] v_f = {v_f3, v_f2, v_f1, v_f0};"
    lappend lines "wire v_rule = ~[prove_leaf $rule(rule)/QN];"
    dict for {flag inst} $rule(flags) {
        lappend lines "wire v_$flag = [apply $q $inst];"
    }
    lappend lines "wire v_u0 = |(v_read & v_f);"
    lappend lines "wire v_u1 = |({v_read\[2:0\], v_read\[3\]} & v_f);"
    lappend lines {*}[rule_virtual_lines v]
    return $lines
}

# Virtual flags and the region on them, from wires ${prefix}_flag,
# ${prefix}_rule and ${prefix}_u0/1. The region net n becomes
# ${prefix}_r<index>, listed in rule(virtual).
proc rule_virtual_lines {prefix} {
    global rule
    set p $prefix
    set lines [list \
        "wire ${p}_vd = ${p}_d;" \
        "wire ${p}_vo = ${p}_o & ~${p}_rule;" \
        "wire ${p}_vw0 = ${p}_w0 & ~${p}_rule;" \
        "wire ${p}_vw1 = ${p}_w1 & ~${p}_rule;" \
        "wire ${p}_vc0 = ${p}_c0 & ~(${p}_rule & (${p}_w0 | ${p}_u0));" \
        "wire ${p}_vc1 = ${p}_c1 & ~(${p}_rule & (${p}_w1 | ${p}_u1 | (${p}_o & ~(${p}_w0 | ${p}_c0))));"]
    set names {}
    dict for {net flag} $rule(leafnets) {
        dict set names $net "~${p}_v$flag"
    }
    foreach inst $rule(order) {
        dict for {pin net} $::Dout($inst) {
            set map {}
            foreach input $::eco_inputs($::Dmaster($inst)/$pin) {
                dict set map $input "([dict get $names [dict get $::Dconn($inst) $input]])"
            }
            set wire ${p}_r[dict size $names]
            dict set names $net $wire
            lappend lines "wire $wire = [prove_subst $::eco_expr($::Dmaster($inst)/$pin) $map];"
        }
    }
    set rule(virtual) $names
    return $lines
}

# Miter of the netlist and the database with the moved loads on the
# behavioural region
proc rule_prove {dir moved} {
    global rule
    prove_start $dir
    set ::prove_wires [dict create]
    set gold [prove_cones B [lmap key $rule(endpoints) {set ::Bend($key)}]]
    prove_side gold $gold [lmap key $rule(endpoints) {prove_wire $::Bend($key)}]

    set ::prove_wires [dict create]
    set behaviour [rule_behaviour]
    set override {}
    foreach load $moved {
        lassign $load inst pin net
        dict set override $inst $pin [dict get $rule(virtual) $net]
    }
    set gate [prove_cones D [lmap key $rule(endpoints) {set ::Dend($key)}] $override]
    set outputs {}
    foreach key $rule(endpoints) {
        lassign [split [regsub {/([^/]+)$} $key { \1}]] inst pin
        if {[dict exists $override $inst $pin]} {
            lappend outputs [dict get $override $inst $pin]
        } else {
            lappend outputs [prove_wire $::Dend($key)]
        }
    }
    prove_side gate [concat $gate $behaviour] $outputs
    prove_write
    return [prove_run]
}

# Simulation picks the loads, and each failed proof adds its
# counterexample to the patterns until the proof holds.
proc rule_choose {dir seeds} {
    global rule
    set rule(snapshots) {}
    foreach seed $seeds {
        lappend rule(snapshots) [rule_snapshot $seed]
    }
    array unset ::rule_reach
    lassign [rule_improve [rule_first_guess]] moved cost
    puts "eco: [llength $moved] loads move to the virtual region, $cost bits still differ"
    for {set round 1} {$round <= 20} {incr round} {
        set result [rule_prove $dir $moved]
        if {$result eq "proved"} {
            puts "eco: [llength $rule(endpoints)] endpoints behind the flag region proved equal to the netlist"
            return $moved
        }
        lappend rule(snapshots) [rule_snapshot [expr {1000 + $round}] $result]
        lassign [rule_improve $moved] moved cost
        puts "eco: counterexample $round ([llength $::prove_differ] endpoints), now [llength $moved] loads move, $cost bits differ"
    }
    error "eco: no choice of loads proved equal after 20 counterexamples"
}
