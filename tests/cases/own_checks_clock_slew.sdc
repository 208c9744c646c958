# ======================================================================
#  own_checks_clock_slew.sdc  clock slew limit below every tree slew
# ======================================================================

# Read after func.sdc by the own-checks self-test. No clock pin of the
# tree settles in 5 ps, so every one must be reported over.
set_max_transition -clock_path 5 [all_clocks]
