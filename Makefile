SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include flow/config.mk

SYNTH_DIR := build/klodzko
BUILD_DIR := build/klodzko-$(VARIANT)
SWEEP_DIR := build/klodzko-sweep
LOG_DIR := $(BUILD_DIR)/logs
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -no_splash -exit -threads $(THREADS) -python

export SYNTH_NETLIST := $(SYNTH_DIR)/1_synth.v
export SYNTH_STAT := $(SYNTH_DIR)/1_synth.stat.json
export BUILD_DIR
export FLOORPLAN_ODB := $(BUILD_DIR)/2_floorplan.odb
export FLOORPLAN_JSON := $(BUILD_DIR)/2_floorplan.json
export PDN_ODB := $(BUILD_DIR)/3_pdn.odb
export SCAN_ODB := $(BUILD_DIR)/4_scan.odb
export SCAN_JSON := $(BUILD_DIR)/4_scan.json
export GPL_ODB := $(BUILD_DIR)/5_1_gpl.odb
export PLACE_ODB := $(BUILD_DIR)/5_place.odb
export CHAINS_JSON := $(BUILD_DIR)/5_place.chains.json

# A stage reruns only when the content of its inputs or its settings changed. Each stage's .sig file holds their
# checksums and is rewritten only when they differ, so its timestamp moves only then.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach name,$(1),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# The tool's whole output goes to the log, and its last lines to the terminal when it fails.
define run
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(basename $(1)))"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }
endef

.PHONY: help synth synth-sweep floorplan pdn scan place cts route eco electrical final gds views reports flow check-floorplan check-floorplan-fault \
  ci-flow ci-flow-base clean-flow FORCE

help:
	@echo "make flow [VARIANT=base|narrow]   synthesis through global placement, with reports"
	@echo "make ci-flow                        the flow for base with every check, as CI runs it"
	@echo "make synth-sweep                    cell counts at ENGINES = $(SWEEP_ENGINES)"

# SYNTHESIS
$(SYNTH_DIR)/1_synth.sig: $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) FORCE
	$(call signature,TOP ENGINES ABC_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF CLOCK_GATE_MIN_FLOPS DONT_USE_CELLS \
	  SLOW_STD_LIB SLOW_MACRO_LIBS)

$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/1_synth.sig
	$(call run,$(SYNTH_DIR)/logs/1_synth.log,SYNTH_OUT=$@ yosys -c flow/synth.tcl)

# The unit table has a rule of its own, since a newer table script would otherwise run synthesis again.
$(SYNTH_DIR)/1_synth.units.rst: $(SYNTH_STAT) flow/cell_table.py
	@python3 flow/cell_table.py --liberty $(SLOW_STD_LIB) $(SYNTH_STAT) -o $@
	@cat $@

synth: $(SYNTH_DIR)/1_synth.units.rst

# Synthesis writes the unit statistics beside the netlist.
$(SYNTH_STAT): $(SYNTH_DIR)/1_synth.v
	@test -f $@

$(SWEEP_DIR)/engines%/1_synth.v: $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT)
	$(call run,$(@D)/synth.log,ENGINES=$* SYNTH_OUT=$@ yosys -c flow/synth.tcl)

$(SWEEP_DIR)/cells.rst: $(foreach count,$(SWEEP_ENGINES),$(SWEEP_DIR)/engines$(count)/1_synth.v) flow/cell_table.py
	@python3 flow/cell_table.py --liberty $(SLOW_STD_LIB) --sweep -o $@ \
	  $(foreach count,$(SWEEP_ENGINES),$(count)=$(SWEEP_DIR)/engines$(count)/1_synth.stat.json)
	@cat $@

synth-sweep: $(SWEEP_DIR)/cells.rst

# FLOORPLAN
$(BUILD_DIR)/2_floorplan.sig: $(SYNTH_NETLIST) flow/floorplan.py flow/flow_common.py FORCE
	$(call signature,VARIANT TECH_LEF STD_LEF MACRO_LEFS UTILIZATION NARROW_UTILIZATION ASPECT_RATIO FROZEN_DIE FROZEN_STRIP CORE_MARGIN_X \
	  CORE_MARGIN_Y MACRO_HALO MIN_CHANNEL CHANNEL_DENSITY MOUTH_DEPTH ROOT_AREA_SIZE ROOT_AREA_DENSITY CHANNEL_UNITS CHANNEL_LOGIC_VARIANTS PLACEMENT_ONLY_BLOCKAGES CAPTURE_AT_MOUTH TRACK_PITCH_X TRACK_PITCH_Y \
	  SIGNAL_LAYERS SCAN_FLOP_MAP)

$(FLOORPLAN_ODB): $(BUILD_DIR)/2_floorplan.sig
	$(call run,$(LOG_DIR)/2_floorplan.log,$(OPENROAD_PYTHON) flow/floorplan.py)

floorplan: $(FLOORPLAN_ODB)

# POWER GRID
$(BUILD_DIR)/3_pdn.sig: $(FLOORPLAN_ODB) flow/pdn.tcl flow/common.tcl FORCE
	$(call signature,RAIL_WIDTH TOP_STRAP_WIDTH TOP_STRAP_PITCH TOP_STRAP_OFFSET SRAM_STRAP_WIDTH SRAM_STRAP_PITCH \
	  SRAM_STRAP_OFFSET)

$(PDN_ODB): $(BUILD_DIR)/3_pdn.sig
	$(call run,$(LOG_DIR)/3_pdn.log,$(OPENROAD) flow/pdn.tcl)

pdn: $(PDN_ODB)

# PIN TABLE
# The power grid database holds the floorplan's signal pins and the TopMetal1 supply pins. The table is copied into
# doc/, where the integration notes include it.
.PHONY: pin-table
$(BUILD_DIR)/3_pdn.pins.rst: $(PDN_ODB) scripts/pin_table.py
	$(call run,$(LOG_DIR)/3_pins.log,$(OPENROAD_PYTHON) scripts/pin_table.py --odb $< --out $@)

pin-table: $(BUILD_DIR)/3_pdn.pins.rst
	cp $< doc/pins_$(VARIANT).rst

# SCAN FLOPS
$(BUILD_DIR)/4_scan.sig: $(PDN_ODB) flow/scan_insert.py flow/flow_common.py FORCE
	$(call signature,SCAN_FLOP_MAP CLOCK_GATE_CELLS)

$(SCAN_ODB): $(BUILD_DIR)/4_scan.sig
	$(call run,$(LOG_DIR)/4_scan.log,$(OPENROAD_PYTHON) flow/scan_insert.py)

scan: $(SCAN_ODB)

# GLOBAL PLACEMENT AND SCAN CHAINS
$(BUILD_DIR)/5_1_gpl.sig: $(SCAN_ODB) flow/place.tcl flow/common.tcl flow/rc.tcl $(FUNC_SDC) FORCE
	$(call signature,PLACE_DENSITY REPAIR_DONT_USE PORT_BUFFER PLACE_TIMING_DRIVEN CHANNEL_LOGIC_VARIANTS PLACEMENT_ONLY_BLOCKAGES PLACE_REPAIR_TIMING PLACE_REPAIR_SEQUENCE REPAIR_SETUP_PASSES PLACE_MAX_PHI_COEF PLACE_OVERFLOW PLACE_ROUTABILITY CELL_PAD SIGNAL_LAYERS \
	  ROUTING_ADJUSTMENT SLOW_LIBS)

$(GPL_ODB): $(BUILD_DIR)/5_1_gpl.sig
	$(call run,$(LOG_DIR)/5_1_gpl.log,$(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/5_place.sig: $(GPL_ODB) $(SYNTH_STAT) flow/scan_stitch.py flow/flow_common.py FORCE
	$(call signature,SCAN_FLOP_MAP SYNC_MODULE CORE_CHAINS CHAIN_BAND MACRO_HALO)

$(PLACE_ODB): $(BUILD_DIR)/5_place.sig
	$(call run,$(LOG_DIR)/5_2_stitch.log,$(OPENROAD_PYTHON) flow/scan_stitch.py)

# The stitch writes the chains beside the placed database; without this rule the report pattern below would claim it.
$(CHAINS_JSON): $(PLACE_ODB) ;

place: $(PLACE_ODB)

# CLOCK TREE AND TIMING REPAIR
export CTS_ODB := $(BUILD_DIR)/6_cts.odb

$(BUILD_DIR)/6_cts.sig: $(PLACE_ODB) flow/cts.tcl flow/clock_sinks.tcl flow/common.tcl flow/rc.tcl $(FUNC_SDC) FORCE
	$(call signature,CTS_ROOT_BUFFER REPAIR_DONT_USE CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_CLUSTER_SIZE CTS_MACRO_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_OPTIONS \
	  CLOCK_SINK_REACH CLOCK_SINK_BUFFER REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN REPAIR_SIZE_SLACK REPAIR_SETUP_SEQUENCE REPAIR_SETUP_PASSES \
	  CTS_REPAIR_SETUP SETUP_MARGIN HOLD_MARGIN SIGNAL_LAYERS SLOW_LIBS FAST_LIBS)

$(CTS_ODB): $(BUILD_DIR)/6_cts.sig
	$(call run,$(LOG_DIR)/6_cts.log,CORNERS="slow fast" $(OPENROAD) flow/cts.tcl)

cts: $(CTS_ODB)

# ROUTING
export GRT_ODB := $(BUILD_DIR)/7_1_grt.odb
export ROUTE_ODB := $(BUILD_DIR)/7_route.odb

$(BUILD_DIR)/7_1_grt.sig: $(CTS_ODB) flow/route.tcl flow/clock_sinks.tcl flow/common.tcl flow/rc.tcl $(FUNC_SDC) FORCE
	$(call signature,SIGNAL_LAYERS REPAIR_DONT_USE ROUTING_ADJUSTMENT CONGESTION_ITERATIONS ANTENNA_MARGIN ROUTE_ANTENNA_REPAIR \
	  ROUTE_REPAIR_HOLD HOLD_MARGIN FILL_CELLS CLOCK_SINK_REACH CLOCK_SINK_BUFFER CTS_CLUSTER_SIZE SLOW_LIBS FAST_LIBS)

$(GRT_ODB): $(BUILD_DIR)/7_1_grt.sig
	$(call run,$(LOG_DIR)/7_1_grt.log,CORNERS="slow fast" $(OPENROAD) flow/route.tcl)

$(BUILD_DIR)/7_route.sig: $(GRT_ODB) flow/droute.tcl flow/common.tcl FORCE
	$(call signature,SIGNAL_LAYERS DROUTE_END_ITER DROUTE_THREADS)

# Detailed routing starts only where global routing left few overflows. From 3,331 it had 19,206 markers left after
# an hour (G9), from 657 it ended at 62 (P15). The count is the global route's last congestion table in its log, since
# the router writes no congestion report file when nothing overflows.
$(ROUTE_ODB): $(BUILD_DIR)/7_route.sig
	@awk -v limit=$(ROUTE_OVERFLOW_LIMIT) '/Final congestion report/ { table = 1 } table && /^Total/ { total = $$NF; seen = 1; table = 0 } \
	  END { if (!seen) { print "no congestion table in the global route log: not routed"; exit 1 } \
	  if (total > limit) { printf "global route left %d overflows, over %d: not routed\n", total, limit; exit 1 } \
	  printf "global route left %d overflows\n", total }' $(LOG_DIR)/7_1_grt.log
	$(call run,$(LOG_DIR)/7_2_droute.log,$(OPENROAD) flow/droute.tcl)

route: $(ROUTE_ODB)

# ECO ON THE ROUTED DATABASE
# Slew, capacitance, fanout, hold and antennas, repaired on the extracted wires of each corner; only new and resized
# cells move, and only their nets are routed again.
export ECO_ODB := $(BUILD_DIR)/7_3_eco.odb
EXTRACT = $(OPENROAD) flow/extract.tcl

# Extraction reruns when its script or rules change, not when another setting does, since a SPEF carries the date
# of its writing and the closing stage's signature its checksum.
$(BUILD_DIR)/extract.sig: flow/extract.tcl flow/common.tcl FORCE
	$(call signature,RCX_RULES)

$(BUILD_DIR)/7_3_eco.%.spef: $(ROUTE_ODB) $(BUILD_DIR)/extract.sig
	$(call run,$(LOG_DIR)/7_3_extract_$*.log,EXTRACT_ODB=$< EXTRACT_CORNER=$* EXTRACT_SPEF=$@ $(EXTRACT))

$(BUILD_DIR)/7_3_eco.sig: $(ROUTE_ODB) $(BUILD_DIR)/7_3_eco.slow.spef $(BUILD_DIR)/7_3_eco.fast.spef flow/eco.tcl \
  flow/clock_chains.tcl flow/eco_fixes.tcl flow/common.tcl flow/rc.tcl $(FUNC_SDC) FORCE
	$(call signature,SIGNAL_LAYERS REPAIR_DONT_USE ROUTING_ADJUSTMENT REPAIR_SIZE_SLACK ECO_REPAIR_SETUP ECO_SETUP_SEQUENCE \
	  REPAIR_SETUP_PASSES SETUP_MARGIN HOLD_MARGIN ANTENNA_MARGIN ECO_ANTENNA_ROUNDS CHAIN_BUFFER FILL_CELLS DROUTE_END_ITER \
	  DROUTE_THREADS PORT_SKEW_TARGET PORT_SKEW_SKIP REBUFFER_CHAIN_MIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_MARGIN HOLD_PAD_CELL HOLD_PAD_SETUP \
	  MACRO_OUTPUT_LOAD MACRO_OUTPUT_BUFFER SLOW_LIBS FAST_LIBS)

$(ECO_ODB): $(BUILD_DIR)/7_3_eco.sig
	$(call run,$(LOG_DIR)/7_3_eco.log,CORNERS="slow fast" $(OPENROAD) flow/eco.tcl)

eco: $(ECO_ODB)

# ELECTRICAL CHECK AFTER THE ANTENNA ROUNDS
# The antenna rounds reroute nets after the closing stage's repair, and sign-off holds clock pins at the typical
# corner, which the closing stage does not load. This stage reads all three corners on the closing stage's wires,
# can skew the clocks of registers that launch or capture the worst paths (SKEW_ROUNDS), and mends what is over a
# limit there.
export ELECTRICAL_ODB := $(BUILD_DIR)/7_4_electrical.odb

$(BUILD_DIR)/7_4_electrical.%.spef: $(ECO_ODB) $(BUILD_DIR)/extract.sig
	$(call run,$(LOG_DIR)/7_4_extract_$*.log,EXTRACT_ODB=$< EXTRACT_CORNER=$* EXTRACT_SPEF=$@ $(EXTRACT))

$(BUILD_DIR)/7_4_electrical.sig: $(ECO_ODB) $(foreach corner,slow typ fast,$(BUILD_DIR)/7_4_electrical.$(corner).spef) \
  flow/electrical.tcl flow/common.tcl flow/rc.tcl $(FUNC_SDC) FORCE
	$(call signature,SIGNAL_LAYERS REPAIR_DONT_USE ROUTING_ADJUSTMENT HOLD_MARGIN ANTENNA_MARGIN ECO_ANTENNA_ROUNDS FILL_CELLS \
	  DROUTE_END_ITER DROUTE_THREADS CLOCK_SLEW_TARGET CLOCK_BRANCH_REACH CLOCK_BRANCH_BUFFER \
	  SKEW_MARGIN SKEW_ROUNDS SKEW_ADVANCE_BUFFER SKEW_ADVANCE_DELAY SKEW_DELAY_BUFFER SKEW_DELAY_STEP SKEW_FANOUT SKEW_SPREAD SLOW_LIBS TYP_LIBS FAST_LIBS)

$(ELECTRICAL_ODB): $(BUILD_DIR)/7_4_electrical.sig
	$(call run,$(LOG_DIR)/7_4_electrical.log,CORNERS="slow typ fast" $(OPENROAD) flow/electrical.tcl)

electrical: $(ELECTRICAL_ODB)

# FINAL DATABASE, EXTRACTION AND GDS
export FINAL_ODB := $(BUILD_DIR)/6_final.odb
export FINAL_SOURCE := $(if $(filter 1,$(ECO)),$(ELECTRICAL_ODB),$(ROUTE_ODB))

$(BUILD_DIR)/6_final.sig: $(FINAL_SOURCE) flow/final.tcl flow/common.tcl flow/rc.tcl $(FUNC_SDC) FORCE
	$(call signature,ECO IMAGE_WIDTH SLOW_LIBS FAST_LIBS TYP_LIBS)

$(FINAL_ODB): $(BUILD_DIR)/6_final.sig
	@mkdir -p -m 700 $(BUILD_DIR)/qt
	$(call run,$(LOG_DIR)/8_final.log,QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD_DIR)/qt $(OPENROAD) flow/final.tcl)

$(BUILD_DIR)/6_final.%.spef: $(FINAL_ODB) $(BUILD_DIR)/extract.sig
	$(call run,$(LOG_DIR)/8_extract_$*.log,EXTRACT_ODB=$< EXTRACT_CORNER=$* EXTRACT_SPEF=$@ $(EXTRACT))

$(BUILD_DIR)/6_final.timing.log: $(FINAL_ODB) $(BUILD_DIR)/6_final.slow.spef $(BUILD_DIR)/6_final.fast.spef flow/timing.tcl
	$(call run,$@,CORNERS="slow fast" TIMING_ODB=$< TIMING_SPEF_STEM=$(BUILD_DIR)/6_final TIMING_OUT=$(BUILD_DIR)/6_final \
	  $(OPENROAD) flow/timing.tcl)
	@grep -A1 -E "^(tns|worst slack)" $@ || true

$(BUILD_DIR)/6_final.gds: $(FINAL_ODB) flow/stream.py
	$(call run,$(LOG_DIR)/8_stream.log,$(PYTHON_EXE) flow/stream.py)

$(BUILD_DIR)/6_final.%.sdc: $(FINAL_ODB) constraints/klodzko_%.sdc flow/sdc.tcl
	$(call run,$(LOG_DIR)/8_sdc_$*.log,MODE_SDC=constraints/klodzko_$*.sdc VIEW_SDC=$@ $(OPENROAD) flow/sdc.tcl)

$(BUILD_DIR)/6_final.%.lib: $(FINAL_ODB) $(BUILD_DIR)/6_final.%.spef flow/views.tcl
	$(call run,$(LOG_DIR)/8_views_$*.log,CORNERS=$* $(OPENROAD) flow/views.tcl)

# The final stage writes the DEF, both netlists and the LEF abstract beside the database.
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.pg.v $(BUILD_DIR)/6_final.lef: $(FINAL_ODB) ;

final: $(FINAL_ODB) $(BUILD_DIR)/6_final.timing.log
gds: $(BUILD_DIR)/6_final.gds
views: gds $(foreach suffix,def v pg.v lef,$(BUILD_DIR)/6_final.$(suffix)) \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/6_final.$(corner).lib $(BUILD_DIR)/6_final.$(corner).spef) \
  $(foreach mode,func shift,$(BUILD_DIR)/6_final.$(mode).sdc)

# REPORTS
# The picture needs Qt without a display, and Qt wants a runtime folder of its own.
$(BUILD_DIR)/5_place.%.sig: $(PLACE_ODB) flow/report.tcl flow/common.tcl flow/rc.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call signature,SIGNAL_LAYERS REPAIR_DONT_USE ROUTING_ADJUSTMENT CONGESTION_ITERATIONS IMAGE_WIDTH SLOW_LIBS)

$(BUILD_DIR)/5_place.%.json: $(BUILD_DIR)/5_place.%.sig
	@mkdir -p -m 700 $(BUILD_DIR)/qt
	$(call run,$(LOG_DIR)/5_3_report_$*.log,MODE=$* QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD_DIR)/qt \
	  $(OPENROAD) flow/report.tcl)
	@cat $@

reports: $(BUILD_DIR)/5_place.func.json $(BUILD_DIR)/5_place.shift.json

# TIMING PROBE
# Clock arrival by unit, the failing setup paths with their skew and wire-driven share, and estimated against
# extracted wire capacitance, at the slow corner: 'make timing-probe' on the final database with its extraction,
# 'make timing-probe PROBE_STAGE=6_cts' on the tree stage's database with placement estimates.
.PHONY: timing-probe
PROBE_STAGE ?= 6_final
timing-probe: $(BUILD_DIR)/$(PROBE_STAGE).odb $(if $(filter 6_final,$(PROBE_STAGE)),$(BUILD_DIR)/6_final.slow.spef)
	$(call run,$(LOG_DIR)/probe_$(PROBE_STAGE).log,PROBE_ODB=$< PROBE_OUT=$(BUILD_DIR)/probe/$(PROBE_STAGE) \
	  PROBE_SPEF=$(if $(filter 6_final,$(PROBE_STAGE)),$(BUILD_DIR)/6_final.slow.spef) CORNERS=slow \
	  $(OPENROAD) scripts/timing_probe.tcl)
	@python3 scripts/timing_probe.py $(BUILD_DIR)/probe/$(PROBE_STAGE) | tee $(BUILD_DIR)/probe/$(PROBE_STAGE).rst

flow: synth reports

# CHECKS
# The narrow outline is held to the base outline's pins.
REFERENCE_ODB := $(if $(filter-out base,$(VARIANT)),build/klodzko-base/2_floorplan.odb)
CHECK_FLOORPLAN = $(OPENROAD_PYTHON) scripts/check_floorplan.py --config flow/config.mk --variant $(VARIANT) \
  --synth-stat $(SYNTH_STAT) $(if $(REFERENCE_ODB),--reference $(REFERENCE_ODB))
FAULT_DIR := $(BUILD_DIR)/fault
FAULT_EXPECTED := tests/faults/floorplan_expected.txt $(if $(REFERENCE_ODB),tests/faults/floorplan_narrow_expected.txt)

ifneq ($(VARIANT),base)
build/klodzko-base/%.odb: FORCE
	$(MAKE) VARIANT=base REFERENCE_ODB= BUILD_DIR=$(patsubst %/,%,$(dir $@)) $@
endif

check-floorplan: $(PLACE_ODB) $(REFERENCE_ODB)
	$(call run,$(LOG_DIR)/check_floorplan.log,$(CHECK_FLOORPLAN) --odb $(PLACE_ODB))
	@tail -3 $(LOG_DIR)/check_floorplan.log

# The check must fail on a placed database with a known set of faults, and name each of them.
check-floorplan-fault: $(PLACE_ODB) $(REFERENCE_ODB)
	@mkdir -p $(FAULT_DIR)
	$(call run,$(FAULT_DIR)/make_fault.log,$(OPENROAD_PYTHON) tests/faults/floorplan_fault.py $(PLACE_ODB) \
	  $(FAULT_DIR)/5_place.odb)
	@if $(CHECK_FLOORPLAN) --odb $(FAULT_DIR)/5_place.odb > $(FAULT_DIR)/check.log 2>&1; then \
	  echo "check_floorplan passed the faulty database $(FAULT_DIR)/5_place.odb"; exit 1; fi
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(FAULT_DIR)/check.log || { echo "check_floorplan missed: $$expected"; exit 1; }; \
	done < <(cat $(FAULT_EXPECTED))
	@echo "check_floorplan found every fault in $(FAULT_EXPECTED)"

ci-flow:
	$(MAKE) VARIANT=base ci-flow-base

ci-flow-base: reports check-floorplan check-floorplan-fault

# VERIFICATION
.PHONY: model-test bench engine-bench signoff-function signoff-early ci

model-test:
	python3 -m pytest -q model

bench:
	bash tb/run.sh

engine-bench:
	bash tests/engine/run.sh

signoff-function:
	signoff run signoff/klodzko.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_CORES)

signoff-early: $(PLACE_ODB)
	signoff run signoff/klodzko.toml --early $(PLACE_ODB) --out build/signoff/early -j $(SIGNOFF_CORES)

# The test command. Every step must pass; the flow fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, and the floorplan check must also fail on its faulty input.
ci: model-test signoff-function
	$(MAKE) VARIANT=base ci-flow-base
	$(MAKE) VARIANT=base signoff-early
	$(MAKE) VARIANT=base held-words held-words-fault
	$(MAKE) VARIANT=base scan-enable scan-enable-fault SCAN_ENABLE_ODB=build/klodzko-base/5_place.odb

# SIGN-OFF
# The whole run from a clean checkout: every stage to GDS and the views, the sign-off command, then the project's
# own checks. A failure of the command or of one own check does not stop the other own checks, and make still fails
# at the end.
.PHONY: signoff signoff-run
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
# The narrow revision is judged against the base revision's final database as well.
SIGNOFF_CONFIG := $(if $(filter base,$(VARIANT)),signoff/klodzko.toml,signoff/klodzko_$(VARIANT).toml)
FROZEN_START := $(if $(filter-out base,$(VARIANT)),build/klodzko-base/6_final.odb)
signoff-run: gds views $(FROZEN_START)
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --out build/signoff/$(VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

SIGNOFF_VARIANTS ?= base narrow
signoff:
	@status=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  $(MAKE) VARIANT=$$variant signoff-run || status=1; \
	  $(MAKE) -k VARIANT=$$variant own-checks || status=1; \
	done; \
	exit $$status

# OWN CHECKS
# Scan shift through every chain, four-state reset simulation, idle power, staging reads with late held words and
# the timing of scan_en, each with its faulty input.
include scripts/checks.mk

.PHONY: own-checks
own-checks: scan-shift scan-shift-fault reset-xsim reset-xsim-fault idle-power idle-power-fault check-floorplan \
  check-floorplan-fault held-words held-words-fault scan-enable scan-enable-fault

# CLEAN
clean-flow:
	rm -rf $(SYNTH_DIR) $(BUILD_DIR) $(SWEEP_DIR)
