# HAND-OFF VIEWS
# Each revision's views are written from its own final database into a folder of its own and carry the
# revision's name. The cell is $(DESIGN_NAME) in every view, so either revision drops into the same place.
HANDOFF = build/handoff
HANDOFF_MODES = func func_fast shift
HANDOFF_PERIOD_func = 904.2
HANDOFF_PERIOD_func_fast = 813.8
HANDOFF_CORNERS = ss tt ff
export HANDOFF_CORNERS

# Sign-off runs whose extraction the models are written on, and against whose layout they are compared,
# one for each grade. Both grades share one layout and one extraction, so the first grade's serves.
SIGNOFF_RUNS ?= build/signoff
HANDOFF_SIGNOFF_$(DESIGN_NAME) ?= $(SIGNOFF_RUNS)/$(DESIGN_NAME)
HANDOFF_SIGNOFF_$(DESIGN_NAME)_eco ?= $(SIGNOFF_RUNS)/$(DESIGN_NAME)_eco
MODEL_COMPARE_LEVELS_$(DESIGN_NAME) ?= $(SIGNOFF_RUNS)/$(DESIGN_NAME) $(SIGNOFF_RUNS)/$(DESIGN_NAME)_fast
MODEL_COMPARE_LEVELS_$(DESIGN_NAME)_eco ?= $(SIGNOFF_RUNS)/$(DESIGN_NAME)_eco $(SIGNOFF_RUNS)/$(DESIGN_NAME)_fast_eco
MODEL_COMPARE ?= build/model_compare
STA_RUN = sta -no_init -no_splash -threads 1 -exit

ECO_DB ?= build/eco/$(DESIGN_NAME)_eco.odb
ECO_GDS ?= build/eco/$(DESIGN_NAME)_eco.gds
ECO_SDC ?= constraints/eco.sdc

handoff_space := $(subst ,, )
handoff_comma := ,
handoff_files = $(subst $(handoff_space)``,$(handoff_comma) ``,$(patsubst %,``%``,$(filter-out $(lastword $(1)),$(1)))) and ``$(lastword $(1))``

define handoff_check
for view in $(1); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
endef

# $(1) revision, $(2) final database, $(3) GDS, $(4) functional SDC files, $(5) shift SDC files
define handoff_revision
HANDOFF_SDC_$(1)_func = $(4)
HANDOFF_SDC_$(1)_func_fast = $(4)
HANDOFF_SDC_$(1)_shift = $(5)
HANDOFF_DATABASE_$(1) = $(HANDOFF)/$(1)/$(1).odb $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v $(HANDOFF)/$(1)/$(1).lef
HANDOFF_SPEF_$(1) = $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef)
HANDOFF_SDC_$(1) = $(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(1)_%.sdc)
HANDOFF_LIB_$(1) = $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib)
HANDOFF_VIEWS_$(1) = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v \
    $$(HANDOFF_SPEF_$(1)) $$(HANDOFF_SDC_$(1)) $$(HANDOFF_LIB_$(1))
HANDOFF_RUN_$(1) = HANDOFF=$(HANDOFF)/$(1) HANDOFF_NAME=$(1)

.PHONY: handoff_$(1)
handoff_$(1): $$(HANDOFF_VIEWS_$(1)) $(HANDOFF)/$(1)/README.rst
	@cd $(HANDOFF)/$(1) && ls -l README.rst $$(notdir $$(HANDOFF_VIEWS_$(1)))
	@cd $(HANDOFF)/$(1)/logs && grep . *.time

$(HANDOFF)/$(1)/$(1).gds: $(3)
	@mkdir -p $(HANDOFF)/$(1)
	cp $$< $$@
	$$(call handoff_check,$$@)

# The netlists, SPEF, SDC and timing models are all written from this copy of the final database, so
# that they name every net alike.
$$(HANDOFF_DATABASE_$(1)) &: $(2) flow/handoff_layout.tcl
	@mkdir -p $(HANDOFF)/$(1)/logs
	rm -f $$(HANDOFF_DATABASE_$(1))
	$$(HANDOFF_RUN_$(1)) HANDOFF_SOURCE=$(2) $$(TIMED) $(HANDOFF)/$(1)/logs/layout.time \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/layout.log flow/handoff_layout.tcl > /dev/null 2>&1 || \
	    { tail -20 $(HANDOFF)/$(1)/logs/layout.log; exit 1; }
	$$(call handoff_check,$$(HANDOFF_DATABASE_$(1)))

# The SPEF of each corner is the sign-off's own extraction of this layout, so that a top timed flat
# reads the parasitics that the block was signed off on.
$$(HANDOFF_SPEF_$(1)) &: $(HANDOFF)/$(1)/$(1).odb
	rm -f $$(HANDOFF_SPEF_$(1))
	for corner in $(HANDOFF_CORNERS); do \
	    spef=$$(HANDOFF_SIGNOFF_$(1))/parasitics/$$$$(echo $$$$corner | tr a-z A-Z).spef; \
	    test -s $$$$spef || { echo "$$$$spef is missing: run the sign-off of $(1) first"; exit 1; }; \
	    cp $$$$spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; \
	done
	$$(call handoff_check,$$(HANDOFF_SPEF_$(1)))

$$(HANDOFF_SDC_$(1)): $(HANDOFF)/$(1)/$(1)_%.sdc: $$(HANDOFF_SPEF_$(1)) flow/handoff_sdc.tcl flow/load.tcl $(sort $(4) $(5))
	rm -f $$@
	$$(HANDOFF_RUN_$(1)) HANDOFF_MODE=$$* HANDOFF_MODE_SDC="$$(HANDOFF_SDC_$(1)_$$*)" HANDOFF_CORE_PERIOD_PS=$$(HANDOFF_PERIOD_$$*) $$(TIMED) $(HANDOFF)/$(1)/logs/sdc_$$*.time \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/sdc_$$*.log flow/handoff_sdc.tcl > /dev/null 2>&1 || \
	    { tail -20 $(HANDOFF)/$(1)/logs/sdc_$$*.log; exit 1; }
	$$(call handoff_check,$$@)

# The timing models are written without the outside driving cell, which some versions of the model
# writer count into every arc from the clock ports.
$(HANDOFF)/$(1)/$(1)_model.sdc: $(HANDOFF)/$(1)/$(1)_func.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	! grep -q set_driving_cell $$@
	$$(call handoff_check,$$@)

# Each model is written on the sign-off's extraction of its corner, so the sign-off of the revision
# must have run on this layout. model_compare then holds the models to flat timing on that extraction.
$$(HANDOFF_LIB_$(1)): $(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1)_model.sdc $(HANDOFF)/$(1)/$(1)_%.spef flow/handoff_model.tcl
	rm -f $$@
	$$(HANDOFF_RUN_$(1)) HANDOFF_CORNER=$$* HANDOFF_MODEL_SDC=$(HANDOFF)/$(1)/$(1)_model.sdc \
	    HANDOFF_MODEL_SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef $$(TIMED) $(HANDOFF)/$(1)/logs/lib_$$*.time \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/lib_$$*.log flow/handoff_model.tcl > /dev/null 2>&1 || \
	    { tail -20 $(HANDOFF)/$(1)/logs/lib_$$*.log; exit 1; }
	$$(call handoff_check,$$@)

# MODEL AGAINST FLAT TIMING
.PHONY: model_compare_$(1)
model_compare_$(1):
	@mkdir -p $(MODEL_COMPARE)/$(1)
	FLAT_RUN='$$(PNR_RUN)' MODEL_RUN='$$(STA_RUN)' python3 scripts/model_vs_flat.py --revision $(1) --handoff $(HANDOFF)/$(1) \
	    --signoff $$(MODEL_COMPARE_LEVELS_$(1)) --work $(MODEL_COMPARE)/$(1) --report $(HANDOFF)/$(1)/model_compare.rpt

$(HANDOFF)/$(1)/README.rst: $$(HANDOFF_VIEWS_$(1)) flow/handoff_readme.rst
	sed -e 's#@REVISION@#$(1)#g' -e 's#@CELL@#$(DESIGN_NAME)#g' -e 's#@DATABASE@#$(2)#' -e 's#@LAYOUT@#$(3)#' \
	    -e 's#@FUNC@#$$(call handoff_files,$(4))#' \
	    -e 's#@SHIFT@#$$(call handoff_files,$(5))#' -e "s#@COMMIT@#$$$$(git describe --always --dirty 2>/dev/null || echo unknown)#" \
	    flow/handoff_readme.rst > $$@
	! grep -q @ $$@
endef

$(eval $(call handoff_revision,$(DESIGN_NAME),$(BUILD)/8_final.odb,$(BUILD)/$(DESIGN_NAME).gds,$(SDC_FUNC) $(SDC_COMMON),constraints/shift.sdc $(SDC_COMMON)))
$(eval $(call handoff_revision,$(DESIGN_NAME)_eco,$(ECO_DB),$(ECO_GDS),$(SDC_FUNC) $(SDC_COMMON) $(ECO_SDC),constraints/shift.sdc $(SDC_COMMON) $(ECO_SDC)))

# One session at a time, so that a parallel make stays within NUM_CORES threads.
.PHONY: handoff
.NOTPARALLEL: handoff handoff_$(DESIGN_NAME) handoff_$(DESIGN_NAME)_eco
handoff: handoff_$(DESIGN_NAME) handoff_$(DESIGN_NAME)_eco
	$(MAKE) --no-print-directory model_compare

.PHONY: model_compare model_compare_case
.NOTPARALLEL: model_compare
model_compare: model_compare_$(DESIGN_NAME) model_compare_$(DESIGN_NAME)_eco

# A base model at FF written on the router's own extraction must fail. That extraction is not the
# sign-off's, and such a model reads hold at the ingress ports 3 to 5 ps short of flat timing.
MODEL_CASE = $(MODEL_COMPARE)/case
model_compare_case: $(HANDOFF)/$(DESIGN_NAME)/$(DESIGN_NAME)_model.sdc $(HANDOFF)/$(DESIGN_NAME)/$(DESIGN_NAME).odb
	@rm -rf $(MODEL_CASE)
	@mkdir -p $(MODEL_CASE)/$(DESIGN_NAME)
	ln -s $(abspath $(HANDOFF)/$(DESIGN_NAME)/$(DESIGN_NAME).odb $(HANDOFF)/$(DESIGN_NAME)/$(DESIGN_NAME).v) $(MODEL_CASE)/$(DESIGN_NAME)
	HANDOFF=$(MODEL_CASE)/$(DESIGN_NAME) HANDOFF_NAME=$(DESIGN_NAME) HANDOFF_CORNERS=ff \
	    $(PNR_RUN) -log $(MODEL_CASE)/spef.log flow/handoff_spef.tcl > /dev/null 2>&1 || { tail -5 $(MODEL_CASE)/spef.log; exit 1; }
	HANDOFF=$(MODEL_CASE)/$(DESIGN_NAME) HANDOFF_NAME=$(DESIGN_NAME) HANDOFF_CORNER=ff \
	    HANDOFF_MODEL_SDC=$(HANDOFF)/$(DESIGN_NAME)/$(DESIGN_NAME)_model.sdc \
	    HANDOFF_MODEL_SPEF=$(MODEL_CASE)/$(DESIGN_NAME)/$(DESIGN_NAME)_ff.spef \
	    $(PNR_RUN) -log $(MODEL_CASE)/lib_ff.log flow/handoff_model.tcl > /dev/null 2>&1 || { tail -5 $(MODEL_CASE)/lib_ff.log; exit 1; }
	! FLAT_RUN='$(PNR_RUN)' MODEL_RUN='$(STA_RUN)' python3 scripts/model_vs_flat.py --revision $(DESIGN_NAME) \
	    --handoff $(MODEL_CASE)/$(DESIGN_NAME) --signoff $(firstword $(MODEL_COMPARE_LEVELS_$(DESIGN_NAME))) --corners ff \
	    --work $(MODEL_CASE)/work --report $(MODEL_CASE)/model_compare.rpt > /dev/null
	grep -E "^  hold +in_valid .* FAIL$$" $(MODEL_CASE)/model_compare.rpt
	grep -E "^MODEL COMPARE FAIL" $(MODEL_CASE)/model_compare.rpt
