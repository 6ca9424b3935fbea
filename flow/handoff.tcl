# Hand-off views of a routed layout, one view a session

source [file join [file dirname [info script]] settings.tcl]
set project_dir [file dirname [file dirname [file normalize [info script]]]]

foreach variable {FLOW VIEWS VIEW PDK_ROOT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
set layout_dir $::env(FLOW)
set views_dir $::env(VIEWS)
set view $::env(VIEW)
file mkdir $views_dir
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

set layout $layout_dir/final.odb
set constraints_dir constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
  set constraints_dir $::env(SDC_DIR)
}
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# The SRAM view that the layout was built and timed with
set sram_lib $layout_dir/sram/${sram_master}_TT_1p8V_25C.lib
foreach file [list $layout $sram_lib] {
  if {![file readable $file]} {
    error "$file is missing: the views are written from a routed layout"
  }
}

# Sign-off corners and their RC rules
# The flow platform gives sky130hd a single RC corner (rcx_patterns.rules, one density model).
# On the route-3 layout it gave the kit's nominal resistance with 9 % more capacitance than
# nominal, close to the maximum, so it matches no corner. Each corner takes the kit's rules that
# sign-off extracts it with instead: max for slow, nom for typical, min for fast.
set typical_corner tt_025C_1v80
set corners [list $slow_corner $typical_corner $fast_corner]
set rc_rules [dict create $slow_corner max $typical_corner nom $fast_corner min]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# Timing models come from the functional mode alone. The scan multiplexers sit inside the
# flops, so holding scan_en removes no check at a port, and a model of the shift mode was
# the same but for rounding.
set model_mode func

proc setting {name choices} {
  if {![info exists ::env($name)] || [lsearch -exact $choices $::env($name)] < 0} {
    error "$::view views need $name, one of: $choices"
  }
  return $::env($name)
}

proc cell_lib {corner} {
  return $::cell_lib_dir/sky130_fd_sc_hd__$corner.lib
}

proc spef_file {corner} {
  set file $::views_dir/${::top}_$corner.spef
  if {![file readable $file]} {
    error "$file is missing: write the parasitics first"
  }
  return $file
}

# Axis-parallel box minus another, as up to four boxes
proc subtract_box {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$cy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $cy1] }
  if {$cy2 < $y2} { lappend pieces [list $x1 $cy2 $x2 $y2] }
  set low [expr {max($y1, $cy1)}]
  set high [expr {min($y2, $cy2)}]
  if {$cx1 > $x1} { lappend pieces [list $x1 $low $cx1 $high] }
  if {$cx2 < $x2} { lappend pieces [list $cx2 $low $x2 $high] }
  return $pieces
}

proc microns {value} {
  set text [format %.3f [expr {$value / double($::dbu)}]]
  return [regsub {\.?0+$} $text ""]
}

switch $view {
  abstract {
    read_db $layout
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set top [$block getName]
    set dbu [$block getDbUnitsPerMicron]
    set lef $views_dir/$top.lef
    write_abstract_lef $lef.raw

    # Obstructions
    # The abstract grows every wire into the obstructions, the pins' own wires too, so they
    # cover part of each signal pin and all of the met5 supply stripes, and the top could reach
    # neither. Each pin shape and its spacing on its layer is cut out again; a foreign wire
    # can't use the cut, since it would break spacing to the pin. Well layers block no route
    # and made up most of the file, so they are left out.
    set file [open $lef.raw]
    set text [read $file]
    close $file
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
      error "write_abstract_lef wrote no obstructions into $lef.raw"
    }
    set obstructions [dict create]
    foreach line [split [string range $text {*}$body] "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        dict set obstructions $layer {}
      } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict lappend obstructions $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
      } else {
        error "unread obstruction line in $lef.raw: $line"
      }
    }
    set cuts [dict create]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set space [$layer getSpacing]
          dict lappend cuts [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                                                   [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        }
      }
    }
    set lines {}
    dict for {layer boxes} $obstructions {
      if {[[$tech findLayer $layer] getType] eq "MASTERSLICE"} {
        continue
      }
      if {[dict exists $cuts $layer]} {
        foreach cut [dict get $cuts $layer] {
          set boxes [concat {*}[lmap box $boxes {subtract_box $box $cut}]]
        }
      }
      lappend lines "    LAYER $layer ;"
      foreach box $boxes {
        lappend lines "     RECT  [join [lmap value $box {microns $value}]] ;"
      }
    }
    set text [string replace $text {*}$body [join $lines "\n"]]

    # The origin is left implicit by the abstract; readers differ on the default.
    if {![regsub {\n(  SIZE )} $text "\n  ORIGIN 0 0 ;\n\\1" text]} {
      error "no SIZE line in $lef.raw"
    }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    file delete $lef.raw
    puts "handoff: wrote $lef"
  }

  parasitics {
    set corner [setting CORNER $corners]
    read_db $layout
    set top [[ord::get_db_block] getName]
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
    write_spef $views_dir/${top}_$corner.spef
    puts "handoff: wrote $views_dir/${top}_$corner.spef"
  }

  constraints {
    # The port delays take their reference register at every corner at once, so all three are
    # loaded here; no timing view is written in this session.
    set mode [setting MODE {func shift}]
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner [cell_lib $corner]
      read_liberty -corner $corner $sram_lib
    }
    read_db $layout
    set top [[ord::get_db_block] getName]
    foreach corner $corners {
      read_spef -corner $corner [spef_file $corner]
    }
    set clock_tree_built 1
    read_sdc $project_dir/$constraints_dir/$mode.sdc
    set sdc $views_dir/${top}_$mode.sdc
    write_sdc $sdc.raw

    # With three corners loaded, the writer names the slow library in every set_driving_cell,
    # and a session of another corner has no library of that name. The lines name the cell
    # alone, as the constraints do.
    # A timer can also count a clock port's driving cell into every arc of a model, and the top
    # then adds its own driver to that. The models' constraints leave out the clock ports'
    # set_driving_cell lines and are otherwise their mode as written.
    set ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend ports [get_full_name $source]
      }
    }
    set file [open $sdc.raw]
    set lines [split [read $file] "\n"]
    close $file
    set written {}
    set modelled {}
    foreach line $lines {
      regsub {^(set_driving_cell )-library \S+ } $line {\1} line
      lappend written $line
      if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $ports} {
        continue
      }
      lappend modelled $line
    }
    set file [open $sdc w]
    puts -nonewline $file [join $written "\n"]
    close $file
    file delete $sdc.raw
    puts "handoff: wrote $sdc"
    if {$mode eq $model_mode} {
      set file [open $views_dir/${top}_model.sdc w]
      puts -nonewline $file [join $modelled "\n"]
      close $file
      puts "handoff: wrote $views_dir/${top}_model.sdc, without the driving cells of $ports"
    }
  }

  model {
    set corner [setting CORNER $corners]
    read_liberty [cell_lib $corner]
    read_liberty $sram_lib
    read_db $layout
    set top [[ord::get_db_block] getName]
    read_spef [spef_file $corner]
    set sdc $views_dir/${top}_model.sdc
    if {![file readable $sdc]} {
      error "$sdc is missing: write the $model_mode constraints first"
    }
    read_sdc $sdc
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set lib $views_dir/${top}_$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $lib
    puts "handoff: wrote $lib"
  }

  default {
    error "VIEW is $view, not one of abstract, parasitics, constraints, model"
  }
}
