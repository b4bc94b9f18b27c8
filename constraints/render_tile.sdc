# =============================================================================
# render_tile.sdc : pixel-lane tile constraints, all modes
# =============================================================================

# Times in ps, capacitances in fF.
#
# SDC_MODE selects the mode: func and shift for sign-off, layout (the default)
# for the layout flow. SDC_VIEWS=1 leaves the input drivers out while the
# tile's timing views are written, because a view would otherwise count the
# driver into every arc and the top would read hold that is too optimistic.

set mode layout
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
set views [expr {[info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS)}]

# =============================================================================
# Clock
# =============================================================================

set pix_period 941
if {$mode eq "shift"} {
  set pix_period 10000
}

create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup 28 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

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

# =============================================================================
# Drivers and loads
# =============================================================================

# The top places a repeater in the channel beside every tile pin, so each
# pin sees one BUFx4 and about 10 um of wire.
if {!$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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

# =============================================================================
# Ports
# =============================================================================

# Budgets follow the transport at the top, worst case a north-row tile:
#
#   in_, cfg_, rst  top transport register clock to Q     55
#                   repeater in the channel                20
#                   about 125 um of M6/M7 across the       35
#                   south-row tile (12.5 ohm/um, 0.15 fF/um)
#                   strip repeater and landing             30
#                   skew of the top tree to the tile's     40
#                   mean clock arrival
#                   ----------------------------------------
#                   needed outside                        180
#
#   out_            the same wire, repeaters and skew     125
#                   strip register setup                   25
#                   ----------------------------------------
#                   needed outside                        150
#
# The tile registers every one of these pins next to it, the table bus and
# reset included. Each budget therefore gives the top 400 ps, over twice what
# it needs, and leaves 941 - 400 - 28 = 513 ps inside the tile.
set tile_budget 400

source /opt/signoff/sdc.tcl

set data_inputs [get_ports {in_* cfg_* rst}]
set outside [at_mean_arrival pix_clk]
set_input_delay  {*}$outside -max $tile_budget $data_inputs
set_input_delay  {*}$outside -min 0            $data_inputs
set_output_delay {*}$outside -max $tile_budget [get_ports out_*]
set_output_delay {*}$outside -min 0            [get_ports out_*]

# Scan ports take half of the period in each mode.
set scan_budget [expr {0.5 * $pix_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# Layout mode only: the scan ports carry shift data alone, which the shift
# mode times at 10 ns, and the func mode holds scan_en at 0. Because the
# layout mode leaves scan_en free so that shift paths get hold repair, these
# ports would otherwise be timed at 941 ps. They get the shift budget of ten
# pixel periods for setup, and hold stays at the launch edge.
if {$mode eq "layout"} {
  set_multicycle_path 10 -setup -from $scan_inputs
  set_multicycle_path 9  -hold  -from $scan_inputs
  set_multicycle_path 10 -setup -to   [get_ports scan_out*]
  set_multicycle_path 9  -hold  -to   [get_ports scan_out*]
}
