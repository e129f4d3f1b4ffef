# Cells added before global routing

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] sram_antennas.tcl]
