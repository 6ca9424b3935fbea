# Clock tree: clk from the centre of the band, clk_reg on its own, then repair at both corners

set both_corners 1
source [file join [file dirname [info script]] setup.tcl]
read_technology
read_stage 6_place_repair

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Band between the SRAM rows
set rows [sram_rows]
set band_low [dict get $rows band_low]
set band_high [dict get $rows band_high]
set core [$block getCoreArea]

# Clock gate copies
# A window slot's 40 registers follow their bits' broadcast wires across most of
# the band, as do a line memory's registers and SRAMs. A gate whose registers
# span more than gate_reach is split: its registers are sorted by x into
# stretches of at least gate_sinks, and each stretch gets a copy of the gate
# with the same clock, enable and scan enable, the gate itself taking the first.
# A gate with more than gate_max_sinks registers is split into stretches of at
# most that many as well, so that the tree below each copy is one level deep;
# the larger gates of the line memories and windows had two or three levels
# there, and their registers were the latest of the tree. The tree then reaches
# the gates over shared trunks, and only the enables cross the band, where
# repair buffers them. A revision may give gates that open on a fraction of the
# steps (sparse_gate_pattern) a larger bound: each copy's clock pin switches in
# every cycle, while the buffers below a gate switch only when it opens.

# A gate goes beside the register nearest the middle of its stretch that has no
# gate within gate_spacing yet. The slots' stretches share their middles, and
# the gates would pile up there with the first cells of their trees, as they
# would beside their enable logic in the spine.
set gate_bins [dict create]
proc place_in_middle {inst sinks} {
  global gate_bins gate_spacing
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [centre [[lindex $sink 1] getInst]] px py
    set x [expr {$x + $px / [llength $sinks]}]
    set y [expr {$y + $py / [llength $sinks]}]
  }
  set ranked {}
  foreach sink $sinks {
    set register [[lindex $sink 1] getInst]
    lassign [centre $register] px py
    lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] $register \
      [expr {int($px / $gate_spacing)}],[expr {int($py / $gate_spacing)}]]
  }
  set ranked [lsort -real -index 0 $ranked]
  set chosen [lindex $ranked 0]
  foreach candidate $ranked {
    if {![dict exists $gate_bins [lindex $candidate 2]]} {
      set chosen $candidate
      break
    }
  }
  dict set gate_bins [lindex $chosen 2] 1
  $inst setLocation {*}[[lindex $chosen 1] getLocation]
  $inst setPlacementStatus PLACED
}

set copies 0
set split_gates 0
foreach gate [clock_gates] {
  set sinks {}
  foreach iterm [sink_pins [[$gate findITerm GCLK] getNet]] {
    lappend sinks [list [lindex [centre [$iterm getInst]] 0] $iterm]
  }
  set sinks [lsort -real -index 0 $sinks]
  set span [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  set stretches [expr {min(int(ceil($span / $gate_reach)), [llength $sinks] / $gate_sinks)}]
  set max_sinks $gate_max_sinks
  if {[info exists sparse_gate_pattern] && [regexp $sparse_gate_pattern [$gate getName]]} {
    set max_sinks $sparse_gate_max_sinks
  }
  set stretches [expr {max($stretches, int(ceil([llength $sinks] / double($max_sinks))))}]
  if {$stretches < 2} {
    continue
  }
  for {set index 0} {$index < $stretches} {incr index} {
    set group [lrange $sinks [expr {$index * [llength $sinks] / $stretches}] \
      [expr {($index + 1) * [llength $sinks] / $stretches - 1}]]
    if {$index == 0} {
      place_in_middle $gate $group
      continue
    }
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 1] disconnect
      [lindex $sink 1] connect $net
    }
    place_in_middle $copy $group
    incr copies
  }
  incr split_gates
}
global_connect
puts "clock gates: $split_gates split, with $copies copies"

# Gate drive
# A gate of the RTL's size drives its stretch through two or three buffer levels,
# which put the latest registers past the insertion delay that the neighbours
# assume. Each gate and copy takes the strongest size of the same cell, so one
# level or none sits below it.
set gate_cell [[ord::get_db] findMaster $clock_gate_master]
foreach gate [clock_gates] {
  $gate swapMaster $gate_cell
}

# Small gated clocks
# The tree builder can leave a gate with a few registers driving them over a
# bare net. Each such net gets a buffer before the tree is built, so that the
# tree balances it with the rest.
set buffered 0
foreach gate [clock_gates] {
  set net [[$gate findITerm GCLK] getNet]
  set registers [llength [sink_pins $net]]
  if {$registers > 0 && $registers <= $small_clock_sinks} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell [lindex $clock_cells 0] \
      -buffer_name [$gate getName]_buffer -net_name [$net getName]_buffered]
    set_dont_touch $buffer
    incr buffered
  }
}
puts "small gated clocks: $buffered given a buffer"

# The split gates take their sites before the tree is built around them.
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# Root at the centre of the band
# The port sits at the south end of the middle gap, so the trunk runs up the gap
# to a root buffer midway along the band, which keeps every branch under half
# the band's length.
# A revision whose clock pin cannot come near the band's centre (clock_root_above_pin) puts
# the root at the band's mid-height straight above the pin, so that the trunk runs up the
# pin's channel alone and the tree spreads from where the trunk enters the band.
if {[info exists clock_root_above_pin] && $clock_root_above_pin} {
  set clock_pin [[ord::get_db_block] findBTerm $core_clock]
  if {$clock_pin == "NULL"} {
    error "no port $core_clock for the clock root"
  }
  set clock_pin_box [$clock_pin getBBox]
  set root_x [um [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]]
} else {
  set root_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
}
set root_y [expr {($band_low + $band_high) / 2}]
set root [insert_buffer -net $core_clock -buffer_cell $clock_root_cell \
  -location [list $root_x $root_y] -buffer_name ${core_clock}_root -net_name ${core_clock}_root]
set_dont_touch $root
puts [format "clock root %s at %.1f %.1f" [get_full_name $root] $root_x $root_y]

# Tree
# The gates keep the places given above. The tree builder would move each to the
# middle of its branch, far from its enable logic for an unsplit gate, and the
# enable would then miss the gate's setup. The slew aimed at is the slow
# corner's, low enough that the routed tree keeps the clock pins under 150 ps at
# the typical corner.
set gates [clock_gates]
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_cells -max_skew $clock_skew -max_slew $clock_slew
foreach gate $gates {
  $gate setPlacementStatus PLACED
}
report_cts -out_file $reports/7_cts_tree.rpt

# Scan order by clock branch
# The chains were stitched by location before the tree existed, so most links
# join registers on different branches of the gated tree, and every such link
# would take hold buffers in shift. Each chain keeps its registers and both
# ends, and its units are ordered again by nearest neighbour, where a step to
# another leaf clock net counts scan_leaf_penalty more. A synchronizer pair
# stays one unit, first stage ahead.
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate4sd[0-9]|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The scan data pin that a net reaches, directly or through buffers
proc next_scan_pin {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SCD"} {
      return $iterm
    }
    if {[is_buffer $inst]} {
      set found [next_scan_pin [[$inst findITerm X] getNet]]
      if {$found != "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

proc drop_unloaded_buffers {net} {
  while {$net != "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![is_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc unit_order {units start} {
  global leaf_of scan_leaf_penalty
  lassign $start x y
  set leaf ""
  set ordered {}
  while {[llength $units] > 0} {
    set index 0
    set nearest 0
    set nearest_cost Inf
    foreach unit $units {
      lassign [centre [lindex $unit 0]] ux uy
      set cost [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$leaf_of([lindex $unit 0]) != $leaf} {
        set cost [expr {$cost + $scan_leaf_penalty}]
      }
      if {$cost < $nearest_cost} {
        set nearest $index
        set nearest_cost $cost
      }
      incr index
    }
    set unit [lindex $units $nearest]
    set units [lreplace $units $nearest $nearest]
    lappend ordered $unit
    lassign [centre [lindex $unit end]] x y
    set leaf $leaf_of([lindex $unit end])
  }
  return $ordered
}

set relinked 0
set links 0
set same_leaf 0
for {set chain 0} {$chain < $core_chains + $register_chains} {incr chain} {
  set registers {}
  set pin [next_scan_pin [[$block findBTerm "$scan_in\[$chain\]"] getNet]]
  while {$pin != "NULL"} {
    set register [$pin getInst]
    lappend registers $register
    set pin [next_scan_pin [[$register findITerm Q] getNet]]
  }
  foreach register $registers {
    set leaf_of($register) [[$register findITerm CLK] getNet]
  }
  set units {}
  for {set index 0} {$index < [llength $registers]} {incr index} {
    set register [lindex $registers $index]
    set following [lindex $registers [expr {$index + 1}]]
    if {$following != "" && [[$following findITerm D] getNet] == [[$register findITerm Q] getNet]
        && [llength [net_loads [[$register findITerm Q] getNet]]] == 2} {
      lappend units [list $register $following]
      incr index
    } else {
      lappend units [list $register]
    }
  }
  if {[llength $units] < 3} {
    continue
  }
  set inside [unit_order [lrange $units 1 end-1] [centre [lindex $units 0 end]]]
  set order [concat [list [lindex $units 0]] $inside [list [lindex $units end]]]
  set previous [lindex $order 0 end]
  foreach unit [lrange $order 1 end] {
    set scan_data [[lindex $unit 0] findITerm SCD]
    set source [[$previous findITerm Q] getNet]
    incr links
    if {$leaf_of($previous) == $leaf_of([lindex $unit 0])} {
      incr same_leaf
    }
    if {[$scan_data getNet] != $source} {
      set old [$scan_data getNet]
      $scan_data disconnect
      $scan_data connect $source
      drop_unloaded_buffers $old
      incr relinked
    }
    set previous [lindex $unit end]
  }

  # The chain must still run from its input through every register to its output.
  set count 0
  set last "NULL"
  set pin [next_scan_pin [[$block findBTerm "$scan_in\[$chain\]"] getNet]]
  while {$pin != "NULL" && $count <= [llength $registers]} {
    set last [$pin getInst]
    incr count
    set pin [next_scan_pin [[$last findITerm Q] getNet]]
  }
  if {$count != [llength $registers] || $last != [lindex $registers end]} {
    error "scan chain $chain broke in the new order: $count of [llength $registers] registers reached"
  }
}
puts "scan: $relinked of $links links moved, $same_leaf links now within one leaf clock net"

# Timing after the tree
# Port budgets count from the registers' mean arrival, which exists only now: the
# constraints are read again so that every port delay gets its reference pin.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
# Setup is repaired only where it fails: on paths that meet, the repair would
# upsize cells for margin and crowd the band further.
if {[worst_slack max] < 0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
  puts "corner $corner"
  report_clock_latency -scenes $corner -digits 3
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/7_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/7_cts_hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_limits.rpt
report_design_area

write_stage 7_cts
