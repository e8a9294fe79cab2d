# Deliberate fault for the floorplan check: u_gather0 left unflipped, pins away from the strip
s/^\( *- u_gather0 fb_gather + \(FIXED\|PLACED\) ( [0-9]* [0-9]* )\) FS/\1 N/
