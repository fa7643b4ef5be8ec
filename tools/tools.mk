# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit
PNR_RUN_ROUTE = $(PNR_TOOL) -no_init -no_splash -threads $(ROUTE_CORES) -exit

# PICTURES
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# SIMULATION
SIM_TOOL := poppy
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)
SIM_RUN = SIM_THREADS=$(NUM_CORES) tools/simulate.sh

# HELD-WIRE ROUTING OF THE ECO
# The router's own options for the scratch session of flow/eco_route.tcl: no timing, since that session
# reads no Liberty, and no antenna cure, which could add cells to a revision whose cells are frozen.
# tools/route_check.tcl is its own check of every wire of the final ECO layout.
PNR_ECO_ROUTE_ARGS := -no_timing -skip_antennas
PNR_ROUTE_CHECK := tools/route_check.tcl
export PNR_ECO_ROUTE_ARGS PNR_ROUTE_CHECK
