=========
Flow runs
=========

``runs.csv`` lists the runs of the flow, and each run that decided something
has a record of its own. Slack is at SS in functional mode. Synthesis runs are
timed on the bare netlist with ideal wires, and placement runs with the
placement parasitics estimate and ideal clocks, so their hold figure is not a
sign-off value. From cts-2 on, hold is at FF, and the routed runs (signoff-1
on) give the sign-off command's slack on its own extraction. Overflow is the global route total after its extra
iterations, and area counts cells, taps and macros.
