# Dowitcher functional mode

set core_period 6.1035
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] transition.sdc]

# Functional mode holds the test logic off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
