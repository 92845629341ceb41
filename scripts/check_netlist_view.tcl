# Handed-off netlist and parasitics of qpx_engine against the DEF they came from

# Ports and logic cells of the DEF, for the netlist session
if {$env(CHECK_STEP) eq "layout"} {
  foreach lef $env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $env(CHECK_DEF)
  set block [ord::get_db_block]
  set out [open $env(CHECK_LAYOUT) w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      puts $out [list port [string map {\\ {}} [$bterm getName]] [$bterm getIoType]]
    }
  }
  # Fill, decap and tap cells have no signal pin and stay out of the netlist
  set physical 0
  foreach inst [$block getInsts] {
    set logic 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
        break
      }
    }
    if {$logic} {
      puts $out [list cell [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]]
    } else {
      incr physical
    }
  }
  close $out
  puts "layout of $env(CHECK_DEF) written to $env(CHECK_LAYOUT), $physical cells without signal pins left out"
  exit
}

foreach library $env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $env(CHECK_NETLIST)
link_design qpx_engine

set failed 0
proc verdict {passed text} {
  global failed
  if {!$passed} {
    incr failed
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

proc listed {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

# Parasitics of one corner
# The timer keeps what one SPEF left on a net that the next one lacks, so
# each SPEF is read in a session of its own. A driver whose net reaches no
# load (an adder's unused carry, say) has no parasitics in the SPEF and counts
# as dangling, not as unannotated.
if {$env(CHECK_STEP) eq "parasitics"} {
  read_spef $env(CHECK_SPEF)
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> reported]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAIL parasitics $env(CHECK_SPEF): report not understood: [string range [string trim $text] 0 200]"
    exit 1
  }
  set unannotated {}
  set dangling 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net]} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads == 0} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  }
  verdict [expr {[llength $unannotated] == 0 && $partial == 0 && [llength $unannotated] + $dangling == $reported}] \
    "parasitics $env(CHECK_SPEF): [llength $unannotated] drivers with loads unannotated, $partial in part,\
 $dangling dangling[listed $unannotated]"
  exit [expr {$failed > 0}]
}

set layout_ports [dict create]
set layout_cells [dict create]
set handle [open $env(CHECK_LAYOUT)]
while {[gets $handle line] >= 0} {
  lassign $line kind name value
  if {$kind eq "port"} {
    dict set layout_ports $name $value
  } else {
    dict set layout_cells $name $value
  }
}
close $handle

# Ports
set differing {}
set seen 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [string toupper [get_property $port direction]]
  if {![dict exists $layout_ports $name] || [dict get $layout_ports $name] ne $direction} {
    lappend differing $name
  } else {
    incr seen
  }
}
set absent [expr {[dict size $layout_ports] - $seen}]
verdict [expr {[llength $differing] == 0 && $absent == 0}] "ports: $seen of [dict size $layout_ports] DEF pins with\
 their direction, [llength $differing] differing or extra, $absent missing[listed $differing]"

# Cells
set unlinked {}
set differing {}
set matched 0
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[get_property $inst liberty_cell] eq ""} {
    lappend unlinked $name
  }
  if {![dict exists $layout_cells $name] || [dict get $layout_cells $name] ne $cell} {
    lappend differing $name
  } else {
    incr matched
  }
}
set absent [expr {[dict size $layout_cells] - $matched}]
verdict [expr {[llength $unlinked] == 0 && [llength $differing] == 0 && $absent == 0}] \
  "cells: $matched of [dict size $layout_cells] DEF logic cells with the same master, [llength $differing] differing\
 or extra, $absent missing, [llength $unlinked] without a timing model[listed [concat $differing $unlinked]]"

# Clocks of the functional constraints
if {[catch {read_sdc $env(CHECK_SDC)} message]} {
  verdict 0 "constraints $env(CHECK_SDC) not read: $message"
} else {
  set clock_text [lmap clock [all_clocks] {format "%s on %s" [get_name $clock] \
    [lmap source [get_property $clock sources] {get_full_name $source}]}]
  set reached [llength [all_registers -edge_triggered]]
  set clocked 0
  foreach clock [all_clocks] {
    incr clocked [llength [all_registers -edge_triggered -clock $clock]]
  }
  # Spare flops, whose clock pin sits on a tie-low cell, are counted apart
  set spares 0
  foreach register [all_registers -edge_triggered] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $register]/CLK]]] {
      if {[get_property $pin direction] eq "output"
          && [string match TIELO* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr spares
      }
    }
  }
  set named [lsort [lmap clock [all_clocks] {get_name $clock}]]
  verdict [expr {$named eq [lsort $env(CHECK_CLOCKS)] && $clocked + $spares >= $reached}] \
    "clocks: [join $clock_text {, }], $clocked clock pins on $reached registers, $spares spare flops with the clock pin tied low"
}

if {$failed > 0} {
  puts "FAIL netlist $env(CHECK_NETLIST): $failed checks failed"
  exit 1
}
puts "PASS netlist $env(CHECK_NETLIST) against $env(CHECK_DEF)"
