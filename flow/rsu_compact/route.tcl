# DETAILED ROUTE
set route_threads 4

# GLOBAL ROUTE
# The grade's port buffers are held through the repairs on routes here too.
set keep_port_buffers 1

# The band's vertical layers and the transposes' pin edge overflowed on M3 at the grade's
# cut of 0.30, so M3 keeps one more track in twenty.
set layer_adjustments {M2 0.40 M3 0.25 M4 0.1 M5 0.1 M6 0.05 M7 0.1}
