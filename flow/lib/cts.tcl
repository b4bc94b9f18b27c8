# =============================================================================
# cts.tcl : clock tree, then setup and hold repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

flow_load

# =============================================================================
# Tree
# =============================================================================

# The level's clock.tcl builds the tree.
source [file join $block_dir clock.tcl]

# The tree builder can leave a gated clock of ten registers or fewer without
# a buffer, and sign-off fails such a net. Each gets one buffer of the tree,
# named from the gate's name without its brackets and dots, because names
# built from an escaped instance name came out of extraction as SPEF that the
# timer can't read.
set short_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set flops 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } else {
      set buffered 1
    }
  }
  if {$flops > 0 && $flops <= 10 && !$buffered} {
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ base
    insert_buffer -net [$net getName] -buffer_cell $clock_buffer \
      -buffer_name ${base}_short_buffer -net_name ${base}_short_clock
    incr short_nets
  }
}
puts "CTS: $short_nets short gated clocks buffered"

# =============================================================================
# Repair
# =============================================================================

# Constraints again, now against the built tree and its parasitics
set clock_tree_built 1
estimate_parasitics -placement
flow_constraints_again
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_constraints_again
report_clock_skew > [file join $report_dir cts.skew]
report_clock_latency > [file join $report_dir cts.latency]
flow_report 20
flow_report_thresholds
flow_save
