# Deliberate fault for the floorplan check: tck moved up beside the north row
/^ *- tck + NET/,/;/ s/\(FIXED\|PLACED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 1500000 )/
