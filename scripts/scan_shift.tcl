foreach name {CHECK_DB CHECK_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL scan: $name is not set"
    exit 1
  }
}
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)
if {![file readable $database]} {
  puts "FAIL scan: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set chain_count 16

proc fail {message} {
  puts "FAIL scan: $message"
  exit 1
}

# Driver of a net: {port NAME}, {pin ITERM} or {none}.
proc driver {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list pin $iterm]
    }
  }
  if {[llength $found] > 1} {
    fail "net [$net getName] has [llength $found] drivers"
  }
  if {[llength $found] == 0} {
    return {none}
  }
  return [lindex $found 0]
}

# Input net of a buffer or inverter.
proc single_input {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1 || [lindex $nets 0] eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is not a connected one-input cell"
  }
  return [lindex $nets 0]
}

# PHYSICAL CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# Clock port of a net, through buffers, inverters and clock gates.
set clock_ports [dict create]
proc clock_port {net} {
  set seen {}
  set port ""
  while {$net ne "NULL"} {
    if {[dict exists $::clock_ports [$net getName]]} {
      set port [dict get $::clock_ports [$net getName]]
      break
    }
    lappend seen [$net getName]
    set source [driver $net]
    if {[lindex $source 0] eq "port"} {
      set port [lindex $source 1]
      break
    } elseif {[lindex $source 0] eq "none"} {
      break
    }
    set inst [[lindex $source 1] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [single_input $inst]
    } else {
      break
    }
  }
  foreach name $seen {
    dict set ::clock_ports $name $port
  }
  return $port
}

# CHAINS
# Each chain is traced from its scan_out port back to its scan_in port.
# Buffers pass, inverters and the QN of every scan flop invert. Every flop
# of a chain must be clocked from the same port.
set on_chain [dict create]
set report [open $out/chains.txt w]
set order_file [open $out/chain_order.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_out\[$index\] is missing or unconnected"
  }
  set net [$bterm getNet]
  set flops {}
  set inversions 0
  set buffers 0
  while 1 {
    set source [driver $net]
    if {[lindex $source 0] eq "none"} {
      fail "chain $index: net [$net getName] has no driver"
    }
    if {[lindex $source 0] eq "port"} {
      set port [lindex $source 1]
      if {$port ne "scan_in\[$index\]"} {
        fail "chain $index starts at port $port"
      }
      break
    }
    set iterm [lindex $source 1]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] ne "QN"} {
        fail "chain $index: [$inst getName] drives it from [[$iterm getMTerm] getName]"
      }
      if {[dict exists $on_chain [$inst getName]]} {
        fail "chain $index: [$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
      }
      dict set on_chain [$inst getName] $index
      lappend flops [$inst getName]
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      if {$clock eq ""} {
        fail "chain $index: the clock of [$inst getName] comes from no port"
      }
      if {[llength $flops] == 1} {
        set domain $clock
      } elseif {$clock ne $domain} {
        fail "chain $index: [$inst getName] is clocked from $clock, the chain's last flop from $domain"
      }
      incr inversions
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        fail "chain $index: SI of [$inst getName] is unconnected"
      }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set net [single_input $inst]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr buffers
      incr inversions
      set net [single_input $inst]
    } else {
      fail "chain $index: reaches [$inst getName] ($master)"
    }
  }
  if {[llength $flops] == 0} {
    fail "chain $index has no scan flops"
  }
  set first [lindex $flops end]
  set last [lindex $flops 0]
  puts $report [format "chain %d length %d inverted %d buffers %d clock %s first %s last %s" \
    $index [llength $flops] [expr {$inversions % 2}] $buffers $domain $first $last]
  foreach name [lreverse $flops] {
    puts $order_file "$index $name"
  }
}
close $order_file

# COVERAGE AND ENABLES
# Every scan flop is on a chain, and its SE comes from scan_en through
# buffers only.
set scan_en [[$block findBTerm scan_en] getNet]
set enable_ok [dict create [$scan_en getName] 1]
set missing {}
set total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr total
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
  set net [[$inst findITerm SE] getNet]
  set path {}
  set inverted 0
  while {$net ne "NULL" && ![dict exists $enable_ok [$net getName]]} {
    lappend path [$net getName]
    set source [driver $net]
    if {[lindex $source 0] ne "pin"} {
      fail "SE of [$inst getName] does not come from scan_en"
    }
    set cell [[lindex $source 1] getInst]
    if {[regexp {^(INV|CKINV)} [[$cell getMaster] getName]]} {
      incr inverted
    } elseif {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      fail "SE of [$inst getName] comes from [$cell getName] ([[$cell getMaster] getName])"
    }
    set net [single_input $cell]
  }
  if {$net eq "NULL" || $inverted % 2} {
    fail "SE of [$inst getName] does not follow scan_en"
  }
  foreach name $path {
    dict set enable_ok $name 1
  }
}
if {[llength $missing]} {
  fail "[llength $missing] of $total scan flops are on no chain, first [lindex $missing 0]"
}
puts $report "flops $total"
close $report

# NETLIST
write_verilog -remove_cells $physical $out/netlist.v
puts "scan_shift.tcl: $total scan flops on $chain_count chains, netlist written"
