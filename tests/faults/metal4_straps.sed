# Deliberate fault for the grid check: the partition's Metal5 straps on Metal4
s/\(ROUTED\|NEW\) Metal5 \([1-9][0-9]*\) + SHAPE STRIPE/\1 Metal4 \2 + SHAPE STRIPE/
