# Deliberate fault for the outline check: the partition 10.56 um wide, 1,518,653 um2
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 1620000 937440 ) ;/
