# =============================================================================
# scan_swap.tcl : replace every flop by its SDFH scan twin
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

set db    [ord::get_db]
set chip  [$db getChip]
set top   [$chip getBlock]

# =============================================================================
# Scan enable net
# =============================================================================

set enable_port [$top findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $top scan_en]
  $enable_port connect $enable_net
}

# =============================================================================
# Swap
# =============================================================================

# The kit's scan flops have no reset pin, which is why the RTL resets
# synchronously. The new cell takes the old one's name, threshold, drive and
# placement group: up to release 1.3 the top's regions lost every member
# here, since they hold only registers.
# SI stays open until the chains are stitched by location after placement.
set swapped 0
foreach inst [$top getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set inst_name [$inst getName]
  set group     [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $top $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# Clock gates that synthesis made from register enables come with their test
# enable tied low. They join scan_en, so that shift clocks every flop.
set joined 0
foreach inst [$top getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net eq $enable_net} {
    continue
  }
  set tied 0
  if {$test_net ne "NULL"} {
    foreach iterm [$test_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "scan_swap: test enable of [$inst getName] is neither scan_en nor tied low"
  }
  $test_pin disconnect
  $test_pin connect $enable_net
  incr joined

  # A tie cell left without loads goes with its net
  set loads 0
  foreach iterm [$test_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$test_net getBTerms]] == 0} {
    foreach iterm [$test_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $test_net
  }
}
puts "SCAN_SWAP: $joined inferred clock gates joined to scan_en"

# Any other flop would escape the chains. Macros keep their own scan.
set left 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]
      && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "flop without a scan twin: [$inst getName] ([$master getName])"
    incr left
  }
}
if {$left > 0} {
  error "$left flops have no scan twin"
}
puts "SCAN_SWAP: $swapped flops swapped to SDFH"

# A placement region that lost its registers would let them go anywhere.
foreach group [$top getGroups] {
  if {[$group getRegion] eq "NULL"} {
    continue
  }
  set members [llength [$group getInsts]]
  if {$members == 0} {
    error "scan_swap: placement group [$group getName] has no member left"
  }
  puts "SCAN_SWAP: placement group [$group getName] holds $members cells"
}

global_connect
flow_report_thresholds
flow_save
