# Deliberate fault for the floorplan check: signals allowed above TopMetal1
export MAX_ROUTING_LAYER = TopMetal2
export SCAN_CHAINS = 8
export TOP_CHANNEL_LIMIT = 30
