# Top layout on a frozen die of 3248.64 x 2158.38 um, 1.505:1
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 3248640 2158380 ) ;/
