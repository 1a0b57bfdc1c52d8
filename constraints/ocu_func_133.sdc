# OCU functional mode of the 133 MHz speed grade (release 1.4)

# Clock period in ns, the one value in which the speed grades differ. Synthesis, the layout, the
# views and the project's own checks of the grade all read this file; its design file gives the
# same period, and the loop-slack and clock reports fail where the two differ.
set clock_period 7.5

source [file join [file dirname [info script]] ocu_func_body.sdc]
