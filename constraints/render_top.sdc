# =============================================================================
# render_top.sdc : renderer top-level constraints, all modes
# =============================================================================

# Times in ps, capacitances in fF.
#
# SDC_MODE selects the mode: func and shift for sign-off, layout (the default)
# for the layout flow. The layout mode leaves scan_en free, so that a clock
# gate's test enable held at 1 cannot hide the gated banks from shift hold
# repair.

set mode layout
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# Scan chains on ring_clk. Chains are stitched within one clock domain, and
# the ring domain has a chain of its own.
set ring_chains {71}

# =============================================================================
# Clocks
# =============================================================================

set pix_period  941
set ring_period 10000
if {$mode eq "shift"} {
  set pix_period 10000
}

create_clock -name pix_clk  -period $pix_period  [get_ports pix_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [get_clocks {pix_clk ring_clk}]
set_clock_uncertainty -hold 8   [get_clocks {pix_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical Liberty view only, so their delays take twice
# the derate of the other cells.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Mode
# =============================================================================

# Scan shift: the muxes of every scan flop and the test enables of the clock
# gates select the shift path.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Functional capture: scan_en stays low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set pix_outside  [at_mean_arrival pix_clk]
set ring_outside [at_mean_arrival ring_clk]

# =============================================================================
# Pixel ports and link strobes (pix_clk)
# =============================================================================

# The link layer abuts the south edge.
set link_budget 330
set strobes [get_ports link*]
set pixels  [get_ports out*]
set_input_delay  {*}$pix_outside -max $link_budget $strobes
set_input_delay  {*}$pix_outside -min 0            $strobes
set_output_delay {*}$pix_outside -max $link_budget $pixels
set_output_delay {*}$pix_outside -min 0            $pixels

# =============================================================================
# Pattern load stream (pix_clk)
# =============================================================================

set stream_budget 425
set stream_inputs [get_ports {load_axis_tdata* load_axis_tvalid load_axis_tlast load_axis_tdest*}]
set stream_ready  [get_ports load_axis_tready]
set_input_delay  {*}$pix_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$pix_outside -min 0              $stream_inputs
set_output_delay {*}$pix_outside -max $stream_budget $stream_ready
set_output_delay {*}$pix_outside -min 0              $stream_ready

# =============================================================================
# Register ring (ring_clk)
# =============================================================================

set ring_budget 4000
set ring_inputs  [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# =============================================================================
# Scan ports
# =============================================================================

# Half of the period of the chain's clock in each mode. scan_en reaches both
# domains and is timed on pix_clk.
set pix_scan_in  {scan_en}
set pix_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in  "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend pix_scan_in  "scan_in\[$chain\]"
    lappend pix_scan_out "scan_out\[$chain\]"
  }
}
set pix_scan_in   [get_ports $pix_scan_in]
set pix_scan_out  [get_ports $pix_scan_out]
set ring_scan_in  [get_ports $ring_scan_in]
set ring_scan_out [get_ports $ring_scan_out]

set pix_scan_budget  [expr {0.5 * $pix_period}]
set_input_delay  {*}$pix_outside -max $pix_scan_budget $pix_scan_in
set_input_delay  {*}$pix_outside -min 0                $pix_scan_in
set_output_delay {*}$pix_outside -max $pix_scan_budget $pix_scan_out
set_output_delay {*}$pix_outside -min 0                $pix_scan_out

set ring_scan_budget [expr {0.5 * $ring_period}]
set_input_delay  {*}$ring_outside -max $ring_scan_budget $ring_scan_in
set_input_delay  {*}$ring_outside -min 0                 $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0                 $ring_scan_out

# Layout mode only: the pixel scan ports carry shift data alone, which the
# shift mode times at 10 ns, and the func mode holds scan_en at 0. Because
# the layout mode leaves scan_en free so that shift paths get hold repair,
# these ports would otherwise be timed at 941 ps, and repair would rebuild
# the 12,700-pin scan_en tree for that. They get the shift budget of ten
# pixel periods for setup, and hold stays at the launch edge.
if {$mode eq "layout"} {
  set_multicycle_path 10 -setup -from $pix_scan_in
  set_multicycle_path 9  -hold  -from $pix_scan_in
  set_multicycle_path 10 -setup -to   $pix_scan_out
  set_multicycle_path 9  -hold  -to   $pix_scan_out
}

# Func mode only: scan_en is held at 0, so no flop takes its scan input, and
# scan_out carries the last flop of a chain, which only the shift mode reads.
# The equivalence of the final netlist with the RTL, proved with scan_en at
# 0, shows that no scan input reaches the next state of any register, and
# the top bench drives random scan inputs through its workload to show the
# same at the ports.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to   [get_ports scan_out*]
}

# =============================================================================
# Resets
# =============================================================================

# The raw resets are asynchronous and reach only their two-flop
# synchronizers. Bound the wire to one pixel period and cut hold, which the
# synchronizer makes meaningless. The zero input delays only give the ports a
# clock, without which the timer leaves the synchronizers' first stages
# unconstrained and the bound unused.
set raw_resets [get_ports {pix_rst_n ring_rst_n}]
set_input_delay 0 -clock pix_clk  [get_ports pix_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 941 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# =============================================================================
# Crossings between pix_clk and ring_clk
# =============================================================================

# The clocks are asynchronous. A crossing is a toggle through a two-flop
# synchronizer with its address or data held, or a reset seen by the other
# domain. Bound every such path to one functional pixel period, so that held
# data settles well within the synchronizer's two destination cycles, and cut
# hold, which the toggle handshake makes meaningless.
set crossing_bound 941
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]

# In the layout mode scan_en is free and also reaches the ring chain's scan
# muxes, a path from a pix_clk budget to ring_clk. It switches once per scan
# load, so it gets one ring period from its launch edge, as a ring_clk input
# would, in place of the crossing bound. Both sign-off modes hold scan_en
# constant, so the bound has no path there.
if {$mode eq "layout"} {
  set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
