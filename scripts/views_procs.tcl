# SDC COMMANDS
# write_sdc continues long commands on the next line, so a command is read
# as one line before it is matched.
proc sdc_commands {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split [string map [list "\\\n" " "] $text] "\n"]
}

# Uncertainty set on clock pins or ports overrides the clock's own value at
# those pins (the flow's hold margins by class), so the views carry none.
proc pin_uncertainty {file} {
  set found {}
  foreach command [sdc_commands $file] {
    if {[regexp {^\s*set_clock_uncertainty\M} $command] && [regexp {get_(pins|ports)\M} $command]} {
      lappend found [regsub -all {\s+} [string trim $command] " "]
    }
  }
  return $found
}

# RVT LIBRARIES
# The ECO swaps LVT cells to RVT, so every session that writes or reads the
# views must hold RVT's LEF and RVT's Liberty at its own corner, whether or
# not the database has RVT cells yet. Returns the problems and a summary.
proc rvt_problems {corner} {
  set problems {}
  set flavour [dict get {slow SS fast FF} $corner]

  set names {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    lappend names [[$libraries next] name]
  }
  $libraries finish
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    if {[lsearch -glob $names asap7sc7p5t_${group}_RVT_${flavour}_*] < 0} {
      lappend problems "no RVT Liberty $group at $flavour in the $corner session"
    }
  }
  foreach name $names {
    if {[regexp {^asap7sc7p5t_[A-Z]+_S?[LR]VT_([A-Z]+)_} $name -> other] && $other ne $flavour} {
      lappend problems "$name is loaded in the $corner session"
    }
  }

  set rvt_lef asap7sc7p5t_28_R_1x_220121a
  if {[[ord::get_db] findLib $rvt_lef] eq "NULL"} {
    lappend problems "no RVT LEF ($rvt_lef) in the $corner session"
  }

  # RVT cells. Fill and decap cells have no signal pin and no Liberty in
  # any flavour: they are counted apart and need only the RVT LEF.
  set counts {}
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match *_ASAP7_75t_R [$master getName]]} {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals} {
        dict incr counts [$master getName]
      } else {
        dict incr physical [$master getName]
      }
    }
  }
  dict for {name count} $physical {
    set lef [[[ord::get_db] findMaster $name] getLib]
    if {[$lef getName] ne $rvt_lef} {
      lappend problems "$name ($count cells) comes from [$lef getName], not the RVT LEF"
    }
  }
  dict for {name count} $counts {
    set lef [[[ord::get_db] findMaster $name] getLib]
    if {[$lef getName] ne $rvt_lef} {
      lappend problems "$name ($count cells) comes from [$lef getName], not the RVT LEF"
    }
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
      lappend problems "$name ($count cells) has no Liberty at $flavour"
    }
    foreach cell $cells {
      set library [[$cell liberty_library] name]
      if {![string match asap7sc7p5t_*_RVT_${flavour}_* $library]} {
        lappend problems "$name ($count cells) is timed from $library"
      }
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set fill [tcl::mathop::+ 0 {*}[dict values $physical]]
  set summary "RVT LEF and RVT Liberty at $flavour loaded, $total RVT cells of [dict size $counts] kinds, and $fill RVT fill and decap cells without signal pins"
  return [list $problems $summary]
}
