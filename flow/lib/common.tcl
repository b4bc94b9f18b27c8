# =============================================================================
# common.tcl : loading, saving and reporting shared by all stages
# =============================================================================

# Every stage script sources this file first. make passes the inputs in the
# environment:
#
#   FLOW_BLOCK      level name (render_tile, render_top)
#   FLOW_STAGE      stage name, also the name of the saved database
#   FLOW_BUILD      build folder of the level
#   FLOW_INPUT      previous stage's database, or the netlist for floorplan
#   FLOW_NETLIST    synthesized netlist
#   FLOW_SDC        constraints of the func mode
#   FLOW_PLATFORM   ASAP7 platform folder
#   FLOW_TECH_LEF   technology LEF
#   FLOW_LEFS       cell and macro LEFs
#   FLOW_LIBS_SLOW  Liberty of the slow corner (SS, 0.63 V, 100 C)
#   FLOW_LIBS_FAST  Liberty of the fast corner (FF, 0.77 V, 0 C)
#   FLOW_DONT_USE   cells that repairs may not add
#
# It then sources flow/$FLOW_BLOCK/setup.tcl, which sets the level's values
# below. A level's own scripts are floorplan.tcl (die, pins, macros, taps and
# grid, called by the floorplan stage), clock.tcl (the tree, called by the cts
# stage), eco.tcl, and optionally margins.tcl (layout-only timing margins)
# and scan_stitch.tcl (chains in place of the stage's own).
#
#   scan_chains        chains of the level, by clock: {pix_clk 8}
#   place_density      global placement target density
#   setup_margin       setup slack that repair aims for, in ps
#   hold_margin        hold slack that repair aims for, in ps
#   min_route_layer    lowest signal routing layer
#   max_route_layer    highest signal routing layer
#   clock_route_layer  layer whose wire values the clock nets get
#   fill_cells         filler masters of every threshold
#
# clock.tcl sets clock_buffer, the cell that the cts stage also puts on gated
# clocks of ten registers or fewer.

set block     $::env(FLOW_BLOCK)
set stage     $::env(FLOW_STAGE)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_PLATFORM)
set block_dir [file join [file dirname [info script]] .. $block]
set lib_dir   [file dirname [info script]]

set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Defaults; setup.tcl changes what its level needs
set scan_chains       {}
set place_density     0.65
set setup_margin      0
set hold_margin       10
set min_route_layer   M2
set max_route_layer   M5
set clock_route_layer M5
set fill_cells        {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Spare cells, one mix in every island of both levels: kind, master, count.
# The kit has no two-input multiplexer, so AO22 with a spare inverter on the
# select stands in for one.
set spare_mix {
  inv   INVx2_ASAP7_75t_R   2
  buf2  BUFx2_ASAP7_75t_R   1
  buf4  BUFx4_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_R  2
}
set site_width          0.054
set row_height          0.270
set spare_tie_low       TIELOx1_ASAP7_75t_R
set spare_tie_high      TIEHIx1_ASAP7_75t_R
set spare_clock_port    pix_clk
set spare_island_width  4.320
set spare_island_height 0.810
# Islands fixed before legalizing (spares.tcl); a level may set it
set spare_pack_fixed    0
set spare_lines         {}

# Decap cells, widest first, with their capacitance in fF at the typical
# corner (Decap and Filler Cells, section 1). DECAPx2b stands in for DECAPx2,
# which is as wide and holds a little less. The fill stage places them in
# bins of the given size, hottest first, up to the level's target.
set decap_cells {
  DECAPx10_ASAP7_75t_R 5.360
  DECAPx6_ASAP7_75t_R  3.248
  DECAPx4_ASAP7_75t_R  2.191
  DECAPx2b_ASAP7_75t_R 1.175
  DECAPx1_ASAP7_75t_R  0.560
}
set decap_bin           5.400
set decap_activity      0.1
set decap_target_ff     0.0

source [file join $block_dir setup.tcl]

# =============================================================================
# Loading
# =============================================================================

proc flow_read_libraries {{corners {slow fast}}} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set variable FLOW_LIBS_[string toupper $corner]
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::env(FLOW_DONT_USE)
}

# Wire values of the platform, with clock nets on the clock layer's own
# values; the platform's clock estimate is more than twice the M5 resistance.
proc flow_wire_values {} {
  source [file join $::platform setRC.tcl]
  set_wire_rc -clock -layer $::clock_route_layer
}

# Reads the previous stage's database and the constraints. Behind the tree the
# constraints propagate the clocks and count port delays from the mean clock
# arrival at the registers.
set tree_stages {global_route detail_route fill final views}
set clock_tree_built [expr {$stage in $tree_stages}]

proc flow_load {{corners {slow fast}}} {
  flow_read_libraries $corners
  read_db $::env(FLOW_INPUT)
  read_sdc $::env(FLOW_SDC)
  flow_wire_values
  flow_margins
}

# The port budgets count from a register whose clock arrives at the mean
# arrival, and the constraints pick that register when they are read. Read
# once the parasitics are in, they pick the register that sign-off picks.
# Picked before, one top's stream input read +6.8 ps where sign-off read
# -24.3 ps.
proc flow_constraints_again {} {
  read_sdc $::env(FLOW_SDC)
  flow_margins
}

# Timing repair removes buffers that it finds needless, and once took the
# top's only buffer on ring_rst_n, which sign-off requires at every switching
# port. The buffers that buffer_ports places are held from then on.
proc flow_hold_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(input|output)\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
}

# Layout-only timing margins of the level, if it has any. They go on top of
# the constraints, so they are applied again after every read_sdc.
proc flow_margins {} {
  set margins [file join $::block_dir margins.tcl]
  if {[file exists $margins]} {
    source $margins
  }
}

# =============================================================================
# Saving
# =============================================================================

# The database for the next stage, and DEF for the open tools.
proc flow_save {} {
  set base [file join $::build_dir $::stage]
  write_db $base.odb.tmp
  write_def $base.def
  file rename -force $base.odb.tmp $base.odb
}

proc flow_save_netlist {} {
  write_verilog [file join $::build_dir $::stage.v]
}

# =============================================================================
# Reports
# =============================================================================

# Slack, area and the worst paths of a stage, in its report file and the log.
proc flow_report {{paths 10}} {
  set file [file join $::report_dir $::stage.rpt]
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count $paths -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  report_checks -path_delay min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  puts "[string toupper $::stage]: wns [format %.1f [worst_slack -max]] ps,\
    tns [format %.1f [total_negative_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps"
  report_design_area
}

# Counts of cells by threshold, from the master names' last part.
proc flow_report_thresholds {} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set file [file join $::report_dir $::stage.thresholds]
  set out [open $file w]
  dict for {vt count} $counts {
    puts $out [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $out
  return $counts
}

# Utilization as the specification counts it: cells and taps over the core.
proc flow_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$used / $core_area}]
}
