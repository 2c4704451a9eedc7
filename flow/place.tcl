source [file join [file dirname [info script]] load.tcl]

open_stage 3_scan

# FIRST PLACEMENT
global_placement -density $PLACE_DENSITY

# SCAN CHAINS
source [file join [file dirname [info script]] stitch.tcl]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY
estimate_parasitics -placement

# REPAIR AT THE SLOW CORNER
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
