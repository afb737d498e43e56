# Cache bank view constraints

# Functional mode, with scan_en and test_mode left free so that the scan ports get checks too
set bank_mode func

# Read bank.sdc without its input drivers
# The top's own cells drive the bank's pins, so a driving cell kept in the model would be counted twice.
rename set_driving_cell bank_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] bank.sdc]
rename set_driving_cell {}
rename bank_set_driving_cell set_driving_cell
