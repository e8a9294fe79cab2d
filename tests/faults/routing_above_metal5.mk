# Deliberate fault for the floorplan check: partition signals allowed on TopMetal1
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_CHAINS = 8
