# HOLD AND TRANSITION ECO
# The ECO edits the routed base and times it on the extraction of the base's own sign-off run.
ECO ?= build/eco
ECO_SDC ?= constraints/eco.sdc
ECO_BASE_DB ?= $(BUILD)/8_final.odb
SIGNOFF_BASE ?= build/signoff/tdoa
ECO_PARASITICS ?= $(SIGNOFF_BASE)/parasitics
ECO_RESULT = $(ECO)/$(DESIGN_NAME)_eco

# Repair targets: hold slack and setup slack to keep in hand (ps), a slew margin in percent of the
# limit, and the cap on edited cells in percent of the base's cells.
# The ECO revision is the one that the top integrates, and hold inside a block read 4 to 6 ps worse in
# flat timing at a top than alone, so 6 ps are kept beyond the revision's own uncertainty. The slew
# margin is the base flow's own, 20% of the revision's limit.
ECO_HOLD_MARGIN ?= 6
ECO_SETUP_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 20
ECO_EDIT_LIMIT ?= 2
ECO_SPARE_REACH ?= 20

export ECO ECO_SDC ECO_BASE_DB ECO_PARASITICS ECO_RESULT ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_EDIT_LIMIT ECO_SPARE_REACH

.PHONY: eco eco_sizing
eco: $(ECO_RESULT).gds
	cat $(ECO)/eco.rpt

define eco_content_sum
$(shell mkdir -p $(ECO)/sums && { cat $(2) | sha256sum; echo '$(3)'; } > $(ECO)/sums/$(1).new && \
    if cmp -s $(ECO)/sums/$(1).new $(ECO)/sums/$(1); then rm $(ECO)/sums/$(1).new; \
    else mv $(ECO)/sums/$(1).new $(ECO)/sums/$(1); fi)
endef
$(call eco_content_sum,eco,$(FLOW_COMMON) $(ECO_SDC) flow/eco.tcl,$(PNR_VERSION) $(ROUTE_CORES) \
    $(ECO_BASE_DB) $(ECO_PARASITICS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_EDIT_LIMIT) $(ECO_SPARE_REACH))
$(call eco_content_sum,eco_gds,flow/stream.py,$(STREAM_VERSION))

# STAGE
# The database is written before extraction, which drops the router's patches, so a failure later in
# the step removes it again.
$(ECO_RESULT).odb: $(ECO_BASE_DB) $(wildcard $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef) $(ECO)/sums/eco
	@mkdir -p $(ECO)/logs
	rm -f $(ECO_RESULT).odb $(ECO_RESULT).def $(ECO_RESULT).v $(ECO)/eco.rpt
	NUM_CORES=$(ROUTE_CORES) REPORTS=$(ECO) $(TIMED) $(ECO)/logs/eco.time $(PNR_RUN_ROUTE) -log $(ECO)/logs/eco.log flow/eco.tcl \
	    > /dev/null 2>&1 || { rm -f $@; tail -30 $(ECO)/logs/eco.log; exit 1; }

$(ECO_RESULT).gds: $(ECO_RESULT).odb $(ECO)/sums/eco_gds
	rm -f $@
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream.py -rd def_file=$(ECO_RESULT).def -rd gds_file=$@ \
	    > $(ECO)/logs/gds.log 2>&1 || { tail -20 $(ECO)/logs/gds.log; exit 1; }
	tail -1 $(ECO)/logs/gds.log

# SIZING
# Each mode and corner of the base sign-off is timed again with the ECO constraints, one session each.
# OpenROAD runs these sessions because its timer reads the port budgets as the sign-off does. The
# place-and-route tool derates the reference register's clock path apart at the two ends of a
# port-to-port path, which makes in_cfg to in_ready look short of hold (run record eco-sizing).
SIZING = $(ECO)/sizing
SIZING_NETLIST ?= $(BUILD)/8_final.v
SIZING_DEF ?= $(BUILD)/8_final.def
SIZING_RUN = openroad -no_init -no_splash -threads 1 -exit
SIZING_SDC_func = $(SDC_FUNC)
SIZING_SDC_shift = constraints/shift.sdc
SIZING_SESSIONS = func_SS func_FF shift_SS shift_FF

.PHONY: eco_sizing_force
$(SIZING)/%.tsv: eco_sizing_force
	@mkdir -p $(SIZING)
	rm -f $@
	NUM_CORES=1 SIZING_MODE=$(word 1,$(subst _, ,$*)) SIZING_CORNER=$(if $(filter %_SS,$*),slow,fast) \
	SIZING_SDC=$(SIZING_SDC_$(word 1,$(subst _, ,$*))) SIZING_PARASITICS=$(SIGNOFF_BASE)/parasitics \
	SIZING_NETLIST=$(SIZING_NETLIST) SIZING_OUT=$@ SDC_ECO=$(ECO_SDC) \
	    $(TIMED) $(SIZING)/$*.time $(SIZING_RUN) flow/eco_sizing.tcl > $(SIZING)/$*.log 2>&1 || \
	    { tail -5 $(SIZING)/$*.log; exit 1; }

eco_sizing: $(SIZING_SESSIONS:%=$(SIZING)/%.tsv)
	SIGNOFF_BASE=$(SIGNOFF_BASE) SIZING_DIR=$(SIZING) SIZING_DEF=$(SIZING_DEF) SDC_ECO=$(ECO_SDC) \
	SIZING_REPORT=$(SIZING)/sizing.rpt tclsh flow/eco_sizing_report.tcl
