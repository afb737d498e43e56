# Atomic cache, memory BIST mode

set top_mode mbist
source [file join [file dirname [info script]] top.sdc]
