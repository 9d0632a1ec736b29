# PROJECT CHECKS
.PHONY: scan-shift scan-shift-fault reset-xsim reset-xsim-fault idle-power idle-power-fault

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
	@tail -1 $(2)
	@echo "failed as expected on every line of $(strip $(3))"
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
