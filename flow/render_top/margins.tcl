# =============================================================================
# margins.tcl : render_top timing margins of the layout only
# =============================================================================

# Hold into the SRAMs gets its own margin, as clock uncertainty at their
# clock pins, because the kit's typical-only SRAM views need about 50 ps more
# at every corner than the registers around them. The value replaces the
# clock's own hold uncertainty there, so it holds both. Stages may source
# this file inside a proc, hence the global names.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in [list $::pattern_master $::curve_master]} {
    lappend sram_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  }
}
set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $sram_clock_pins
