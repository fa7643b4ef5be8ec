# HAND-OFF VIEWS
# Each revision's views are written from its own final database into a folder of its own and carry the
# revision's name. The cell is $(DESIGN_NAME) in every view, so either revision drops into the same place.
HANDOFF = build/handoff
HANDOFF_MODES = func func_fast shift
HANDOFF_PERIOD_func = 904.2
HANDOFF_PERIOD_func_fast = 813.8
HANDOFF_CORNERS = ss tt ff
export HANDOFF_CORNERS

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

# Extraction needs a layout without shorts or opens, and stops without a SPEF otherwise.
$$(HANDOFF_SPEF_$(1)) &: $(HANDOFF)/$(1)/$(1).odb flow/handoff_spef.tcl
	rm -f $$(HANDOFF_SPEF_$(1))
	$$(HANDOFF_RUN_$(1)) $$(TIMED) $(HANDOFF)/$(1)/logs/spef.time \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/spef.log flow/handoff_spef.tcl > /dev/null 2>&1 || \
	    { tail -20 $(HANDOFF)/$(1)/logs/spef.log; exit 1; }
	$$(call handoff_check,$$(HANDOFF_SPEF_$(1)))

$$(HANDOFF_SDC_$(1)): $(HANDOFF)/$(1)/$(1)_%.sdc: $$(HANDOFF_SPEF_$(1)) flow/handoff_sdc.tcl flow/load.tcl $(sort $(4) $(5))
	rm -f $$@
	$$(HANDOFF_RUN_$(1)) HANDOFF_MODE=$$* HANDOFF_MODE_SDC="$$(HANDOFF_SDC_$(1)_$$*)" HANDOFF_CORE_PERIOD_PS=$$(HANDOFF_PERIOD_$$*) $$(TIMED) $(HANDOFF)/$(1)/logs/sdc_$$*.time \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/sdc_$$*.log flow/handoff_sdc.tcl > /dev/null 2>&1 || \
	    { tail -20 $(HANDOFF)/$(1)/logs/sdc_$$*.log; exit 1; }
	$$(call handoff_check,$$@)

# The timing models are written without the outside driving cell, which would otherwise be counted
# into every arc from the clock ports.
$(HANDOFF)/$(1)/$(1)_model.sdc: $(HANDOFF)/$(1)/$(1)_func.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	! grep -q set_driving_cell $$@
	$$(call handoff_check,$$@)

$$(HANDOFF_LIB_$(1)): $(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/$(1)_model.sdc $(HANDOFF)/$(1)/$(1)_%.spef flow/handoff_model.tcl
	rm -f $$@
	$$(HANDOFF_RUN_$(1)) HANDOFF_CORNER=$$* $$(TIMED) $(HANDOFF)/$(1)/logs/lib_$$*.time \
	    $$(PNR_RUN) -log $(HANDOFF)/$(1)/logs/lib_$$*.log flow/handoff_model.tcl > /dev/null 2>&1 || \
	    { tail -20 $(HANDOFF)/$(1)/logs/lib_$$*.log; exit 1; }
	$$(call handoff_check,$$@)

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
