# Atomic cache, functional mode

set top_mode func
source [file join [file dirname [info script]] top.sdc]
