# Floorplan and scan check of qpx_engine on the flow's DEFs

set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc load_def {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    odb::read_lef $db $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  odb::read_lef $db $platform/lef/fakeram_256x128.lef
  return [[odb::read_def [$db getTech] $path] getBlock]
}

proc is_tap {master} {
  return [string match TAPCELL* [$master getName]]
}

# Slice, bank and half of a context memory, from its name
proc macro_slot {name} {
  if {[regexp {u_slice(\d)} $name -> slice] &&
      [regexp {bank\\?\[(\d)} $name -> bank] &&
      [regexp {u_(ib|roce)_half} $name -> half]} {
    return [list $slice $bank $half]
  }
  return {}
}

# Follow a net back through buffers (BUF, and the HB delay buffers of hold
# repair) and inverters (INV, and the CKINVDC cells that repair also uses)
# to the port that drives it. The result is the
# port's name, with a "~" in front for odd inversion.
proc driving_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~" : ""}][$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINVDC|HB)} $master -> kind]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        set inverted [expr {$inverted ^ ($kind in {INV CKINVDC})}]
      }
    }
    set net $next
  }
  return ""
}

# Settings of a flow configuration, with those of a configuration that it
# includes from its own folder's name, as release 1.2's includes release 1.0's
proc read_settings {config} {
  set settings [dict create]
  set file [open $config]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^\s*include\s+\$\(QPX_RELEASE_DIR\)/(\S+)\s*$} $line -> path]} {
      set settings [dict merge $settings [read_settings [file join [file dirname $config] $path]]]
    } elseif {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}

proc check_floorplan {floorplan_def placed_def config} {
  # Flow settings
  set settings [read_settings $config]
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
      dict set settings $name "unset"
    }
  }
  check routing_layers \
    [expr {[dict get $settings MIN_ROUTING_LAYER] in {M1 M2} && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], wanted M1 or M2 to M7"

  # Utilization at the start
  set block [load_def $floorplan_def]
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_tap $master]} {
      set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $area / $core_area}]
  check start_utilization [expr {abs($utilization - 53.0) <= 1.5}] \
    [format "%.1f %% of %.0f um2 after the scan swap, wanted 53 +- 1.5" $utilization $core_area]

  set die [$block getDieArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  check aspect [expr {$aspect >= 1.0 && $aspect <= 1.4}] [format "die height over width %.3f" $aspect]

  # Placed design
  set block [load_def $placed_def]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

  # Context memories
  set slots [dict create]
  set macros {}
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      set slot [macro_slot [$inst getName]]
      if {$slot eq ""} {
        lappend unnamed [$inst getName]
      } else {
        dict set slots [join $slot ,] $inst
      }
    }
  }
  check macro_count [expr {[llength $macros] == 8 && [dict size $slots] == 8}] \
    "[llength $macros] macros in [dict size $slots] distinct slots, wanted 8[expr {[llength $unnamed] ? ", no slot for $unnamed" : ""}]"

  set orientation [dict create 0,0 MY 0,1 R0 1,0 R180 1,1 MX]
  dict for {key inst} $slots {
    lassign [split $key ,] slice bank half
    set box [$inst getBBox]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {$slice == 0} {
      set offset [microns $block [expr {[$core yMax] - [$box yMax]}]]
      set edge north
    } else {
      set offset [microns $block [expr {[$box yMin] - [$core yMin]}]]
      set edge south
    }
    check macro_edge/$key [expr {$fixed && abs($offset) <= 0.05}] \
      [format "%s %s, %.3f um from the %s core edge" [$inst getName] [$inst getPlacementStatus] $offset $edge]
    check macro_orientation/$key [expr {[$inst getOrient] eq [dict get $orientation $slice,$bank]}] \
      "[$inst getOrient], wanted [dict get $orientation $slice,$bank] so its pins face the channel"

    set halo [$inst getHalo]
    set keep_out [expr {$halo eq "NULL" ? 0.0 : [microns $block [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]}]
    check macro_halo/$key [expr {$keep_out >= 1.0}] [format "%.2f um keep-out, wanted 1" $keep_out]
  }

  if {[dict size $slots] == 8} {
    set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach slice {0 1} {
      foreach half {ib roce} {
        set west [[dict get $slots $slice,0,$half] getBBox]
        set east [[dict get $slots $slice,1,$half] getBBox]
        set channel [microns $block [expr {[$east xMin] - [$west xMax]}]]
        check channel/$slice,$half [expr {$channel >= 14.0 && $channel <= 16.0}] \
          [format "%.2f um between bank 0 and bank 1, wanted 15 +- 1" $channel]

        set soft 0
        foreach blockage [$block getBlockages] {
          set area [$blockage getBBox]
          if {[$area xMin] >= [$west xMax] && [$area xMax] <= [$east xMin] &&
              [$area yMin] >= [$west yMin] && [$area yMax] <= [$west yMax]} {
            if {[$blockage isSoft]} {
              incr soft
            }
          }
        }
        check channel_mouth/$slice,$half [expr {$soft >= 1}] "$soft soft placement blockages in the channel"
      }
      set seam_west [[dict get $slots $slice,1,ib] getBBox]
      set seam_east [[dict get $slots $slice,0,roce] getBBox]
      set seam [microns $block [expr {[$seam_east xMin] - [$seam_west xMax]}]]
      set off_center [microns $block [expr {[$seam_east xMin] - $center_x}]]
      check back_to_back/$slice [expr {abs($seam) <= 0.01 && abs($off_center) <= 0.1}] \
        [format "IB and RoCE pairs %.3f um apart, seam %.3f um from the centre" $seam $off_center]
    }
  }

  # Keep-outs around the macros
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set area [$macro getBBox]
      set halo [$macro getHalo]
      set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
      if {[$box xMax] > [$area xMin] - $margin && [$box xMin] < [$area xMax] + $margin &&
          [$box yMax] > [$area yMin] - $margin && [$box yMin] < [$area yMax] + $margin} {
        incr intruders
      }
    }
  }
  check keep_out_clear [expr {$intruders == 0}] "$intruders cells inside a macro or its keep-out"

  # Pins
  set sides [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
      check pin_placed/$name 0 "not placed"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } else {
      set side inside
    }

    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach pin $pins {
        foreach shape [$pin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
      check supply_pins/$name [expr {[lsort -unique $layers] eq "M9"}] "block pins on [lsort -unique $layers], wanted M9"
      continue
    }

    if {[regexp {^(ib|eth)_(?:rx|tx)([01])_} $name -> prefix slice]} {
      set wanted [expr {$prefix eq "ib" ? "west" : "east"}]
      set half [expr {$y > $middle_y ? 0 : 1}]
      set ok [expr {$side eq $wanted && $half == $slice && $layer in {M4 M6}}]
      set detail "$side edge, slice $half half, $layer"
    } elseif {[regexp {^(reg_|scan_|clk_|rst_)} $name]} {
      set ok [expr {$side eq "south"}]
      set detail "$side edge, $layer"
    } else {
      set ok 0
      set detail "$side edge, no planned place"
    }
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      set ok 0
    }
    dict lappend sides [expr {$ok ? "good" : "bad"}] "$name ($detail)"
    if {$name eq "clk_core" && [dict size $slots] == 8} {
      set mouth 0
      foreach half {ib roce} {
        set west [[dict get $slots 1,0,$half] getBBox]
        set east [[dict get $slots 1,1,$half] getBBox]
        if {$x > [$west xMax] && $x < [$east xMin]} {
          set mouth 1
        }
      }
      check clock_pin [expr {$mouth && $side eq "south"}] \
        [format "clk_core at x %.2f um on the %s edge, wanted at a south channel mouth" [microns $block $x] $side]
    }
  }
  set bad [expr {[dict exists $sides bad] ? [dict get $sides bad] : {}}]
  set good [expr {[dict exists $sides good] ? [llength [dict get $sides good]] : 0}]
  check pin_sides [expr {[llength $bad] == 0 && $good > 0}] \
    "$good signal pins on their planned edge, half and layer[expr {[llength $bad] ? ", wrong: [lrange $bad 0 4]" : ""}]"

  # Link units beside their pins
  # Each slice's IB buffer and queue lie west of the memory columns and its
  # Ethernet ones east of them, in the slice's half.
  set macro_lx [$core xMax]
  set macro_ux [$core xMin]
  foreach inst $macros {
    set macro_lx [expr {min($macro_lx, [[$inst getBBox] xMin])}]
    set macro_ux [expr {max($macro_ux, [[$inst getBBox] xMax])}]
  }
  set units [dict create u_ib_rx_buffer west u_ib_tx_queue west u_eth_rx_buffer east u_eth_tx_queue east]
  set counted [dict create]
  set astray {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_slice(\d)\.(u_(?:ib|eth)_(?:rx_buffer|tx_queue))\.} [$inst getName] -> slice unit]} {
      continue
    }
    dict incr counted $slice,$unit
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $macro_lx}]
    set east [expr {[$box xMin] >= $macro_ux}]
    set north [expr {[$box yMin] >= $middle_y}]
    set side_ok [expr {[dict get $units $unit] eq "west" ? $west : $east}]
    set half_ok [expr {$slice == 0 ? $north : !$north}]
    if {!$side_ok || !$half_ok} {
      lappend astray [$inst getName]
    }
  }
  check link_units [expr {[dict size $counted] == 8 && [llength $astray] == 0}] \
    "[dict size $counted] of 8 link units found, [llength $astray] cells off their edge or half[expr {[llength $astray] ? ": [lrange $astray 0 4]" : ""}]"

  # Supply layers
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            lappend supply_layers [[$wire getTechLayer] getName]
          }
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  check supply_mesh [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "supply wires on $supply_layers"

  # Scan flops and taps
  set scan 0
  set plain {}
  set loose 0
  set gates 0
  set closed 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
      if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en" || [[$inst findITerm SI] getNet] eq "NULL"} {
        incr loose
      }
    } elseif {[string match ICG* $master]} {
      incr gates
      if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        incr closed
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain "[$inst getName] ($master)"
    } elseif {[is_tap [$inst getMaster]]} {
      incr taps
    }
  }
  check scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan scan flops, [llength $plain] plain flops or latches[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
  check scan_enable [expr {$scan > 0 && $loose == 0}] "$loose scan flops with SE not fed from scan_en or SI open"
  check clock_gate_test [expr {$closed == 0}] "$closed of $gates clock gates with SE not fed from scan_en"
  check taps [expr {$taps > 0}] "$taps tap and end cap cells"
}

foreach name {CHECK_FLOORPLAN_DEF CHECK_PLACED_DEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    puts "usage: CHECK_FLOORPLAN_DEF=FILE CHECK_PLACED_DEF=FILE \[CHECK_CONFIG=flow/config.mk\] openroad -no_init -exit scripts/check_floorplan.tcl"
    exit 1
  }
}
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : [file join [file dirname [info script]] .. flow config.mk]}]

if {[catch {check_floorplan $::env(CHECK_FLOORPLAN_DEF) $::env(CHECK_PLACED_DEF) $config} message]} {
  puts "ERROR: $message"
  exit 1
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
