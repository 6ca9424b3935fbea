# Floorplan: outline, SRAM rows, channels, taps and pins

source [file join [file dirname [info script]] setup.tcl]

proc snap_up {value pitch {offset 0.0}} {
  return [expr {ceil(($value - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}

proc snap_near {value pitch offset} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Netlist and constraints
read_technology
read_verilog $::env(NETLIST)
link_design romansh_vse
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
foreach lib [$db getLibs] {
  if {[set row_site [$lib findSite $site]] != "NULL"} {
    break
  }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]

# Outline
# Each row lists, west to east, the space ahead of every macro and the macro's
# orientation, and ends with the space at the east end. A turned macro stands
# on its side, sram_height wide and sram_width tall, and reaches turned_depth
# into the band. The band is sized so that the placeable area (the band less
# what the turned macros and their strips take from it) holds the base netlist
# at the planned utilization.
proc turned {orient} {
  return [expr {$orient in {R90 R270 MXR90 MYR90}}]
}

proc row_width {row} {
  global sram_width sram_height
  set width 0.0
  foreach {space orient} $row {
    set width [expr {$width + $space}]
    if {$orient != ""} {
      set width [expr {$width + ([turned $orient] ? $sram_height : $sram_width)}]
    }
  }
  return $width
}

set core_width [row_width $north_row]
if {abs($core_width - [row_width $south_row]) > 0.01} {
  error [format "the north row is %.2f um wide and the south row %.2f um" $core_width [row_width $south_row]]
}
set turned_depth [expr {$sram_width - $sram_height}]
set turned_count 0
foreach row [list $north_row $south_row] {
  foreach {space orient} $row {
    if {$orient != "" && [turned $orient]} {
      incr turned_count
    }
  }
}
set intrusion [expr {($sram_height + $tie_strip + $macro_halo) * ($turned_depth + $macro_halo)}]
set band [expr {($cell_area / $utilization_base + $turned_count * $intrusion) / $core_width}]
set core_height [expr {2 * ($sram_height + $tie_strip) + $band}]
puts [format "outline: core width %.2f um, %d turned macros taking %.0f um2 each from the band" \
  $core_width $turned_count $intrusion]
puts [format "outline: band (%.0f / %.2f + %d x %.0f) / %.2f = %.2f um" \
  $cell_area $utilization_base $turned_count $intrusion $core_width $band]
puts [format "outline: core height 2 x (%.2f + %.0f) + %.2f = %.2f um" \
  $sram_height $tie_strip $band $core_height]

# The core starts on the site and row grid, and each SRAM row's top edge on the
# SRAM edge grid; every rounding adds height, so utilization never rises.
set core_lx [snap_up $core_margin $site_width]
set core_ly [snap_up $core_margin $row_height]
set core_ux [expr {$core_lx + [snap_up $core_width $site_width]}]
set south_top [snap_up [expr {$core_ly + $tie_strip + $sram_height}] $sram_edge_pitch $sram_edge_offset]
set south_y [expr {$south_top - $sram_height}]
set north_top [snap_up [expr {$south_top + $band + $sram_height}] $sram_edge_pitch $sram_edge_offset]
set north_y [expr {$north_top - $sram_height}]
set core_uy [expr {$core_ly + [snap_up [expr {$north_top + $tie_strip - $core_ly}] $row_height]}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_wire_parasitics

# SRAM rows
# Left view north and right view south, banks west to east in index order.
# Every unturned macro has port 0's data pins on the band and its control pins
# on the channel that it shares with its mirrored neighbour. A turned macro has
# its control pins on the band and its data pins on the channel beside it.
proc view_macros {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $::sram_master
        && [regexp "^[string map {. \\.} $prefix]\[./\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $::sram_per_view} {
    error "expected $::sram_per_view SRAMs under $prefix, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

set placed {}
set turned_boxes {}
set spaces {north {} south {}}
foreach {prefix side row} [list $left_view north $north_row $right_view south $south_row] {
  set names [view_macros $prefix]
  set x $core_lx
  set index 0
  foreach {space orient} $row {
    dict lappend spaces $side [list $x [expr {$x + $space}]]
    set x [expr {$x + $space}]
    if {$orient == ""} {
      break
    }
    set inst [$block findInst [lindex $names $index]]
    set height [expr {[turned $orient] ? $sram_width : $sram_height}]
    set y [expr {$side == "north" ? $north_top - $height : $south_y}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-60s %-5s at %8.2f %8.2f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
    lappend placed $inst
    if {[turned $orient]} {
      lappend turned_boxes [list $side [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set x [um [$box xMax]]
    incr index
  }
}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr sram_count
  }
}
if {$sram_count != [llength $placed]} {
  error "the netlist has $sram_count macros, of which [llength $placed] were placed"
}

# Rows and taps
# Rows run up to each macro's halo, so the channels and strips keep rows for the
# taps, the port-1 tie cells, the capture flops beside a turned macro's data
# pins, and the diodes and buffers of repair.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $tap_master} {
    lappend taps_at([[$inst getBBox] yMin]) [[$inst getBBox] xMin]
    incr tap_count
  }
}
set bare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps 0
  if {[info exists taps_at([$box yMin])]} {
    foreach x $taps_at([$box yMin]) {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        incr taps
      }
    }
  }
  if {$taps == 0} {
    lappend bare_rows $row
  }
}
# The checkerboard leaves every other row of a narrow strip bare, so each such
# row gets a tap at its middle.
set tap_cell [[ord::get_db] findMaster $tap_master]
foreach row $bare_rows {
  set box [$row getBBox]
  set site_dbu [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site_dbu) * $site_dbu}]
  if {$x + [$tap_cell getWidth] > [$box xMax]} {
    error "row [$row getName] is too short for a tap"
  }
  set tap [odb::dbInst_create $block $tap_cell "TAP_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  incr tap_count
}
puts "taps: [llength $bare_rows] narrow rows given a tap at their middle"
set strip_rows [expr {int(($south_y - $macro_halo - $core_ly) / $row_height)}]
set north_rows [expr {int(($core_uy - $north_top - $macro_halo) / $row_height)}]
puts [format "taps: %d in %d rows; tie strips hold %d rows south and %d north (%.2f and %.2f um)" \
  $tap_count [llength [$block getRows]] $strip_rows $north_rows \
  [expr {$strip_rows * $row_height}] [expr {$north_rows * $row_height}]]
if {[expr {min($strip_rows, $north_rows) * $row_height}] < $min_tap_stack} {
  error "a tie strip is under $min_tap_stack um of rows, which get no taps"
}

# Channel blockages
# Soft blockages keep the placer's logic out of every space between and beside
# the macros of a row, while legalization and repair may still use their rows.
# A channel between two macros runs from the band to the row's outer edge; a
# space at a row's end runs along its macro. The tie strips along the outer
# faces stay open here and are kept clear during placement.
proc add_soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

set channel_area 0.0
foreach side {north south} {
  set row_macros {}
  foreach inst $placed {
    set centre [um [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
    if {($side == "north") == ($centre > ($core_ly + $core_uy) / 2)} {
      lappend row_macros [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set row_macros [lsort -real -index 0 $row_macros]
  set index 0
  foreach space [dict get $spaces $side] {
    lassign $space x1 x2
    if {$index == [llength $row_macros]} {
      set x2 $core_ux
    }
    if {$x2 - $x1 < $site_width} {
      incr index
      continue
    }
    set neighbours {}
    if {$index > 0} {
      lappend neighbours [[lindex $row_macros [expr {$index - 1}] 1] getBBox]
    }
    if {$index < [llength $row_macros]} {
      lappend neighbours [[lindex $row_macros $index 1] getBBox]
    }
    set y1 [lindex [lsort -real [lmap box $neighbours {um [$box yMin]}]] end]
    set y2 [lindex [lsort -real [lmap box $neighbours {um [$box yMax]}]] 0]
    set channel_area [expr {$channel_area + [add_soft_blockage $x1 $y1 $x2 $y2]}]
    incr index
  }
}

# Pins
# Every pin has a fixed place computed from the outline, so that both revisions
# of the netlist get the same pins. The band meets the west edge above the south
# row's turned macro and the east edge below the north row's, so the video pins
# go in those strips. The register port comes in through one channel of the
# north row and the clock, reset and scan pins through one of the south row.
set band_low $south_top
set band_high $north_y
set west_low $band_low
set east_high $band_high
foreach box $turned_boxes {
  lassign $box side x1 y1 x2 y2
  if {$side == "south" && $x1 - $core_lx < $tie_strip + $site_width} {
    set west_low [expr {max($west_low, $y2 + $macro_halo)}]
  }
  if {$side == "north" && $core_ux - $x2 < $tie_strip + $site_width} {
    set east_high [expr {min($east_high, $y1 - $macro_halo)}]
  }
}
set west_centre [expr {($west_low + $band_high) / 2}]
set north_gap [lindex [dict get $spaces north] $north_pin_space]
set south_gap [lindex [dict get $spaces south] $south_pin_space]
set port_names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}
set placed_ports {}

proc place_pin_row {patterns side centre low high} {
  global port_names placed_ports die_ux die_uy
  global pin_layer_vertical pin_layer_horizontal pin_pitch_vertical pin_pitch_horizontal
  set ports {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach port $matched {
      if {$port ni $ports && $port ni $placed_ports} {
        lappend ports $port
      }
    }
  }
  if {$side in {west east}} {
    set layer $pin_layer_horizontal
    set pitch $pin_pitch_horizontal
    set track_offset 0.34
    set track_pitch 0.68
  } else {
    set layer $pin_layer_vertical
    set pitch $pin_pitch_vertical
    set track_offset 0.23
    set track_pitch 0.46
  }
  set span [expr {([llength $ports] - 1) * $pitch}]
  set first [snap_near [expr {$centre - $span / 2}] $track_pitch $track_offset]
  if {$first < $low || $first + $span > $high} {
    error [format "%d %s pins need %.1f um, more than %.1f to %.1f" [llength $ports] $side $span $low $high]
  }
  set along $first
  foreach port $ports {
    switch $side {
      west  { set location [list 0 $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_uy] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $port
    set along [expr {$along + $pitch}]
  }
  puts [format "pins: %3d on the %s edge, %s, from %.2f to %.2f um" [llength $ports] $side $layer $first [expr {$first + $span}]]
}

place_pin_row $pins_west_upper west [expr {($west_centre + $band_high) / 2}] $west_centre $band_high
place_pin_row $pins_west_lower west [expr {($west_low + $west_centre) / 2}] $west_low $west_centre
place_pin_row $pins_east east [expr {($band_low + $east_high) / 2}] $band_low $east_high
lassign $north_gap gap_lx gap_ux
place_pin_row $pins_north north [expr {($gap_lx + $gap_ux) / 2}] $gap_lx $gap_ux
lassign $south_gap gap_lx gap_ux
place_pin_row $pins_south south [expr {($gap_lx + $gap_ux) / 2}] $gap_lx $gap_ux
set unplaced {}
foreach port $port_names {
  if {$port ni $placed_ports} {
    lappend unplaced $port
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a side: $unplaced"
}

# Report
# The placeable area is the band less each turned macro's part of it, with the
# halo and the strip between the macro and the core edge.
set cell_sum 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] != "CORE_WELLTAP"} {
    set cell_sum [expr {$cell_sum + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set macro_area [expr {[llength $placed] * $sram_width * $sram_height}]
set placeable [expr {($band_high - $band_low) * ($core_ux - $core_lx)}]
foreach box $turned_boxes {
  lassign $box side x1 y1 x2 y2
  set x1 [expr {$x1 - $macro_halo}]
  set x2 [expr {$x2 + $macro_halo}]
  if {$x1 - $core_lx <= $tie_strip + $macro_halo} {
    set x1 $core_lx
  }
  if {$core_ux - $x2 <= $tie_strip + $macro_halo} {
    set x2 $core_ux
  }
  if {$side == "north"} {
    set depth [expr {$band_high - $y1 + $macro_halo}]
  } else {
    set depth [expr {$y2 - $band_low + $macro_halo}]
  }
  set placeable [expr {$placeable - ($x2 - $x1) * $depth}]
}
puts [format "die %.2f x %.2f um, %.3f mm2, aspect %.3f; core %.2f x %.2f um at %.2f %.2f" \
  $die_ux $die_uy [expr {$die_ux * $die_uy / 1e6}] [expr {$die_ux / $die_uy}] \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_lx $core_ly]
puts [format "band %.2f um from %.2f to %.2f; SRAM top edges at %.2f and %.2f; tie strips %.2f and %.2f um" \
  [expr {$band_high - $band_low}] $band_low $band_high $south_top $north_top \
  [expr {$south_y - $core_ly}] [expr {$core_uy - $north_top}]]
puts [format "placeable %.0f um2 (core %.0f, macros %.0f, channels %.0f)" $placeable $core_area $macro_area $channel_area]
puts [format "utilization: %.1f %% at the outline's cell area, %.1f %% for this netlist (%.0f um2 without taps)" \
  [expr {100 * $cell_area / $placeable}] [expr {100 * $cell_sum / $placeable}] $cell_sum]

write_stage 1_floorplan
