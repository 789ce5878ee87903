# DETAILED ROUTE
set route_threads 4

# GLOBAL ROUTE
# The grade's port buffers are held through the repairs on routes here too.
set keep_port_buffers 1

# The band's vertical layers and the transposes' pin edge overflowed on M3 at the grade's
# cut of 0.30, so M3 keeps one more track in twenty.
set layer_adjustments {M2 0.40 M3 0.25 M4 0.1 M5 0.1 M6 0.05 M7 0.1}

# After any change to the placement the repaired global route ends with two to four single-track
# edges over, at the transposes' pin edge, the weight store gap and the band's M3. The router
# cleared four of them with no violation (runs/compact.rst), so detailed routing may start with up
# to eight, each at most one track on its layer, and must then end clean.
set route_overflow_allowed 8
