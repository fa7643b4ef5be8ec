# DRC WINDOWS
# Each sign-off drc run checks 80 of the die's 396 windows. drc_union places the windows of both
# grades' runs and the seed runs listed for each revision, which share one GDS, and prints what they
# cover together and what was never drawn.
DRC_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
DRC_UNION = build/drc_union
DRC_DEFAULT_BASE ?= build/signoff/tdoa
DRC_DEFAULT_ECO ?= build/signoff/tdoa_eco
DRC_FAST_BASE ?= build/signoff/tdoa_fast
DRC_FAST_ECO ?= build/signoff/tdoa_fast_eco
DRC_RUNS ?= build/signoff/drc11
DRC_SEEDS ?=
DRC_SEEDS_ECO ?= $(DRC_SEEDS)

.PHONY: drc_union drc_windows_case

drc_union:
	@mkdir -p $(DRC_UNION)
	$(DRC_PYTHON) scripts/drc_windows.py --json $(DRC_UNION)/tdoa.json $(DRC_DEFAULT_BASE):default \
	    $(DRC_FAST_BASE):fast $(foreach seed,$(DRC_SEEDS),$(DRC_RUNS)/tdoa_$(seed):$(seed))
	$(DRC_PYTHON) scripts/drc_windows.py --json $(DRC_UNION)/tdoa_eco.json $(DRC_DEFAULT_ECO):default \
	    $(DRC_FAST_ECO):fast $(foreach seed,$(DRC_SEEDS_ECO),$(DRC_RUNS)/tdoa_eco_$(seed):$(seed))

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

# WINDOWS LEFT
# The sign-off's draws reach some windows rarely (runs/drc-coverage-1.1.rst). drc_left runs the
# flow's deck on each window that drc_union lists as never drawn, cut from each revision's GDS, and
# judges the markers against the rules that the revision's passing sign-off run did not judge.
DRC_LEFT = build/drc_left
DRC_LEFT_CORES ?= 7
DRC_BASE_GDS ?= build/flow/tdoa.gds
DRC_ECO_GDS ?= build/eco/tdoa_eco.gds

.PHONY: drc_left drc_left_tdoa drc_left_tdoa_eco drc_left_case

drc_left: drc_left_tdoa drc_left_tdoa_eco

drc_left_tdoa: drc_union
	@mkdir -p $(DRC_LEFT)
	$(DRC_PYTHON) scripts/drc_left_windows.py $(DRC_BASE_GDS) --reference $(DRC_DEFAULT_BASE) \
	    --windows @$(DRC_UNION)/tdoa.json --out $(DRC_LEFT)/tdoa --json $(DRC_LEFT)/tdoa.json -j $(DRC_LEFT_CORES) \
	    > $(DRC_LEFT)/tdoa.txt; status=$$?; cat $(DRC_LEFT)/tdoa.txt; exit $$status

drc_left_tdoa_eco: drc_union
	@mkdir -p $(DRC_LEFT)
	$(DRC_PYTHON) scripts/drc_left_windows.py $(DRC_ECO_GDS) --reference $(DRC_DEFAULT_ECO) \
	    --windows @$(DRC_UNION)/tdoa_eco.json --out $(DRC_LEFT)/tdoa_eco --json $(DRC_LEFT)/tdoa_eco.json -j $(DRC_LEFT_CORES) \
	    > $(DRC_LEFT)/tdoa_eco.txt; status=$$?; cat $(DRC_LEFT)/tdoa_eco.txt; exit $$status

# Bad inputs: a 10 nm wide M2 wire drawn into window 0,0 must fail as a width violation, a
# reference run of another GDS must be refused, a GDS without its tap cells must fail the latch-up
# rule in every cut up to 32 um, and a sign-off module without a STOCK set must stop the run.
DRC_LEFT_CASE = $(DRC_LEFT)/case
DRC_TAP_CELL ?= TAPCELL_ASAP7_75t_R

drc_left_case:
	@rm -rf $(DRC_LEFT_CASE)
	@mkdir -p $(DRC_LEFT_CASE)
	$(DRC_PYTHON) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	    top = layout.top_cells()[0]; layer = layout.layer(20, 0); \
	    top.shapes(layer).insert(db.DBox(5.0, 4.0, 5.01, 5.0)); layout.write(sys.argv[2])" \
	    $(DRC_BASE_GDS) $(DRC_LEFT_CASE)/narrow_m2.gds
	@mkdir -p $(DRC_LEFT_CASE)/reference/drc
	cp $(DRC_DEFAULT_BASE)/drc/violations.txt $(DRC_LEFT_CASE)/reference/drc/
	$(DRC_PYTHON) -c "import json, hashlib, sys; report = json.load(open(sys.argv[1])); \
	    report['inputs'] = {sys.argv[3]: hashlib.sha256(open(sys.argv[3], 'rb').read()).hexdigest()}; \
	    json.dump(report, open(sys.argv[2], 'w'))" $(DRC_DEFAULT_BASE)/report.json $(DRC_LEFT_CASE)/reference/report.json \
	    $(DRC_LEFT_CASE)/narrow_m2.gds
	! $(DRC_PYTHON) scripts/drc_left_windows.py $(DRC_LEFT_CASE)/narrow_m2.gds --reference $(DRC_LEFT_CASE)/reference \
	    --windows 0,0 --out $(DRC_LEFT_CASE)/narrow > $(DRC_LEFT_CASE)/narrow.txt
	grep -E "^window 0,0 (\(.*\) )?FAIL: .* M2\.W\.[0-9]+=[0-9]+" $(DRC_LEFT_CASE)/narrow.txt
	! $(DRC_PYTHON) scripts/drc_left_windows.py $(DRC_BASE_GDS) --reference $(DRC_LEFT_CASE)/reference \
	    --windows 0,0 --out $(DRC_LEFT_CASE)/other > $(DRC_LEFT_CASE)/other.txt
	grep -E "^ERROR reference report .* did not read $(DRC_BASE_GDS)" $(DRC_LEFT_CASE)/other.txt
	$(DRC_PYTHON) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	    tap = layout.cell(sys.argv[3]); assert tap is not None and not tap.is_empty(); \
	    print('emptied %s, placed %d times' % (sys.argv[3], sum(1 for _ in tap.each_parent_inst()))); \
	    tap.clear_shapes(); layout.write(sys.argv[2])" $(DRC_BASE_GDS) $(DRC_LEFT_CASE)/no_taps.gds $(DRC_TAP_CELL)
	@mkdir -p $(DRC_LEFT_CASE)/reference_no_taps/drc
	cp $(DRC_DEFAULT_BASE)/drc/violations.txt $(DRC_LEFT_CASE)/reference_no_taps/drc/
	$(DRC_PYTHON) -c "import json, hashlib, sys; report = json.load(open(sys.argv[1])); \
	    report['inputs'] = {sys.argv[3]: hashlib.sha256(open(sys.argv[3], 'rb').read()).hexdigest()}; \
	    json.dump(report, open(sys.argv[2], 'w'))" $(DRC_DEFAULT_BASE)/report.json \
	    $(DRC_LEFT_CASE)/reference_no_taps/report.json $(DRC_LEFT_CASE)/no_taps.gds
	! $(DRC_PYTHON) scripts/drc_left_windows.py $(DRC_LEFT_CASE)/no_taps.gds --reference $(DRC_LEFT_CASE)/reference_no_taps \
	    --windows 3,8 --out $(DRC_LEFT_CASE)/no_taps -j 3 > $(DRC_LEFT_CASE)/no_taps.txt
	grep -E "^window 3,8 \(ACTIVE\.LUP\.1: 8 um cut [1-9][0-9]*, 14 um cut [1-9][0-9]*, 32 um cut [1-9][0-9]*\) FAIL: .* ACTIVE\.LUP\.1=[1-9]" \
	    $(DRC_LEFT_CASE)/no_taps.txt
	! $(DRC_PYTHON) scripts/drc_left_windows.py $(DRC_BASE_GDS) --reference $(DRC_DEFAULT_BASE) --windows 0,0 \
	    --signoff-stock scripts/drc_windows.py --out $(DRC_LEFT_CASE)/no_stock > $(DRC_LEFT_CASE)/no_stock.txt
	grep -E "^ERROR scripts/drc_windows.py has 0 assignments to STOCK, not one" $(DRC_LEFT_CASE)/no_stock.txt
	! $(DRC_PYTHON) scripts/drc_left_windows.py $(DRC_BASE_GDS) --reference $(DRC_DEFAULT_BASE) --windows 0,0 \
	    --signoff-stock scripts/drc.mk --out $(DRC_LEFT_CASE)/no_stock > $(DRC_LEFT_CASE)/no_python.txt
	grep -E "^ERROR scripts/drc.mk cannot be read as Python" $(DRC_LEFT_CASE)/no_python.txt

# SEED MAP
# drc_draw_map counts the draws of the probe maps that scripts/drc_probe.sh writes. Its bad inputs: a
# map with a window missing, and a map that reports an error; a map of 80 windows must pass.
DRC_MAP_CASE = build/drc_map_case

.PHONY: drc_draw_map_case
drc_draw_map_case:
	@rm -rf $(DRC_MAP_CASE)
	@mkdir -p $(DRC_MAP_CASE)
	python3 -c "import sys; windows = ['%d,%d' % (i % 44, i // 44) for i in range(int(sys.argv[1]))]; \
	    print('seed 7  probe  %d windows  drc verdict and markers not read (--no-report)' % len(windows)); \
	    [print('  ' + ' '.join(windows[i:i + 12])) for i in range(0, len(windows), 12)]; \
	    print('union %d of 396 windows over 1 folders' % len(windows)); print(sys.argv[2])" 80 PASS > $(DRC_MAP_CASE)/good.txt
	python3 -c "import sys; windows = ['%d,%d' % (i % 44, i // 44) for i in range(int(sys.argv[1]))]; \
	    print('seed 8  probe  %d windows  drc verdict and markers not read (--no-report)' % len(windows)); \
	    [print('  ' + ' '.join(windows[i:i + 12])) for i in range(0, len(windows), 12)]; \
	    print('union %d of 396 windows over 1 folders' % len(windows)); print(sys.argv[2])" 79 PASS > $(DRC_MAP_CASE)/short.txt
	sed 's/^PASS$$/FAIL/' $(DRC_MAP_CASE)/good.txt > $(DRC_MAP_CASE)/failed.txt
	python3 scripts/drc_draw_map.py $(DRC_MAP_CASE)/good.txt > $(DRC_MAP_CASE)/good.out
	grep -E "^never drawn by a probed seed: 316$$" $(DRC_MAP_CASE)/good.out
	! python3 scripts/drc_draw_map.py $(DRC_MAP_CASE)/good.txt $(DRC_MAP_CASE)/short.txt > $(DRC_MAP_CASE)/short.out
	grep -E "^ERROR .*short.txt holds 79 windows, not 80$$" $(DRC_MAP_CASE)/short.out
	! python3 scripts/drc_draw_map.py $(DRC_MAP_CASE)/failed.txt > $(DRC_MAP_CASE)/failed.out
	grep -E "^ERROR .*failed.txt reports an error or does not end in PASS$$" $(DRC_MAP_CASE)/failed.out
