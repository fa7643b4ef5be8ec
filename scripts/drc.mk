# DRC WINDOWS
# Each sign-off drc run checks 80 of the die's 396 windows. drc_union places the windows of the
# runs listed for each revision and prints what they cover together and what was never drawn.
DRC_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
DRC_UNION = build/drc_union
DRC_DEFAULT_BASE ?= build/signoff/tdoa
DRC_DEFAULT_ECO ?= build/signoff/tdoa_eco
DRC_RUNS ?= build/signoff/drc11
DRC_SEEDS ?=
DRC_SEEDS_ECO ?= $(DRC_SEEDS)

.PHONY: drc_union drc_windows_case

drc_union:
	@mkdir -p $(DRC_UNION)
	$(DRC_PYTHON) scripts/drc_windows.py --json $(DRC_UNION)/tdoa.json $(DRC_DEFAULT_BASE):default \
	    $(foreach seed,$(DRC_SEEDS),$(DRC_RUNS)/tdoa_$(seed):$(seed))
	$(DRC_PYTHON) scripts/drc_windows.py --json $(DRC_UNION)/tdoa_eco.json $(DRC_DEFAULT_ECO):default \
	    $(foreach seed,$(DRC_SEEDS_ECO),$(DRC_RUNS)/tdoa_eco_$(seed):$(seed))

# BAD INPUTS
# The case folders link to the window files of a finished run rather than copy them, which saves
# about 700 MB. One window file stands in for another, and a report lacks its drc check.
DRC_CASE = $(DRC_UNION)/case
DRC_CASE_SOURCE ?= $(DRC_DEFAULT_BASE)

drc_windows_case:
	@rm -rf $(DRC_CASE)
	@mkdir -p $(DRC_CASE)/duplicate/drc $(DRC_CASE)/no_drc_check/drc
	@run=$$(realpath $(DRC_CASE_SOURCE)); \
	for window in $$run/drc/window*.gds; do \
	    ln -s $$window $(DRC_CASE)/duplicate/drc/; \
	    ln -s $$window $(DRC_CASE)/no_drc_check/drc/; \
	done; \
	ln -s $$run/drc/violations.txt $(DRC_CASE)/duplicate/drc/; \
	ln -s $$run/drc/violations.txt $(DRC_CASE)/no_drc_check/drc/; \
	cp $$run/report.json $(DRC_CASE)/duplicate/; \
	rm $(DRC_CASE)/duplicate/drc/window79.gds; \
	ln -s $$run/drc/window3.gds $(DRC_CASE)/duplicate/drc/window79.gds
	$(DRC_PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); del report['checks']['drc']; \
	    json.dump(report, open(sys.argv[2], 'w'))" $(DRC_CASE_SOURCE)/report.json $(DRC_CASE)/no_drc_check/report.json

	! $(DRC_PYTHON) scripts/drc_windows.py $(DRC_CASE)/duplicate:case > $(DRC_CASE)/duplicate.txt
	grep -E "^  ERROR window(3|79)\.gds and window(3|79)\.gds both cover window [0-9]+,[0-9]+$$" $(DRC_CASE)/duplicate.txt

	! $(DRC_PYTHON) scripts/drc_windows.py $(DRC_CASE)/no_drc_check:case > $(DRC_CASE)/no_drc_check.txt
	grep -E "^  ERROR .*report.json has no drc check$$" $(DRC_CASE)/no_drc_check.txt
