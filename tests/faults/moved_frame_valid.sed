# Deliberate fault for the floorplan check: frame_valid moved ahead of frame_data[0]
/^ *- frame_valid + NET/,/;/ s/\(FIXED\|PLACED\) ( [0-9]* \([0-9]*\) )/\1 ( 10080 \2 )/
