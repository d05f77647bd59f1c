# Swap the names of out_desc[0] and out_desc[1] in a LEF abstract
s/^\(  \(PIN\|END\) \)out_desc\[0\]$/\1out_desc_swapped/
s/^\(  \(PIN\|END\) \)out_desc\[1\]$/\1out_desc[0]/
s/^\(  \(PIN\|END\) \)out_desc_swapped$/\1out_desc[1]/
