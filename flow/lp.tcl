# Release 1.2: the low-power RTL in release 1.0's floorplan, outline and pins

# Clock trees
# Each macro clock pin is driven by its own strong clock gate, which takes the
# place of the strong buffer that the released tree puts at the pin.
set macro_clock_gates 1
