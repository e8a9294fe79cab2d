# Deliberate fault for the aspect check: a die of 6,996,000 um2 at 1.445:1
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 3180000 2200000 ) ;/
