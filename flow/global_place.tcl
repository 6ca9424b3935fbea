# Global placement with region guides for the views, the east end and the registers

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_scan_replace

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]

# Band between the SRAM rows, and the turned macros that reach into it
set rows [sram_rows]
set band_low [dict get $rows band_low]
set band_high [dict get $rows band_high]
set band_height [expr {$band_high - $band_low}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set turned_north {}
set turned_south {}
set intrusion 0.0
foreach entry [dict get $rows turned] {
  lassign $entry side box
  lassign $box x1 y1 x2 y2
  if {$side == "north"} {
    set turned_north [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] $core_ux $band_high]
    set intrusion [expr {$intrusion + ($core_ux - $x1 + $macro_halo) * ($band_high - $y1 + $macro_halo)}]
  } else {
    set turned_south [list $core_lx $band_low [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
    set intrusion [expr {$intrusion + ($x2 + $macro_halo - $core_lx) * ($y2 + $macro_halo - $band_low)}]
  }
}
# An outline without turned macros (the compact derivative's) has the band reach both edges
# over its whole height: the east end then runs to the north-east corner and the right
# view's input stage starts at the band's south edge.
if {$turned_north == "" && $turned_south == ""} {
  set turned_north [list $core_ux $band_high $core_ux $band_high]
  set turned_south [list $core_lx $band_low $core_lx $band_low]
} elseif {$turned_north == "" || $turned_south == ""} {
  error "expected a turned macro in each SRAM row, or none"
}
set placeable [expr {($core_ux - $core_lx) * $band_height - $intrusion}]
set sram_height [um [[[ord::get_db] findMaster $sram_master] getHeight]]

# Members
# Flops and kept instances carry their module's prefix, but synthesis numbers
# the gates between them. A numbered gate joins the group of the flops that its
# outputs reach, when they all lie in one group; shared logic stays free.
proc prefix_pattern {prefixes} {
  set names [lmap prefix $prefixes {string map {. \\.} $prefix}]
  return "^([join $names |])\[./\]"
}

set groups [dict create \
  left [prefix_pattern $left_modules] \
  right [prefix_pattern $right_modules] \
  east [prefix_pattern $east_modules] \
  registers [prefix_pattern $register_modules]]

# A grade may send single registers of another unit to the east end, where their port is.
proc named_group {inst} {
  if {[info exists ::east_registers] && [regexp $::east_registers [$inst getName]]} {
    return east
  }
  dict for {group pattern} $::groups {
    if {[regexp $pattern [$inst getName]]} {
      return $group
    }
  }
  return ""
}

proc reached_groups {inst} {
  global reached
  if {[info exists reached($inst)]} {
    return $reached($inst)
  }
  set reached($inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      lappend found top
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set sink [$load getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        set group [named_group $sink]
        lappend found [expr {$group == "" ? "top" : $group}]
      } else {
        lappend found {*}[reached_groups $sink]
      }
    }
  }
  set reached($inst) [lsort -unique $found]
  return $reached($inst)
}

dict for {group pattern} $groups {
  set members($group) {}
  set area($group) 0.0
}
set free_area 0.0
set named 0
set traced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set group [named_group $inst]
  if {$group != ""} {
    incr named
  } elseif {![$master isSequential] && [$master getName] != $tie_master} {
    set reach [reached_groups $inst]
    if {[llength $reach] == 1 && $reach != "top"} {
      set group $reach
      incr traced
    }
  }
  if {$group == ""} {
    set free_area [expr {$free_area + $cell_area}]
  } else {
    lappend members($group) $inst
    set area($group) [expr {$area($group) + $cell_area}]
  }
}
puts "members: $named by name, $traced by the flops they feed"
foreach prefix [concat $left_modules $right_modules $east_modules $register_modules] {
  set found 0
  foreach inst [$block getInsts] {
    if {[regexp [prefix_pattern $prefix] [$inst getName]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "no cell under $prefix"
  }
}

# Regions
# Every region is sized at the band's own average density, so that no group is
# squeezed. The east end takes the alignment delay, blender and output stage
# over the full band height, less the north row's turned macro, and reaches the
# output pins below it. The registers sit under the north channel where the
# register port comes in. Each view takes its own side of the band beside its
# SRAM row, from its input stage in the west strip to the east end, and a free
# spine between the views takes the logic that they share. The right view's
# input stage sits in the west strip above the south row's turned macro, below
# the left view's.
set total_area [expr {$area(left) + $area(right) + $area(east) + $area(registers) + $free_area}]
set density [expr {max($region_density, $total_area / $placeable)}]
lassign $turned_north north_lx north_ly
lassign $turned_south - - south_ux south_uy
set east_lx [expr {$core_ux - ($area(east) / $density + ($core_ux - $north_lx) * ($band_high - $north_ly)) / $band_height}]
if {$east_lx >= $north_lx} {
  error "the east region no longer reaches past the north row's turned macro"
}
set spine_width [expr {$east_lx - $core_lx}]
set spine_height [expr {max($spine_min_height, $free_area / ($density * $spine_width))}]
set view_height [expr {$band_height - $spine_height}]
set north_share [expr {($area(left) + $area(registers)) / ($area(left) + $area(registers) + $area(right))}]
set spine_low [expr {$band_low + $view_height * (1 - $north_share)}]
set spine_high [expr {$spine_low + $spine_height}]
puts [format "regions at %.0f %% density; spine %.1f um high from %.1f for %.0f um2 of shared logic" \
  [expr {100 * $density}] $spine_height $spine_low $free_area]

# Register port pins on the north edge
set north_pins {}
foreach bterm [$block getBTerms] {
  foreach pattern $pins_north {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend north_pins [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      break
    }
  }
}
set north_pins [lsort -real $north_pins]
set gap_centre [expr {([lindex $north_pins 0] + [lindex $north_pins end]) / 2}]
set gap_width [expr {[lindex $north_pins end] - [lindex $north_pins 0]}]
set register_height [expr {$band_high - $spine_high}]
set register_width [expr {($area(registers) / $density + $gap_width * $mouth_depth) / $register_height}]
set register_lx [expr {max($core_lx, $gap_centre - $register_width / 2)}]
set register_ux [expr {$register_lx + $register_width}]
if {$register_ux >= $east_lx} {
  error "the register region reaches the east end"
}

set west_centre [expr {($south_uy + $band_high) / 2}]
set boxes(east) [list \
  [list $east_lx $band_low $north_lx $band_high] \
  [list $north_lx $band_low $core_ux $north_ly]]
set boxes(registers) [list [list $register_lx $spine_high $register_ux $band_high]]
set boxes(left) [list \
  [list $core_lx $spine_high $register_lx $band_high] \
  [list $register_ux $spine_high $east_lx $band_high]]
set boxes(right) [list \
  [list $south_ux $band_low $east_lx $spine_low] \
  [list $core_lx $south_uy $south_ux $west_centre]]
if {$register_lx <= $core_lx} {
  set boxes(left) [lrange $boxes(left) 1 end]
}

set regions {}
dict for {group pattern} $groups {
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  set region_area 0.0
  # Boxes of no area (beside a turned macro that the outline lacks) are left out.
  set kept {}
  foreach box $boxes($group) {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
      lappend kept $box
    }
  }
  set boxes($group) $kept
  foreach box $boxes($group) {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set region_area [expr {$region_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set guide [odb::dbGroup_create $region $group]
  foreach inst $members($group) {
    $guide addInst $inst
  }
  lappend regions $region
  set occupancy [expr {$area($group) / $region_area}]
  puts [format "region %-9s %5d cells, %8.0f um2 in %8.0f um2 (%.0f %%)" \
    $group [llength $members($group)] $area($group) $region_area [expr {100 * $occupancy}]]
  if {$occupancy > $place_density} {
    error "region $group is fuller than the placement density"
  }
}
puts [format "outside the regions: %.0f um2" $free_area]

# Channel mouths
# Soft blockages keep the placer's cells off the band edge below each channel
# between two unturned macros, where the channel's wires fan out; legalization
# and repair may still use it. The channel beside a turned macro keeps its
# mouth open for the capture flops of the macro's read data.
set plain_boxes {}
foreach box $macro_boxes {
  if {[um [$box getDX]] > [um [$box getDY]]} {
    lappend plain_boxes $box
  }
}
foreach box $plain_boxes {
  foreach other $plain_boxes {
    if {[$other yMin] != [$box yMin] || [$other xMin] <= [$box xMax]} {
      continue
    }
    set between 0
    foreach third $macro_boxes {
      if {[$third xMin] >= [$box xMax] && [$third xMax] <= [$other xMin]} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    if {[um [$box yMin]] >= $band_high} {
      set y1 [expr {$band_high - $mouth_depth}]
      set y2 $band_high
    } else {
      set y1 $band_low
      set y2 [expr {$band_low + $mouth_depth}]
    }
    set blockage [odb::dbBlockage_create $block [$box xMax] [dbu $y1] [$other xMin] [dbu $y2]]
    $blockage setSoft
  }
}

# Tie cells
# Each tied pin gets its own tie cell before the placer's repair can buffer a
# shared tie, and the tie stands just outside the macro beside its pin, in the
# tie strip or channel there, held in place through both passes.
repair_tie_fanout -separation 1 $tie_master/LO
repair_tie_fanout -separation 1 $tie_master/HI

set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $tie_master} {
    continue
  }
  set pin "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set pin $load
        }
      }
    }
  }
  if {$pin == "NULL"} {
    continue
  }
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set reach [dbu [expr {$macro_halo + 1.0}]]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set faces [list \
    [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $reach - $width}] [expr {$y - $height / 2}]] \
    [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $reach}] [expr {$y - $height / 2}]] \
    [expr {$y - [$macro yMin]}] [list [expr {$x - $width / 2}] [expr {[$macro yMin] - $reach - $height}]] \
    [expr {[$macro yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$macro yMax] + $reach}]]]
  set nearest Inf
  foreach {distance location} $faces {
    if {$distance < $nearest} {
      set nearest $distance
      set chosen $location
    }
  }
  $inst setLocation {*}$chosen
  $inst setPlacementStatus FIRM
  lappend ties $inst
}
puts "tie cells: [llength $ties] placed beside their SRAM pins"

# Tie strips
# Only taps and tie cells belong beyond the SRAM rows along the outer edges, so
# soft blockages keep the placer out of those strips.
set strips [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [dbu [expr {$band_low - $sram_height}]]] \
  [odb::dbBlockage_create $block [$core xMin] [dbu [expr {$band_high + $sram_height}]] [$core xMax] [$core yMax]]]
foreach strip $strips {
  $strip setSoft
}

# Placement
# The first pass places by wire length inside the regions. Buffers that timing
# repair adds would join no region and be pushed out of all of them, so the
# regions are dropped before a second, timing-driven pass refines the places.
global_placement -density $place_density

set stray 0
foreach inst [$block getInsts] {
  set guide [$inst getGroup]
  if {$guide == "NULL"} {
    continue
  }
  set ibox [$inst getBBox]
  set x [um [expr {([$ibox xMin] + [$ibox xMax]) / 2}]]
  set y [um [expr {([$ibox yMin] + [$ibox yMax]) / 2}]]
  set inside 0
  foreach box $boxes([$guide getName]) {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set inside 1
    }
  }
  if {!$inside} {
    incr stray
  }
}
foreach region $regions {
  foreach guide [$region getGroups] {
    odb::dbGroup_destroy $guide
  }
  odb::dbRegion_destroy $region
}
puts "placement: $stray region members placed outside their region"

# Capture flops beside their pins
# Read data has only half a cycle, so every capture flop goes next to its read
# data pin, on the band for an unturned macro and in the channel's rows for the
# bits that a turned macro has beside its neighbour, and stays there through the
# second pass. The first pass spreads a view's capture flops along its whole
# band side, since its logic pulls them; the east end's region would push the
# last bank's away from its macro.
set captures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential] || [[$flop getMaster] isBlock]} {
        continue
      }
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      set reach [dbu [expr {$macro_halo + 1.0}]]
      set faces [list \
        [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $reach - $width}] [expr {$y - $height / 2}]] \
        [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $reach}] [expr {$y - $height / 2}]] \
        [expr {$y - [$macro yMin]}] [list [expr {$x - $width / 2}] [expr {[$macro yMin] - $reach - $height}]] \
        [expr {[$macro yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$macro yMax] + $reach}]]]
      set nearest Inf
      foreach {distance location} $faces {
        if {$distance < $nearest} {
          set nearest $distance
          set chosen $location
        }
      }
      $flop setLocation {*}$chosen
      $flop setPlacementStatus FIRM
      lappend captures $flop
    }
  }
}
puts "placement: [llength $captures] capture flops moved beside their read data pins"

global_placement -incremental -timing_driven -density $place_density

foreach strip $strips {
  odb::dbBlockage_destroy $strip
}
foreach inst $ties {
  $inst setPlacementStatus PLACED
}

# Cells left over a macro, in a channel or in a strip would legalize into the
# nearest rows, which can be 400 um from their logic; they move to the band
# edge on their side instead.
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] == $tie_master} {
    continue
  }
  set box [$inst getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y < $band_low} {
    $inst setLocation [$box xMin] [dbu $band_low]
    incr moved
  } elseif {$y > $band_high} {
    $inst setLocation [$box xMin] [expr {[dbu $band_high] - [$box getDY]}]
    incr moved
  }
}
puts "placement: $moved cells moved from beyond the SRAM rows into the band"
foreach flop $captures {
  $flop setPlacementStatus PLACED
}


write_stage 4_global_place
