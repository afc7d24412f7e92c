# tbr_slice floorplan and placement settings

# Floorplan
# The height keeps the slice within its 16,950 um2 and gives about 42% utilization at placement:
# standard cells over the core less the macros.
export TBR_DIE_HEIGHT = 151.2
export TBR_CORE_MARGIN = 1.08
export TBR_PIN_CHANNEL = 14.0
# The centre column between the bank pairs widens the slice so that the top stays about 2.2 times as wide as tall.
export TBR_CENTRE_COLUMN = 15.0
export TBR_NORTH_BAND = 12.0
export TBR_MACRO_HALO = 1.0
# Room west of the slot table's pins, where no cell is placed
export TBR_TABLE_KEEPOUT = 3.0
# Width of the banks' signal pins, which lie on the bank's edge
export TBR_BANK_PIN_DEPTH = 0.024
export TBR_UTIL_BAND = 36 44
# M6 straps of the grid, which the floorplan also reads to place the slot table under two of them
export TBR_M6_PITCH = 5.4
export TBR_M6_OFFSET = 0.513
export TBR_M6_WIDTH = 0.288
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement and repair
export TBR_PLACE_DENSITY = 0.55
# Slew and capacitance are repaired with a margin in percent at every stage, which leaves room
# for routed wires: without it the routed data slew passed 0.32 ns at every corner.
export TBR_REPAIR_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Scan, clock tree and routing, kept apart so that their changes leave placement alone
include $(dir $(DESIGN_CONFIG))backend.mk
