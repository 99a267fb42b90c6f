# Scan fault for check-scan: one flop of chain 3 is taken out of the shift path, so the chain
# is one flop shorter than its stitching record says

set flops [dict get [dict get $chains 3] flops]
set skipped [lindex $flops 500]
set next [lindex $flops 501]
set feed [[$skipped findITerm SI] getNet]
set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect $feed
puts "  skip  [$skipped getName] in chain 3"
