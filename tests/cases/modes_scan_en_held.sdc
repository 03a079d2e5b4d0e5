# Scan shift with the enable held at 1 by case analysis on the port
# Expected failure: the registers behind the clock gates are unclocked and their endpoints unconstrained
source [file join [file dirname [info script]] ../../constraints/ondatra_chest_shift.sdc]
set_case_analysis 1 [get_ports scan_en]
