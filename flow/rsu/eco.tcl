# ECO
# Written on the routed database for the B0 stepping.
