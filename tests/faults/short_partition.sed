# Deliberate fault for the outline check: the partition 7.44 um short, 1,496,779 um2
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 1609440 930000 ) ;/
