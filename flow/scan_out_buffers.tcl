# SCAN OUTPUT BUFFERS
# The stitch joins each chain's last register to its scan_out port after
# the ports were buffered, so a port whose buffer went with the tie cell
# meets the register's output net directly. Run 021's sign-off electrical
# check failed ten scan_out ports so (port_buffers). Each such port, and
# each whose buffer sits far from it, gets a buffer of its own, placed at
# the port; the legaliser that follows moves it into a row. The driver's
# other loads stay on its net.

proc scan_out_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "scan_out_buffers: no BUFx4f_ASAP7_75t_L"
  }
  set core [$block getCoreArea]
  set added 0
  set index 0
  while {[set bterm [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "scan_out_buffers: scan_out\[$index\] has no net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_out_buffers: scan_out\[$index\] has no driver"
    }
    # A buffer that drives only the port and sits within 10 um of it stays.
    # One farther away leaves a long output wire, which the timing models
    # lump into the pin (run 021: scan_out[0] to [3] and [13], about 110 um).
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [[$driver getInst] getLocation] dx dy
    set box [$bterm getBBox]
    set distance [expr {(abs($dx - [$box xMin]) + abs($dy - [$box yMin])) / double([$block getDbUnitsPerMicron])}]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]] && $loads == 0 && $distance <= 10} {
      incr index
      continue
    }
    # The port keeps its net, which carries its name, and the driver and
    # its other loads move to a new one, so no net named as the port has
    # two drivers in a written netlist.
    set buffer [odb::dbInst_create $block $master "scan_out_buf_$index"]
    set source_net [odb::dbNet_create $block "scan_out_src_$index"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $source_net
    }
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    # At the port, pulled inside the core; legalisation puts it in a row.
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    incr index
  }
  if {$index == 0} {
    error "scan_out_buffers: no scan_out port"
  }
  puts "scan_out_buffers: $added of $index scan_out ports buffered"
  return $added
}
