# Setup paths of a layout by path class at one corner, from LAYOUT, CORNER, SDC, REPORT and SPEF
# The report gives each class its worst path (start, end, logic levels, the wires' share of the
# path delay, slack) and its failing endpoints, then every failing endpoint. An endpoint that
# no class claims counts under "other", so that nothing is left out.

proc fail {message} {
  puts "FAIL path classes: $message"
  exit 1
}

# Classes in order; the first whose patterns match a path's start and end claims it
set classes {
  {stall "stall and step enable to clock gates" {^u_output\.|^u_step|out_ready|step} {/GATE$}}
  {gates "other clock gate enables" {.} {/GATE$}}
  {sram "SRAM read data to capture flops" {u_macro} {.}}
  {east_in "east port out_ready" {^out_ready$} {.}}
  {east_out "east ports out_*" {.} {^out_}}
  {west_in "west ports left_*, right_* in" {^(left|right)_} {.}}
  {west_out "west ports *_ready out" {.} {^(left|right)_ready$}}
  {crossing "register port crossings" {^u_crossing\.u_port|^reg_|^rst_reg_n|^u_rst_reg_sync} {^u_crossing\.u_core|^u_regs|^spare}}
  {crossing_back "crossings back to clk_reg" {^u_crossing\.u_core} {^u_crossing\.u_port|^reg_}}
  {reset "core reset" {^rst_n$|^u_rst_sync} {.}}
  {scan "scan ports" {^scan_} {.}}
  {scan_out "scan outputs" {.} {^scan_out}}
  {disparity "disparity multipliers" {.} {u_disparity}}
  {window "warp window depth test and slot write" {.} {u_window}}
  {blend "blender depth compare and masks" {.} {^u_blend}}
  {hole_fill "hole filler" {.} {^u_fill\.}}
  {fill_limit "fill limit" {.} {u_fill_limit}}
  {output "output stage" {.} {^u_output}}
  {registers "register file and status counters" {.} {^u_regs|^spare}}
  {line_memory "line memories and boundary marks" {.} {u_memory|u_boundary|u_chroma}}
  {view "other view logic" {.} {^u_(left|right)_view}}
  {other "other" {.} {.}}
}

proc class_of {start end} {
  foreach class $::classes {
    lassign $class key title start_pattern end_pattern
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      return $key
    }
  }
  return other
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc is_output {pin} {
  return [expr {[get_property $pin direction] eq "output"}]
}

# Levels are the cell outputs after the start; the wire share is the time spent between a
# driver's output and the next cell's input, over the whole data path.
proc path_figures {path_end} {
  set points [get_property $path_end points]
  set levels 0
  set wire 0.0
  set last_arrival ""
  set last_output 0
  set first ""
  set final 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first eq ""} {
      set first $arrival
    }
    if {$last_arrival ne "" && $last_output && ![is_output $pin]} {
      set wire [expr {$wire + $arrival - $last_arrival}]
    }
    if {[is_output $pin]} {
      incr levels
    }
    set last_output [is_output $pin]
    set last_arrival $arrival
    set final $arrival
  }
  set total [expr {$final - $first}]
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  # The start register's clock-to-output arc is counted as a level too.
  return [list [expr {max(0, $levels - 1)}] $share $total]
}

proc main {} {
  foreach variable {LAYOUT CORNER SDC REPORT PDK_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      fail "$variable is not set"
    }
  }
  set layout $::env(LAYOUT)
  set corner $::env(CORNER)
  set sdc $::env(SDC)
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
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
  if {[string match *.odb $layout]} {
    read_db $layout
  } else {
    read_def $layout
  }

  # Parasitics
  # Without a SPEF of the layout, wires are estimated from placement, as the flow does.
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      fail "$spef is missing"
    }
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
  } else {
    set_wire_rc -clock -layers {met4 met5}
    set_wire_rc -signal -layers {met2 met3}
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  # Before the tree is built, clocks are ideal and the port delays keep no reference pin.
  set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  if {$tree} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }

  # Every endpoint's worst path
  set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -sort_by_slack]
  if {[llength $path_ends] == 0} {
    fail "no timed path"
  }
  set report [open $::env(REPORT) w]
  puts $report "# Setup paths by class: [file tail $layout], $corner, [file tail $sdc], parasitics $parasitics"
  foreach class $::classes {
    set key [lindex $class 0]
    set count($key) 0
    set failing($key) 0
    set total($key) 0.0
  }
  set failing_rows {}
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    set start [pin_name [get_property $path_end startpoint]]
    set end [pin_name [get_property $path_end endpoint]]
    regsub {/[A-Z_0-9]+$} $start {} start
    set key [class_of $start $end]
    incr count($key)
    if {![info exists worst($key)]} {
      set worst($key) [list $slack $start $end {*}[path_figures $path_end]]
    }
    if {$slack < 0} {
      incr failing($key)
      set total($key) [expr {$total($key) + $slack}]
      lappend failing_rows [list $key $slack $start $end {*}[path_figures $path_end]]
    }
  }

  puts $report "\nclass\tendpoints\tfailing\ttotal_ns\tworst_ns\tlevels\twire_pct\tpath_ns\tstart\tend"
  foreach class $::classes {
    set key [lindex $class 0]
    if {![info exists worst($key)]} {
      puts $report "$key\t0\t0\t0\t-\t-\t-\t-\t-\t-"
      continue
    }
    lassign $worst($key) slack start end levels share path
    puts $report [format "%s\t%d\t%d\t%.3f\t%.3f\t%d\t%.0f\t%.3f\t%s\t%s" $key $count($key) $failing($key) \
                    $total($key) $slack $levels $share $path $start $end]
  }
  puts $report "\n# Failing endpoints\nclass\tslack_ns\tlevels\twire_pct\tpath_ns\tstart\tend"
  foreach row $failing_rows {
    lassign $row key slack start end levels share path
    puts $report [format "%s\t%.3f\t%d\t%.0f\t%.3f\t%s\t%s" $key $slack $levels $share $path $start $end]
  }
  close $report
  set misses [llength $failing_rows]
  puts "path classes $corner: [llength $path_ends] endpoints, $misses failing, worst [get_property [lindex $path_ends 0] slack] ns"

  # The worst path of each failing class in full
  if {[info exists ::env(PATHS)] && $::env(PATHS) ne ""} {
    set paths [open $::env(PATHS) w]
    close $paths
    foreach class $::classes {
      set key [lindex $class 0]
      if {[info exists worst($key)]} {
        lassign $worst($key) slack start end
        set to [get_pins -quiet $end]
        if {[llength $to] == 0} {
          set to [get_ports -quiet $end]
        }
        if {[llength $to] > 0} {
          report_checks -path_delay max -to $to -format full_clock_expanded -fields {fanout cap slew} \
            -digits 3 >> $::env(PATHS)
        }
      }
    }
  }
}

if {[catch main message]} {
  fail $message
}
exit 0
