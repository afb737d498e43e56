# Atomic cache, scan shift mode

set top_mode shift
source [file join [file dirname [info script]] top.sdc]
