# Doctored case for flow/eco1/patch.tcl: the flop of ECC_LOG bit 0 is shifted
# by one site after the new cells are legalized, which the guard on start
# cells must stop

set inst [lindex $log 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $site_width}] $y
puts "case: [$inst getName] moved by one site"
