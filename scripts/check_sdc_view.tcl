# Handed-off SDC of one mode, read back on the handed-off netlist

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

# Commands of an SDC file, continuation lines joined and comments left out
proc commands {path} {
  set handle [open $path]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set lines {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  return $lines
}

# Read back
if {[catch {read_sdc $env(CHECK_SDC)} message]} {
  verdict 0 "read: $message"
  puts "FAIL sdc $env(CHECK_SDC): not read back"
  exit 1
}
set handed [commands $env(CHECK_SDC)]
verdict 1 "read: [llength $handed] commands"

# Every named object exists
set missing [dict create]
set named [dict create]
foreach command $handed {
  foreach {match kind names} [regexp -all -inline {\[get_(ports|pins|clocks|lib_cells) \{([^\}]*)\}\]} $command] {
    foreach name $names {
      if {[dict exists $named $kind,$name]} {
        continue
      }
      dict set named $kind,$name 1
      set found [llength [get_$kind -quiet $name]]
      if {$found == 0} {
        dict lappend missing $kind $name
      }
    }
  }
}
set counts {}
foreach kind {ports pins clocks lib_cells} {
  set total [llength [lsearch -all -glob [dict keys $named] "$kind,*"]]
  set lost [expr {[dict exists $missing $kind] ? [llength [dict get $missing $kind]] : 0}]
  lappend counts "[expr {$total - $lost}] of $total $kind"
}
verdict [expr {[dict size $missing] == 0}] "names found: [join $counts {, }][listed [concat {*}[dict values $missing]]]"

# Clocks of the mode's own SDC
set wanted {}
foreach command [commands $env(CHECK_SOURCE_SDC)] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$} $command -> name period port]} {
    lappend wanted [list $name $period $port]
  }
}
set clock_text {}
set clocks_ok [expr {[llength $wanted] > 0 && [llength $wanted] == [llength [all_clocks]]}]
foreach clock $wanted {
  lassign $clock name period port
  set found [get_clocks -quiet $name]
  if {[llength $found] == 0} {
    set clocks_ok 0
    lappend clock_text "$name missing"
    continue
  }
  set sources [lmap source [get_property $found sources] {get_full_name $source}]
  set held [get_property $found period]
  if {abs($held - $period) > 1e-3 || $sources ne [list $port]} {
    set clocks_ok 0
  }
  lappend clock_text "$name [format %g $held] ps on $sources"
}
verdict $clocks_ok "clocks: [join $clock_text {, }] ([llength $wanted] in $env(CHECK_SOURCE_SDC))"

# Ports that no constraint names
set unnamed {}
foreach port [get_ports *] {
  if {![dict exists $named ports,[get_full_name $port]]} {
    lappend unnamed [get_full_name $port]
  }
}
puts "ports named by no constraint: [llength $unnamed] of [llength [get_ports *]][listed $unnamed]"

# Written again, the timer must give the same commands
set again [file join $env(CHECK_WORK) [file tail $env(CHECK_SDC)].again]
write_sdc $again
set rewritten [commands $again]
set balance [dict create]
foreach line $handed {
  dict incr balance $line
}
foreach line $rewritten {
  dict incr balance $line -1
}
set lost 0
set gained 0
dict for {line count} $balance {
  if {$count > 0} {
    incr lost $count
  } elseif {$count < 0} {
    incr gained [expr {-$count}]
  }
}
verdict [expr {$lost == 0 && $gained == 0}] "written again: [llength $rewritten] commands, $lost lost, $gained new"

if {$failed > 0} {
  puts "FAIL sdc $env(CHECK_SDC): $failed checks failed"
  exit 1
}
puts "PASS sdc $env(CHECK_SDC)"
