# Core clock insertion delay and skew at one corner, from LAYOUT, CORNER, REPORT, SPEF and SDC

proc fail {message} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "(no corner)"}]
  puts "FAIL clock latency $corner: $message"
  exit 1
}

proc pin_cell {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  return [list [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

proc master_of {instance} {
  return [get_property [get_cells $instance] ref_name]
}

proc main {} {
  # The specification's core clock insertion delay
  set latency_limit 3.5
  set clock_name clk

  foreach variable {LAYOUT CORNER REPORT PDK_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      fail "$variable is not set"
    }
  }
  set layout $::env(LAYOUT)
  set corner $::env(CORNER)
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  set sdc [file join [file dirname [info script]] .. constraints func.sdc]
  if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
  }
  foreach file [list $layout $cell_lib $sram_lib $sdc] {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }

  # Views and layout
  read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_def $layout
  read_sdc $sdc

  # Insertion delay is judged without the OCV derates, which the port budgets add on top.
  unset_timing_derate
  set_propagated_clock [all_clocks]

  # Parasitics
  # A SPEF older than the layout comes from an earlier layout, so it is not read.
  set spef ""
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
  }
  if {$spef ne "" && [file readable $spef] && [file mtime $spef] >= [file mtime $layout]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
  } else {
    if {$spef ne ""} {
      puts "note: no SPEF of this layout at $spef, so parasitics are estimated from placement"
    }
    set_wire_rc -clock -layers {met4 met5}
    set_wire_rc -signal -layers {met2 met3}
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Clock network from the port
  # Buffers and inverters carry the clock on, a clock gate passes it from CLK to GCLK, and
  # every other input on a clock net is a sink. A built tree leaves only buffers on the port.
  set port [get_ports $clock_name]
  set root_net [get_nets -quiet $clock_name]
  if {[llength $port] != 1 || [llength $root_net] != 1} {
    fail "no port $clock_name with a net of its name"
  }
  set nets [list $root_net]
  set drivers [list [get_full_name $port]]
  set repeaters 0
  set gates 0
  set root_loads 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [get_pins -of_objects [lindex $nets $index] -filter "direction==input"] {
      lassign [pin_cell $load] instance pin
      set master [master_of $instance]
      # An antenna diode on a clock net is neither a sink nor part of the tree.
      if {[regexp {__diode_} $master]} {
        continue
      }
      set output ""
      if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master] && $pin eq "A"} {
        set output [get_pins -of_objects [get_cells $instance] -filter "direction==output"]
        incr repeaters
      } elseif {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
        set output [get_pins $instance/GCLK]
        incr gates
      }
      if {$index == 0 && ($output eq "" || [regexp {dlclkp} $master])} {
        incr root_loads
      }
      # A load gate of the antenna repair ends in an open output, which carries no wire.
      set next [get_nets -quiet -of_objects $output]
      if {$next ne "" && [llength [get_pins -quiet -of_objects $next -filter "direction==input"]] > 0} {
        lappend nets $next
        lappend drivers [get_full_name $output]
      }
    }
  }

  # Every net of the tree must carry parasitics from the SPEF.
  if {[string match extracted* $parasitics]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]
    set missing {}
    foreach line [split $unannotated "\n"] {
      if {[lsearch -exact $drivers [string trim $line]] >= 0} {
        lappend missing [string trim $line]
      }
    }
    if {[llength $missing] > 0} {
      fail "[llength $missing] clock nets have no parasitics in $spef (drivers [join [lrange $missing 0 4] {, }])"
    }
  }

  # Latency at every register clock pin and SRAM clock pin of the clock
  set latencies {}
  set registers 0
  set macros 0
  set unclocked {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[lsearch -exact $clocks $clock_name] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend latencies [list $arrival [get_full_name $pin]]
    lassign [pin_cell $pin] instance
    if {[regexp {sram} [master_of $instance]]} {
      incr macros
    } else {
      incr registers
    }
  }
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] clock pins have no arrival, such as [lindex $unclocked 0]"
  }
  if {$registers == 0 || $macros == 0} {
    fail "found $registers register and $macros SRAM clock pins on $clock_name"
  }

  # Figures
  set latencies [lsort -real -index 0 $latencies]
  set minimum [lindex $latencies 0 0]
  set maximum [lindex $latencies end 0]
  set total 0.0
  foreach entry $latencies {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $latencies]}]
  set skew [expr {$maximum - $minimum}]

  set report [open $::env(REPORT) w]
  puts $report "# $clock_name latency in ns at $corner, parasitics $parasitics, layout $layout"
  foreach entry $latencies {
    puts $report [format "%.4f %s" {*}$entry]
  }
  close $report

  puts [format "%s at %s: %d register and %d SRAM clock pins, %d tree buffers and inverters, %d clock gates, parasitics %s" \
    $clock_name $corner $registers $macros $repeaters $gates $parasitics]
  puts [format "latency max %.3f ns (%s), min %.3f ns (%s), mean %.3f ns, skew %.3f ns" \
    $maximum [lindex $latencies end 1] $minimum [lindex $latencies 0 1] $mean $skew]

  # Port registers against the mean arrival, which the port budgets count from. Sign-off's
  # clock check judges them; the figure is given here for the record.
  set arrivals [dict create]
  foreach entry $latencies {
    dict set arrivals [lindex $entry 1] [lindex $entry 0]
  }
  set port_clocks {}
  set video_inputs [get_ports -quiet {left_* right_* out_ready}]
  set video_outputs [get_ports -quiet {out_valid out_y* out_c* out_hole out_eol out_eof left_ready right_ready}]
  if {[llength $video_inputs] > 0} {
    foreach path_end [find_timing_paths -from $video_inputs -group_path_count 10000 -endpoint_path_count 1] {
      lassign [pin_cell [get_property $path_end endpoint]] instance
      set clock_pin [get_pins -quiet $instance/CLK]
      if {[llength $clock_pin] == 1} {
        lappend port_clocks [get_full_name $clock_pin]
      }
    }
  }
  if {[llength $video_outputs] > 0} {
    foreach path_end [find_timing_paths -to $video_outputs -group_path_count 10000 -endpoint_path_count 1] {
      lappend port_clocks [get_full_name [get_property $path_end startpoint]]
    }
  }
  set port_arrivals {}
  foreach name [lsort -unique $port_clocks] {
    if {[dict exists $arrivals $name]} {
      lappend port_arrivals [dict get $arrivals $name]
    }
  }
  if {[llength $port_arrivals] > 0} {
    set port_arrivals [lsort -real $port_arrivals]
    set early [expr {[lindex $port_arrivals 0] - $mean}]
    set late [expr {[lindex $port_arrivals end] - $mean}]
    puts [format "port registers: %d, clocked %.3f to %.3f ns, %+.3f to %+.3f ns from the mean arrival" \
      [llength $port_arrivals] [lindex $port_arrivals 0] [lindex $port_arrivals end] $early $late]
  }

  # Verdict
  if {$repeaters == 0 || $root_loads > 0} {
    fail [format "no clock tree in %s: the %s port drives %d clock gates and registers directly (max %.3f ns, skew %.3f ns)" \
      [file tail $layout] $clock_name $root_loads $maximum $skew]
  }
  if {$maximum > $latency_limit} {
    fail [format "insertion delay %.3f ns is over %.1f ns (skew %.3f ns)" $maximum $latency_limit $skew]
  }
  puts [format "PASS clock latency %s: insertion delay %.3f ns within %.1f ns, mean %.3f ns, skew %.3f ns" \
    $corner $maximum $latency_limit $mean $skew]
}

if {[catch main message]} {
  fail "stopped: $message"
}
exit 0
