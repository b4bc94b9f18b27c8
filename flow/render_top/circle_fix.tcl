# =============================================================================
# circle_fix.tcl : metal-only change order of release 1.4
# =============================================================================

# make passes the routed top of release 1.3 as FLOW_INPUT and the fix's input
# nets, found by function in its netlist, as FLOW_ECO_TAPS.

source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $lib_dir eco.tcl]

flow_read_libraries
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
flow_wire_values
flow_margins
source $::env(FLOW_ECO_TAPS)

# The base's own extraction, on which the gated inputs are chosen
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BASE_SPEF)
}
flow_constraints_again
set gated_slack_min 180

set db    [ord::get_db]
set block [ord::get_db_block]
set ports {0 1 2 3}

# =============================================================================
# Fix
# =============================================================================

# The gates of one loader: name, role, island (a the island nearest the
# gated input below, b and c the next nearest to the loader), inputs and
# output. q<n>_low are the data outputs of the table bus register, a2 and a1
# its address inputs, which carry next cycle's word, b<o>_low bit 3 of each
# object's radius register and moved_low the moved word's valid, inverted
# (_low) as registers drive them. Bit 3 of a circle's
# radius word is forced to 1 through an early input of the gate that drives
# the register's input (gated, below), so that the late data path keeps its
# cells and wires. The flop marks a radius word whose own bit 3 is 0, and a
# word of 0 then turns the next word's field from P3 into KIND.
set fix_gates {
  word        nand2 a {word_full circle}                         word_low
  phase       nand2 a {phase_0 phase_1_low}                      phase_low
  radius      nor2  a {word_low phase_low}                       radius_word
  radius_n    inv   a {radius_word}                              radius_low
  gated       ao22  a {early radius_low zero zero}               early_gated
  bit_3_0     nor2  b {not_object_0 b0_low}                      bit_3_0
  bit_3_1     nor2  b {not_object_1 b1_low}                      bit_3_1
  bit_3_2     nor2  b {not_object_2 b2_low}                      bit_3_2
  clear_01    nor2  b {bit_3_0 bit_3_1}                          clear_01
  clear_2     nor2  b {bit_3_2 radius_low}                       word_clear_2
  sent_next   ao22  b {clear_01 word_clear_2 zero zero}          sent_next
  sent        flop  a {sent_next}                                sent_low
  bits_11     nand2 c {q11_low q10_low}                          some_11
  bits_9      nand2 c {q9_low q8_low}                            some_9
  bits_7      nand2 c {q7_low q6_low}                            some_7
  bits_5      nand2 c {q5_low q4_low}                            some_5
  bits_2      nand2 c {q2_low q1_low}                            some_2
  clear_11_8  nor2  c {some_11 some_9}                           clear_11_8
  clear_7_4   nor2  c {some_7 some_5}                            clear_7_4
  sent_clear  nor2  a {some_2 sent_low}                          sent_clear
  bits_0      ao22  c {q0_low moved_low zero zero}               clear_0
  zero_a      nand2 a {sent_clear clear_0}                       not_zero_a
  zero_b      nand2 a {clear_11_8 clear_7_4}                     not_zero_b
  address_2   oai21 a {not_zero_b not_zero_a a2}                 address_2_low
  address_2_n inv   a {address_2_low}                            address_2
  address_1   oai21 a {not_zero_b not_zero_a a1}                 address_1_low
  address_1_n inv   a {address_1_low}                            address_1
}

# Register inputs that take the fix's outputs; the gated input is added
# for each loader below.
set fix_endpoints {
  cfg_addr[2] address_2
  cfg_addr[1] address_1
}

# Each role and the spare kinds that serve it, with its input pins in order
# (lo and hi are the island's ties) and its output. Roles with fewer kinds
# are served first, so that the complex gates stay free for the two-input
# ones. A flop keeps its clock, which the tree already drives.
set role_order {flop ao22 oai21 inv nand2 nor2}
set role_kinds {
  flop  {{flop {D SI=lo SE=lo} QN}}
  ao22  {{ao22 {A1 A2 B1 B2} Y}}
  oai21 {{oai21 {A1 A2 B} Y} {oai22 {A1 A2 B1 B2=lo} Y}}
  inv   {{inv {A} Y} {xor2 {A B=hi} Y}}
  nand2 {{nand2 {A B} Y} {aoi21 {A1 A2 B=lo} Y} {aoi22 {A1 A2 B1=lo B2=lo} Y} {oai21 {A1 A2=lo B} Y}
         {oai22 {A1 A2=lo B1 B2=lo} Y}}
  nor2  {{nor2 {A B} Y} {aoi21 {A1 A2=hi B} Y} {aoi22 {A1 A2=hi B1 B2=hi} Y} {oai21 {A1 A2 B=hi} Y}
         {oai22 {A1 A2 B1=hi B2=hi} Y}}
}

# =============================================================================
# Registers and nets of each loader
# =============================================================================

# The table bus and working registers by their RTL names. Database names escape
# brackets, and synthesis appended each register's kind.
set bus_registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(g_port\[\d\]\.(?:u_table_loader\.(?:cfg_data\[\d+\]|cfg_addr\[\d+\]|moved_valid)|u_registers\.g_object\[\d\]\.g_param\[2\]\.value\[3\]))\$_[A-Z0-9_]*_$} $name -> register]} {
    dict lappend bus_registers $register $inst
  }
}

proc register_inst {name} {
  if {![dict exists $::bus_registers $name] || [llength [dict get $::bus_registers $name]] != 1} {
    error "circle_fix: register $name is not one cell"
  }
  return [lindex [dict get $::bus_registers $name] 0]
}

proc d_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "circle_fix: [$inst getName] D is open"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "circle_fix: net [$net getName] has no driver"
}

# A register's inverted output: the scan flops have no other. A net with
# wire above M5 would be routed anew under it once it gains a pin, so a
# buffered copy without such wire is taken in its place where one exists.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "circle_fix: [$inst getName] drives no net from QN"
  }
  set net [$iterm getNet]
  set level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
  if {[llength [eco_upper_shapes $net $level]] == 0} {
    return $net
  }
  foreach load [$net getITerms] {
    set buffer [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
      set copy [[$buffer findITerm Y] getNet]
      if {$copy ne "NULL" && [llength [eco_upper_shapes $copy $level]] == 0} {
        puts "circle_fix: [$net getName] has wire above M5, its copy [$copy getName] is taken"
        return $copy
      }
    }
  }
  return $net
}

# Inputs that force bit 3 of the table bus register's input to 1 alone:
# pins of the gates before it, through inverters and buffers and nets with
# one load, that hold the gate's output whatever its other inputs do (0 on
# an AND or NAND, 1 on an OR or NOR). Of those, the one with the most slack
# on the base's own extraction is gated, so that the fix adds no cell or
# wire to the late data path.
proc forcing_inputs {net value depth} {
  set found {}
  set inst [driver $net]
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|BUF)} $master -> kind]} {
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getITerms]] == 2} {
      set found [forcing_inputs $input [expr {$kind eq "INV" ? !$value : $value}] $depth]
    }
    return $found
  }
  set control {}
  if {[string match NAND* $master] && $value == 1} {
    set control 0
  } elseif {[string match AND* $master] && $value == 0} {
    set control 0
  } elseif {[string match NOR* $master] && $value == 0} {
    set control 1
  } elseif {[string match OR* $master] && $value == 1} {
    set control 1
  }
  if {$control eq ""} {
    return $found
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend found [list $iterm $control]
    set input [$iterm getNet]
    if {$depth > 0 && [llength [$input getITerms]] == 2} {
      set found [concat $found [forcing_inputs $input $control [expr {$depth - 1}]]]
    }
  }
  return $found
}

proc gated_input {net} {
  set best {}
  foreach candidate [forcing_inputs $net 1 4] {
    lassign $candidate iterm value
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set path [find_timing_paths -through [get_pins $pin_name] -path_delay max -group_path_count 1]
    set slack [get_property $path slack]
    puts [format "circle_fix: %s at %d: slack %.1f ps" $pin_name $value $slack]
    if {$best eq "" || $slack > [lindex $best 2]} {
      set best [list $iterm $value $slack]
    }
  }
  if {$best eq ""} {
    error "circle_fix: no input forces [$net getName] to 1"
  }
  return $best
}

foreach port $ports {
  set prefix "g_port\[$port\]."
  set points {}
  foreach bit {0 1 2 4 5 6 7 8 9 10 11} {
    set inst [register_inst "${prefix}u_table_loader.cfg_data\[$bit\]"]
    set fix_net($port,q${bit}_low) [output_net $inst]
    lappend points [centre $inst]
  }
  foreach object {0 1 2} {
    set inst [register_inst "${prefix}u_registers.g_object\[$object\].g_param\[2\].value\[3\]"]
    set fix_net($port,b${object}_low) [output_net $inst]
  }
  foreach bit {1 2} {
    set fix_net($port,a$bit) [d_net [register_inst "${prefix}u_table_loader.cfg_addr\[$bit\]"]]
    lappend points [centre [driver $fix_net($port,a$bit)]]
  }
  set fix_net($port,moved_low) [output_net [register_inst "${prefix}u_table_loader.moved_valid"]]
  foreach tap {word_full circle phase_0 phase_1_low not_object_0 not_object_1 not_object_2} {
    set net [$block findNet $eco_tap($prefix,$tap)]
    if {$net eq "NULL"} {
      error "circle_fix: no net $eco_tap($prefix,$tap) for $prefix$tap"
    }
    set fix_net($port,$tap) $net
    lappend points [centre [driver $net]]
  }
  foreach {register output} $fix_endpoints {
    set fix_endpoint($port,$output) [register_inst "${prefix}u_table_loader.$register"]
    lappend points [centre $fix_endpoint($port,$output)]
  }
  lassign [gated_input [d_net [register_inst "${prefix}u_table_loader.cfg_data\[3\]"]]] iterm value slack
  if {$slack < $gated_slack_min} {
    error "circle_fix: port $port: the best input to gate has [format %.1f $slack] ps of slack"
  }
  set fix_gated($port) $iterm
  set fix_gated_value($port) $value
  set fix_gated_slack($port) $slack
  set fix_net($port,early) [$iterm getNet]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set fix_centre($port) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# =============================================================================
# Islands
# =============================================================================

# Each island's spares by kind and its centre, from a query of the spare
# cells and their places
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_i(\d+)_([a-z0-9]+?)(?:_(\d+))?$} [$inst getName] -> index kind number]} {
    continue
  }
  set island "spare_i$index"
  if {$island ni $islands} {
    lappend islands $island
    set island_cells($island) {}
  }
  lappend island_cells($island) $inst
  lappend island_kind($island,$kind) $inst
}
if {[llength $islands] == 0} {
  error "circle_fix: no spare island in the layout"
}
foreach island $islands {
  set x 0
  set y 0
  foreach inst $island_cells($island) {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $island_cells($island)]
  set island_centre($island) [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Three islands a loader, each island once: first island a, nearest the
# gated cell, then b and c, nearest the loader's cells, nearest pairs first
# over all loaders.
proc distance {point island} {
  lassign $point px py
  lassign $::island_centre($island) ix iy
  return [expr {abs($ix - $px) + abs($iy - $py)}]
}

proc assign_islands {count anchor} {
  set pairs {}
  foreach port $::ports {
    foreach island $::islands {
      lappend pairs [list [distance [set ::${anchor}($port)] $island] $port $island]
    }
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair length port island
    if {[llength $::port_islands($port)] < $count && $island ni $::taken} {
      lappend ::port_islands($port) $island
      lappend ::taken $island
      set ::island_distance($island) $length
    }
  }
}

set taken {}
foreach port $ports {
  set port_islands($port) {}
  set gated_centre($port) [centre [$fix_gated($port) getInst]]
}
assign_islands 1 gated_centre
assign_islands 3 fix_centre
foreach port $ports {
  if {[llength $port_islands($port)] != 3} {
    error "circle_fix: port $port has [llength $port_islands($port)] islands"
  }
  set gated_island($port) [lindex $port_islands($port) 0]
}

# =============================================================================
# Spares for each gate
# =============================================================================

# The router follows the edits from here. The fix routes on M2 to M5, so
# that the wires above, which cross the tiles, stay as released. Guides on
# M2 to M5 alone let the detailed router take M6 and M7 for the fix and
# move other nets there, and with M5 as its top it took every net with
# wire above as unrouted (10,185 nets); the routing procedure holds the
# other nets (flow/lib/eco.tcl).
eco_snapshot
set_routing_layers -signal $min_route_layer-M5 -clock $min_route_layer-M5
global_route -start_incremental -critical_nets_percentage 0

set spare_report [open [file join $report_dir circle_fix.spares] w]
puts $spare_report "spare\tisland\tkind\tport\tgate\trole\tdistance_um"
set gated_report [open [file join $report_dir circle_fix.gated] w]
puts $gated_report "port\tpin\tvalue\tnet\tslack_ps"

proc take_spare {port role side} {
  set islands $::port_islands($port)
  set preferred [lindex $islands [lsearch -exact {a b c} $side]]
  set islands [concat [list $preferred] [lsearch -all -inline -not -exact $islands $preferred]]
  foreach island $islands {
    foreach option [dict get $::role_kinds $role] {
      lassign $option kind pins output
      if {![info exists ::island_kind($island,$kind)] || [llength $::island_kind($island,$kind)] == 0} {
        continue
      }
      set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        $::island_kind($island,$kind)] 0]
      set ::island_kind($island,$kind) [lsearch -all -inline -not -exact $::island_kind($island,$kind) $inst]
      return [list $inst $island $kind $pins $output]
    }
  }
  error "circle_fix: port $port has no spare left for a $role"
}

proc island_net {island level} {
  set block [ord::get_db_block]
  if {$level eq "lo"} {
    set net [$block findNet ${island}_lo]
    if {$net eq "NULL"} {
      error "circle_fix: no tie net ${island}_lo"
    }
    return $net
  }
  set net [$block findNet ${island}_hi]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${island}_hi]
    set tie [$block findInst ${island}_tiehi]
    set held [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    [$tie findITerm H] connect $net
    $tie setDoNotTouch $held
  }
  return $net
}

proc fix_net_of {port name} {
  if {[info exists ::fix_net($port,$name)]} {
    return $::fix_net($port,$name)
  }
  set block [ord::get_db_block]
  set net_name "circle_fix_p${port}_$name"
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set ::fix_net($port,$name) $net
  return $net
}

# The islands' tie nets are held untouchable too. They are released while
# the spares are rewired and held again after.
set held_nets {}
foreach port $ports {
  foreach island $port_islands($port) {
    set net [$block findNet ${island}_lo]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

set used_spares {}
foreach port $ports {
  set gates {}
  foreach {gate role side inputs output} $fix_gates {
    if {$gate eq "gated" && $fix_gated_value($port) == 1} {
      set inputs {early one radius_word one}
    }
    lappend gates [list [lsearch -exact $role_order $role] $gate $role $side $inputs $output]
  }
  foreach entry [lsort -integer -index 0 $gates] {
    lassign $entry order gate role side inputs output
    lassign [take_spare $port $role $side] inst island kind pins output_pin
    lappend used_spares [$inst getName]

    # The spare's inputs leave the tie net and take the gate's inputs. Spares
    # are held untouchable, which also bars these edits until it is lifted.
    $inst setDoNotTouch 0
    foreach pin $pins {
      set iterm [$inst findITerm [lindex [split $pin =] 0]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    set index 0
    foreach pin $pins {
      if {[regexp {^(\w+)=(lo|hi)$} $pin -> pin_name level]} {
        set net [island_net $island $level]
      } else {
        set pin_name $pin
        set input [lindex $inputs $index]
        incr index
        if {$input eq "one"} {
          set net [island_net $island hi]
        } elseif {$input eq "zero"} {
          set net [island_net $island lo]
        } else {
          set net [fix_net_of $port $input]
        }
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "circle_fix: [$inst getName] has no pin $pin_name"
      }
      $iterm connect $net
    }
    if {$index != [llength $inputs]} {
      error "circle_fix: $gate takes [llength $inputs] inputs, [$inst getName] as $role has $index"
    }
    [$inst findITerm $output_pin] connect [fix_net_of $port $output]
    $inst setDoNotTouch 1
    puts $spare_report [format "%s\t%s\t%s\t%d\t%s\t%s\t%.2f" [$inst getName] $island $kind $port $gate $role \
      [expr {$island_distance($island) / 1000.0}]]
  }

  # The gated input and the register inputs move to the fix's outputs
  set iterm $fix_gated($port)
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [fix_net_of $port early_gated]
  $inst setDoNotTouch $held
  puts $gated_report [format "%d\t%s/%s\t%d\t%s\t%.1f" $port [$inst getName] [[$iterm getMTerm] getName] \
    $fix_gated_value($port) [$fix_net($port,early) getName] $fix_gated_slack($port)]

  foreach {register output} $fix_endpoints {
    set inst $fix_endpoint($port,$output)
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm D]
    $iterm disconnect
    $iterm connect [fix_net_of $port $output]
    $inst setDoNotTouch $held
  }
}
close $spare_report
close $gated_report
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Loaders and their islands
set island_report [open [file join $report_dir circle_fix.islands] w]
puts $island_report "port\tcentre_x_um\tcentre_y_um\tisland\tisland_x_um\tisland_y_um\tdistance_um"
foreach port $ports {
  lassign $fix_centre($port) px py
  foreach island $port_islands($port) {
    lassign $island_centre($island) ix iy
    puts $island_report [format "%d\t%.2f\t%.2f\t%s\t%.2f\t%.2f\t%.2f" $port [expr {$px / 1000.0}] \
      [expr {$py / 1000.0}] $island [expr {$ix / 1000.0}] [expr {$iy / 1000.0}] \
      [expr {$island_distance($island) / 1000.0}]]
  }
}
close $island_report

# =============================================================================
# Routing
# =============================================================================

# Only the touched nets are routed: new nets and nets that lost a pin lose
# their wires, and nets that only gained a pin keep them and get branches.
# No cell is added, moved or removed, and fillers and decaps stay in place.
eco_route_metal circle_fix M5

set net_report [open [file join $report_dir circle_fix.nets] w]
puts $net_report "net\tchange"
foreach net_name [lsort [dict keys $::eco_touched]] {
  if {![dict exists $::old_pins $net_name]} {
    set change new
  } else {
    set pins [net_pins [$block findNet $net_name]]
    set change gained
    foreach pin [dict get $::old_pins $net_name] {
      if {$pin ni $pins} {
        set change "lost a pin"
      }
    }
  }
  puts $net_report "$net_name\t$change"
}
close $net_report
puts "circle_fix: [llength $used_spares] spares used, [dict size $::eco_touched] nets touched, $::eco_destroyed wires taken off"

# =============================================================================
# Checks and save
# =============================================================================

# No cell of the start moved, changed master or went away, and none came in
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::old_cells $name]} {
    error "circle_fix: cell $name is new"
  }
  if {[dict get $::old_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    error "circle_fix: cell $name moved or changed master"
  }
}
if {[llength [$block getInsts]] != [dict size $::old_cells]} {
  error "circle_fix: the cell count changed"
}

flow_save
