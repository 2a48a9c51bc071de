# usage: openroad -no_init -exit check_pll_views.tcl
# run from the repository root with FLOW_HOME set, and VIEWS_DIR where the views are not in views/

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc expand_buses {names} {
  set bits {}
  foreach name $names {
    set is_bus 0
    foreach other $names {
      if {[string match "$name\\\[*\\\]" $other]} {
        set is_bus 1
        break
      }
    }
    if {!$is_bus} {
      lappend bits $name
    }
  }
  return $bits
}

proc library_names {} {
  set names {}
  foreach library [get_libs -quiet *] {
    lappend names [get_name $library]
  }
  return $names
}

proc compare {label reference other} {
  foreach name [dict keys $reference] {
    if {![dict exists $other $name]} {
      fail "$label lacks $name"
    } elseif {[dict get $other $name] ne [dict get $reference $name]} {
      fail "$label has $name as [dict get $other $name], the LEF as [dict get $reference $name]"
    }
  }
  foreach name [dict keys $other] {
    if {![dict exists $reference $name]} {
      fail "$label has $name, which the LEF lacks"
    }
  }
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $views/isp_pll.lef

# LEF pins and geometry
set master [[ord::get_db] findMaster isp_pll]
if {$master eq "NULL"} {
  fail "no isp_pll macro in the LEF"
  exit 1
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
if {$width != 24.0 || $height != 24.0} {
  fail "macro is $width x $height um"
}
if {[$master getType] ne "BLOCK"} {
  fail "macro class is [$master getType]"
}

set lef_pins [dict create]
set supply_pins [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    dict set supply_pins $name $type
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} {
          fail "$name has a shape on $layer"
        }
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
          fail "$name has a shape outside the footprint"
        }
      }
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [$layer getName]
      if {$layer_name ni {M4 M5}} {
        fail "$name is on $layer_name"
        continue
      }
      if {[$box xMax] != [$master getWidth]} {
        fail "$name does not reach the east edge"
      }
      # tracks of the platform: M4 rows from 0.012 um, M5 columns from 0.012 um, pitch 0.048 um
      set pitch [expr {round(0.048 * $micron)}]
      set offset [expr {round(0.012 * $micron)}]
      if {$layer_name eq "M4"} {
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {($center - $offset) % $pitch != 0} {
        fail "$name is off the $layer_name tracks"
      }
    }
  }
}
if {[dict keys $supply_pins] ne {VDDA VSSA} && [dict keys $supply_pins] ne {VSSA VDDA}} {
  fail "supply pins are [dict keys $supply_pins], expected VDDA and VSSA"
} elseif {[dict get $supply_pins VDDA] ne "POWER" || [dict get $supply_pins VSSA] ne "GROUND"} {
  fail "VDDA or VSSA has the wrong use"
}

set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend blocked $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    fail "no obstruction over the whole footprint on $layer"
  }
}

# Liberty views
foreach corner {SS TT FF} {
  set before [library_names]
  read_liberty $views/isp_pll_$corner.lib
  set library ""
  foreach name [library_names] {
    if {$name ni $before} {
      set library $name
    }
  }
  if {$library eq ""} {
    fail "no new library read from isp_pll_$corner.lib"
    continue
  }
  set cells [get_lib_cells -quiet $library/isp_pll]
  if {[llength $cells] != 1} {
    fail "$library has no isp_pll cell"
    continue
  }
  set names {}
  set directions [dict create]
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_property $pin name]
    lappend names $name
    dict set directions $name [get_property $pin direction]
  }
  set lib_pins [dict create]
  foreach name [expand_buses $names] {
    dict set lib_pins $name [dict get $directions $name]
  }
  compare "isp_pll_$corner.lib" $lef_pins $lib_pins
  puts "isp_pll_$corner.lib ($library): [dict size $lib_pins] signal pins"
}

# Verilog stub
read_verilog $views/isp_pll.v
link_design isp_pll
set stub_pins [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set stub_pins [$bterm getName] [string tolower [$bterm getIoType]]
}
compare "isp_pll.v" $lef_pins $stub_pins

puts "isp_pll.lef: [dict size $lef_pins] signal pins, supply [dict keys $supply_pins], obstructions on [lsort -unique $blocked]"
if {$failures == 0} {
  puts "1 passed, 0 failed"
} else {
  puts "0 passed, 1 failed"
  exit 1
}
