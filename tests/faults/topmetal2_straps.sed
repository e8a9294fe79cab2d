# Deliberate fault for the grid check: the partition's TopMetal1 straps on TopMetal2, the top's layer
s/\(ROUTED\|NEW\) TopMetal1 \([1-9][0-9]*\) + SHAPE STRIPE/\1 TopMetal2 \2 + SHAPE STRIPE/
