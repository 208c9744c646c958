# ======================================================================
#  eco_extract.tcl           parasitics of the ECO's detailed route
# ======================================================================

set build $::env(BUILD)
set eco   $build/eco
set input $eco/routed.odb
source flow/setup.tcl

# As in extract.tcl: the extraction drops the router's patches from the
# database in memory and rewrites its wires into paths that the GDS
# stream joins and loses (8 wires in signoff-7), so it runs in a session
# of its own that writes nothing but the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco/routed.spef
