# Libraries, wire parasitics and stage databases shared by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl
# A revision's own settings follow, where it has any.
if {[info exists ::env(REVISION_SETTINGS)] && $::env(REVISION_SETTINGS) ne ""} {
  source $project_dir/$::env(REVISION_SETTINGS)
}

set build_dir build/flow
if {[info exists ::env(BUILD)]} {
  set build_dir $::env(BUILD)
}
file mkdir $build_dir

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# A grade with a clock of its own keeps its constraints in a folder of their own.
set constraints_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set constraints_dir $::env(SDC_DIR)
}
set sdc_file $project_dir/$constraints_dir/func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}

# Kit views
set kit_dir $::env(PDK_ROOT)/sky130A
set cell_dir $kit_dir/libs.ref/sky130_fd_sc_hd
set sram_dir $kit_dir/libs.ref/sky130_sram_macros
set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set slow_lib $cell_dir/lib/sky130_fd_sc_hd__$slow_corner.lib
set fast_lib $cell_dir/lib/sky130_fd_sc_hd__$fast_corner.lib
set view_dir $build_dir/sram
set sram_lef $view_dir/$sram_master.lef
set sram_lib $view_dir/${sram_master}_TT_1p8V_25C.lib
set extraction_rules $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# SRAM views with antenna gate areas and without the unmeetable pin slew limit
exec python3 $project_dir/scripts/macro_views.py \
  --lef $sram_dir/lef/$sram_master.lef \
  --lib $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib \
  --out $view_dir >@ stdout

# Liberty
# Stages up to placement time the slow corner alone. The later ones set both_corners
# before sourcing this file and time both corners in one session, the SRAM's
# typical view standing in at each.
if {[info exists both_corners] && $both_corners} {
  define_corners $slow_corner $fast_corner
  read_liberty -corner $slow_corner $slow_lib
  read_liberty -corner $slow_corner $sram_lib
  read_liberty -corner $fast_corner $fast_lib
  read_liberty -corner $fast_corner $sram_lib
} else {
  read_liberty $slow_lib
  read_liberty $sram_lib
}

proc read_technology {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
}

proc set_wire_parasitics {} {
  set_layer_rc -layer li1 -resistance 7.53e-02 -capacitance 1.499e-04
  set_layer_rc -layer met1 -resistance 8.93e-04 -capacitance 1.724e-04
  set_layer_rc -layer met2 -resistance 8.93e-04 -capacitance 1.362e-04
  set_layer_rc -layer met3 -resistance 1.567e-04 -capacitance 2.150e-04
  set_layer_rc -layer met4 -resistance 1.567e-04 -capacitance 1.481e-04
  set_layer_rc -layer met5 -resistance 1.78e-05 -capacitance 1.541e-04
  set_layer_rc -via mcon -resistance 9.25e-03
  set_layer_rc -via via -resistance 4.50e-03
  set_layer_rc -via via2 -resistance 3.37e-03
  set_layer_rc -via via3 -resistance 3.77e-04
  set_layer_rc -via via4 -resistance 5.80e-06
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met4 met5}
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# SRAM rows and the band between them
# The band runs between the unturned macros of the two rows; a turned macro
# stands at one end of its row and reaches into the band. Returns band_low,
# band_high and the boxes of the turned macros in um, each with its row.
proc sram_rows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
  set band_low [um [$core yMin]]
  set band_high [um [$core yMax]]
  set turned {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set box_um [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set north [expr {([um [$box yMin]] + [um [$box yMax]]) / 2 > $middle}]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
      lappend turned [list [expr {$north ? "north" : "south"}] $box_um [$inst getName]]
    } elseif {$north} {
      set band_high [expr {min($band_high, [um [$box yMin]])}]
    } else {
      set band_low [expr {max($band_low, [um [$box yMax]])}]
    }
  }
  return [dict create band_low $band_low band_high $band_high turned $turned]
}

proc read_constraints {} {
  if {![file exists $::sdc_file]} {
    error "constraints file $::sdc_file is missing"
  }
  read_sdc $::sdc_file
  # The layout leaves the scan enable free of the mode's case analysis, so that
  # repair builds its buffer tree and the shift paths are timed and repaired too.
  unset_case_analysis [get_ports $::scan_enable]
  set_dont_use $::dont_use
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
  read_constraints
  set_wire_parasitics
}

# After the clock tree, the port delays take reference pins from the propagated
# tree, so every later stage reads the constraints with the tree marked as built.
proc read_clocked_stage {name} {
  read_db $::build_dir/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_wire_parasitics
}

# Detailed route on its own pinned thread count, so that a route repeats exactly.
# The router cures most antenna violations itself. Each round then repairs every
# net that comes within the margin of a rule on the detailed routes, which the
# router's own count (at no margin) would pass, and routes again, until a round
# adds nothing.
proc route_in_detail {report} {
  set_thread_count $::route_threads
  detailed_route -output_drc $report.rpt -verbose 1
  # Repair adds diodes, repeaters and load gates, so a round counts the cells.
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::antenna_rounds} {incr round} {
    set antennas [check_antennas -report_file ${report}_antennas_$round.rpt]
    set cells [llength [$block getInsts]]
    repair_antennas $::diode_master -ratio_margin $::antenna_margin
    set added [expr {[llength [$block getInsts]] - $cells}]
    puts "antenna round $round: $antennas violations at no margin, $added cells added at a margin of $::antenna_margin %"
    if {$added == 0} {
      break
    }
    detailed_placement
    detailed_route -output_drc ${report}_$round.rpt -verbose 1
  }
  set_thread_count $::threads
}

# Worst slack over every scene, max or min
proc worst_slack {side} {
  with_output_to_variable text {
    report_worst_slack -$side -digits 4
  }
  if {![regexp {worst slack \S+ (\S+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

# The router's own check of the routed design, as a count of its markers
proc router_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  if {![file exists $report]} {
    error "the router wrote no check report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  puts "wrote $::build_dir/$name.odb"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
