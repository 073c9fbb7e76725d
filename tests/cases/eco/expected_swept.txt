g1
g2
g3
