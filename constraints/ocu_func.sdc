# OCU functional mode at 120 MHz: the part of releases 1.0 to 1.3

# Clock period in ns, the one value in which the speed grades differ
set clock_period 8.333

source [file join [file dirname [info script]] ocu_func_body.sdc]
