# Cache bank, scan shift mode

set bank_mode shift
source [file join [file dirname [info script]] bank.sdc]

# Shift with every clock gate open and resets taken from the pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
