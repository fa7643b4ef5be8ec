# PROJECT CHECKS
# Each check reads the newest layout database of the flow, or CHECK_DB when it is given, so the same
# targets serve placement, clock tree, routing and the final database. The ECO revision's targets run
# the same recipes on the ECO's database, in a folder of their own.
CHECKS = build/checks
NEWEST_DB = $${CHECK_DB:-$$(ls -1t $(BUILD)/[0-9]_*.odb 2>/dev/null | head -1)}

ECO_DB ?= build/eco/$(DESIGN_NAME)_eco.odb
ECO_BASE_DB ?= $(BUILD)/8_final.odb
ECO_CHECKS = build/checks_eco

.PHONY: check_targets check_targets_case check_targets_util_case check_targets_miss_case check_targets_gate_case scan_sim scan_sim_case xprop_sim xprop_sim_case xprop_sim_netlist checks_cases
.PHONY: eco_touched eco_touched_case eco_targets eco_scan_sim eco_xprop_sim eco_checks

# TARGETS
# A sign-off extraction at SS newer than the database is read in place of the check's own, which
# read clock transitions at the macro gates up to a third lower.
# $(1) database, $(2) folder, $(3) sign-off run
define targets_check
@mkdir -p $(2)
@rm -f $(2)/targets.rpt
@db=$(1); spef=$(3)/parasitics/SS.spef; echo "database $$db"; \
if [ -f $$spef ] && [ $$spef -nt $$db ]; then echo "parasitics $$spef"; else spef=""; fi; \
CHECK_DB=$$db CHECK_SPEF=$$spef CHECK_REPORT=$(2)/targets.rpt $(PNR_RUN) -log $(2)/check_targets.log \
    scripts/check_targets.tcl > /dev/null 2>&1; status=$$?; \
cat $(2)/targets.rpt 2>/dev/null || tail -5 $(2)/check_targets.log; exit $$status
endef

SIGNOFF_BASE ?= build/signoff/tdoa
SIGNOFF_ECO ?= build/signoff/tdoa_eco

check_targets: $(BUILD)/4_place.odb
	$(call targets_check,$(NEWEST_DB),$(CHECKS),$(SIGNOFF_BASE))

eco_targets: $(ECO_DB)
	$(call targets_check,$(ECO_DB),$(ECO_CHECKS),$(SIGNOFF_ECO))

# An SLVT share near 50% must fail.
check_targets_case: $(BUILD)/4_place.odb
	@mkdir -p $(CHECKS)/case
	! CHECK_DB=$(BUILD)/4_place.odb CHECK_CASE=tests/cases/checks/bad_slvt_swap.tcl CHECK_REPORT=$(CHECKS)/case/targets.rpt \
	    $(PNR_RUN) -log $(CHECKS)/case/check_targets.log scripts/check_targets.tcl > /dev/null 2>&1
	grep -E "^slvt_share_count .* FAIL " $(CHECKS)/case/targets.rpt

# A placed database without the scan step's area report beside it must fail the utilization target.
check_targets_util_case: $(BUILD)/4_place.odb
	@rm -rf $(CHECKS)/util_case
	@mkdir -p $(CHECKS)/util_case
	ln -s $(abspath $(BUILD)/4_place.odb) $(CHECKS)/util_case/4_place.odb
	! CHECK_DB=$(CHECKS)/util_case/4_place.odb CHECK_REPORT=$(CHECKS)/util_case/targets.rpt \
	    $(PNR_RUN) -log $(CHECKS)/util_case/check_targets.log scripts/check_targets.tcl > /dev/null 2>&1
	grep -E "^utilization +N/A .* FAIL .*no utilization in" $(CHECKS)/util_case/targets.rpt

# A fill after the scan swap above the listed miss's figure must fail.
check_targets_miss_case: $(BUILD)/4_place.odb
	@rm -rf $(CHECKS)/miss_case
	@mkdir -p $(CHECKS)/miss_case/reports
	ln -s $(abspath $(BUILD)/4_place.odb) $(CHECKS)/miss_case/4_place.odb
	echo "utilization 52.7%" > $(CHECKS)/miss_case/reports/scan_area.rpt
	! CHECK_DB=$(CHECKS)/miss_case/4_place.odb CHECK_REPORT=$(CHECKS)/miss_case/targets.rpt \
	    $(PNR_RUN) -log $(CHECKS)/miss_case/check_targets.log scripts/check_targets.tcl > /dev/null 2>&1
	grep -E "^utilization +52.7 % .* FAIL " $(CHECKS)/miss_case/targets.rpt

# A bank macro clocked ahead of its gate must fail.
check_targets_gate_case: $(BUILD)/4_place.odb
	@mkdir -p $(CHECKS)/gate_case
	! CHECK_DB=$(BUILD)/4_place.odb CHECK_CASE=tests/cases/checks/bad_macro_clock_bypass.tcl CHECK_REPORT=$(CHECKS)/gate_case/targets.rpt \
	    $(PNR_RUN) -log $(CHECKS)/gate_case/check_targets.log scripts/check_targets.tcl > /dev/null 2>&1
	grep -E "^macro_clock_gates .* FAIL .*not driven by a clock gate" $(CHECKS)/gate_case/targets.rpt

# SCAN SHIFT
# The netlist is written afresh from the database, and each chain shifts a pattern of its own.
# $(1) database, $(2) folder
define scan_check
@mkdir -p $(2)/scan
@db=$(1); echo "database $$db"; \
CHECK_DB=$$db SCAN_NETLIST=$(2)/scan/tdoa.v $(PNR_RUN) -log $(2)/scan/netlist.log \
    scripts/scan_shift_sim.tcl > /dev/null 2>&1 || { tail -5 $(2)/scan/netlist.log; exit 1; }
SIM_RUN='$(SIM_RUN)' python3 scripts/scan_shift_sim.py --netlist $(2)/scan/tdoa.v --work $(2)/scan
endef

scan_sim: $(BUILD)/4_place.odb
	$(call scan_check,$(NEWEST_DB),$(CHECKS))

eco_scan_sim: $(ECO_DB)
	$(call scan_check,$(ECO_DB),$(ECO_CHECKS))

# A chain cut at one flop must fail.
scan_sim_case: $(BUILD)/4_place.odb
	@mkdir -p $(CHECKS)/scan_case
	CHECK_DB=$(BUILD)/4_place.odb CHECK_CASE=tests/cases/checks/bad_scan_chain.tcl SCAN_NETLIST=$(CHECKS)/scan_case/tdoa.v \
	    $(PNR_RUN) -log $(CHECKS)/scan_case/netlist.log scripts/scan_shift_sim.tcl > /dev/null 2>&1
	! SIM_RUN='$(SIM_RUN)' python3 scripts/scan_shift_sim.py --netlist $(CHECKS)/scan_case/tdoa.v --work $(CHECKS)/scan_case \
	    > $(CHECKS)/scan_case/result.txt
	grep -E "^chain +[0-9]+ +length +[0-9]+ +FAIL" $(CHECKS)/scan_case/result.txt
	grep -E "^chains hold" $(CHECKS)/scan_case/result.txt

# FOUR-STATE RESET
xprop_sim:
	SIM_RUN='$(SIM_RUN)' python3 scripts/xprop_sim.py --work $(CHECKS)/xprop

# The RTL copy without the reset of res_last must fail.
xprop_sim_case:
	! SIM_RUN='$(SIM_RUN)' python3 scripts/xprop_sim.py --work $(CHECKS)/xprop_case \
	    --case tests/cases/checks/bad_reset_removed.sed > $(CHECKS)/xprop_case.txt
	grep -m 1 -E "XPROP FAIL: res_valid is 0 and res_last x" $(CHECKS)/xprop_case.txt

# $(1) database, $(2) folder
define xprop_netlist_check
@mkdir -p $(2)/xprop_netlist
@db=$(1); echo "database $$db"; \
CHECK_DB=$$db SCAN_NETLIST=$(2)/xprop_netlist/tdoa.v $(PNR_RUN) -log $(2)/xprop_netlist/netlist.log \
    scripts/scan_shift_sim.tcl > /dev/null 2>&1 || { tail -5 $(2)/xprop_netlist/netlist.log; exit 1; }
SIM_RUN='$(SIM_RUN)' python3 scripts/xprop_sim.py --netlist $(2)/xprop_netlist/tdoa.v --work $(2)/xprop_netlist
endef

xprop_sim_netlist: $(BUILD)/4_place.odb
	$(call xprop_netlist_check,$(NEWEST_DB),$(CHECKS))

eco_xprop_sim: $(ECO_DB)
	$(call xprop_netlist_check,$(ECO_DB),$(ECO_CHECKS))

checks_cases: check_targets_case check_targets_util_case check_targets_gate_case scan_sim_case xprop_sim_case

# ECO INSTANCES
# The ECO database is compared with the frozen base layout instance by instance. The base's cell list
# is kept, so that it is read once.
$(ECO_CHECKS)/base_cells.tsv: $(ECO_BASE_DB) scripts/eco_cells.tcl
	@mkdir -p $(ECO_CHECKS)
	rm -f $@
	CHECK_DB=$< CELL_LIST=$@ $(PNR_RUN) -log $(ECO_CHECKS)/base_cells.log scripts/eco_cells.tcl > /dev/null 2>&1 || \
	    { rm -f $@; tail -5 $(ECO_CHECKS)/base_cells.log; exit 1; }

eco_touched: $(ECO_DB) $(ECO_CHECKS)/base_cells.tsv scripts/eco_touched.tcl
	@rm -f $(ECO_CHECKS)/touched.rpt $(ECO_CHECKS)/touched.tsv
	@echo "database $(ECO_DB), base $(ECO_BASE_DB)"; \
	CHECK_DB=$(ECO_DB) BASE_CELLS=$(ECO_CHECKS)/base_cells.tsv CHECK_REPORT=$(ECO_CHECKS)/touched.rpt \
	    TOUCHED_LIST=$(ECO_CHECKS)/touched.tsv $(PNR_RUN) -log $(ECO_CHECKS)/eco_touched.log scripts/eco_touched.tcl \
	    > /dev/null 2>&1; status=$$?; \
	cat $(ECO_CHECKS)/touched.rpt 2>/dev/null || tail -5 $(ECO_CHECKS)/eco_touched.log; exit $$status

# Resizing 5% of the cells must fail.
eco_touched_case: $(ECO_DB) $(ECO_CHECKS)/base_cells.tsv scripts/eco_touched.tcl
	@mkdir -p $(ECO_CHECKS)/case
	@rm -f $(ECO_CHECKS)/case/touched.rpt
	! CHECK_DB=$(ECO_DB) CHECK_CASE=tests/cases/checks/eco_resize_five_percent.tcl BASE_CELLS=$(ECO_CHECKS)/base_cells.tsv \
	    CHECK_REPORT=$(ECO_CHECKS)/case/touched.rpt $(PNR_RUN) -log $(ECO_CHECKS)/case/eco_touched.log \
	    scripts/eco_touched.tcl > /dev/null 2>&1
	grep -h "^resized" $(ECO_CHECKS)/case/eco_touched.log
	grep -E "^eco_touched .* FAIL " $(ECO_CHECKS)/case/touched.rpt

eco_checks: eco_touched eco_touched_case eco_targets eco_scan_sim eco_xprop_sim

# SPARE CELLS
# Count, area and reach of the spare clusters on the routed base. The case removes the XOR of one
# cluster from the DEF, and that cluster must then be reported as incomplete.
SPARE_TYPES = bufx2,bufx4,invx2,invx4,nand2,nor2,ao22,oa22,xor2,flop,tie
SPARE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
.PHONY: spare_report spare_report_case spare_power eco_layers eco_layers_case eco_layers_mask_case

spare_report: $(BUILD)/8_final.odb
	@mkdir -p $(CHECKS)
	python3 scripts/spare_report.py $(BUILD)/8_final.def $(BUILD)/spare_clusters.txt --lef $(SPARE_LEFS) \
	    --types $(SPARE_TYPES) > $(CHECKS)/spares.rpt; status=$$?; cat $(CHECKS)/spares.rpt; exit $$status

spare_report_case: $(BUILD)/8_final.odb
	@mkdir -p $(CHECKS)/case
	sed '/^ *- spare_07_xor2_0 /,/;/d' $(BUILD)/8_final.def > $(CHECKS)/case/no_xor.def
	! python3 scripts/spare_report.py $(CHECKS)/case/no_xor.def $(BUILD)/spare_clusters.txt --lef $(SPARE_LEFS) \
	    --types $(SPARE_TYPES) > $(CHECKS)/case/spares.rpt
	grep "FAILED: cluster 7 lacks xor2" $(CHECKS)/case/spares.rpt

# Power of the spare cells at SS on the base's sign-off extraction. The sign-off's own power split at TT
# gives their line there (scripts/power_groups.py).
spare_power: $(BUILD)/8_final.odb
	@mkdir -p $(CHECKS)
	CHECK_DB=$(BUILD)/8_final.odb CHECK_PARASITICS=$(SIGNOFF_BASE)/parasitics CHECK_REPORT=$(CHECKS)/spare_power.rpt \
	    $(PNR_RUN) -log $(CHECKS)/spare_power.log scripts/spare_power.tcl > /dev/null 2>&1 || \
	    { tail -5 $(CHECKS)/spare_power.log; exit 1; }
	cat $(CHECKS)/spare_power.rpt

# LAYERS OF THE CHANGE
# The ECO revision's GDS against the base's, layer by layer. Every changed layer is a mask of the
# change, and no cell may be added, removed or moved. The case compares the base with a copy that has
# one cell moved by a site, which must fail.
ECO_GDS ?= build/eco/$(DESIGN_NAME)_eco.gds
eco_layers: $(ECO_GDS)
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/gds_layer_diff.py $(BUILD)/$(DESIGN_NAME).gds $(ECO_GDS) --top $(DESIGN_NAME) --metal-only \
	    > $(ECO_CHECKS)/layers.rpt; status=$$?; cat $(ECO_CHECKS)/layers.rpt; exit $$status

# A via pad inside a cell's pin leaves the M1 mask as it is, and one beside it changes it: the case adds
# an M1 pad of a VIA12 (18 x 22 nm) at the die's corner, away from every cell, to the ECO revision.
eco_layers_mask_case: $(ECO_GDS)
	@mkdir -p $(ECO_CHECKS)/case
	python3 -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	    top = layout.cell(sys.argv[3]); top.shapes(layout.layer(19, 0)).insert(db.DBox(0.5, 0.5, 0.518, 0.522)); \
	    layout.write(sys.argv[2])" $(ECO_GDS) $(ECO_CHECKS)/case/m1_pad.gds $(DESIGN_NAME)
	python3 scripts/gds_layer_diff.py $(BUILD)/$(DESIGN_NAME).gds $(ECO_CHECKS)/case/m1_pad.gds --top $(DESIGN_NAME) \
	    --metal-only > $(ECO_CHECKS)/case/m1_layers.rpt
	grep -E "^changed layers: M1 \(19/0\), " $(ECO_CHECKS)/case/m1_layers.rpt
	grep -E "^routing masks changed: 7 \(M1, " $(ECO_CHECKS)/case/m1_layers.rpt

eco_layers_case: $(BUILD)/$(DESIGN_NAME).gds
	@mkdir -p $(ECO_CHECKS)/case
	python3 tests/cases/spares/move_one_cell.py $(BUILD)/$(DESIGN_NAME).gds $(ECO_CHECKS)/case/moved.gds --top $(DESIGN_NAME)
	! python3 scripts/gds_layer_diff.py $(BUILD)/$(DESIGN_NAME).gds $(ECO_CHECKS)/case/moved.gds --top $(DESIGN_NAME) \
	    --metal-only > $(ECO_CHECKS)/case/layers.rpt
	grep "FAILED: base layers changed: 1 cell instances added, 1 removed or moved" $(ECO_CHECKS)/case/layers.rpt

# MACRO CLOCK ARRIVALS
# Each macro clock pin's arrival against the register mean at SS and FF, with the slack that its write
# and read paths keep, on the base's sign-off extraction.
.PHONY: macro_clock_report
macro_clock_report: $(BUILD)/8_final.odb
	@mkdir -p $(CHECKS)
	CHECK_DB=$(BUILD)/8_final.odb CHECK_PARASITICS=$(SIGNOFF_BASE)/parasitics CHECK_REPORT=$(CHECKS)/macro_clock.rpt \
	    $(PNR_RUN) -log $(CHECKS)/macro_clock.log scripts/macro_clock_report.tcl > /dev/null 2>&1 || \
	    { tail -5 $(CHECKS)/macro_clock.log; exit 1; }
	cat $(CHECKS)/macro_clock.rpt

# Picture of the spare clusters on the routed base, for the integration notes.
.PHONY: spare_picture
spare_picture: $(BUILD)/8_final.odb
	python3 scripts/spare_picture.py $(BUILD)/8_final.def $(BUILD)/spares.png --lef $(SPARE_LEFS)
