# Picture of the ECO: the patch's cells highlighted in the part of the band that they occupy.
# Highlights need the GUI, so this runs under -gui with an offscreen display.

source [file join [file dirname [info script]] setup.tcl]

set picture $build_dir/patch.png
if {[info exists ::env(PICTURE_OUT)]} {
  set picture $::env(PICTURE_OUT)
}
if {![info exists ::env(PATCH_CELLS)] || ![file exists $::env(PATCH_CELLS)]} {
  error "PATCH_CELLS names no list of the patch's cells"
}

read_technology
read_def $build_dir/final.def
set block [ord::get_db_block]

# The patch's cells and the box around them, with a margin
set file [open $::env(PATCH_CELLS)]
set names [split [string trim [read $file]] \n]
close $file
set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "the layout has no patch cell $name"
  }
  select -type Inst -name $name -highlight 0
  lappend boxes [$inst getBBox]
}
set margin [dbu 20]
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
puts "wrote $picture with [llength $names] patch cells"
exit
