# The func constraints without the ports' driving cell, for the timing models. A model writer may
# count that cell's delay into every arc, and the chip would then count its own driver a second
# time, so set_driving_cell does nothing while func.sdc is read here.
rename set_driving_cell port_driver_command
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] func.sdc]

rename set_driving_cell {}
rename port_driver_command set_driving_cell
