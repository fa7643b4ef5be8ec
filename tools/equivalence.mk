ifndef SYNTH_NETLIST
$(error tools/equivalence.mk must be included after BUILD, SYNTH_NETLIST and RTL_FILES are set)
endif

.PHONY: equivalence equivalence_case early eco_equivalence early_eco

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

# $(1) job, $(2) reference, $(3) netlist, $(4) the exit status that passes, $(5) folder if not EQUIV_DIR
define prove
@sed -e 's#@REFERENCE@#$(2)#g' -e 's#@NETLIST@#$(3)#' -e 's#@TOP@#$(DESIGN_NAME)#g' -e 's#@NAME@#$(1)#g' \
    -e "s#@LIBERTY@#$(EQUIV_LIBERTY_LIST)#" -e 's#@WALL@#$(EQUIV_WALL)#' -e 's#@THREADS@#$(NUM_CORES)#' \
    tools/eqcheck_job.yaml > $(or $(5),$(EQUIV_DIR))/$(1).yaml
@cd $(or $(5),$(EQUIV_DIR)) && rm -f $(1).json $(1).log && { \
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

# ECO REVISION
# The ECO's routed netlist is proved against the RTL by the placed proof's own job. The reference and
# the hints are copied beside it, because the checker reads its inputs only from the folder below its own.
ECO_DB ?= build/eco/$(DESIGN_NAME)_eco.odb
EQUIV_ECO_DIR := $(shell mkdir -p build && cd build && pwd -P)/equiv_eco
EQUIV_ECO_INPUTS = $(EQUIV_ECO_DIR)/in

$(EQUIV_ECO_INPUTS)/eco.v: $(ECO_DB) tools/eqcheck_netlist.tcl
	@mkdir -p $(EQUIV_ECO_INPUTS)
	PLACE_DB=$< NETLIST=$(EQUIV_ECO_DIR)/$(DESIGN_NAME)_eco.v PROOF_NETLIST=$@ $(PNR_RUN) -log $(EQUIV_ECO_DIR)/netlist.log \
	    tools/eqcheck_netlist.tcl > /dev/null 2>&1 || { tail -20 $(EQUIV_ECO_DIR)/netlist.log; exit 1; }

$(EQUIV_ECO_DIR)/eco.pass: $(EQUIV_INPUTS)/ref_no_scan.v $(EQUIV_ECO_INPUTS)/eco.v $(EQUIV_COMMON) tools/eqcheck_points.py
	@rm -f $@
	rm -rf $(EQUIV_ECO_INPUTS)/stages
	cp -r $(EQUIV_INPUTS)/stages $(EQUIV_INPUTS)/ref_no_scan.v $(EQUIV_INPUTS)/ref_no_scan.v.boxes $(EQUIV_ECO_INPUTS)/
	@echo "netlist from $(ECO_DB)"
	$(call prove,eco,ref_no_scan.v,eco.v,0,$(EQUIV_ECO_DIR))
	@python3 tools/eqcheck_points.py $(EQUIV_ECO_DIR)/eco.json
	touch $@

eco_equivalence: $(EQUIV_ECO_DIR)/eco.pass

# EARLY SIGN-OFF
# The placement step writes the DEF beside its database.
early: $(BUILD)/4_place.odb
	/usr/bin/time -f "early: %e s, %M KB" signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/4_place.def

# CI does not route, so the ECO revision's constraints are held to its own limits on the placed base.
early_eco: $(BUILD)/4_place.odb
	/usr/bin/time -f "early_eco: %e s, %M KB" signoff run signoff/$(DESIGN_NAME)_eco.toml --early $(BUILD)/4_place.def

# MUTANT PROOFS
# Each survivor of the sign-off mutant draw is proved in its own module, on a copy made in the build
# folder from its patch in tests/mutants. The bit-4 case changes the product, so its proof must find
# the difference. Mutant 25 does differ at the crossbar's ports, and its proof keeps the counterexample.
# The engine's proof of mutant 101 ends with exit 2, undecided, so it stays out of mutant_proofs, and
# mutant_induction in tests/tests.mk proves that mutant instead.
MUTANT_DIR := $(shell mkdir -p build && cd build && pwd -P)/mutant_proofs
MUTANT_RUN = MUTANT_DIR=$(MUTANT_DIR) MUTANT_WALL=$(EQUIV_WALL) tools/mutant_proof.sh
MUTANT_SOLVER = rtl/tdoa_pkg.sv rtl/tdoa_solver_multiplier.sv rtl/tdoa_solver_divider.sv rtl/tdoa_solver_engine.sv

.PHONY: mutant_proofs mutant_proof_18 mutant_proof_case mutant_proof_25 mutant_proof_101

mutant_proofs: mutant_proof_18 mutant_proof_case mutant_proof_25 mutant_induction

mutant_proof_18:
	$(MUTANT_RUN) 18_w8_bit3 tests/mutants/18_w8_bit3.patch tdoa_w8 tools/eqcheck_mutant_settled.yaml 0 rtl/tdoa_w8.sv

mutant_proof_case:
	$(MUTANT_RUN) case_w8_bit4 tests/mutants/case_w8_bit4.patch tdoa_w8 tools/eqcheck_mutant_settled.yaml 1 rtl/tdoa_w8.sv

mutant_proof_25:
	$(MUTANT_RUN) 25_xbar_operand_b22 tests/mutants/25_xbar_operand_b22.patch tdoa_xbar tools/eqcheck_mutant_settled.yaml 1 \
	    rtl/tdoa_pkg.sv rtl/tdoa_xbar.sv

mutant_proof_101:
	$(MUTANT_RUN) 101_engine_normal_row tests/mutants/101_engine_normal_row.patch tdoa_solver_engine tools/eqcheck_mutant_reset.yaml 0 \
	    $(MUTANT_SOLVER)
