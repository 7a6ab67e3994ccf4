# Dowitcher layout constraints

set core_period 6.1035
source [file join [file dirname [info script]] clocks.sdc]

# Layout times functional paths with the test logic off. scan_en stays free, so that shift paths get their
# hold repair at the functional period, which is tighter than the shift period.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] interfaces.sdc]
