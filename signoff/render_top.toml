# =============================================================================
# render_top.toml : sign-off of the renderer top level
# =============================================================================

include = "signoff/render_top.limits.toml"
design = "design.json"

# The tile's views. CI points tile_views at views of the placed tile
# (-D tile_views=build/render_tile/views_placed), which have no GDS.
# top_dir names the routed top to judge: the ECO stage reads the extraction
# of its own layouts with -D top_dir=build/render_top/eco.
[vars]
tile_views = "build/render_tile/views"
top_dir    = "build/render_top"

[files]
synth = "build/synth/render_top/render_top.v"
def   = "$top_dir/final.def"
gds   = "$top_dir/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/render_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/render_top.sdc"]
vars = { SDC_MODE = "shift" }

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The hardened tile, from its own hand-off views
[[macro]]
name = "render_tile"
lef  = "$tile_views/render_tile.lef"
gds  = "build/render_tile/views/render_tile.gds"

[macro.lib]
slow    = "$tile_views/render_tile_slow.lib"
typical = "$tile_views/render_tile_typical.lib"
fast    = "$tile_views/render_tile_fast.lib"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains by the layout flow"

# =============================================================================
# Crossings
# =============================================================================

# In the func mode scan_en is held at 0 and the constraints cut the scan
# inputs, so they count as asynchronous. They reach only the tiles' scan
# inputs, whose first flops take them as scan data alone, which the func
# mode never selects.
[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
to     = ["g_port[*].g_lane[*].u_tile.scan_in"]
reason = "scan inputs reach only the tiles' scan chains, which scan_en held at 0 leaves unused in the func mode"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["pix_rst_n", "ring_rst_n"]
reason = "raw reset pins, each through two-flop synchronizers in the domains that it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["*request_toggle*", "*response_toggle*"]
reason = "register-access request and response toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring_node*packet*"]
reason = "request address, data and operation, held from before the request toggle until the response"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring_access*response_data*", "*u_ring_access*response_status*"]
reason = "response data and status, held from before the response toggle until the next request"

# =============================================================================
# Goals
# =============================================================================

# Power on the workload of the top testbench. The top's own cells are the
# block less its macros (the sixteen tiles, at their own runs' power, and the
# eight SRAMs): release 1.1's 20.92 mW less 25%.
[[goal]]
figure = "power_mw"
max = 171.0

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 15.7

# =============================================================================
# Faults of the HOLD change
# =============================================================================

# Each is planted in the RTL of a copy of the project, and the loads run
# with its hold case must fail.

[[fault]]
name  = "hold_motion_ignored"
patch = "tests/cases/faults/hold_motion_ignored.patch"
fails = "bench"

[[fault]]
name  = "hold_not_cleared"
patch = "tests/cases/faults/hold_not_cleared.patch"
fails = "bench"

[[fault]]
name  = "hold_read_zero"
patch = "tests/cases/faults/hold_read_zero.patch"
fails = "bench"

[[fault]]
name  = "hold_defers_full_load"
patch = "tests/cases/faults/hold_defers_full_load.patch"
fails = "bench"

[[fault]]
name  = "hold_kept_by_pixel_reset"
patch = "tests/cases/faults/hold_kept_by_pixel_reset.patch"
fails = "bench"

[[fault]]
name  = "hold_commit_lost"
patch = "tests/cases/faults/hold_commit_lost.patch"
fails = "bench"

[[fault]]
name  = "hold_next_port"
patch = "tests/cases/faults/hold_next_port.patch"
fails = "bench"

# =============================================================================
# Faults of the circle fix
# =============================================================================

# The locked cases pass with any of them, so only the circles case can
# catch them.
[[fault]]
name  = "circle_fix_removed"
patch = "tests/cases/faults/circle_fix_removed.patch"
fails = "bench"

[[fault]]
name  = "circle_zero_kept"
patch = "tests/cases/faults/circle_zero_kept.patch"
fails = "bench"

[[fault]]
name  = "circle_zero_on_moved"
patch = "tests/cases/faults/circle_zero_on_moved.patch"
fails = "bench"

# =============================================================================
# Faults of the ring access block
# =============================================================================

# Only the ringloads case catches the first: the locked cases pass with it.
[[fault]]
name  = "access_wait_last_removed"
patch = "tests/cases/faults/access_wait_last_removed.patch"
fails = "bench"

# No case catches the second, because the outside sees a write one edge
# after the accepting edge that counts for the load as a write at the
# accepting edge, which the Interface Specification allows (section 8). The
# ring access bench catches it on the raster's and the loader's signals, as
# an access performed in the cycle in which the load is accepted.
[[fault]]
name    = "access_accept_unblocked"
patch   = "tests/cases/faults/access_accept_unblocked.patch"
command = "make ring-access-check"
says    = "access after the accepting edge"
