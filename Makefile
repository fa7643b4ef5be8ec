FLOW_HOME ?= /opt/orfs/flow
include flow/config.mk
include tools/tools.mk

BUILD = build/flow
SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
RTL_FILES = rtl/tdoa_pkg.sv $(filter-out rtl/tdoa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON = flow/config.mk flow/load.tcl $(SDC_FUNC) $(SDC_COMMON) $(SDC_FLOW)
TIMED = /usr/bin/time -f "%e s, %M KB" -o
STREAM_VERSION := $(shell klayout -v 2>/dev/null)

export PLATFORM_DIR MACROS NUM_CORES DESIGN_NAME SDC_FUNC SDC_COMMON SDC_FLOW
export CORE_UTILIZATION CORE_ASPECT_RATIO CORE_SIZE CORE_MARGIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
export TAP_CELL_NAME TAPCELL_DISTANCE IO_PLACER_H IO_PLACER_V ECO_STRIP_WIDTH ECO_STRIP_DENSITY
export SCAN_CHAINS_CORE SCAN_CHAINS_L2 PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN OR_SEED ROUTE_CORES SPARE_REACH SPARE_AREA_REACH
export RTL_FILES BUILD REPORTS SYNTH_NETLIST

.PHONY: all synth floorplan scan place picture cts groute route final gds final_picture check_floorplan \
    check_floorplan_case clean_layout
all: picture gds final_picture

# CONTENT SUMS
# A stage runs again only when the content of its own inputs, settings or tool version changes,
# so a fresh checkout reuses what build/ already holds.
define content_sum
$(shell mkdir -p $(BUILD)/sums && { cat $(2) | sha256sum; echo '$(3)'; } > $(BUILD)/sums/$(1).new && \
    if cmp -s $(BUILD)/sums/$(1).new $(BUILD)/sums/$(1); then rm $(BUILD)/sums/$(1).new; \
    else mv $(BUILD)/sums/$(1).new $(BUILD)/sums/$(1); fi)
endef
$(call content_sum,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(SDC_COMMON),$(SYNTH_VERSION) $(MACROS) $(NUM_CORES))
$(call content_sum,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pin_placement.tcl,$(PNR_VERSION) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_SIZE) $(CORE_MARGIN) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) $(TAP_CELL_NAME) $(TAPCELL_DISTANCE) $(IO_PLACER_H) $(IO_PLACER_V) $(ECO_STRIP_WIDTH) $(ECO_STRIP_DENSITY) $(NUM_CORES))
$(call content_sum,scan,$(FLOW_COMMON) flow/scan_swap.tcl,$(PNR_VERSION) $(NUM_CORES))
$(call content_sum,place,$(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl scripts/spare_clusters.py flow/flow_checks.tcl,$(PNR_VERSION) $(SPARE_REACH) $(SPARE_AREA_REACH) $(SCAN_CHAINS_CORE) $(SCAN_CHAINS_L2) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(OR_SEED) $(NUM_CORES))
$(call content_sum,picture,flow/picture.tcl,$(NUM_CORES))
$(call content_sum,cts,$(FLOW_COMMON) flow/cts.tcl flow/repair_reports.tcl,$(PNR_VERSION) $(ROUTE_CORES))
$(call content_sum,groute,$(FLOW_COMMON) flow/global_route.tcl flow/repair_reports.tcl,$(PNR_VERSION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_CORES))
$(call content_sum,route,$(FLOW_COMMON) flow/route.tcl,$(PNR_VERSION) $(ROUTE_CORES))
$(call content_sum,final,$(FLOW_COMMON) flow/final.tcl flow/repair_reports.tcl,$(PNR_VERSION) $(ROUTE_CORES))
$(call content_sum,gds,flow/stream.py,$(STREAM_VERSION))
$(call content_sum,final_picture,flow/picture.tcl,$(NUM_CORES))

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/sums/synth
	@mkdir -p $(LOGS) $(REPORTS)/synth $(dir $@)
	$(TIMED) $(LOGS)/1_synth.time $(SYNTH_RUN) $(REPORTS)/synth > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	mv $(REPORTS)/synth/tdoa.v $@
	grep -E "FLOW-040|^cells|^registers|^area" $(LOGS)/1_synth.log

# PIN PLACES
# The pins keep the places of release 1.0. PIN_SOURCE_DB is the floorplan database of a build of the
# tag 1.0, so this target is run by hand and its output is committed.
PIN_SOURCE_DB ?= build/flow_route6/2_floorplan.odb
.PHONY: pin_placement
pin_placement:
	PIN_SOURCE_DB=$(PIN_SOURCE_DB) PIN_FILE=flow/pin_placement.tcl $(PNR_RUN) -log $(LOGS)/pin_placement.log \
	    scripts/write_pin_placement.tcl > /dev/null

# FLOORPLAN AND SCAN SWAP
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(SYNTH_NETLIST) $(BUILD)/sums/floorplan
	$(TIMED) $(LOGS)/2_floorplan.time $(PNR_RUN) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

scan: $(BUILD)/3_scan.odb
$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(BUILD)/sums/scan
	$(TIMED) $(LOGS)/3_scan.time $(PNR_RUN) -log $(LOGS)/3_scan.log flow/scan_swap.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/3_scan.log; exit 1; }

# PLACEMENT
# The placement step ends with the flow checks: an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply stops it.
place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(BUILD)/3_scan.odb $(BUILD)/sums/place
	STAGE_LOG=$(LOGS)/4_place.log $(TIMED) $(LOGS)/4_place.time $(PNR_RUN) -log $(LOGS)/4_place.log flow/place.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/4_place.log; exit 1; }

picture: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/4_place.odb $(BUILD)/sums/picture
	rm -f $@ $(BUILD)/place_full.png
	PICTURE_DEF=$(BUILD)/4_place.def PICTURE_FILE=$(BUILD)/place_full.png \
	    $(IMAGE_RUN) -log $(LOGS)/picture.log flow/picture.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	convert $(BUILD)/place_full.png -colors 8 $@

# CLOCK TREE, ROUTING AND FILL
# These stages run on ROUTE_CORES threads, pinned like the others so that a rebuild repeats. Each
# starts from the database of the stage before, because the density strips live only there.
cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(BUILD)/sums/cts
	NUM_CORES=$(ROUTE_CORES) $(TIMED) $(LOGS)/5_cts.time $(PNR_RUN_ROUTE) -log $(LOGS)/5_cts.log flow/cts.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/5_cts.log; exit 1; }
	cat $(REPORTS)/cts_slack.rpt $(REPORTS)/cts_cells.rpt

# Global routing stops with an error on any overflow.
groute: $(BUILD)/6_groute.odb
$(BUILD)/6_groute.odb: $(BUILD)/5_cts.odb $(BUILD)/sums/groute
	NUM_CORES=$(ROUTE_CORES) $(TIMED) $(LOGS)/6_groute.time $(PNR_RUN_ROUTE) -log $(LOGS)/6_groute.log flow/global_route.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/6_groute.log; exit 1; }
	cat $(REPORTS)/groute_slack.rpt $(REPORTS)/groute_cells.rpt

route: $(BUILD)/7_route.odb
$(BUILD)/7_route.odb: $(BUILD)/6_groute.odb $(BUILD)/sums/route
	NUM_CORES=$(ROUTE_CORES) $(TIMED) $(LOGS)/7_route.time $(PNR_RUN_ROUTE) -log $(LOGS)/7_route.log flow/route.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/7_route.log; exit 1; }
	cat $(REPORTS)/route_summary.rpt

# The database is written before extraction, which drops the router's patches, so a failure later in
# the step removes it again.
final: $(BUILD)/8_final.odb
$(BUILD)/8_final.odb: $(BUILD)/7_route.odb $(BUILD)/sums/final
	NUM_CORES=$(ROUTE_CORES) $(TIMED) $(LOGS)/8_final.time $(PNR_RUN_ROUTE) -log $(LOGS)/8_final.log flow/final.tcl > /dev/null 2>&1 || \
	    { rm -f $@; tail -30 $(LOGS)/8_final.log; exit 1; }
	cat $(REPORTS)/final_slack.rpt $(REPORTS)/final_cells.rpt

# The GDS is merged from the final DEF and the cell libraries' layouts. The macros have none and stay
# empty cells.
gds: $(BUILD)/$(DESIGN_NAME).gds
$(BUILD)/$(DESIGN_NAME).gds: $(BUILD)/8_final.odb $(BUILD)/sums/gds
	rm -f $@
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/8_final.def -rd gds_file=$@ \
	    > $(LOGS)/9_gds.log 2>&1 || { tail -20 $(LOGS)/9_gds.log; exit 1; }
	tail -1 $(LOGS)/9_gds.log

final_picture: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/8_final.odb $(BUILD)/sums/final_picture
	rm -f $@ $(BUILD)/final_full.png
	PICTURE_DEF=$(BUILD)/8_final.def PICTURE_FILE=$(BUILD)/final_full.png PICTURE_CLOCKS=1 \
	    $(IMAGE_RUN) -log $(LOGS)/final_picture.log flow/picture.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/final_picture.log; exit 1; }
	convert $(BUILD)/final_full.png -colors 8 $@

check_floorplan: $(BUILD)/4_place.odb
	CHECK_DB=$< $(PNR_RUN) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null 2>&1 || \
	    { grep -E "FAILED|chains:|utilization" $(LOGS)/check_floorplan.log; exit 1; }
	grep -E "chains:|utilization|passed" $(LOGS)/check_floorplan.log

# The check must reject a bank turned away from its channel and a cut scan chain.
check_floorplan_case: $(BUILD)/4_place.odb
	! CHECK_DB=$< CHECK_CASE=tests/cases/floorplan/bank_turned_chain_cut.tcl $(PNR_RUN) -log $(LOGS)/check_floorplan_case.log \
	    scripts/check_floorplan.tcl > /dev/null 2>&1
	grep -q "FAILED: bank g_trp.2..u_bank.g_buffer.0..u_sram.u_macro does not face" $(LOGS)/check_floorplan_case.log
	grep -q "FAILED: scan chain [0-9]* does not reach" $(LOGS)/check_floorplan_case.log

# SIMULATION, CHECKS AND CI
include tests/tests.mk
-include tools/equivalence.mk
include flow/handoff.mk
-include scripts/checks.mk
include scripts/power.mk
-include scripts/drc.mk
-include flow/eco.mk

clean_layout:
	rm -f $(BUILD)/[2-8]_* $(BUILD)/place.png $(BUILD)/final.png $(BUILD)/$(DESIGN_NAME).gds
