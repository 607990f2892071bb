# ============================================================================
# outline.tcl
# Die and core area of dfe_top from the tile outline
# ============================================================================

foreach lef $::env(TOP_OUTLINE_LEFS) {
  read_lef $lef
}
source $::env(TOP_FLOW)/plan.tcl

set geometry [plan_geometry]
set width  [format %.3f [dict get $geometry width]]
set height [format %.3f [dict get $geometry height]]
set core   [lmap value [dict get $geometry core] {format %.3f $value}]

# Square within 10%
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > 1.10} {
  error "outline: $width x $height um is not square within 10% (ratio [format %.3f $aspect])"
}

set out [open $::env(TOP_OUTLINE_FILE) w]
puts $out "0 0 $width $height"
puts $out $core
close $out
puts "outline: die $width x $height um, ratio [format %.3f $aspect], core $core"
