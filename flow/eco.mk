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

# Nets that the held-wire step cannot change on this base, which the edit stage leaves and lists
# among the nets short of the target. Cuts at the loads of _048609_ (transition) and net12198 (the
# data input wd_in[11] of an SRAM of bank 1, hold) would leave a VIA45 hanging above M4, and the link
# of the BUFx4f on _045875_ left four router markers (run eco-held-4).
ECO_KEEP_NETS ?= _048609_ net12198 _045875_

export ECO ECO_SDC ECO_BASE_DB ECO_PARASITICS ECO_RESULT ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_EDIT_LIMIT ECO_SPARE_REACH \
    ECO_KEEP_NETS

.PHONY: eco eco_sizing
eco: $(ECO_RESULT).gds
	cat $(ECO)/eco.rpt

define eco_content_sum
$(shell mkdir -p $(ECO)/sums && { cat $(2) | sha256sum; echo '$(3)'; } > $(ECO)/sums/$(1).new && \
    if cmp -s $(ECO)/sums/$(1).new $(ECO)/sums/$(1); then rm $(ECO)/sums/$(1).new; \
    else mv $(ECO)/sums/$(1).new $(ECO)/sums/$(1); fi)
endef
ECO_BASE_DEF ?= $(BUILD)/8_final.def
ECO_ROUTE = $(ECO)/route
# The held-wire routing step routes the changed nets on these layers alone, and at a pinned thread
# count, since the router repeats its result exactly only at the same count.
ECO_ROUTE_LAYERS ?= M2-M4
ECO_ROUTE_CORES ?= 4
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
export ECO_ROUTE_LAYERS

$(call eco_content_sum,eco,$(FLOW_COMMON) $(ECO_SDC) flow/eco.tcl flow/eco_common.tcl,$(PNR_VERSION) $(ROUTE_CORES) \
    $(ECO_BASE_DB) $(ECO_PARASITICS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_EDIT_LIMIT) $(ECO_SPARE_REACH) \
    $(ECO_KEEP_NETS))
$(call eco_content_sum,eco_plan,scripts/eco_wires.py $(ECO_LEFS),$(ECO_BASE_DEF))
$(call eco_content_sum,eco_route,flow/eco_route.tcl,$(PNR_VERSION) $(PNR_ECO_ROUTE_ARGS) $(ECO_ROUTE_CORES) $(ECO_ROUTE_LAYERS) $(MACROS))
$(call eco_content_sum,eco_finish,$(FLOW_COMMON) $(ECO_SDC) flow/eco_finish.tcl flow/eco_common.tcl $(PNR_ROUTE_CHECK),$(PNR_VERSION) $(ROUTE_CORES) \
    $(ECO_PARASITICS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_SPARE_REACH))
$(call eco_content_sum,eco_gds,flow/stream.py,$(STREAM_VERSION))

# EDIT STAGE
# The edits connect spare cells in the base's database and change no wire. The DEF that this stage
# writes holds the new pin lists beside the base's wires, and touched_nets.txt lists the changed nets.
$(ECO)/edited.def: $(ECO_BASE_DB) $(wildcard $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef) $(ECO)/sums/eco
	@mkdir -p $(ECO)/logs
	rm -f $@ $(ECO)/eco_edit.rpt $(ECO)/route_drc.rpt
	NUM_CORES=$(ROUTE_CORES) REPORTS=$(ECO) $(TIMED) $(ECO)/logs/eco.time $(PNR_RUN_ROUTE) -log $(ECO)/logs/eco.log flow/eco.tcl \
	    > /dev/null 2>&1 || { rm -f $@; tail -30 $(ECO)/logs/eco.log; exit 1; }
	cp $(ECO)/eco.rpt $(ECO)/eco_edit.rpt

# HELD-WIRE ROUTING
# scripts/eco_wires.py plans the changed nets' wiring (what each keeps, where each is cut, and the
# links that join what is left), the scratch session routes the links and the nets routed whole while
# every other wire is held as special wiring, and the splice writes the final DEF. The comparison
# with the base then fails on any net outside the list whose pins or wiring differ.
$(ECO_ROUTE)/scratch.def: $(ECO)/edited.def $(ECO_BASE_DEF) $(ECO)/sums/eco_plan
	@mkdir -p $(ECO_ROUTE)
	rm -f $@ $(ECO_ROUTE)/plan.json
	python3 scripts/eco_wires.py prepare --base $(ECO_BASE_DEF) --edited $(ECO)/edited.def --nets $(ECO)/touched_nets.txt \
	    --edits $(ECO)/edits.tsv \
	    --lef $(ECO_LEFS) --out $(ECO_ROUTE) > $(ECO_ROUTE)/plan.txt || { rm -f $@; cat $(ECO_ROUTE)/plan.txt; exit 1; }

$(ECO_ROUTE)/routed.def: $(ECO_ROUTE)/scratch.def $(ECO)/sums/eco_route
	rm -f $@
	NUM_CORES=$(ECO_ROUTE_CORES) ECO_ROUTE_DIR=$(ECO_ROUTE) $(TIMED) $(ECO_ROUTE)/route.time \
	    $(PNR_TOOL) -no_init -no_splash -threads $(ECO_ROUTE_CORES) -exit -log $(ECO_ROUTE)/route.log flow/eco_route.tcl \
	    > /dev/null 2>&1 || { rm -f $@; tail -30 $(ECO_ROUTE)/route.log; exit 1; }
	@markers=$$(grep -c "violation type" $(ECO_ROUTE)/route_drc.rpt); echo "held-wire routing: $$markers router markers"; \
	    [ "$$markers" = 0 ] || { rm -f $@; exit 1; }

$(ECO)/final.def: $(ECO_ROUTE)/routed.def
	python3 scripts/eco_wires.py splice --edited $(ECO)/edited.def --plan $(ECO_ROUTE)/plan.json --routed $< --out $@.tmp \
	    --lengths $(ECO_ROUTE)/new_wires.tsv --lef $(ECO_LEFS) > $(ECO_ROUTE)/splice.txt || { cat $(ECO_ROUTE)/splice.txt; exit 1; }
	mv $@.tmp $@

$(ECO)/wire_compare.rpt: $(ECO)/final.def $(ECO_BASE_DEF) scripts/eco_wire_compare.py
	rm -f $@
	python3 scripts/eco_wire_compare.py $(ECO_BASE_DEF) $< $(ECO)/touched_nets.txt --report $@.tmp > /dev/null || \
	    { tail -30 $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: eco_wires eco_wires_case
eco_wires: $(ECO)/wire_compare.rpt
	cat $<

# The comparison must fail on a revision in which one wire of a net outside the change has moved (an
# M3 segment of a clock net, by one track), and on one in which a changed net's wire above M4 has
# moved (an M5 segment that a spare's output net keeps from the net it took over). Net names change
# with every layout, so the M5 case takes the first spare output of the change with such a segment.
ECO_WIRES_CASE_NET ?= clknet_leaf_75_core_clk
ECO_M5_SEGMENT = ^\s+(\+ ROUTED|NEW) M5 \( -?[0-9]+ -?[0-9]+ \) \( \* -?[0-9]+ \)
eco_wires_case: $(ECO)/final.def
	@mkdir -p $(ECO)/case
	python3 tests/cases/spares/move_one_wire.py $< $(ECO)/case/moved.def --net $(ECO_WIRES_CASE_NET)
	! python3 scripts/eco_wire_compare.py $(ECO_BASE_DEF) $(ECO)/case/moved.def $(ECO)/touched_nets.txt \
	    --report $(ECO)/case/wire_compare.rpt > /dev/null
	grep -E "^FAIL: 1 differences outside the changed nets" $(ECO)/case/wire_compare.rpt
	grep -E "^  net $(ECO_WIRES_CASE_NET) \(clock\): wiring differs, 1 elements gone, 1 new, on M3$$" $(ECO)/case/wire_compare.rpt
	net=$${ECO_WIRES_CASE_HIGH_NET:-$$(python3 tests/cases/spares/pick_net.py $< $(ECO)/touched_nets.txt --line '$(ECO_M5_SEGMENT)')} && \
	    python3 tests/cases/spares/move_one_wire.py $< $(ECO)/case/moved_m5.def --net $$net --layer M5 --step 48
	! python3 scripts/eco_wire_compare.py $(ECO_BASE_DEF) $(ECO)/case/moved_m5.def $(ECO)/touched_nets.txt \
	    --report $(ECO)/case/wire_compare_m5.rpt > /dev/null
	grep -E "^  changed nets: routing on M5 differs \(1 elements gone, 1 new\), outside M1,V1,M2,V2,M3,V3,M4$$" \
	    $(ECO)/case/wire_compare_m5.rpt

# The router's own checks must fail on a revision in which one via of a spare's new connection is
# missing. The net is the first spare output of the change with a VIA34.
.PHONY: eco_wiring_case
eco_wiring_case: $(ECO)/final.def
	@mkdir -p $(ECO)/case
	net=$${ECO_WIRING_CASE_NET:-$$(python3 tests/cases/spares/pick_net.py $< $(ECO)/touched_nets.txt --line '^\s+NEW M[0-9]+ \( -?[0-9]+ -?[0-9]+ \) VIA34$$')} && \
	    python3 tests/cases/spares/drop_one_via.py $< $(ECO)/case/open.def --net $$net
	! NUM_CORES=$(ECO_ROUTE_CORES) CHECK_DEF=$(ECO)/case/open.def CHECK_REPORT=$(ECO)/case/open_drc.rpt \
	    $(PNR_TOOL) -no_init -no_splash -threads $(ECO_ROUTE_CORES) -exit -log $(ECO)/case/open.log flow/eco_check_wiring.tcl \
	    > /dev/null 2>&1
	grep -E "^router markers [0-9]+, wiring faults [1-9][0-9]*$$" $(ECO)/case/open.log

# FINISHING STAGE
# The database is written before extraction, which drops the router's patches, so a failure later in
# the step removes it again.
$(ECO_RESULT).odb: $(ECO)/final.def $(ECO)/wire_compare.rpt $(ECO)/sums/eco_finish
	rm -f $@ $(ECO_RESULT).def $(ECO_RESULT).v
	{ cat $(ECO)/eco_edit.rpt; echo "held-wire routing:"; sed 's/^/  /' $(ECO_ROUTE)/plan.txt $(ECO_ROUTE)/splice.txt; \
	    grep -E "^(nets not listed|layers with|PASS|FAIL)" $(ECO)/wire_compare.rpt | sed 's/^/  /'; } > $(ECO)/eco.rpt
	cp $(ECO)/final.def $(ECO_RESULT).def
	NUM_CORES=$(ROUTE_CORES) REPORTS=$(ECO) ECO_FINAL_DEF=$(ECO)/final.def $(TIMED) $(ECO)/logs/eco_finish.time \
	    $(PNR_RUN_ROUTE) -log $(ECO)/logs/eco_finish.log flow/eco_finish.tcl \
	    > /dev/null 2>&1 || { rm -f $@ $(ECO_RESULT).def; tail -30 $(ECO)/logs/eco_finish.log; exit 1; }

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
