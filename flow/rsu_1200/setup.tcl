# TIMING CORNERS
set modes {func constraints/rsu_1200/func.sdc shift constraints/rsu_1200/shift.sdc}

# FLOORPLAN
# The grade drops into the place of the 1.0 GHz part, so its core is that part's
# (762 rows of 4,766 sites, die 262.764 x 210.060 um) and is not sized from the netlist.
set core_outline {762 4766}

# PLACEMENT
# Global placement put band logic into the channel between the two weight columns, whose
# nets then crossed the inner column on M6 and overflowed the gcells at its pin edge.
set store_channel_density {*weight_store* 30}
