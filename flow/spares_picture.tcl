# Picture of the low-power revision with its spare sets highlighted. Highlights need the GUI,
# so this runs under -gui with an offscreen display.

source [file join [file dirname [info script]] setup.tcl]

set picture [file normalize $build_dir/spares.png]
read_technology
read_def $build_dir/final.def
set block [ord::get_db_block]

set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    select -type Inst -name [$inst getName] -highlight 0
    incr spares
  }
}
if {$spares == 0} {
  error "the layout has no spare cells"
}
# The band, where the sets stand
set rows [sram_rows]
set core [$block getCoreArea]
save_image -width 2400 \
  -area [list [um [$core xMin]] [expr {[dict get $rows band_low] - 20}] [um [$core xMax]] [expr {[dict get $rows band_high] + 20}]] \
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
puts "wrote $picture with $spares spare cells"
exit
