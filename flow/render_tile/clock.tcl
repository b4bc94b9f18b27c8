# =============================================================================
# clock.tcl : render_tile clock tree
# =============================================================================

# One tree from pix_clk at the centre of the south edge. The leaves are
# clusters of up to 60 registers within 60 um, each on one BUFx4 or BUFx8,
# under an LVT BUFx12 trunk: about 160 buffers where single-size BUFx12
# leaves took 222 and 2.08 mW (release 1.1, 25% of the tile's power).
# Gated banks and stages hang behind their ICGx1 gates and are balanced with
# the free-running pipeline. The skew bound keeps the builder from spending
# skew on slack at the ports, whose budgets count from the mean arrival.
set clock_buffer BUFx12_ASAP7_75t_L

clock_tree_synthesis -root_buf $clock_buffer -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 60 -sink_clustering_max_diameter 60 \
  -max_skew 15 -apply_ndr none

repair_clock_nets
detailed_placement
