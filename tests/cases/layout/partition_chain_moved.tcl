# sixty flip-flops of chain 3 moved into chain 5, so that all stay on chains and the two differ by 120
set block [ord::get_db_block]
proc chain_inputs {block chain} {
  lassign [trace_chain $block $chain] elements
  lmap element $elements { expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]} }
}
set donor [chain_inputs $block 3]
set host [chain_inputs $block 5]
set first [lindex $donor 100]
set after_last [lindex $donor 160]
set host_input [lindex $host 200]
set before_first [$first getNet]
set after_segment [$after_last getNet]
set host_net [$host_input getNet]
$first disconnect
$first connect $host_net
$host_input disconnect
$host_input connect $after_segment
$after_last disconnect
$after_last connect $before_first
