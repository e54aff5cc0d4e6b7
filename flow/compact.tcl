# Compact derivative: the chip's outline, 10% smaller than release 1.0's

# Floorplan
# The die is fixed at 333.936 x 166.86 um. With the released core margin that
# is a core of 329.616 x 162.54 um (602 rows), 69.1% on the frozen netlist.
set target_utilization 0.69
set frozen_core {329.616 162.540}
set die_size {333.936 166.860}

# Placement
# The rows outside macros and halos hold 14% less than in the released core,
# so the released density of 0.60 is below the least that fits.
set place_density 0.68
