# Layout settings of the fast grade, read after the common ones

# Spare cells and sparse clock gates as in the low-power revision
source [file join [file dirname [info script]] settings_low_power.tcl]

# Placement
# The stall bit samples out_ready, which leaves the east budget only about 2.8 ns inside the
# block, so its register joins the output unit at the east end.
set east_registers {^u_regs\.status\\?\[7\\?\]}

# ECO
# On run fast-t2 the third repair round of the routed layout left two pins of one rebuffered
# net over the slew limit (3.7 ns at ss), whose detailed route had taken a detour; one more
# round repairs what the last one routed.
set eco_rounds 5
