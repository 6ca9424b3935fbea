# Functional ECO on a routed database: the patch's cells are added beside the logic they join,
# no start cell moves, and only the nets whose pins change are routed again

set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
read_technology

if {![info exists ::env(START)] || ![file exists $::env(START)]} {
  error "START names no routed database to patch"
}
read_db $::env(START)
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

set edits $build_dir/patch_edits.tcl
if {![file exists $edits]} {
  error "the patch plan $edits is missing"
}
source $edits

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/reports
file mkdir $reports

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    error "no instance $name in the start"
  }
  return $inst
}

proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set shapes_before [net_shapes]
remove_fillers
global_route -start_incremental

# Cells that the patch leaves without loads
foreach name $eco_removed {
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "patch: [llength $eco_removed] cells removed"

# New cells at the place of the pins they meet
foreach cell $eco_cells {
  lassign $cell name master x y pins
  set lib_master [$db findMaster $master]
  if {$lib_master == "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect [find_net $net]
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}
puts "patch: [llength $eco_cells] cells added"

# Registers whose next state changed take it from the patch
foreach cut $eco_cut {
  lassign $cut name pin net
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}

# Scan: the new registers join a chain between two of its flops
foreach chain $eco_chains {
  lassign $chain chain_from chain_to enable cells
  set previous [[[find_inst $chain_from] findITerm Q] getNet]
  foreach name $cells {
    set inst [find_inst $name]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect [find_net $enable]
    set previous [[$inst findITerm Q] getNet]
  }
  set scan_in [[find_inst $chain_to] findITerm SCD]
  $scan_in disconnect
  $scan_in connect $previous
  puts "patch: [llength $cells] registers join the chain after $chain_from"
}
global_connect

# Legal sites for the new cells only
# Every cell of the start keeps its place, so that legalization and repair move new cells only.
set new_names {}
foreach cell $eco_cells {
  dict set new_names [lindex $cell 0] 1
}
set start_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    lappend start_insts $inst
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement
set moved 0
foreach cell $eco_cells {
  lassign $cell name master x y
  set location [[find_inst $name] getLocation]
  set distance [expr {abs([um [lindex $location 0]] - $x) + abs([um [lindex $location 1]] - $y)}]
  set moved [expr {max($moved, $distance)}]
}
puts [format "patch: new cells legalized at most %.1f um from their targets" $moved]

# Nets whose pins changed lose their wires and are routed again
set shapes_after [net_shapes]
set touched {}
dict for {name pins} $shapes_after {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] != $pins} {
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "patch: [llength $touched] nets routed anew"
set file [open $reports/patch_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $reports/patch_route.rpt -verbose 1
set_thread_count $threads

# Parasitics of the routed patch
# The kit's rules, maximum for the slow corner and minimum for the fast one, as sign-off
# extracts them.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create $slow_corner max $fast_corner min]
proc extract_corners {} {
  foreach corner [list $::slow_corner $::fast_corner] {
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.[dict get $::rc_rules $corner].calibre
    write_spef $::build_dir/patch_$corner.spef
  }
  foreach corner [list $::slow_corner $::fast_corner] {
    read_spef -corner $corner $::build_dir/patch_$corner.spef
  }
}

proc misses {} {
  set setup [worst_slack max]
  set hold [worst_slack min]
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set electrical [regexp -all {VIOLATED} $limits]
  puts [format "patch: setup %.3f ns, hold %.3f ns, %d electrical violations" $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

extract_corners
set repair [misses]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/patch_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/patch_hold.rpt

# Repair of the patch
# Start cells are kept as they are, so repair can only buffer and add delay cells, and
# only where a limit or a hold check fails.
if {$repair} {
  set shapes_before [net_shapes]
  set_dont_touch [get_cells [lmap inst $start_insts {$inst getName}]]
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  if {[worst_slack min] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  check_placement
  set touched {}
  dict for {name pins} [net_shapes] {
    if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] != $pins} {
      set net [$block findNet $name]
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  puts "patch: repair touched [llength $touched] nets"
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $reports/patch_repair_route.rpt -verbose 1
  set_thread_count $threads
  extract_corners
  misses
}

# Fill and the start's placement status
filler_placement $fill_masters
global_connect
foreach inst $start_insts {
  $inst setPlacementStatus PLACED
}

set violations [router_violations $reports/patch_check.rpt]
puts "router violations: $violations"
set antennas [check_antennas -report_file $reports/patch_antennas.rpt]
puts "antenna violations: $antennas"

write_stage 1_patch
source $flow_dir/views.tcl
