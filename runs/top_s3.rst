.. ===========================================================================
.. top_s3.rst : top sign-off with the widened strip straps
.. ===========================================================================

==========================================
Run top-s3: Top Sign-off Before Crossings
==========================================

After run top-s2 the strip's M5 straps took the tile's 0.216 um width at
5.4 um, because the strip's top rows still dropped 2.27% of VDD six or
seven microns from an M8 strap of their net. The top was rebuilt (5 min 37 s,
no router DRC, +19.6 ps setup by the flow's extraction) and given to the
sign-off command with every check and --record, with no pending row left
for the top.

Every check that finished passed but one: size, structure, design, bench
(12 runs), equivalence, coverage, gate-level simulation (24 runs), the RTL
check, placement, LVS, grid, macros, electrical, parasitics, mutants,
slack (36 items), corners, power, exceptions, clocks, constrained, sdc, IR
drop and routing. The failing check was crossings:

.. code-block:: text

   fail unlisted/func: 64 crossings with no [[crossing]] entry: scan_in[63]
        (asynchronous) to g_port[3].g_lane[3].u_tile.scan_in[6] (pix_clk)
   fail other/pix_rst_n: ... matches no crossing that an earlier entry has
        not taken

The func mode cuts the scan inputs, so sign-off takes them as asynchronous
inputs, and they reach the tiles' scan pins. They are now listed as static
in the func mode with their reason, and the shift-mode entry, which matched
nothing because sign-off does not search the shift mode, is removed. The
crossings check then passed alone. The run was stopped during DRC, so that
a whole run could start on the corrected configuration; it wrote no report
and no record.

The project's flat timing ran on this run's parasitics, both levels linked
with each tile's extraction read per instance. It passed in both modes at
both corners, with these worst figures:

========== ============ ============ ============
Mode, SS   Inside tiles Across edge  Top only
========== ============ ============ ============
func setup +23.5 ps     +191.1 ps    +19.0 ps
func hold  +42.6 ps     +73.1 ps     +21.5 ps
========== ============ ============ ============

At the fast corner the worst hold was +1.3 ps (top only, between two
register-file words on a scan path) and +14.6 ps inside a tile.
