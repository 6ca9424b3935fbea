# Layout settings of the compact derivative, read after the common ones

# Spare cells and sparse clock gates as in the low-power revision
source [file join [file dirname [info script]] settings_low_power.tcl]

# Spare sets
# The 24 sets keep their two rows at a quarter and three quarters of the band, staggered by
# half a pitch. At the core width over 12 (194.1 um) with the earlier offsets, the north-west
# and south-east corners of the band lie 167 um from a set on the first compact placement,
# since no turned macro takes them as in the earlier outline. The pitch is the core width over
# 11.65 (200.0 um) and the rows are centred on the core, which leaves 115 um from each end to
# the nearest set of the far row.
set spare_pitch_columns 11.65

# Outline
# Three banks a view. The compact netlist after scan replacement (378,244 um2 on run
# synth-compact) with the 24 spare sets (1,741 um2) sets the band, fixed once before closure at
# 46 % before the rounding of the SRAM edges and rows, which leaves it at 45.8 % (the
# specification, section "Compact derivative").
set sram_per_view 3
set cell_area 379985.0
set utilization_base 0.46
# SRAM rows, west to east, none turned: a mirrored pair shares one port-0 control channel,
# the second and third macros' port-1 faces meet across the tie channel, and the third macro
# has a control channel of its own at the east end. The south row is the north row mirrored
# top to bottom, so port 0's data pins face the band in both.
set channel_end 120.0
set north_row [list $tie_strip MY $channel_control R0 $channel_tie MY $channel_end]
set south_row [list $tie_strip R180 $channel_control MX $channel_tie R180 $channel_end]
# The register port comes in through the north row's control channel and the clock, reset and
# scan pins through the south row's tie channel, as in every earlier outline.
set north_pin_space 1
set south_pin_space 2

# ECO
# On the first compact route the third repair round left one rebuffered net of the left line
# memory over the slew and capacitance limits at ss (229 fF, 1.67 ns at two loads), which the
# round's own detailed route had lengthened; as in the fast grade, more rounds repair what the
# last one routed.
set eco_rounds 5

# Clock tree
# The middle macro of each row covers the band's centre, so the clock pin, in the south row's
# tie channel, lies 341 um east of it, and the routed tree of the first compact layout reached
# 3.587 ns at ss against the 3.5 ns limit, 0.18 ns later than the metal revision's. On the same
# placement the tree builder's own estimate of the latest sink fell from 3.138 to 3.030 ns with
# the root straight above the pin (a trunk up the channel alone), and to 2.926 ns when, in
# addition, a clock gate's copies span at most 300 um of registers rather than 400, which keeps
# one buffer level below most copies; 12 registers a copy instead of 16 put 170 more copies on
# the root tree and reached 3.524 ns (run compact-cts).
set clock_root_above_pin 1
set gate_reach 300.0
