# Atomic cache view constraints

# Functional mode
set top_mode func

# Read top.sdc without its input drivers
# The integrating level's own cells drive these pins, so a driving cell kept in the model would be counted twice.
rename set_driving_cell top_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] top.sdc]
rename set_driving_cell {}
rename top_set_driving_cell set_driving_cell
