# Picture of the metal patch: the used spare cells and the routed nets highlighted over the
# band that they span. Highlights need the GUI, so this runs under -gui with an offscreen
# display.

source [file join [file dirname [info script]] setup.tcl]

set picture $build_dir/metal.png
read_technology
read_def $build_dir/final.def
set block [ord::get_db_block]
source $build_dir/metal_edits.tcl

# Used spare cells in one colour, the routed nets in another
set boxes {}
foreach name $metal_cells {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "the layout has no spare cell $name"
  }
  select -type Inst -name $name -highlight 0
  lappend boxes [$inst getBBox]
}
set file [open $build_dir/metal_nets.txt]
set nets [split [string trim [read $file]] \n]
close $file
foreach name $nets {
  if {[$block findNet $name] == "NULL"} {
    error "the layout has no net $name"
  }
  select -type Net -name $name -highlight 1
}

set margin [dbu 40]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
save_image -width 2400 -area [list [um $x0] [um $y0] [um $x1] [um $y1]] \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Misc/Scale bar} true} \
  $picture
if {![file exists $picture]} {
  error "no picture was written"
}
puts "wrote $picture with [llength $metal_cells] spare cells and [llength $nets] nets"
exit
