# Outline of a landscape site: height, aspect and starting utilization, read
# from the floorplan DEF

foreach lef $env(REPORT_LEFS) {
  read_lef $lef
}
read_def $env(REPORT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$width <= 0 || $height <= 0 || $core_area <= 0} {
  error "no die or core in $env(REPORT_DEF)"
}
set aspect [expr {$width / $height}]

# Cell and macro area
# Taps are left out, as in the project's utilization report.
set areas [dict create standard 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    BLOCK* { set kind macro }
    CORE_WELLTAP { continue }
    CORE* { set kind standard }
    default { error "[$inst getName]: master [$master getName] of type [$master getType] is not counted" }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {[dict get $areas standard] == 0 || [dict get $areas macro] == 0} {
  error "no standard cells or no macros in $env(REPORT_DEF)"
}
set utilization [expr {100.0 * ([dict get $areas standard] + [dict get $areas macro]) / $core_area}]

puts [format "die %.3f x %.3f um, %.1f um2, core %.1f um2" $width $height [expr {$width * $height}] $core_area]
puts [format "standard cells %.1f um2, macros %.1f um2" [dict get $areas standard] [dict get $areas macro]]

set failed 0
proc verdict {pass text} {
  global failed
  puts "[expr {$pass ? "PASS" : "FAIL"}] $text"
  if {!$pass} {
    set failed 1
  }
}
verdict [expr {$height <= $env(REPORT_MAX_HEIGHT_UM)}] [format "height %.3f um, at most %g" $height $env(REPORT_MAX_HEIGHT_UM)]
verdict [expr {$aspect <= $env(REPORT_MAX_ASPECT) && $width >= $height}] \
  [format "aspect %.3f:1 (width over height), landscape and at most %g:1" $aspect $env(REPORT_MAX_ASPECT)]
verdict [expr {abs($utilization - $env(REPORT_TARGET_PCT)) <= $env(REPORT_TOLERANCE_PCT)}] \
  [format "starting utilization %.1f %% (standard cells and macros over the core), target %g +- %g %%" \
    $utilization $env(REPORT_TARGET_PCT) $env(REPORT_TOLERANCE_PCT)]
if {$failed} {
  exit 1
}
