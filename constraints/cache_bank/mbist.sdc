# Cache bank, memory BIST mode

set bank_mode mbist
source [file join [file dirname [info script]] bank.sdc]

# BIST runs at the core clock with the test pins held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
