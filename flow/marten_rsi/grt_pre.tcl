# Global routing capacity of M6 and M7
# The platform derates every layer by 25%. In run T12 the first global route overflowed 177
# times, 174 of them on M6 in the north band (at most 2 tracks over in a cell, x 300 to 500 um,
# where the merger's lanes and the top's own clock leaves, which the tree keeps on M6 and M7,
# share the band), while M6 and M7 carried 4.6% and 0.2% of their capacity over the whole die.
# Both are derated by 10% instead.
set_global_routing_layer_adjustment M6-M7 0.10
