# Dowitcher scan shift mode

set core_period 40.0
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] transition.sdc]

# Scan mode bypasses the reset synchronizers and opens the clock gates; scan_en stays free,
# so that both shift and capture are timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
