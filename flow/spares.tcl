# Spare cells for metal-only changes, placed before placement repair
# Each set's inputs, the flop's clock among them, are tied low by its own tie cell and its
# outputs stay open. The sets are kept through repair and hold fixing, and named
# spare_<column>_<row>_<index>_<cell>, so a later change finds them by name.

set rows [sram_rows]
set band_low [dict get $rows band_low]
set band_high [dict get $rows band_high]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
# The pitch is the core width over spare_columns, unless a revision sets spare_pitch_columns:
# the pitch is then the core width over that many, and the two staggered rows are centred on
# the core, so that a core without turned macros has no corner far from a set.
if {[info exists spare_pitch_columns]} {
  set pitch [expr {($core_ux - $core_lx) / $spare_pitch_columns}]
  set first [expr {(($core_ux - $core_lx) - ($spare_columns - 0.5) * $pitch) / 2}]
} else {
  set pitch [expr {($core_ux - $core_lx) / $spare_columns}]
}
set band_height [expr {$band_high - $band_low}]

# The part of the band that a turned macro takes, with its halo and the strip between it
# and the core edge, as the utilization counts it
proc inside_turned {x y} {
  foreach entry [dict get $::rows turned] {
    lassign [lindex $entry 1] x1 y1 x2 y2
    if {[lindex $entry 0] == "north"} {
      set taken [expr {$x > $x1 - $::macro_halo && $y > $y1 - $::macro_halo}]
    } else {
      set taken [expr {$x < $x2 + $::macro_halo && $y < $y2 + $::macro_halo}]
    }
    if {$taken} {
      return $entry
    }
  }
  return ""
}

# Length of a set's line: its tie cell and spare cells with one site between each
set set_length 0.0
foreach cell [concat [list [string map {sky130_fd_sc_hd__ ""} $tie_master]] $spare_cells] {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master == "NULL"} {
    error "spare cell sky130_fd_sc_hd__$cell is not in the library"
  }
  set set_length [expr {$set_length + [um [$master getWidth]] + 0.46}]
}

# Sites of the sets
# Two rows at a quarter and three quarters of the band's height, staggered by half a
# pitch. A site over a turned macro moves to the macro's face towards the band.
set sites {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set y [expr {$band_low + (2 * $row + 1) * $band_height / 4}]
    if {[info exists first]} {
      # A line that would run past the core's east edge ends at it.
      set x [expr {min($core_lx + $first + ($column + 0.5 * $row) * $pitch, $core_ux - $set_length)}]
    } else {
      set x [expr {$core_lx + ($column + 0.25 + 0.5 * $row) * $pitch}]
    }
    set entry [inside_turned $x $y]
    if {$entry != ""} {
      lassign [lindex $entry 1] x1 y1 x2 y2
      set y [expr {[lindex $entry 0] == "north" ? $y1 - $macro_halo - 10.0 : $y2 + $macro_halo + 10.0}]
    }
    lappend sites [list $column $row $x $y]
  }
}

# Sets
set tie_cell [[ord::get_db] findMaster $tie_master]
set spare_count 0
set spare_area 0.0
foreach site $sites {
  lassign $site column row x y
  set prefix spare_${column}_${row}
  set tie [odb::dbInst_create $block $tie_cell ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm LO] connect $low
  set members [list $tie]
  set index 0
  foreach cell $spare_cells {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    if {$master == "NULL"} {
      error "spare cell sky130_fd_sc_hd__$cell is not in the library"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${index}_$cell]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
    incr index
  }
  # The set stands in a short line along the row at its site.
  set offset 0
  foreach inst $members {
    $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
    $inst setPlacementStatus PLACED
    set width [um [[$inst getMaster] getWidth]]
    set offset [expr {$offset + $width + 0.46}]
    set spare_area [expr {$spare_area + $width * [um [[$inst getMaster] getHeight]]}]
    incr spare_count
  }
  set_dont_touch [get_cells [lmap inst $members {$inst getName}]]
  set_dont_touch [get_nets ${prefix}_low]
}
global_connect
puts [format "spares: %d sets, %d cells, %.0f um2, pitch %.1f um" [llength $sites] $spare_count $spare_area $pitch]

# Reach
# Every point of the band, on a 10 um grid and outside the turned macros, must lie within
# spare_reach of a set.
set worst 0.0
for {set y [expr {$band_low + 1.0}]} {$y < $band_high} {set y [expr {$y + 10.0}]} {
  for {set x [expr {$core_lx + 1.0}]} {$x < $core_ux} {set x [expr {$x + 10.0}]} {
    if {[inside_turned $x $y] != ""} {
      continue
    }
    set nearest Inf
    foreach site $sites {
      set distance [expr {hypot($x - [lindex $site 2], $y - [lindex $site 3])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [format "%.0f %.0f" $x $y]
    }
  }
}
puts [format "spares: every point of the band within %.1f um of a set, the farthest at %s" $worst $worst_point]
if {$worst > $spare_reach} {
  error [format "spares: a point of the band is %.1f um from the nearest set, more than %.1f" $worst $spare_reach]
}
