# Move one M2 wire of an untouched net, _029872_, a track up
s/^      NEW M2 ( 18441 21375 ) ( 18981 \* )$/      NEW M2 ( 18441 21411 ) ( 18981 * )/
