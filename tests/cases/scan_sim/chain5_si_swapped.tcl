# Chain 5 with two neighbours' scan inputs swapped
# expect: chain 5
#
# Flop 100 then takes its own output and drops out of the chain, so chain 5
# delivers its pattern one flop early and with the opposite inversion.

set flops [dict get $chain_flops 5]
set first [[lindex $flops 100] findITerm SI]
set second [[lindex $flops 101] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]

# Swap the two SI nets
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "case: chain 5 SI swapped between [::flow::plain_name [lindex $flops 100]] and [::flow::plain_name [lindex $flops 101]]"
