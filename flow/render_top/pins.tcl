# ============================================================================
# pins.tcl : render_top pins from the pin-order file
# ============================================================================

set pin_file [open $pin_order_file]
set placed 0
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line] || [string match "order,*" $line]} {
    continue
  }
  lassign [split $line ,] order edge layer name offset

  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "pins: $name of the pin-order file is no port of the design"
  }
  switch $edge {
    S { set location [list $offset 0] }
    N { set location [list $offset $die_height] }
    W { set location [list 0 $offset] }
    E { set location [list $die_width $offset] }
  }
  set width [expr {$layer eq "M4" ? 0.024 : 0.024}]
  place_pin -pin_name $name -layer $layer -location $location \
    -pin_size [expr {$edge in {S N} ? [list $width $pin_length] : [list $pin_length $width]}]
  incr placed
}
close $pin_file

set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
  error "pins: the pin-order file places $placed of $ports ports"
}
