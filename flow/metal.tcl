# Metal-only ECO on the routed low-power layout: the patch goes onto spare cells, and only the
# nets whose pins change are routed again, on met1 to met3.
#
# We read the start from its DEF, rewire it and write the edited DEF. Every other net then
# becomes special, its wiring held as special wires, so that the router treats it as fixed
# and neither moves it nor its neighbours. The changed nets are routed in that session and
# scripts/def_splice.py puts their wiring into the edited DEF.

source [file join [file dirname [info script]] setup.tcl]
read_technology

if {![info exists ::env(START_DEF)] || ![file exists $::env(START_DEF)]} {
  error "START_DEF names no routed layout to patch"
}
read_def $::env(START_DEF)

set edits $build_dir/metal_edits.tcl
if {![file exists $edits]} {
  error "the patch plan $edits is missing"
}
source $edits

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Rewiring
# A spare input leaves its set's tie net, a register's input leaves its old driver, and the
# next flop of the chain takes the new register's output as its scan input.
set pins_before [net_pins]
foreach connection $metal_connections {
  lassign $connection cell pin net_name
  set inst [$block findInst $cell]
  if {$inst == "NULL"} {
    error "no instance $cell in the start"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "$cell has no pin $pin"
  }
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
}
puts "metal: [llength $metal_connections] pins rewired on [llength $metal_cells] spare cells"

set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
    lappend changed $name
  }
}
dict for {name pins} $pins_before {
  if {[$block findNet $name] == "NULL"} {
    error "net $name was lost in the rewiring"
  }
}
set changed_set [dict create]
foreach name $changed {
  dict set changed_set $name 1
}
# Ways into the spare pins
# Nets whose met1 crosses a used spare pin are routed again too, since fixed metal over a pin
# can leave the router no way in. Clock nets and nets that reach the held masks stay as they
# are.
set access_file $build_dir/spare_access.txt
if {![file exists $access_file]} {
  error "the spare access report $access_file is missing"
}
set used_pins [dict create]
foreach connection $metal_connections {
  lassign $connection cell pin
  dict set used_pins $cell/$pin 1
}
set blockers {}
set file [open $access_file]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line pin net layers
  if {![dict exists $used_pins $pin] || [dict exists $changed_set $net]} {
    continue
  }
  if {$layers ne "-"} {
    puts "metal: net $net crosses the spare pin $pin and is held, since it reaches $layers"
    continue
  }
  if {[[$block findNet $net] getSigType] eq "CLOCK"} {
    puts "metal: net $net crosses the spare pin $pin and is held, since it is a clock"
    continue
  }
  puts "metal: net $net crosses the spare pin $pin and is routed anew"
  lappend blockers $net
  dict set changed_set $net 1
}
close $file
set changed [concat $changed $blockers]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $build_dir/metal_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
puts "metal: [llength $changed] nets are routed anew, [llength $blockers] of them for the way into a spare pin"
write_def $build_dir/metal_edit.def

# Held wiring
# Each other routed net keeps its shapes as special wires of its own.
set shape [odb::dbShape]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_set [$net getName]]} {
    continue
  }
  # A net without wiring (one pin, such as an open spare output) is held as it is.
  set wire [$net getWire]
  if {$wire == "NULL"} {
    $net setSpecial
    lappend held_nets $net
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] != "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "metal: [llength $held_nets] nets held as special wiring"

# Route of the changed nets
# Only met1 to met3 and the vias below via3 may change, so that the chip reuses the via3, met4,
# via4 and met5 masks.
set metal_layers met1-met3
set_routing_layers -signal $metal_layers -clock $metal_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
# A used set puts up to a dozen new pins in 25 um of row, which global routing can count one
# met1 track short; the detailed router must then end with no violation.
global_route -allow_congestion -congestion_report_file $reports/metal_congestion.rpt -verbose
# Held metal over a spare output can shut it in. The stage then names the pin, and the plan
# passes over that cell in the next try.
set_thread_count $route_threads
file delete -force $build_dir/shut_pin.txt
set route_args {}
if {[info exists ::env(METAL_ROUTE_ARGS)]} {
  set route_args $::env(METAL_ROUTE_ARGS)
}
if {[catch {detailed_route {*}$route_args -output_drc $reports/metal_route.rpt -verbose 1} message]} {
  if {[regexp {No access point for (\S+)} $message -> pin]} {
    set file [open $build_dir/shut_pin.txt w]
    puts $file $pin
    close $file
  }
  error $message
}
set_thread_count $threads
set violations [router_violations $reports/metal_check.rpt]
puts "metal: router violations $violations"
if {$violations > 0} {
  error "the routed patch has $violations router violations, see $reports/metal_check.rpt"
}
# Only the changed nets' wiring goes to the splice, so the held copies are dropped.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $build_dir/metal_route.def
