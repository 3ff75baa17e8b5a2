# Outline grown from the fixed one for the floorplan check

# Grow the one-lane die by 1.5% on each side, which keeps its 3:2 ratio
s/^DIEAREA ( 0 0 ) ( 232362 154980 ) ;/DIEAREA ( 0 0 ) ( 235847 157305 ) ;/
