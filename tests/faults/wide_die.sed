# Deliberate fault for the aspect check: a die of 6,963,000 um2 at 1.564:1
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 3300000 2110000 ) ;/
