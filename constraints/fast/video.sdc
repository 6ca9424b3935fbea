# Video streams on clk, fast grade
# Each edge keeps its share of the core period at 75 MHz: 45 % outside on the west edge
# (5.0 of 11.111 ns) and 65.25 % on the east edge (7.25 of 11.111 ns).

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Left and right views, west edge
set view_inputs [get_ports {left_valid left_y* left_c* left_depth* left_eol left_eof
                            right_valid right_y* right_c* right_depth* right_eol right_eof}]
set view_outputs [get_ports {left_ready right_ready}]
set_input_delay {*}$outside -max 5.0 $view_inputs
set_input_delay {*}$outside -min 0.0 $view_inputs
set_output_delay {*}$outside -max 5.0 $view_outputs
set_output_delay {*}$outside -min 0.0 $view_outputs

# Output stream, east edge
set output_ready [get_ports out_ready]
set output_stream [get_ports {out_valid out_y* out_c* out_hole out_eol out_eof}]
set_input_delay {*}$outside -max 7.25 $output_ready
set_input_delay {*}$outside -min 0.0 $output_ready
set_output_delay {*}$outside -max 7.25 $output_stream
set_output_delay {*}$outside -min 0.0 $output_stream
