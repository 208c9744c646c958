# ======================================================================
#  droute.tcl                detailed routing and antenna check
# ======================================================================

set build $::env(BUILD)
set input $build/route.odb
source flow/setup.tcl

set block [ord::get_db_block]
set reports $build/reports

# ----------------------------------------------------------------------
#  Detailed routing
# ----------------------------------------------------------------------

if {![grt::have_routes]} {
    error "droute: $input holds no global route"
}

set_routing_layers -signal M2-M7 -clock M4-M7

# A fixed seed keeps runs at one thread count repeatable.
detailed_route \
    -droute_end_iter 64 \
    -or_seed 42 \
    -output_drc $reports/droute_drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------
#  Antennas
# ----------------------------------------------------------------------

# The technology LEF of the platform carries no antenna rules, so the
# check is expected to find nothing. It runs to prove that.
check_antennas -report_file $reports/droute_antennas.rpt

if {![design_is_routed]} {
    error "droute: the design has unrouted nets"
}

write_db $build/droute.odb
