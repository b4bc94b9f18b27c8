.. ===========================================================================
.. top_s1.rst : first full sign-off run of the top
.. ===========================================================================

===================================
Run top-s1: First Top Sign-off
===================================

The routed top of run top-p2 with the signed-off tile was given to the
sign-off command with every check (30 min 30 s). The verdict was FAIL. The
checks that could judge the layout passed: placement, grid, routing,
antenna, LVS (metal and vias traced to every pin, the tiles to their pins),
coverage, design, bench and levels. Three faults kept most other checks
from running at all, and DRC found two rules that stock blocks do not
break.

============= ========================================================= ===============================
Check         Report line                                               Cause and fix
============= ========================================================= ===============================
timing, size, there is no file build/render_tile/views/                 the views had no typical
equiv, power  render_tile_typical.lib                                   Liberty; written now
rtl,          Cannot add cell g_port[0].u_curve_store.u_macro_clock     an SRAM clock buffer had the
structure,    because a signal with the same name was already created   name of its net; renamed
gatesim
mutants       with no mutant on, run test=workload does not pass on     sign-off's reader sign-extends
              the RTL as Yosys reads it                                 a part-select of a signed
                                                                        typedef; the gamut now holds
                                                                        coefficients as plain bits
drc           M6.W.2: 561 of 'Max. vertical width of M6 : 640nm'        M8-to-M5 stacks leave 1.6 um
                                                                        M6 pads over the tiles
drc           V7.M7.EN.1: 35 of 'Min. enclosure of V7 by M7 on at       stacks in the strip
              least two opposite sides : 11nm'
============= ========================================================= ===============================

The figures that the run did record were bench_latency_cycles 24 and
bench_pixels_per_cycle 16, 10,515 um2 of the top's own cells and 997 mm of
signal wire. DRC ran on 436 of the die's 2,178 windows; 212,567 markers lay
in the 14 rules that stock blocks also break and are not judged. The run
also showed that design.json listed only the workload run of the top bench,
so the other nine runs are now listed too.
