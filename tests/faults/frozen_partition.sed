# Partition test layout on the frozen outline, 1609.44 x 937.44 um
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 1609440 937440 ) ;/
