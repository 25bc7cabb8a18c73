# Quad C1 change: N2's change on C0's quad

# C0's quad keeps the names of every register that N2's change rebuilds and of
# each clock reference, so C1 takes N2's settings as they stand. The cone
# extraction reads the same file.
source [file join [file dirname [info script]] n2_eco.tcl]
