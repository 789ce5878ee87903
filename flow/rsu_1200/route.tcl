# GLOBAL ROUTE
# Repair on routes took the buffer off col_data[39] in the first routed layout, which left
# that port on logic, so the grade holds each port's buffer there.
set keep_port_buffers 1

# The edges that overflowed were horizontal ones at the inner weight column's pin edge,
# where M2 holds the whole capacity, and vertical ones in the band beside it, which M3
# leads. One track more in each, against A0's cuts of 0.45 and 0.35, cleared them.
set layer_adjustments {M2 0.40 M3 0.30 M4 0.1 M5 0.1 M6 0.05 M7 0.1}
