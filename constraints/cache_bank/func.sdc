# Cache bank, functional mode

set bank_mode func
source [file join [file dirname [info script]] bank.sdc]

# Hold the test pins in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
