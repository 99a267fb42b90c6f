# Speed grade: settings that differ from the compact derivative

# The derivative's outline, pins, macros, grid and zones
source [file join [file dirname [info script]] compact.tcl]
