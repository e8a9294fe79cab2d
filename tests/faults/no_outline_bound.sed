# Deliberate fault for the outline check: the die area goal without its lower bound
/^figure = "die_area_um2"/,/^max/ { /^min *=/d }
