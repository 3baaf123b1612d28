# TIMING VIEWS
# The partition's timing views, which the top reads in every mode, are
# written from the functional constraints with scan_en timed as in capture,
# so that each view carries the scan enable's setup and hold at this pin.
# The top holds scan_en constant in func and shift, where those arcs don't
# bind.
source constraints/nrfe_camera/func.sdc

# scan_en is free in these views only; func itself holds it at 0
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 15.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
