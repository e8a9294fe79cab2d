# Deliberate fault for the outline check: a die of 6,952,090 um2 at 1.518:1
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 3248640 2140000 ) ;/
