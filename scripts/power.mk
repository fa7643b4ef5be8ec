# IDLE POWER
# The final layout idles after reset with both clocks running, and the simulated activity is priced at
# TT with the Liberty views and parasitics of a sign-off run. The sign-off run's own netlist is taken
# where it has one, because its parasitics were extracted from that layout. Otherwise the netlist is
# written from the final database, which is not a prerequisite, so that the target never rebuilds it.
IDLE_POWER = build/idle_power
IDLE_POWER_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
IDLE_POWER_NETLIST ?= $(wildcard $(IDLE_POWER_SIGNOFF)/layout/final.v)
IDLE_POWER_DB ?= $(BUILD)/8_final.odb

.PHONY: idle_power idle_power_fast idle_power_case

# $(1) folder, $(2) core_clk period in ns, $(3) sign-off run
idle_power_check = SIM_RUN='$(SIM_RUN)' PNR_RUN='$(PNR_RUN)' python3 scripts/idle_power.py \
    $(if $(IDLE_POWER_NETLIST),--netlist $(IDLE_POWER_NETLIST),--database $(IDLE_POWER_DB)) \
    --signoff-run $(3) --limits signoff/$(DESIGN_NAME).limits.toml --work $(1) --period-ns $(2)

idle_power:
	$(call idle_power_check,$(IDLE_POWER),0.9042,$(IDLE_POWER_SIGNOFF))

# The 1,228.8 MHz grade idles on the same layout with the faster core_clk.
idle_power_fast:
	$(call idle_power_check,$(IDLE_POWER)_fast,0.8138,$(IDLE_POWER_SIGNOFF))

# A dump of 500 cycles must fail.
idle_power_case:
	@mkdir -p $(IDLE_POWER)_case
	! $(call idle_power_check,$(IDLE_POWER)_case,0.9042,$(IDLE_POWER_SIGNOFF)) --window-cycles 500 > $(IDLE_POWER)_case/result.txt
	grep -E "^idle power FAILED: the dump covers 500 core_clk cycles" $(IDLE_POWER)_case/result.txt
