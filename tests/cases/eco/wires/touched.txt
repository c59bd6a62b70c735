a
d
