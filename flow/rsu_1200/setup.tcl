# TIMING CORNERS
set modes {func constraints/rsu_1200/func.sdc shift constraints/rsu_1200/shift.sdc}

# FLOORPLAN
# The grade drops into the place of the 1.0 GHz part, so its core is that part's
# (762 rows of 4,766 sites, die 262.764 x 210.060 um) and is not sized from the netlist.
set core_outline {762 4766}

# Its starting utilization in that outline therefore follows from its netlist, which synthesis
# at high effort makes larger than A0's: 56.46% for the RTL of release 1.1, 56.51% for that
# of release 1.4. The floorplan checks hold it to 56.5%.
set target_utilization 0.565

# PLACEMENT
# Global placement put band logic into the channel between the two weight columns, whose
# nets then crossed the inner column on M6 and overflowed the gcells at its pin edge.
set store_channel_density {*weight_store* 30}
