# PLATFORM
PLATFORM = asap7
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS = fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64
NUM_CORES = 4

# SYNTHESIS
DESIGN_NAME = tdoa
SDC_FUNC = constraints/func.sdc
SDC_COMMON = constraints/tdoa.sdc
SDC_FLOW = constraints/flow_ports.sdc

# FLOORPLAN
CORE_UTILIZATION = 50
CORE_ASPECT_RATIO = 0.2
CORE_SIZE = 428.544 85.590
CORE_MARGIN = 2
MACRO_ROWS_HALO_X = 1
MACRO_ROWS_HALO_Y = 1
TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
TAPCELL_DISTANCE = 25
IO_PLACER_H = M6
IO_PLACER_V = M5 M7
ECO_STRIP_WIDTH = 4
ECO_STRIP_DENSITY = 70

# SCAN
SCAN_CHAINS_CORE = 15
SCAN_CHAINS_L2 = 1

# SPARE CELLS
# Manhattan radii in um: each placed cell is within SPARE_REACH of a cluster, and every point of the rows
# within SPARE_AREA_REACH, so that the cells that repair and the tree add later have one in reach too.
# The goal is 20 um, and the rest covers a cluster's spread after legalization.
SPARE_REACH = 17
SPARE_AREA_REACH = 18

# PLACEMENT
PLACE_DENSITY = 0.62
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
GPL_TIMING_DRIVEN = 1
GPL_ROUTABILITY_DRIVEN = 1
OR_SEED = 1

# CLOCK TREE AND ROUTING
ROUTE_CORES = 8
