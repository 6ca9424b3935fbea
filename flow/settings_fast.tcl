# Layout settings of the fast grade, read after the common ones

# Spare cells and sparse clock gates as in the low-power revision
source [file join [file dirname [info script]] settings_low_power.tcl]
