# HAND-OFF VIEWS
HANDOFF = build/handoff
HANDOFF_SOURCE = $(BUILD)/8_final.odb
HANDOFF_LAYOUT = $(BUILD)/$(DESIGN_NAME).gds
HANDOFF_SDC_func = $(SDC_FUNC)
HANDOFF_SDC_shift = constraints/shift.sdc
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff
HANDOFF_BASE = $(HANDOFF)/$(DESIGN_NAME)
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_RUN = HANDOFF=$(HANDOFF) HANDOFF_SOURCE=$(HANDOFF_SOURCE)

HANDOFF_DATABASE = $(HANDOFF_BASE).odb $(HANDOFF_BASE).v $(HANDOFF_BASE)_pg.v $(HANDOFF_BASE).lef
HANDOFF_SDC = $(HANDOFF_MODES:%=$(HANDOFF_BASE)_%.sdc)
HANDOFF_LIB = $(HANDOFF_CORNERS:%=$(HANDOFF_BASE)_%.lib)
HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(filter-out %.odb,$(HANDOFF_DATABASE)) $(HANDOFF_BASE).spef $(HANDOFF_SDC) $(HANDOFF_LIB)

define handoff_check
for view in $(1); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
endef

.PHONY: handoff
# One session at a time, so that a parallel make stays within NUM_CORES threads.
.NOTPARALLEL: handoff
handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS))
	@cd $(HANDOFF_LOGS) && grep . *.time

$(HANDOFF_BASE).gds: $(HANDOFF_LAYOUT)
	@mkdir -p $(HANDOFF)
	cp $< $@
	$(call handoff_check,$@)

# The netlists, SPEF, SDC and timing models are all written from this copy of the final database, so
# that they name every net alike.
$(HANDOFF_DATABASE) &: $(HANDOFF_SOURCE) flow/handoff_layout.tcl
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DATABASE)
	$(HANDOFF_RUN) $(TIMED) $(HANDOFF_LOGS)/layout.time $(PNR_RUN) -log $(HANDOFF_LOGS)/layout.log flow/handoff_layout.tcl \
	    > /dev/null 2>&1 || { tail -20 $(HANDOFF_LOGS)/layout.log; exit 1; }
	$(call handoff_check,$(HANDOFF_DATABASE))

# Extraction needs a layout without shorts or opens, and stops without a SPEF otherwise.
$(HANDOFF_BASE).spef: $(HANDOFF_BASE).odb flow/handoff_spef.tcl
	rm -f $@
	$(HANDOFF_RUN) $(TIMED) $(HANDOFF_LOGS)/spef.time $(PNR_RUN) -log $(HANDOFF_LOGS)/spef.log flow/handoff_spef.tcl \
	    > /dev/null 2>&1 || { tail -20 $(HANDOFF_LOGS)/spef.log; exit 1; }
	$(call handoff_check,$@)

$(HANDOFF_SDC): $(HANDOFF_BASE)_%.sdc: $(HANDOFF_BASE).spef flow/handoff_sdc.tcl flow/load.tcl $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift) $(SDC_COMMON)
	rm -f $@
	$(HANDOFF_RUN) HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(HANDOFF_SDC_$*) $(TIMED) $(HANDOFF_LOGS)/sdc_$*.time \
	    $(PNR_RUN) -log $(HANDOFF_LOGS)/sdc_$*.log flow/handoff_sdc.tcl > /dev/null 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }
	$(call handoff_check,$@)

# The timing models are written without the outside driving cell, which would otherwise be counted
# into every arc from the clock ports.
$(HANDOFF_BASE)_model.sdc: $(HANDOFF_BASE)_func.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@
	$(call handoff_check,$@)

$(HANDOFF_LIB): $(HANDOFF_BASE)_%.lib: $(HANDOFF_BASE)_model.sdc $(HANDOFF_BASE).spef flow/handoff_model.tcl
	rm -f $@
	$(HANDOFF_RUN) HANDOFF_CORNER=$* $(TIMED) $(HANDOFF_LOGS)/lib_$*.time \
	    $(PNR_RUN) -log $(HANDOFF_LOGS)/lib_$*.log flow/handoff_model.tcl > /dev/null 2>&1 || { tail -20 $(HANDOFF_LOGS)/lib_$*.log; exit 1; }
	$(call handoff_check,$@)
