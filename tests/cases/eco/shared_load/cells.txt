g1
gi
r1
r2
r3
