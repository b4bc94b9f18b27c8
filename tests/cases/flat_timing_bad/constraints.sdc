# =============================================================================
# constraints.sdc : flat timing bad case, margins beyond the period
# =============================================================================

source constraints/render_top.sdc

# Uncertainty beyond a pixel period puts every class of path below zero, for
# setup and for hold.
set_clock_uncertainty -setup 1000 [get_clocks pix_clk]
set_clock_uncertainty -hold  1000 [get_clocks pix_clk]
