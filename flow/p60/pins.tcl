# Pins of the 1080p60 grade

# Constrain the pins by interface edge as in the 1080p50 grade
source [file join [file dirname [file dirname [info script]]] pins.tcl]

# Fix every signal pin where the 1080p50 grade's abstract has it, so that a chip can take either grade
source [file join [file dirname [info script]] pin_positions.tcl]
