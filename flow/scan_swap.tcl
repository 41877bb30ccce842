set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: scan_en has no net"
}

# FLOPS
# Swapped by odb, because scan_replace crashes on this platform. SDFH and
# SDFL have the same D, CLK and QN as DFFHQN and DFFLQN. SI is tied to the
# flop's own QN until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set d [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set q [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $d
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm SE] connect $scan_en
  if {$q ne "NULL"} {
    [$scan_inst findITerm QN] connect $q
    [$scan_inst findITerm SI] connect $q
  } else {
    [$scan_inst findITerm SI] connect $d
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"
if {[llength $kept]} {
  error "scan_swap: registers without a scan twin: [join $kept {, }]"
}

# CLOCK GATES
# Synthesis tied SE low. On scan_en, shift mode opens every gate.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set tie_net [$se getNet]
  $se disconnect
  $se connect $scan_en
  incr gates
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
puts "scan_swap: $gates clock gates enabled by scan_en"
