# ======================================================================
#  eco_timing.tcl            setup slack of the decide cycle
# ======================================================================

# The decide registers are those of the own checks: every register of
# u_decide but the segment table, the frame counters and ack_seq_q.
proc decide_slack {} {
    set endpoints {}
    foreach cell [get_cells u_decide.*] {
        if {![regexp {^u_decide\.(u_table|u_data_count|u_ref_count|ack_seq_q)} [get_full_name $cell]]} {
            lappend endpoints $cell
        }
    }
    set worst ""
    foreach path [find_timing_paths -path_delay max -corner slow -to $endpoints -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "no constrained path into the decide registers"
    }
    return [format "%.1f ps from %s to %s" [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
