ifndef SYNTH_NETLIST
$(error tools/equivalence.mk must be included after BUILD, SYNTH_NETLIST and RTL_FILES are set)
endif

.PHONY: equivalence equivalence_case early

# EQUIVALENCE
# The checker refuses a path through a symbolic link and inputs in its own folder, so the proofs run in
# the resolved build folder and read everything from in/ below it.
EQUIV_TOOL := eqcheck
EQUIV_DIR := $(shell mkdir -p build && cd build && pwd -P)/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/in
EQUIV_WALL = 600
EQUIV_TIMEOUT = 720
EQUIV_LIBERTY = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
EQUIV_LIBERTY_LIST = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))
EQUIV_REF = $(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(NUM_CORES)

# $(1) job, $(2) reference, $(3) netlist, $(4) the exit status that passes
define prove
@sed -e 's#@REFERENCE@#$(2)#g' -e 's#@NETLIST@#$(3)#' -e 's#@TOP@#$(DESIGN_NAME)#g' -e 's#@NAME@#$(1)#g' \
    -e "s#@LIBERTY@#$(EQUIV_LIBERTY_LIST)#" -e 's#@WALL@#$(EQUIV_WALL)#' -e 's#@THREADS@#$(NUM_CORES)#' \
    tools/eqcheck_job.yaml > $(EQUIV_DIR)/$(1).yaml
@cd $(EQUIV_DIR) && rm -f $(1).json $(1).log && { \
    $(TIMED) $(1).time timeout $(EQUIV_TIMEOUT) $(EQUIV_TOOL) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
    grep -h "Verdict" $(1).out | sed 's/^\(\[[^]]*\] \)*//'; \
    [ $$status -eq 0 ] || grep -h "diagnosis" $(1).out | sed 's/^\(\[[^]]*\] \)*//' | head -6; \
    echo "$(1): exit $$status, $$(tail -1 $(1).time)"; \
    [ $$status -eq $(4) ] || { echo "$(1): the check passes only on exit $(4)"; exit 1; }; }
endef

# REFERENCES
# The full reference goes with the synthesized netlist, whose scan_out is still tied low as in the RTL.
$(EQUIV_INPUTS)/ref.v: $(RTL_FILES) tools/equivalence.mk
	@mkdir -p $(EQUIV_INPUTS)
	$(EQUIV_REF) --findings $(EQUIV_INPUTS)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

$(EQUIV_INPUTS)/ref_no_scan.v: $(RTL_FILES) tools/equivalence.mk
	@mkdir -p $(EQUIV_INPUTS)
	$(EQUIV_REF) --remove-port scan_out -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref_no_scan.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref_no_scan.log; exit 1; }

# HINTS
# Without the synthesis stages the placed proof ran out of its budget, so synthesis runs again with them.
# The netlist it writes must be the flow's own, or the hints would describe another design.
$(EQUIV_INPUTS)/stages/hints.lec: $(SYNTH_NETLIST) tools/synth_stages.tcl
	rm -rf $(EQUIV_DIR)/synth $(EQUIV_INPUTS)/stages
	$(SYNTH_TOOL) tools/synth_stages.tcl $(EQUIV_DIR)/synth $(EQUIV_INPUTS)/stages > $(EQUIV_DIR)/stages.log 2>&1 || { tail -20 $(EQUIV_DIR)/stages.log; exit 1; }
	cmp -s $(EQUIV_DIR)/synth/$(DESIGN_NAME).v $(SYNTH_NETLIST) || { echo "synthesis with stages gave another netlist than $(SYNTH_NETLIST)"; exit 1; }

# NETLISTS
$(EQUIV_INPUTS)/synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_INPUTS)
	cp $< $@

$(EQUIV_INPUTS)/place.v: $(BUILD)/4_place.odb tools/eqcheck_netlist.tcl
	@mkdir -p $(EQUIV_INPUTS)
	PLACE_DB=$< NETLIST=$(EQUIV_DIR)/4_place.v PROOF_NETLIST=$@ $(PNR_RUN) -log $(EQUIV_DIR)/netlist.log tools/eqcheck_netlist.tcl > /dev/null 2>&1 || \
	    { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

# PROOFS
EQUIV_COMMON = $(EQUIV_INPUTS)/stages/hints.lec tools/eqcheck_job.yaml tools/equivalence.mk

$(EQUIV_DIR)/synth.pass: $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/synth.v $(EQUIV_COMMON)
	@rm -f $@
	$(call prove,synth,ref.v,synth.v,0)
	touch $@

$(EQUIV_DIR)/place.pass: $(EQUIV_DIR)/synth.pass $(EQUIV_INPUTS)/ref_no_scan.v $(EQUIV_INPUTS)/place.v $(EQUIV_COMMON)
	@rm -f $@
	$(call prove,place,ref_no_scan.v,place.v,0)
	touch $@

equivalence: $(EQUIV_DIR)/place.pass

# The same job must find the difference when one gate of the placed netlist is changed. It runs only
# after the real proof has passed, so exit 1 can come from that gate alone.
equivalence_case: $(EQUIV_DIR)/place.pass tools/eqcheck_case.tcl
	PLACE_DB=$(BUILD)/4_place.odb CASE_NETLIST=$(EQUIV_INPUTS)/case.v $(PNR_RUN) -log $(EQUIV_DIR)/case_netlist.log tools/eqcheck_case.tcl > /dev/null 2>&1 || \
	    { tail -20 $(EQUIV_DIR)/case_netlist.log; exit 1; }
	grep -h "^changed" $(EQUIV_DIR)/case_netlist.log
	$(call prove,case,ref_no_scan.v,case.v,1)

# EARLY SIGN-OFF
# The placement step writes the DEF beside its database.
early: $(BUILD)/4_place.odb
	/usr/bin/time -f "early: %e s, %M KB" signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/4_place.def
