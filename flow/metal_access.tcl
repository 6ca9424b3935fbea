# Spare pins and the routed nets that cross them on met1, with the held masks that each such
# net reaches, for the metal patch's plan and stage

source [file join [file dirname [info script]] setup.tcl]
read_technology
if {![info exists ::env(START_DEF)] || ![file exists $::env(START_DEF)]} {
  error "START_DEF names no routed layout"
}
read_def $::env(START_DEF)
set block [ord::get_db_block]

# Pin boxes on a grid of 5 um
set grid 5000
set margin 0
set pin_boxes [dict create]
set pin_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+_} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set gx [expr {[lindex $area 0] / $grid}]} {$gx <= [lindex $area 2] / $grid} {incr gx} {
      for {set gy [expr {[lindex $area 1] / $grid}]} {$gy <= [lindex $area 3] / $grid} {incr gy} {
        dict lappend pin_boxes $gx,$gy [concat $area [list [$inst getName]/[[$iterm getMTerm] getName]]]
      }
    }
    incr pin_count
  }
}
if {$pin_count == 0} {
  error "the layout has no spare cells"
}

proc crossed_pins {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via == "NULL" || [[$via getBottomLayer] getName] ni {li1 met1}} {
      return {}
    }
  } elseif {[[$shape getTechLayer] getName] ne "met1"} {
    return {}
  }
  set found {}
  set xl [$shape xMin]
  set yl [$shape yMin]
  set xh [$shape xMax]
  set yh [$shape yMax]
  for {set gx [expr {$xl / $::grid}]} {$gx <= $xh / $::grid} {incr gx} {
    for {set gy [expr {$yl / $::grid}]} {$gy <= $yh / $::grid} {incr gy} {
      if {![dict exists $::pin_boxes $gx,$gy]} {
        continue
      }
      foreach box [dict get $::pin_boxes $gx,$gy] {
        lassign $box bxl byl bxh byh name
        if {$xl < $bxh && $xh > $bxl && $yl < $byh && $yh > $byl} {
          lappend found $name
        }
      }
    }
  }
  return $found
}

# Held masks that a net reaches
proc held_layers {net} {
  set layers {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set bottom [expr {$via == "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
      if {$bottom eq "met3"} {
        lappend layers via3
      } elseif {$bottom eq "met4"} {
        lappend layers via4
      }
    } elseif {[[$shape getTechLayer] getName] in {met4 met5}} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set shape [odb::dbShape]
set lines {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL"} {
    continue
  }
  set crossed [dict create]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    foreach pin [crossed_pins $shape] {
      dict set crossed $pin 1
    }
  }
  if {[dict size $crossed] == 0} {
    continue
  }
  set layers [join [held_layers $net] ,]
  foreach pin [dict keys $crossed] {
    # A pin's own net reaches it by design.
    lassign [split $pin /] cell mterm
    set iterm [[$block findInst $cell] findITerm $mterm]
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getName] eq [$net getName]} {
      continue
    }
    lappend lines [list $pin [$net getName] [expr {$layers eq "" ? "-" : $layers}]]
  }
}
set file [open $build_dir/spare_access.txt w]
puts $file "# spare pin, net crossing it on met1, held masks that the net reaches"
foreach line [lsort $lines] {
  puts $file $line
}
close $file
puts "spare access: $pin_count spare pins, [llength $lines] crossings written to $build_dir/spare_access.txt"
