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

# CONTINUOUS INTEGRATION
CI_STEPS = model_tests unit_tests function place check_floorplan check_floorplan_case check_targets check_targets_case scan_sim scan_sim_case xprop_sim xprop_sim_case equivalence early
ci:
	scripts/run_steps.sh $(CI_STEPS)

# SIGN-OFF
# The whole rebuild to GDS, the sign-off command and the project's own checks on the final database.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: gds
	signoff run signoff/tdoa.toml $(SIGNOFF_FLAGS); status=$$?; \
	scripts/run_steps.sh check_targets scan_sim xprop_sim xprop_sim_netlist || status=1; \
	exit $$status
