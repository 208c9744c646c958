# ======================================================================
#  extract.tcl               parasitics of the detailed route
# ======================================================================

set build $::env(BUILD)
set input $build/droute.odb
source flow/setup.tcl

# The extraction drops the router's patches from the database in memory,
# so it runs in a session of its own that writes nothing but the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/droute.spef
