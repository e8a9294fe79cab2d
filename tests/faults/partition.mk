# Partition settings for the floorplan check's test layouts
export MAX_ROUTING_LAYER = Metal5
export SCAN_CHAINS = 8
