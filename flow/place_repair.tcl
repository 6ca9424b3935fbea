# Placement repair, detailed placement and the placed timing

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_scan_stitch

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Spare cells, where the revision has them
if {[info exists spare_columns]} {
  source $flow_dir/spares.tcl
}

# SRAM input buffers
# The line memory sends one write word, address and strobes to all four banks
# of a view, so each input net runs along the whole macro row into pins of a
# gate area that one via on a long wire already breaks. Every port-0 input pin
# tied to a net gets its own buffer just outside the macro beside the pin, and
# the long wire ends on the buffers' inputs.
set rows [sram_rows]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ![regexp $sram_buffered_pins $name] || [$iterm getNet] == "NULL"} {
      continue
    }
    set driver "NULL"
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver == "NULL" || [[$driver getMaster] getName] == $tie_master} {
      continue
    }
    set pin [$iterm getBBox]
    set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set reach [expr {$macro_halo + 3.0}]
    set faces [list \
      [expr {$x - [um [$macro xMin]]}] [list [expr {[um [$macro xMin]] - $reach}] $y] \
      [expr {[um [$macro xMax]] - $x}] [list [expr {[um [$macro xMax]] + $reach}] $y] \
      [expr {$y - [um [$macro yMin]]}] [list $x [expr {[um [$macro yMin]] - $reach}]] \
      [expr {[um [$macro yMax]] - $y}] [list $x [expr {[um [$macro yMax]] + $reach}]]]
    set nearest Inf
    foreach {distance location} $faces {
      if {$distance < $nearest} {
        set nearest $distance
        set chosen $location
      }
    }
    insert_buffer -load_pins [list [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]] \
      -buffer_cell $sram_buffer_master -location $chosen \
      -buffer_name sram_input$sram_buffers -net_name sram_input${sram_buffers}_pin
    incr sram_buffers
  }
}
puts "SRAM inputs: $sram_buffers pins given a buffer of their own"

# Repair
estimate_parasitics -placement
buffer_ports
repair_design

proc tree_size {net} {
  set buffers 0
  set leaves 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        lappend output $other
      }
    }
    if {[[$inst getMaster] isBlock] == 0 && [llength $output] == 1 && [llength [$inst getITerms]] <= 6
        && [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
      lassign [tree_size [[lindex $output 0] getNet]] below_buffers below_leaves
      incr buffers [expr {1 + $below_buffers}]
      incr leaves $below_leaves
    } else {
      incr leaves
    }
  }
  return [list $buffers $leaves]
}
lassign [tree_size [[$block findBTerm $scan_enable] getNet]] buffers leaves
puts "repair: $scan_enable reaches $leaves pins through $buffers buffers"

# Detailed placement
# The padded cells can break npc.2 against some neighbours, so they keep a site
# free on each side.
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement

# Spare cells keep the sites that legalization gave them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Tie cells at the SRAMs
set strip_ties 0
set band_ties 0
set band_low [dbu [dict get $rows band_low]]
set band_high [dbu [dict get $rows band_high]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $tie_master} {
    continue
  }
  set macro_load 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set macro_load 1
        }
      }
    }
  }
  if {$macro_load} {
    set y [[$inst getBBox] yMin]
    if {$y >= $band_low && $y < $band_high} {
      incr band_ties
    } else {
      incr strip_ties
    }
  }
}
puts "ties at SRAM pins: $strip_ties in the tie strips, $band_ties in the band"

# Timing
# Clocks stay ideal until the tree is built.
unset_propagated_clock [all_clocks]
estimate_parasitics -placement
file delete $reports/6_place_repair_turned.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/6_place_repair_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_repair_limits.rpt

# Read paths of the turned macros, whose upper read data bits leave on the channel
# beside them and reach their capture flops in that channel's rows
foreach entry [dict get $rows turned] {
  set macro [lindex $entry 2]
  set paths [find_timing_paths -from [get_pins -of_objects [get_cells $macro] -filter "direction == output"] \
    -path_delay max -group_path_count 1]
  foreach path $paths {
    puts [format "turned macro %s: worst read path slack %.3f ns, to %s" $macro [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_checks -from [get_pins -of_objects [get_cells $macro] -filter "direction == output"] \
    -path_delay max -format full_clock_expanded -digits 3 >> $reports/6_place_repair_turned.rpt
}
puts "wrote $reports/6_place_repair_setup.rpt"

# Utilization
# Standard cells without taps over the placeable area: the band less what the
# turned macros, with their halos and strips, take from it.
set cell_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] == "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set low [dict get $rows band_low]
set high [dict get $rows band_high]
set placeable [expr {($core_ux - $core_lx) * ($high - $low)}]
foreach entry [dict get $rows turned] {
  lassign $entry side box
  lassign $box x1 y1 x2 y2
  if {$side == "north"} {
    set placeable [expr {$placeable - ($core_ux - $x1 + $macro_halo) * ($high - $y1 + $macro_halo)}]
  } else {
    set placeable [expr {$placeable - ($x2 + $macro_halo - $core_lx) * ($y2 + $macro_halo - $low)}]
  }
}
puts [format "utilization: %d cells, %.0f um2 over %.0f um2 placeable, %.1f %% (taps %.1f %% more)" \
  $cells $cell_area $placeable [expr {100 * $cell_area / $placeable}] [expr {100 * $tap_area / $placeable}]]

write_stage 6_place_repair
write_def $build_dir/6_place_repair.def
puts "wrote $build_dir/6_place_repair.def"

# Picture
exec env QT_QPA_PLATFORM=offscreen PICTURE=6_place_repair openroad -no_init -exit $flow_dir/picture.tcl >@ stdout
