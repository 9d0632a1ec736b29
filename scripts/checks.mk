# PROJECT CHECKS
.PHONY: scan-shift scan-shift-fault reset-xsim reset-xsim-fault idle-power idle-power-fault held-words held-words-fault \
  scan-enable scan-enable-fault

CHECKS_DIR := build/checks/$(VARIANT)
CHECK_ODB ?= $(BUILD_DIR)/6_final.odb
CHECK_CHAINS ?= $(CHAINS_JSON)
CHECK_NETLIST ?= $(SYNTH_NETLIST)

TYPICAL_STD_LIB := $(firstword $(TYP_LIBS))
TYPICAL_MACRO_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog

# The expected lines of a fault run must all appear in its log.
define expect_failure
	@if $(1) > $(2) 2>&1; then tail -3 $(2); echo "the check passed its faulty input, see $(2)"; exit 1; fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(2) || { tail -3 $(2); echo "missed: $$expected, see $(2)"; exit 1; }; \
	done < $(strip $(3))
	@echo "faulty input failed as expected on every line of $(strip $(3)); its last line: $$(tail -1 $(2))"
endef

# SCAN SHIFT
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(CHECK_CHAINS) --liberty $(TYPICAL_STD_LIB) \
  --sram-models $(SRAM_MODELS) --clock-gate-model scripts/clock_gate_model.sv

$(CHECKS_DIR)/scan_shift/netlist.v: $(CHECK_ODB) scripts/write_netlist.tcl
	$(call run,$(CHECKS_DIR)/scan_shift/netlist.log,ODB=$< NETLIST=$@ openroad -no_splash -exit scripts/write_netlist.tcl)

scan-shift: $(CHECKS_DIR)/scan_shift/netlist.v $(CHECK_CHAINS)
	$(SCAN_SHIFT) --netlist $< --out $(CHECKS_DIR)/scan_shift 2>&1 | tee $(CHECKS_DIR)/scan_shift.log

scan-shift-fault: $(CHECKS_DIR)/scan_shift/netlist.v $(CHECK_CHAINS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_fault
	python3 tests/faults/scan_fault.py $< $(CHECK_CHAINS) $(CHECKS_DIR)/scan_shift_fault/netlist.v
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(CHECKS_DIR)/scan_shift_fault/netlist.v \
	  --out $(CHECKS_DIR)/scan_shift_fault,$(CHECKS_DIR)/scan_shift_fault.log,tests/faults/scan_shift_expected.txt)

# FOUR-STATE RESET
RESET_XSIM = python3 scripts/reset_xsim.py --cell-models $(KIT)/sg13g2_stdcell/verilog --sram-models $(SRAM_MODELS)

reset-xsim: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(RESET_XSIM) --netlist $< --out $(CHECKS_DIR)/reset_xsim 2>&1 | tee $(CHECKS_DIR)/reset_xsim.log

reset-xsim-fault: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/reset_xsim_fault
	python3 tests/faults/reset_fault.py $< $(CHECKS_DIR)/reset_xsim_fault/netlist.v
	$(call expect_failure,$(RESET_XSIM) --netlist $(CHECKS_DIR)/reset_xsim_fault/netlist.v \
	  --out $(CHECKS_DIR)/reset_xsim_fault,$(CHECKS_DIR)/reset_xsim_fault.log,tests/faults/reset_xsim_expected.txt)

# IDLE POWER
# The check rests on the final database, its clock tree and its extracted wires. POWER_PARASITICS=placement estimates
# the wires of a placed database, and POWER_ODB= falls back to the synthesized netlist.
POWER_ODB ?= $(CHECK_ODB)
POWER_PARASITICS ?= $(if $(POWER_ODB),$(basename $(POWER_ODB)).typ.spef,none)
POWER_DESIGN := $(if $(POWER_ODB),$(POWER_ODB),$(CHECK_NETLIST))

IDLE_POWER = python3 scripts/idle_power.py $(if $(POWER_ODB),--odb,--netlist) $(POWER_DESIGN) \
  --parasitics $(POWER_PARASITICS) --liberty $(TYPICAL_STD_LIB) --macro-liberty $(TYPICAL_MACRO_LIBS) \
  --sram-models $(SRAM_MODELS) --sdc $(FUNC_SDC)

idle-power: $(POWER_DESIGN) $(filter %.spef,$(POWER_PARASITICS))
	@mkdir -p $(CHECKS_DIR)
	$(IDLE_POWER) --clock-gate-model scripts/clock_gate_model.sv --out $(CHECKS_DIR)/idle_power 2>&1 \
	  | tee $(CHECKS_DIR)/idle_power.log

# The same design and bench, with every clock gate forced open through the idle window.
idle-power-fault: $(POWER_DESIGN) $(filter %.spef,$(POWER_PARASITICS))
	@mkdir -p $(CHECKS_DIR)
	$(call expect_failure,$(IDLE_POWER) --clock-gate-model tests/faults/clock_gate_open.sv \
	  --idle-plusarg +open_clock_gates --out $(CHECKS_DIR)/idle_power_fault,$(CHECKS_DIR)/idle_power_fault.log,\
	  tests/faults/idle_power_expected.txt)

# HELD WORDS
# Staging reads with each held word reaching the core as late as the functional constraints allow, plus an allowance
# for the skews of both clock trees, taken larger than the spread of clock arrival over either tree's registers.
HELD_WORDS_SKEW := 2.0
HELD_WORDS = python3 scripts/held_words.py --netlist $(SYNTH_NETLIST) --liberty $(SLOW_LIBS) --skew $(HELD_WORDS_SKEW)

held-words: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(HELD_WORDS) --sdc $(FUNC_SDC) --out $(CHECKS_DIR)/held_words 2>&1 | tee $(CHECKS_DIR)/held_words.log

# The same reads with the held address bounded to one core period, like the other words.
held-words-fault: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)/held_words_fault
	python3 tests/faults/held_words_fault.py $(FUNC_SDC) $(CHECKS_DIR)/held_words_fault/func.sdc
	$(call expect_failure,$(HELD_WORDS) --sdc $(CHECKS_DIR)/held_words_fault/func.sdc \
	  --out $(CHECKS_DIR)/held_words_fault,$(CHECKS_DIR)/held_words_fault.log,tests/faults/held_words_expected.txt)

# SCAN ENABLE
# The shift mode must time scan_en to the scan enable of every scan flop and clock gate. The final database is read
# with both corners' extraction, a placed one (SCAN_ENABLE_ODB=$(PLACE_ODB)) on estimates.
SCAN_ENABLE_ODB ?= $(CHECK_ODB)
SCAN_ENABLE_SPEF := $(if $(filter %/6_final.odb,$(SCAN_ENABLE_ODB)),$(basename $(SCAN_ENABLE_ODB)))
SCAN_ENABLE_INPUTS := $(SCAN_ENABLE_ODB) $(if $(SCAN_ENABLE_SPEF),$(SCAN_ENABLE_SPEF).slow.spef $(SCAN_ENABLE_SPEF).fast.spef)
SCAN_ENABLE = CORNERS="slow fast" SCAN_ENABLE_ODB=$(SCAN_ENABLE_ODB) SCAN_ENABLE_SPEF_STEM=$(SCAN_ENABLE_SPEF) \
  $(OPENROAD) scripts/scan_enable.tcl

scan-enable: $(SCAN_ENABLE_INPUTS)
	@mkdir -p $(CHECKS_DIR)
	SCAN_ENABLE_SDC=$(SHIFT_SDC) $(SCAN_ENABLE) 2>&1 | tee $(CHECKS_DIR)/scan_enable.log

# The shift constraints with scan_en held at 1, so that it starts no path.
scan-enable-fault: $(SCAN_ENABLE_INPUTS)
	@mkdir -p $(CHECKS_DIR)/scan_enable_fault
	{ cat $(SHIFT_SDC); echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(CHECKS_DIR)/scan_enable_fault/shift.sdc
	$(call expect_failure,SCAN_ENABLE_SDC=$(CHECKS_DIR)/scan_enable_fault/shift.sdc $(SCAN_ENABLE),\
	  $(CHECKS_DIR)/scan_enable_fault.log,tests/faults/scan_enable_expected.txt)
