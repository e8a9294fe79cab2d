# Deliberate fault for the outline check: a die of 7,041,600 um2 at 1.509:1
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 3260000 2160000 ) ;/
