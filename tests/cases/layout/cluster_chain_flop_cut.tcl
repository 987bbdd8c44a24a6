# one of the top's flip-flops cut out of chain 2, with the chain closed around it
set block [ord::get_db_block]
lassign [trace_chain $block 2] elements
set at [lsearch -index 0 $elements flop]
set cut [lindex $elements $at 1]
set next [lindex $elements [expr {$at + 1}] 1]
set before [$cut getNet]
$cut disconnect
$next disconnect
$next connect $before
