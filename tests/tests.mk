# MODEL AND BENCH
.PHONY: model_tests unit_tests function ci

model_tests:
	python3 -m pytest -q tests/test_model.py

# The unit benches of the ingress, scheduler, lane, solver and result FIFO.
unit_tests:
	tests/unit_benches.sh

# The sign-off command's function checks on the RTL: the bench runs, coverage and mutants.
function:
	signoff run signoff/tdoa.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# LATENCY AT BOTH GRADES
# The sign-off runs the bench at 0.9042 ns only. These runs repeat it at 0.8138 ns and add the double
# close whose first occasion re-solves, which the locked bench can only read under the name of its
# own double close case. Without the short solve, that case must miss the 9,000-cycle bound.
.PHONY: latency_runs latency_runs_case
latency_runs:
	scripts/latency_runs.sh build/latency

latency_runs_case:
	! scripts/latency_runs.sh build/latency_case tests/cases/checks/no_short_solve.sed > build/latency_case.txt
	grep -E "^double_close_resolve +0.9042 ns  FAIL  latency (9[0-9]{3}|[1-9][0-9]{4})," build/latency_case.txt

# TAG CLOSE LATENCY
# An occasion closed by the first beat of a new tag while the lanes run the occasion before it, with
# one and two lanes at both grades. The bound is 9,000 cycles with two lanes and 17,000 with one.
.PHONY: tag_close_runs
tag_close_runs:
	tests/tag_close_runs.sh build/tag_close

# SOLVER PRECISION AND PIVOTS
# Measurements behind the bounds in the specification's Solve, too long for CI: about 17 minutes on
# three workers for the precision and 5 minutes for the pivots.
.PHONY: solver_precision solver_pivots
solver_precision:
	python3 tests/solver_precision.py --seed 1 --workers 3 --exact-bound 4 --general-bound 4

solver_pivots:
	python3 tests/solver_pivots.py --seed 1

# MUTANT 5 OF THE SIGN-OFF RUN
# One carry bit of the multiplier's second stage inverted moves every product by 32, which the
# locked bench does not see, because the solver's shifts of 23 bits and more round it away in
# nearly every case. The multiplier bench compares each product exactly and must fail on it.
MUTANT_MULTIPLIER_DIR = build/mutant_multiplier
.PHONY: mutant_multiplier_case
mutant_multiplier_case:
	tests/mutants/apply.sh tests/mutants/05_multiplier_carry_bit.patch $(MUTANT_MULTIPLIER_DIR)/copy
	verilator --binary --timing --timescale 1ns/1ps --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tdoa_solver_multiplier_tb -Mdir $(MUTANT_MULTIPLIER_DIR)/obj -o bench \
	    $(MUTANT_MULTIPLIER_DIR)/copy/rtl/tdoa_solver_multiplier.sv tb/unit/tdoa_solver_multiplier_tb.sv \
	    > $(MUTANT_MULTIPLIER_DIR)/build.log 2>&1
	! $(MUTANT_MULTIPLIER_DIR)/obj/bench > $(MUTANT_MULTIPLIER_DIR)/run.log 2>&1 || \
	    ! grep -q "^PASS" $(MUTANT_MULTIPLIER_DIR)/run.log
	grep -E "^FAIL tdoa_solver_multiplier_tb: [0-9]+ of [0-9]+ products wrong" $(MUTANT_MULTIPLIER_DIR)/run.log

# SEQUENTIAL PROOF OF MUTANT 101
# The equivalence checker ended undecided on the solver engine's mutant, so both copies are proved
# equal by induction in the open tools. The same proof must fail on a case that changes the pass.
MUTANT_INDUCTION_DIR = build/mutant_proofs/induction
.PHONY: mutant_induction
mutant_induction:
	tests/mutants/prove_engine.sh 101_engine_normal_row tests/mutants/101_engine_normal_row.patch pass $(MUTANT_INDUCTION_DIR)
	tests/mutants/prove_engine.sh case_engine_slot5 tests/mutants/case_engine_slot5.patch fail $(MUTANT_INDUCTION_DIR)

# CONTINUOUS INTEGRATION
CI_STEPS = model_tests unit_tests mutant_multiplier_case delay_ways_proof_short delay_ways_proof_case delay_ways_recovery_case delay_ways_mutants function latency_runs latency_runs_case tag_close_runs place check_floorplan check_floorplan_case check_targets check_targets_case check_targets_util_case check_targets_miss_case check_targets_gate_case scan_sim scan_sim_case xprop_sim xprop_sim_case equivalence early early_eco early_fast early_fast_eco drc_draw_map_case
ci:
	scripts/run_steps.sh $(CI_STEPS)

# EARLY SIGN-OFF OF THE FASTER GRADE
# Both grades share the placed design, so CI holds it to the 1,228.8 MHz levels as well.
.PHONY: early_fast early_fast_eco
early_fast: $(BUILD)/4_place.odb
	/usr/bin/time -f "early_fast: %e s, %M KB" signoff run signoff/$(DESIGN_NAME)_fast.toml --early $(BUILD)/4_place.def

early_fast_eco: $(BUILD)/4_place.odb
	/usr/bin/time -f "early_fast_eco: %e s, %M KB" signoff run signoff/$(DESIGN_NAME)_fast_eco.toml --early $(BUILD)/4_place.def

# SIGN-OFF
# The whole rebuild to GDS of the base and then of the ECO revision, each GDS signed off at both
# grades and followed by the project's own checks. The ECO is built only after the base's sign-off,
# because it starts from that run's parasitics. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
ECO_STEPS = eco_wires eco_wires_case eco_wiring_case eco_touched eco_touched_case eco_targets eco_scan_sim eco_xprop_sim eco_equivalence eco_layers \
    eco_layers_case eco_layers_mask_case
.PHONY: signoff
signoff: gds
	signoff run signoff/tdoa.toml $(SIGNOFF_FLAGS); status=$$?; \
	scripts/run_steps.sh check_targets scan_sim xprop_sim xprop_sim_netlist delay_ways_proof spare_report spare_report_case \
	    spare_power || status=1; \
	scripts/run_steps.sh eco || status=1; \
	signoff run signoff/tdoa_fast.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tdoa_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/tdoa_fast_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	scripts/run_steps.sh $(ECO_STEPS) || status=1; \
	exit $$status

# DELAY WAYS OF FFT STAGES 3 TO 5
# The gated ways of release 1.3 are proved equal to release 1.2's single line at delays 64, 32 and
# 16, and the phase is proved one-hot again within three edges from any state. The case swaps two
# select inputs and must end in a counterexample, not in an undecided proof.
DELAY_WAYS_DIR ?= build/ways_verif
.PHONY: delay_ways_proof delay_ways_proof_case delay_ways_mutants
delay_ways_proof:
	tests/proofs/delay_ways_proof.sh stage none pass $(DELAY_WAYS_DIR)/proof

# CI leaves out the delay of 64, which takes four of the proof's five minutes, and make signoff runs
# the whole proof.
.PHONY: delay_ways_proof_short
delay_ways_proof_short:
	tests/proofs/delay_ways_proof.sh stage none pass_short $(DELAY_WAYS_DIR)/proof_short

delay_ways_proof_case:
	tests/proofs/delay_ways_proof.sh select_swapped tests/proofs/case_select_swapped.patch fail $(DELAY_WAYS_DIR)/proof

# The phase must be one-hot again from any state without a reset. A plain rotation never recovers
# from an empty phase and must fail that proof.
.PHONY: delay_ways_recovery_case
delay_ways_recovery_case:
	tests/proofs/delay_ways_proof.sh plain_rotation tests/proofs/case_plain_rotation.patch no_recovery $(DELAY_WAYS_DIR)/proof

# Mutants of the gated ways against the stage bench, and the lane bench where the stage bench
# misses. The two mutants that both benches miss are proved equal to the stage by the proof above.
delay_ways_mutants:
	tests/proofs/delay_ways_mutants.sh $(DELAY_WAYS_DIR)/mutants

.PHONY: delay_ways_mutant_proofs
delay_ways_mutant_proofs:
	tests/proofs/delay_ways_proof.sh ways_01_reset_way1 tests/mutants/ways_01_reset_way1.patch pass $(DELAY_WAYS_DIR)/mutant_proofs
	tests/proofs/delay_ways_proof.sh ways_03_rotate_down tests/mutants/ways_03_rotate_down.patch pass $(DELAY_WAYS_DIR)/mutant_proofs
