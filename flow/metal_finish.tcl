# Metal patch: the spliced layout, its timing at both corners and its final views

set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
read_technology

set spliced $build_dir/metal_spliced.def
if {![file exists $spliced]} {
  error "the spliced layout $spliced is missing"
}
read_def $spliced
source $build_dir/metal_edits.tcl
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Parasitics
# The kit's rules, maximum for the slow corner and minimum for the fast one, as sign-off
# extracts them.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create $slow_corner max $fast_corner min]
foreach corner [list $slow_corner $fast_corner] {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
  write_spef $build_dir/metal_$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/metal_$corner.spef
}

# Timing of the whole block and of the patch's own paths
set setup [worst_slack max]
set hold [worst_slack min]
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical [regexp -all {VIOLATED} $limits]
puts [format "metal: setup %.3f ns, hold %.3f ns, %d electrical violations" $setup $hold $electrical]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_limits.rpt

set patch_pins {}
foreach name $metal_cells {
  lappend patch_pins {*}[get_pins -quiet $name/*]
}
foreach corner [list $slow_corner $fast_corner] {
  report_checks -path_delay max -scenes $corner -through $patch_pins -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/metal_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -through $patch_pins -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/metal_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/metal_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/metal_hold.rpt

# Layout checks
set violations [router_violations $reports/metal_final_check.rpt]
puts "router violations: $violations"
set antennas [check_antennas -report_file $reports/metal_antennas.rpt]
puts "antenna violations: $antennas"

write_stage 1_metal
source $flow_dir/views.tcl
