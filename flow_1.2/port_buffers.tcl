# Buffers and delay cells on the port nets, which recovery leaves as they are
proc port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc keep_cells {insts keep} {
  foreach inst $insts {
    $inst setDoNotTouch $keep
  }
}
