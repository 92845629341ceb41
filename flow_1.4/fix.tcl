# Release 1.4: STATUS bit 1 from the spares of release 1.3, by metal only

foreach lef $::env(FIX_LEFS) {
  read_lef $lef
}
read_def $::env(FIX_START_DEF)
set block [ord::get_db_block]

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "fix: no instance $name"
  }
  return $inst
}

proc pin {name} {
  lassign [split $name /] inst_name term
  set iterm [[inst $inst_name] findITerm $term]
  if {$iterm eq "NULL"} {
    error "fix: no pin $name"
  }
  return $iterm
}

proc net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "fix: no net $name"
  }
  return $net
}

# Each pin that joins or leaves a net is logged, since the wiring of an
# existing net is kept and only the branches to its new pins are routed.
set changes {}
proc log_change {net action iterm} {
  global changes
  lappend changes [list [$net getName] $action [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# Tapped nets
# Each net of release 1.3 that the fix reads is checked by its driver, so
# that the script fails on any other database (specification, Release 1.4,
# the table of tapped nets).
set tapped {
  u_reg_port._0396_ u_reg_port._1105_ AND2x2
  net3988 rebuffer3988 BUFx2
  u_reg_port._0427_ u_reg_port._1136_ NOR2x1
  u_reg_port._0418_ u_reg_port._1127_ AND2x6
  net7753 rebuffer7753 INVx1
  net7752 rebuffer7752 INVx1
  u_reg_port._0403_ u_reg_port._1112_ AND3x1
  net4255 rebuffer4255 INVx1
  net7750 rebuffer7750 INVx1
  net3899 rebuffer3899 INVx1
  net22750 load_slew22750 BUFx5
  net22748 load_slew22748 BUFx4
  net3913 rebuffer3913 INVx5
  u_reg_port._0500_ u_reg_port._1209_ AND3x2
  u_reg_port._0501_ u_reg_port._1210_ INVx3
  u_reg_port._0007_ {u_reg_port.command\[6\]$_DFFE_PP_} SDFHx1
  net14364 rebuffer14364 INVx5
  clknet_leaf_15_clk_reg clkbuf_leaf_15_clk_reg BUFx6f
}
foreach {name driver cell} $tapped {
  set found {}
  foreach iterm [[net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $found] != 2 || [lindex $found 0] ne $driver
      || ![string match ${cell}_ASAP7_75t_* [lindex $found 1]]} {
    error "fix: net $name is driven by {$found}, not by $driver ($cell)"
  }
}

# Spares
# Every spare that the fix takes must still be free: its output on no net
# and its inputs on the tie nets of its group.
proc take {name} {
  set spare [inst $name]
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "fix: spare $name already drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_[0-9]+_low_[ab]$} [$net getName]])} {
      error "fix: input [[$iterm getMTerm] getName] of spare $name is not on a tie net"
    }
  }
  return $spare
}

# An input leaves its tie net and joins another net
proc wire_input {pin_name net_name} {
  set iterm [pin $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    log_change $old removed $iterm
    $iterm disconnect
  }
  set net [net $net_name]
  $iterm connect $net
  log_change $net added $iterm
}

# An output drives a new net
proc wire_output {pin_name net_name} {
  set iterm [pin $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    error "fix: output $pin_name already drives a net"
  }
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  if {$net eq "NULL"} {
    error "fix: net $net_name exists"
  }
  $iterm connect $net
  log_change $net added $iterm
}

set spares {
  spare_033_nand2_0 spare_033_nand2_1 spare_033_nor2_0 spare_033_aoi22 spare_043_oai22
  spare_034_nand2_0 spare_034_nand2_1 spare_034_aoi22 spare_034_nor2_0 spare_034_nor2_1
  spare_034_inv_1 spare_034_oai22 spare_034_flop spare_043_nand2_0
}
foreach name $spares {
  take $name
}

# STATUS select and its read into reg_rdata[1]
wire_output spare_033_nand2_0/Y u_reg_port.status_decode_a
wire_input spare_033_nand2_0/A u_reg_port._0403_
wire_input spare_033_nand2_0/B net4255
wire_output spare_033_nand2_1/Y u_reg_port.status_decode_b
wire_input spare_033_nand2_1/A net7750
wire_input spare_033_nand2_1/B net3899
wire_output spare_033_nor2_0/Y u_reg_port.status_select
wire_input spare_033_nor2_0/A u_reg_port.status_decode_a
wire_input spare_033_nor2_0/B u_reg_port.status_decode_b
wire_output spare_033_aoi22/Y u_reg_port.status_read_n
wire_input spare_033_aoi22/A1 u_reg_port._0427_
wire_input spare_033_aoi22/A2 u_reg_port.status_select

# The OAI22 beside the old inverter takes over the D net of reg_rdata[1],
# and the inverter's input goes to a tie so that it no longer switches.
set old_read [pin u_reg_port._1210_/Y]
set read_data [$old_read getNet]
log_change $read_data removed $old_read
$old_read disconnect
[pin spare_043_oai22/Y] connect $read_data
log_change $read_data added [pin spare_043_oai22/Y]
set group_43_tie [[pin spare_043_tielo_b/L] getNet]
wire_input u_reg_port._1210_/A [$group_43_tie getName]
wire_input spare_043_oai22/A1 u_reg_port._0500_
wire_input spare_043_oai22/B2 u_reg_port.status_read_n

# Write of 1 to STATUS bit 1, and the reset
wire_output spare_034_nand2_0/Y u_reg_port.clear_write_n
wire_input spare_034_nand2_0/A u_reg_port._0396_
wire_input spare_034_nand2_0/B net3988
wire_output spare_034_aoi22/Y u_reg_port.clear_data_n
wire_input spare_034_aoi22/A1 u_reg_port.status_select
wire_input spare_034_aoi22/A2 net22750
wire_output spare_034_nor2_0/Y u_reg_port.clear
wire_input spare_034_nor2_0/A u_reg_port.clear_write_n
wire_input spare_034_nor2_0/B u_reg_port.clear_data_n
wire_output spare_034_nor2_1/Y u_reg_port.hold
wire_input spare_034_nor2_1/A net7753
wire_input spare_034_nor2_1/B u_reg_port.clear
wire_output spare_034_inv_1/Y u_reg_port.clear_or_reset
wire_input spare_034_inv_1/A u_reg_port.hold

# Write of operation 3 to COMMAND
wire_output spare_043_nand2_0/Y u_reg_port.set_data_n
wire_input spare_043_nand2_0/A net22748
wire_input spare_043_nand2_0/B net3913
wire_output spare_034_nand2_1/Y u_reg_port.set_write_n
wire_input spare_034_nand2_1/A u_reg_port._0418_
wire_input spare_034_nand2_1/B net7752

# Next state and the flop
wire_output spare_034_oai22/Y u_reg_port.reserved_op_next
wire_input spare_034_oai22/A1 u_reg_port.set_data_n
wire_input spare_034_oai22/A2 u_reg_port.set_write_n
wire_input spare_034_oai22/B2 u_reg_port.clear_or_reset
wire_input spare_034_flop/D u_reg_port.reserved_op_next
wire_output spare_034_flop/QN u_reg_port.reserved_op_n
wire_input spare_034_oai22/B1 u_reg_port.reserved_op_n
wire_input spare_043_oai22/B1 u_reg_port.reserved_op_n

# Clock and scan
# The flop shares the leaf net and the scan_en branch of command[6] and
# command[0], and goes between them in their chain.
wire_input spare_034_flop/CLK clknet_leaf_15_clk_reg
wire_input spare_034_flop/SE net14364
set chain_in [pin {u_reg_port.command\[0\]$_DFFE_PP_/SI}]
if {[[$chain_in getNet] getName] ne "u_reg_port._0007_"} {
  error "fix: the scan input of command\[0\] is not on u_reg_port._0007_"
}
wire_input spare_034_flop/SI u_reg_port._0007_
wire_input {u_reg_port.command\[0\]$_DFFE_PP_/SI} u_reg_port.reserved_op_n

# Tied inputs left
foreach name $spares {
  foreach iterm [[inst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [regexp {^spare_[0-9]+_low_[ab]$} [$net getName]]} {
      puts "fix: $name/[[$iterm getMTerm] getName] stays on [$net getName]"
    }
  }
}

# Changed nets
# New nets have no wiring yet, and existing ones keep theirs for now.
set names [lsort -unique [lmap change $changes {lindex $change 0}]]
set handle [open $::env(FIX_PIN_CHANGES) w]
foreach change $changes {
  puts $handle [join $change \t]
}
close $handle
puts "fix: [llength $spares] spares taken, [llength $changes] pin changes on [llength $names] nets"
if {[llength $names] != $::env(FIX_NET_BOUND)} {
  error "fix: [llength $names] nets changed, the plan has $::env(FIX_NET_BOUND)"
}

write_def $::env(FIX_PATCHED_DEF)
