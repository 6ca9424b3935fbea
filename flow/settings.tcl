# Layout settings of romansh_vse, by stage of the flow

# Outline
# Standard-cell area of the base netlist after synthesis and scan replacement, in um2.
# It sets the band height and was fixed at RTL freeze from scripts/outline.py, on the
# base netlist at MAX_DISP 64.
set cell_area 344828.0
set utilization_base 0.44
set utilization_limit 0.48
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
# Line-memory banks of each view
set sram_per_view 4
# SRAM rows, west to east: the space ahead of each macro and its orientation,
# then the space at the east end. Mirrored neighbours share one port-0 control
# channel, their port-1 faces meet across a tie channel, and each row's turned
# macro has its data pins on the channel beside it. The north row's turned
# macro is at the east end and the south row's at the west end.
set channel_control 100.0
set channel_tie 40.0
set channel_turned 80.0
set tie_strip 20.0
# The core may be at most this wide, or the die goes past the aspect goal.
set core_width_max 2780.0
set north_row [list $tie_strip MY $channel_control R0 $channel_tie MY $channel_turned MXR90 $tie_strip]
set south_row [list $tie_strip MYR90 $channel_turned MX $channel_tie R180 $channel_control MX $tie_strip]
# The register port comes in through the north row's control channel and the
# clock, reset and scan pins through the south row's tie channel (space index).
set north_pin_space 1
set south_pin_space 2
set core_margin 10.0
set macro_halo 2.0

# Each SRAM's top edge sits 0.8 um above a multiple of 6.9 um, an offset at which
# sky130hd SRAM rows are known to route; offsets of 2.5 and 3.6 um overflowed.
set sram_edge_pitch 6.9
set sram_edge_offset 0.8

# Corners
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# Rows, taps and routing
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1
# Cells whose implant or poly-contact layers can break npc.2 against a neighbour
# (the tie cell beside several cells, and2_0 beside buf_1 on route-2) keep one
# site free on each side in every legalization.
set padded_masters [list $tie_master sky130_fd_sc_hd__and2_0]
set min_tap_stack 14.0
# Signals stay off met5. A long met5 wire into one gate breaks the side-area
# antenna rule even with a diode, and on the first routes of this outline such
# wires gave most of the antenna and slew misses; the clock and the grid keep it.
set signal_layers met1-met4
set clock_layers met3-met5
set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# Pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set pin_pitch_vertical 0.92
set pin_pitch_horizontal 1.36
set pins_west_upper {left_*}
set pins_west_lower {right_*}
set pins_east {out_*}
set pins_north {clk_reg rst_reg_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}
set pins_south {scan_in* rst_n clk scan_en scan_out*}

# Power grid
set power_net VPWR
set ground_net VGND
set supply_pin_layer met5
set rail_width 0.48
set strap_width 1.6
set met4_pitch 55.2
set met4_offset 13.8
set met5_pitch 54.4
set strap_spacing 1.6
# A turned macro's ring sides (met4, along its top and bottom faces): centre of
# the ground side from the face, of the power side, and the pitch between them
set ring_ground_centre 2.23
set ring_power_centre 5.63
set ring_pair_pitch 3.4

# Placement
# Port-0 inputs of the SRAMs that get a buffer of their own beside the pin
set sram_buffered_pins {^(din0|wmask0|addr0)\[|^(csb0|web0)$}
set sram_buffer_master sky130_fd_sc_hd__buf_4
# Farthest a capture flop may stand from its SRAM read data pin, pin to cell centre
set capture_reach 60.0
set left_view u_left_view
set right_view u_right_view
set left_modules {u_left_view u_left_skid}
set right_modules {u_right_view u_right_skid}
set east_modules {u_align u_blend u_output}
set register_modules {u_regs u_crossing}
set place_density 0.65
set region_density 0.50
set spine_min_height 10.88
set mouth_depth 25.0

# Scan
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set core_clock clk
set core_chains 8
set register_clock clk_reg
set register_chains 1
set async_inputs {rst_n rst_reg_n}

# Clock tree
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
# The smallest sizes are left out: at the slow corner each of them costs a
# third of a nanosecond a level, more than the stronger cells it would save.
set clock_cells {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_skew 0.3
set clock_slew 0.14
set gate_reach 400.0
set gate_sinks 11
set gate_max_sinks 16
set gate_spacing 15.0
set small_clock_sinks 10
set scan_leaf_penalty 40.0
set hold_margin 0.1

# Global route
# Capacity kept back on each layer for the router's vias and pin access; set at
# this stage only, since the placer would read them as congestion.
set routing_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1}
set diode_master sky130_fd_sc_hd__diode_2
# The router's antenna check gives a diode's area to the gate, where the sign-off
# rules only raise the allowed ratio with it, so repair aims well below the rule
# (at 70 and 80 % one net of one revision or the other was left a few percent over).
set antenna_margin 75

# Detailed route
set route_threads 7
set antenna_rounds 3

# Finish
set fill_masters {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set stream_platform sky130hd

# ECO
set eco_hold_margin 0.02
set eco_slew_margin 10
set eco_cap_margin 10
set eco_rounds 3
