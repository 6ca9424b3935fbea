# Layout settings of the fast grade, read after the common ones

# Spare cells and sparse clock gates as in the low-power revision
source [file join [file dirname [info script]] settings_low_power.tcl]

# Placement
# The stall bit samples out_ready, which leaves the east budget only about 2.8 ns inside the
# block, so its register joins the output unit at the east end.
set east_registers {^u_regs\.status\\?\[7\\?\]}
