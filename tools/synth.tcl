# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

# Inputs come from the environment so that make can hash them with the rest of
# the stage's settings.
set top       $::env(SYNTH_TOP)
set rtl_files $::env(SYNTH_RTL)
set sdc_file  $::env(SYNTH_SDC)
set out_dir   $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# =============================================================================
# Libraries
# =============================================================================

# The first file sets the time unit (ps). Macro views come last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# =============================================================================
# Design rules
# =============================================================================

# Registers keep their names and polarity, so that the RTL check of sign-off
# and the equivalence job can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from register enables, when the level asks for them, but none
# behind a gate that the RTL places. The gates' test enables are tied low
# here and joined to scan_en by the layout's scan stage.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS) -not_behind_gates
}

# =============================================================================
# Read and constrain
# =============================================================================

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# =============================================================================
# Build
# =============================================================================

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# =============================================================================
# Results
# =============================================================================

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
write_hints $out_dir/hints
report_cell_usage -flat
report_design_area
report_results
report_checks -path_count 5 -format end
report_wns
report_tns
