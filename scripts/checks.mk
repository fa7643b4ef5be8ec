# PROJECT CHECKS
# Each check reads the newest layout database of the flow, or CHECK_DB when it is given, so the same
# targets serve placement, clock tree, routing and the final database.
CHECKS = build/checks
NEWEST_DB = $${CHECK_DB:-$$(ls -1t $(BUILD)/[0-9]_*.odb 2>/dev/null | head -1)}

.PHONY: check_targets check_targets_case scan_sim scan_sim_case xprop_sim xprop_sim_case xprop_sim_netlist checks_cases

# TARGETS
check_targets: $(BUILD)/4_place.odb
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/targets.rpt
	@db=$(NEWEST_DB); echo "database $$db"; \
	CHECK_DB=$$db CHECK_REPORT=$(CHECKS)/targets.rpt $(PNR_RUN) -log $(CHECKS)/check_targets.log \
	    scripts/check_targets.tcl > /dev/null 2>&1; status=$$?; \
	cat $(CHECKS)/targets.rpt 2>/dev/null || tail -5 $(CHECKS)/check_targets.log; exit $$status

# An SLVT share near 50% must fail.
check_targets_case: $(BUILD)/4_place.odb
	@mkdir -p $(CHECKS)/case
	! CHECK_DB=$(BUILD)/4_place.odb CHECK_CASE=tests/cases/checks/bad_slvt_swap.tcl CHECK_REPORT=$(CHECKS)/case/targets.rpt \
	    $(PNR_RUN) -log $(CHECKS)/case/check_targets.log scripts/check_targets.tcl > /dev/null 2>&1
	grep -E "^slvt_share_count .* FAIL " $(CHECKS)/case/targets.rpt

# SCAN SHIFT
# The netlist is written afresh from the database, and each chain shifts a pattern of its own.
scan_sim: $(BUILD)/4_place.odb
	@mkdir -p $(CHECKS)/scan
	@db=$(NEWEST_DB); echo "database $$db"; \
	CHECK_DB=$$db SCAN_NETLIST=$(CHECKS)/scan/tdoa.v $(PNR_RUN) -log $(CHECKS)/scan/netlist.log \
	    scripts/scan_shift_sim.tcl > /dev/null 2>&1 || { tail -5 $(CHECKS)/scan/netlist.log; exit 1; }
	SIM_RUN='$(SIM_RUN)' python3 scripts/scan_shift_sim.py --netlist $(CHECKS)/scan/tdoa.v --work $(CHECKS)/scan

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

xprop_sim_netlist: $(BUILD)/4_place.odb
	@mkdir -p $(CHECKS)/xprop_netlist
	@db=$(NEWEST_DB); echo "database $$db"; \
	CHECK_DB=$$db SCAN_NETLIST=$(CHECKS)/xprop_netlist/tdoa.v $(PNR_RUN) -log $(CHECKS)/xprop_netlist/netlist.log \
	    scripts/scan_shift_sim.tcl > /dev/null 2>&1 || { tail -5 $(CHECKS)/xprop_netlist/netlist.log; exit 1; }
	SIM_RUN='$(SIM_RUN)' python3 scripts/xprop_sim.py --netlist $(CHECKS)/xprop_netlist/tdoa.v --work $(CHECKS)/xprop_netlist

checks_cases: check_targets_case scan_sim_case xprop_sim_case
