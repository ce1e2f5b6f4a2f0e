DESIGN := mtt
.DELETE_ON_ERROR:
OUTLINE ?= base
THREADS ?= 8
PYTHON ?= python3
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/mtt_func.sdc
FLOW_HOME ?= /opt/orfs/flow
REGFILE_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
CORE_WIDTH ?= 227
CORE_HEIGHT_BASE ?= 178.74
CORE_HEIGHT_FINAL ?= 160.38
SYNTH_VT ?= RVT LVT SLVT
PENDING_DEPTH ?=

BUILD_DIR := build/$(DESIGN)
SYNTH_DIR := $(BUILD_DIR)/synth
STAGE_DIR := $(BUILD_DIR)/$(OUTLINE)
BASE_PINS := $(BUILD_DIR)/base/pins.tcl
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

export FLOW_HOME OUTLINE THREADS SDC_FILE REGFILE_LIB CORE_WIDTH CORE_HEIGHT_BASE CORE_HEIGHT_FINAL
export SYNTH_VT PENDING_DEPTH SYNTH_DIR STAGE_DIR BASE_PINS

# the layout picture is drawn without a display
export QT_QPA_PLATFORM := offscreen
TIMED = /usr/bin/time -f "%e s elapsed, %M kB peak" -o

FLOW_LIB := flow/settings.tcl flow/layout_settings.tcl flow/lib.tcl flow/checks.tcl
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(REGFILE_LIB) flow/settings.tcl flow/synth.tcl flow/clock_gate_map.v \
	flow/sync_reset_map.v
FLOORPLAN_INPUTS = $(SYNTH_DIR)/$(DESIGN).v $(SDC_FILE) $(REGFILE_LIB) $(FLOW_LIB) \
	flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_final.tcl flow/pdn.tcl \
	$(if $(filter final,$(OUTLINE)),$(BASE_PINS))
GLOBAL_PLACE_INPUTS = $(STAGE_DIR)/floorplan.odb $(SDC_FILE) $(REGFILE_LIB) $(FLOW_LIB) flow/global_place.tcl flow/scan.tcl \
	constraints/mtt_common.tcl
PLACE_INPUTS = $(STAGE_DIR)/global_place.odb $(SDC_FILE) $(REGFILE_LIB) $(FLOW_LIB) flow/place.tcl flow/image.tcl
OUTLINE_VARS = $(FLOW_HOME) $(OUTLINE) $(CORE_WIDTH) $(CORE_HEIGHT_BASE) $(CORE_HEIGHT_FINAL) $(SYNTH_VT)

# a stage reruns when the contents of its inputs change, not their dates, so that a fresh checkout
# keeps a restored build: each stamp is rewritten only when its hashes differ
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place ci-flow check-floorplan check-floorplan-fault clean FORCE ci bench-case7
.PHONY: bench-case8 bench-case9 bench-protect bench-protect-fault bench-pending bench-pending-fault
.PHONY: cts route eco leaves eco2 eco3 leakage fix final gds views signoff picture readme-picture power-sources compare-pins compare-pins-fault correlate
.PHONY: report-paths

all:
	$(MAKE) place OUTLINE=base
	$(MAKE) place OUTLINE=final

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(STAGE_DIR)/floorplan.odb
place: $(STAGE_DIR)/place.odb

ci-flow:
	$(MAKE) place OUTLINE=base

# synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(FLOW_HOME) $(SYNTH_VT) $(PENDING_DEPTH))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	RTL_FILES="$(RTL_FILES)" $(TIMED) $(SYNTH_DIR)/synth.time yosys -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_count.txt

# floorplan
$(STAGE_DIR)/floorplan.sha256: FORCE $(SYNTH_DIR)/$(DESIGN).v $(if $(filter final,$(OUTLINE)),$(BASE_PINS))
	$(call stamp,$(FLOORPLAN_INPUTS),$(OUTLINE_VARS))

$(STAGE_DIR)/floorplan.odb: $(STAGE_DIR)/floorplan.sha256
	$(TIMED) $(STAGE_DIR)/floorplan.time openroad -no_init -no_splash -exit flow/floorplan.tcl > $(STAGE_DIR)/floorplan.log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/floorplan.log; exit 1; }

ifeq ($(OUTLINE),final)
$(BASE_PINS): FORCE
	$(MAKE) floorplan OUTLINE=base
endif

# final outline from the base outline's repaired netlist
# the final outline keeps the base's logic and scan chains, so its floorplan starts from the base's repaired
# database with the fillers, taps, buffers, dummy clock loads and clock gate copies taken out. That is the
# database ahead of the base's leakage recovery, because each outline recovers leakage on its own timing.
# floorplan.tcl reads its netlist from SYNTH_DIR, which names the start folder for the final outline's
# floorplan alone.
ifeq ($(OUTLINE),final)
FINAL_START_DIR := $(STAGE_DIR)/start
FINAL_START_ODB := $(BUILD_DIR)/base/leakage_start.odb
FINAL_START_INPUTS = $(FINAL_START_ODB) $(FLOW_LIB) flow/final_start.tcl flow/scan_kept.tcl flow/scan.tcl \
	flow/scan_order.tcl
GLOBAL_PLACE_INPUTS += flow/scan_kept.tcl flow/scan_order.tcl $(FINAL_START_DIR)/scan_chains.json

$(FINAL_START_ODB): FORCE
	$(MAKE) leakage OUTLINE=base

$(FINAL_START_DIR)/inputs.sha256: FORCE $(FINAL_START_ODB)
	$(call stamp,$(FINAL_START_INPUTS),$(OUTLINE_VARS))

$(FINAL_START_DIR)/$(DESIGN).v: $(FINAL_START_DIR)/inputs.sha256
	START_DIR=$(FINAL_START_DIR) START_ODB=$(FINAL_START_ODB) $(TIMED) $(FINAL_START_DIR)/start.time \
		openroad -no_init -no_splash -exit flow/final_start.tcl > $(FINAL_START_DIR)/start.log 2>&1 \
		|| { tail -20 $(FINAL_START_DIR)/start.log; exit 1; }
	@cat $(FINAL_START_DIR)/start_summary.rpt

$(STAGE_DIR)/floorplan.sha256: $(FINAL_START_DIR)/$(DESIGN).v
$(STAGE_DIR)/floorplan.sha256 $(STAGE_DIR)/floorplan.odb: private SYNTH_DIR = $(FINAL_START_DIR)
endif

# global placement and scan stitching
$(STAGE_DIR)/global_place.sha256: FORCE $(STAGE_DIR)/floorplan.odb
	$(call stamp,$(GLOBAL_PLACE_INPUTS),$(OUTLINE_VARS))

$(STAGE_DIR)/global_place.odb: $(STAGE_DIR)/global_place.sha256
	$(TIMED) $(STAGE_DIR)/global_place.time openroad -no_init -no_splash -exit flow/global_place.tcl \
		> $(STAGE_DIR)/global_place.log 2>&1 || { tail -20 $(STAGE_DIR)/global_place.log; exit 1; }
	@cat $(STAGE_DIR)/scan_chains.rpt

# placement
$(STAGE_DIR)/place.sha256: FORCE $(STAGE_DIR)/global_place.odb
	$(call stamp,$(PLACE_INPUTS),$(OUTLINE_VARS))

$(STAGE_DIR)/place.odb: $(STAGE_DIR)/place.sha256
	$(TIMED) $(STAGE_DIR)/place.time openroad -no_init -no_splash -exit flow/place.tcl > $(STAGE_DIR)/place.log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/place.log; exit 1; }
	IMAGE_STAGE=place openroad -no_init -no_splash -exit flow/image.tcl > $(STAGE_DIR)/place_image.log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/place_image.log; exit 1; }
	@cat $(STAGE_DIR)/place_summary.rpt

# scan shift and four-state reset simulations, and the chain check on a faulty chain list
SIM_DIR := build/checks/$(OUTLINE)/sim
SIM_NETLIST ?= $(STAGE_DIR)/6_final.v
.PHONY: scan-sim four-state-sim scan-sim-fault four-state-sim-fault check-chains-fault

scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SIM_NETLIST) --chains $(STAGE_DIR)/scan_chains.json --work $(SIM_DIR)/shift

four-state-sim:
	$(PYTHON) scripts/four_state_sim.py --netlist $(SYNTH_DIR)/$(DESIGN).v --work $(SIM_DIR)/four_state_synth
	if [ -f $(SIM_NETLIST) ]; then \
		$(PYTHON) scripts/four_state_sim.py --netlist $(SIM_NETLIST) --work $(SIM_DIR)/four_state_layout; fi

scan-sim-fault:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) tests/faults/scan_break_link.py --netlist $(SIM_NETLIST) --chains $(STAGE_DIR)/scan_chains.json --out $(SIM_DIR)/scan_break_link.v
	@if $(PYTHON) scripts/scan_shift_sim.py --netlist $(SIM_DIR)/scan_break_link.v --chains $(STAGE_DIR)/scan_chains.json \
		--work $(SIM_DIR)/shift_fault > $(SIM_DIR)/scan_sim_fault.log 2>&1; then \
		echo "scan-sim-fault: the simulation passed a broken chain"; exit 1; fi
	@grep -q "^FAIL  chain  3 .*the pattern comes out after" $(SIM_DIR)/scan_sim_fault.log \
		|| { cat $(SIM_DIR)/scan_sim_fault.log; echo "scan-sim-fault: expected failure missing"; exit 1; }
	@echo "scan-sim-fault: the simulation rejects the broken chain as expected"

four-state-sim-fault:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) tests/faults/four_state_cut_reset.py --netlist $(SYNTH_DIR)/$(DESIGN).v --hold resp_valid_q_reg --out $(SIM_DIR)/four_state_hold.v
	@if $(PYTHON) scripts/four_state_sim.py --netlist $(SIM_DIR)/four_state_hold.v --work $(SIM_DIR)/four_state_fault \
		> $(SIM_DIR)/four_state_fault.log 2>&1; then \
		echo "four-state-sim-fault: the simulation passed an uncleared valid register"; exit 1; fi
	@grep -q "^FAIL  resp_valid known after rst_n" $(SIM_DIR)/four_state_fault.log \
		|| { cat $(SIM_DIR)/four_state_fault.log; echo "four-state-sim-fault: expected failure missing"; exit 1; }
	@echo "four-state-sim-fault: the simulation rejects the uncleared valid register as expected"

check-chains-fault:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) tests/faults/scan_bad_chains.py --chains $(STAGE_DIR)/scan_chains.json --out $(SIM_DIR)/scan_bad_chains.json
	@if $(PYTHON) scripts/check_floorplan.py --def $(STAGE_DIR)/place.def --settings flow/layout_settings.tcl \
		--chains $(SIM_DIR)/scan_bad_chains.json > $(SIM_DIR)/check_chains_fault.log 2>&1; then \
		echo "check-chains-fault: the check passed a faulty chain list"; exit 1; fi
	@grep -Eq "^FAIL  scan chain ends: chain 15 ends on u_apb\.[a-z_]+_sync\.first_stage_reg" $(SIM_DIR)/check_chains_fault.log \
		&& grep -q "^FAIL  scan chain balance" $(SIM_DIR)/check_chains_fault.log \
		|| { cat $(SIM_DIR)/check_chains_fault.log; echo "check-chains-fault: expected failures missing"; exit 1; }
	@echo "check-chains-fault: the check rejects the faulty chain list as expected"

# the register bank's counters in the synthesized netlist, each flop behind a clock gate whose enable
# comes from registers, and the check on a netlist with one counter flop on clk and one gate enable on a pin
.PHONY: check-counter-gates check-counter-gates-fault

check-counter-gates: $(SYNTH_DIR)/$(DESIGN).v
	$(PYTHON) scripts/check_counter_gates.py --netlist $(SYNTH_DIR)/$(DESIGN).v

check-counter-gates-fault: $(SYNTH_DIR)/$(DESIGN).v
	@mkdir -p $(BUILD_DIR)/checks
	@$(PYTHON) tests/faults/counter_gate_bypass.py --netlist $(SYNTH_DIR)/$(DESIGN).v --out $(BUILD_DIR)/checks/counter_gate_bypass.v
	@if $(PYTHON) scripts/check_counter_gates.py --netlist $(BUILD_DIR)/checks/counter_gate_bypass.v \
		> $(BUILD_DIR)/checks/counter_gates_fault.log 2>&1; then \
		echo "check-counter-gates-fault: the check passed a counter flop on clk"; exit 1; fi
	@grep -q "^FAIL  u_registers.stale_fills: 1 of 32 flops are clocked on clk directly" $(BUILD_DIR)/checks/counter_gates_fault.log \
		&& grep -q "^FAIL  u_registers.bounds_faults: the enable of clock gate .* reaches the input pin lookup_valid" \
		$(BUILD_DIR)/checks/counter_gates_fault.log \
		|| { cat $(BUILD_DIR)/checks/counter_gates_fault.log; echo "check-counter-gates-fault: expected failures missing"; exit 1; }
	@echo "check-counter-gates-fault: the check rejects the flop on clk and the pin in a gate enable as expected"

# pins of the two outlines, and the record of the north pins' moves
compare-pins:
	@mkdir -p $(BUILD_DIR)/final/views
	$(PYTHON) scripts/compare_pins.py --base $(BUILD_DIR)/base/6_final.def --final $(BUILD_DIR)/final/6_final.def \
		--moves $(BUILD_DIR)/final/views/$(DESIGN)_north_pin_moves.csv

compare-pins-fault:
	@mkdir -p $(BUILD_DIR)/checks
	@$(PYTHON) tests/faults/pins_moved_east.py --def $(BUILD_DIR)/final/6_final.def --out $(BUILD_DIR)/checks/pins_moved_east.def
	@if $(PYTHON) scripts/compare_pins.py --base $(BUILD_DIR)/base/6_final.def --final $(BUILD_DIR)/checks/pins_moved_east.def \
		> $(BUILD_DIR)/checks/compare_pins_fault.log 2>&1; then \
		echo "compare-pins-fault: the comparison passed a moved east pin"; exit 1; fi
	@grep -q "^FAIL  resp_valid: east pin at" $(BUILD_DIR)/checks/compare_pins_fault.log \
		|| { cat $(BUILD_DIR)/checks/compare_pins_fault.log; echo "compare-pins-fault: expected failure missing"; exit 1; }
	@echo "compare-pins-fault: the comparison rejects the moved east pin as expected"

# floorplan check
check-floorplan: $(STAGE_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(STAGE_DIR)/place.def --settings flow/layout_settings.tcl \
		--chains $(STAGE_DIR)/scan_chains.json

# each faulty floorplan must fail the check, with every line of its .expected file (full-line regular
# expressions) in the check's output
define floorplan_fault
	@test -s $(basename $(1)).expected || { echo "check-floorplan-fault: no expected lines for $(1)"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py --def $(1) $(2) --settings flow/layout_settings.tcl \
		> $(BUILD_DIR)/$(3) 2>&1; then echo "check-floorplan-fault: the check passed $(1)"; exit 1; fi
	@while IFS= read -r line; do grep -qxE -- "$$line" $(BUILD_DIR)/$(3) \
		|| { cat $(BUILD_DIR)/$(3); echo "check-floorplan-fault: $(1) lacks the failure $$line"; exit 1; }; \
		done < $(basename $(1)).expected
endef

check-floorplan-fault:
	@mkdir -p $(BUILD_DIR)
	$(call floorplan_fault,tests/faults/north_strip_macro.def,,check_floorplan_fault.log)
	$(call floorplan_fault,tests/faults/strip_gap_macro.def,--outline base,check_floorplan_fault_strip_gap.log)
	$(call floorplan_fault,tests/faults/north_band_macro.def,--outline final,check_floorplan_fault_north_band.log)
	@echo "check-floorplan-fault: the check rejects the faulty floorplans as expected"

# clock tree, routing and the final database
# each stage reads the previous stage's database and reruns when that or its own scripts change
LATER_INPUTS = $(SDC_FILE) $(REGFILE_LIB) $(FLOW_LIB)
define later_stage
$(STAGE_DIR)/$(1).sha256: FORCE $(STAGE_DIR)/$(2).odb
	$$(call stamp,$(STAGE_DIR)/$(2).odb $(LATER_INPUTS) flow/$(1).tcl $(4),$(OUTLINE_VARS))

$(STAGE_DIR)/$(3): $(STAGE_DIR)/$(1).sha256
	$(TIMED) $(STAGE_DIR)/$(1).time openroad -no_init -no_splash -exit flow/$(1).tcl > $(STAGE_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/$(1).log; exit 1; }
	@cat $(STAGE_DIR)/$(1)_summary.rpt
endef
$(eval $(call later_stage,cts,place,cts.odb,flow/clock_gates.tcl flow/clock_trunk.tcl flow/scan.tcl flow/scan_order.tcl flow/scan_kept.tcl flow/macro_clocks.tcl constraints/mtt_common.tcl))
$(eval $(call later_stage,final,fix,6_final.odb))

# routing; the final outline runs it through flow/route_final.tcl
ROUTE_SCRIPT := $(if $(filter final,$(OUTLINE)),flow/route_final.tcl)
$(STAGE_DIR)/route.sha256: FORCE $(STAGE_DIR)/cts.odb
	$(call stamp,$(STAGE_DIR)/cts.odb $(LATER_INPUTS) flow/route.tcl $(ROUTE_SCRIPT),$(OUTLINE_VARS))

$(STAGE_DIR)/route.odb: $(STAGE_DIR)/route.sha256
	$(TIMED) $(STAGE_DIR)/route.time openroad -no_init -no_splash -exit $(or $(ROUTE_SCRIPT),flow/route.tcl) \
		> $(STAGE_DIR)/route.log 2>&1 || { tail -20 $(STAGE_DIR)/route.log; exit 1; }
	@cat $(STAGE_DIR)/route_summary.rpt

# three repair rounds on the routed database, each starting from a database and parasitics saved in a
# session of its own; a round whose routing stopped on a pin without an access point (exit status 3) is
# routed again in new sessions, twice at most. In the final outline a stage between the first two
# rounds moves late port registers to earlier clock leaves (flow/eco_leaves.tcl). A last stage relieves
# drivers over their capacitance limit and recovers leakage by threshold voltage (flow/eco_leakage.tcl), and
# a stage after it resizes the clock gates above late port registers and mends the hold misses that
# the repair rounds left (flow/eco_fix.tcl).
define eco_stage
$(STAGE_DIR)/$(1).sha256: FORCE $(STAGE_DIR)/$(2).odb
	$$(call stamp,$(STAGE_DIR)/$(2).odb $(LATER_INPUTS) flow/eco.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/clock_trunk.tcl flow/macro_clocks.tcl $(3),$(OUTLINE_VARS))

$(STAGE_DIR)/$(1).odb: $(STAGE_DIR)/$(1).sha256
	ECO_STAGE=$(1) ECO_INPUT=$(2) $(TIMED) $(STAGE_DIR)/$(1)_extract.time openroad -no_init -no_splash -exit flow/eco_extract.tcl \
		> $(STAGE_DIR)/$(1)_extract.log 2>&1 || { tail -20 $(STAGE_DIR)/$(1)_extract.log; exit 1; }
	@rm -f $(STAGE_DIR)/$(1)_retry*.log
	ECO_STAGE=$(1) $(TIMED) $(STAGE_DIR)/$(1).time openroad -no_init -no_splash -exit $(or $(firstword $(3)),flow/eco.tcl) \
		> $(STAGE_DIR)/$(1).log 2>&1; status=$$$$?; log=$(STAGE_DIR)/$(1).log; \
	for attempt in 2 3; do \
		[ $$$$status -eq 3 ] || break; \
		log=$(STAGE_DIR)/$(1)_retry$$$$attempt.log; \
		ECO_STAGE=$(1) $(TIMED) $(STAGE_DIR)/$(1)_retry$$$$attempt.time openroad -no_init -no_splash -exit \
			flow/eco_route.tcl > $$$$log 2>&1; status=$$$$?; \
	done; \
	[ $$$$status -eq 0 ] || { tail -20 $$$$log; exit 1; }
	@cat $(STAGE_DIR)/$(1)_summary.rpt
endef
$(eval $(call eco_stage,eco,route))
ifeq ($(OUTLINE),final)
$(eval $(call eco_stage,leaves,eco,flow/eco_leaves.tcl flow/clock_gates.tcl))
$(eval $(call eco_stage,eco2,leaves))
else
$(eval $(call eco_stage,eco2,eco))
endif
$(eval $(call eco_stage,eco3,eco2))
$(eval $(call eco_stage,leakage,eco3,flow/eco_leakage.tcl))
$(eval $(call eco_stage,fix,leakage,flow/eco_fix.tcl))

cts: $(STAGE_DIR)/cts.odb
route: $(STAGE_DIR)/route.odb
eco: $(STAGE_DIR)/eco.odb
leaves: $(STAGE_DIR)/leaves.odb
eco2: $(STAGE_DIR)/eco2.odb
eco3: $(STAGE_DIR)/eco3.odb
leakage: $(STAGE_DIR)/leakage.odb
fix: $(STAGE_DIR)/fix.odb
final: $(STAGE_DIR)/6_final.odb
gds: $(STAGE_DIR)/6_final.gds

# stream out
# the fakeram and fakeregfile macros have no layout in the kit, so their cells stay empty
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(STAGE_DIR)/klayout.lyt \
		--lef-files $(GDS_LEFS) --reference-dir $(STAGE_DIR) > $(STAGE_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY="fakeram.*|fakeregfile.*" $(TIMED) $(STAGE_DIR)/gds.time klayout -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(STAGE_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(STAGE_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(STAGE_DIR)/gds.log 2>&1 || { tail -20 $(STAGE_DIR)/gds.log; exit 1; }

# hand-off views: Liberty by mode and corner, LEF abstract, netlist, SDC by mode, SPEF, GDS, pin placement
# and, for the final outline, the record of the north pins' moves
VIEW_DIR := $(STAGE_DIR)/views
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
NORTH_PIN_RECORD := $(BUILD_DIR)/final/views/$(DESIGN)_north_pin_record.csv
SMALL_VIEWS := $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_pins.csv \
	$(if $(filter final,$(OUTLINE)),$(NORTH_PIN_RECORD))
VIEW_INPUTS := $(STAGE_DIR)/6_final.odb flow/views.tcl $(FLOW_LIB) constraints/mtt_common.tcl
.PHONY: committed-views read-back

views: $(SMALL_VIEWS) $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef $(VIEW_DIR)/$(DESIGN).gds \
	$(VIEW_DIR)/$(DESIGN)_scan_chains.json

# each session loads one corner, and reads the database and parasitics afresh
VIEW_SESSION = $(TIMED) $(VIEW_DIR)/$(1).time openroad -no_init -no_splash -exit flow/views.tcl \
	> $(VIEW_DIR)/$(1).log 2>&1 || { tail -20 $(VIEW_DIR)/$(1).log; exit 1; }

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS) constraints/mtt_func.sdc constraints/mtt_shift.sdc
	@mkdir -p $(@D)
	VIEW=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(call VIEW_SESSION,model_$*)

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_INPUTS) constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	VIEW=sdc VIEW_MODE=$* $(call VIEW_SESSION,sdc_$*)

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_pins.csv &: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW=abstract $(call VIEW_SESSION,abstract)

$(VIEW_DIR)/$(DESIGN).spef: $(STAGE_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(STAGE_DIR)/6_final.spef $@

$(VIEW_DIR)/$(DESIGN).gds: $(STAGE_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN)_scan_chains.json: $(STAGE_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(STAGE_DIR)/scan_chains.json $@

$(NORTH_PIN_RECORD): $(BUILD_DIR)/base/6_final.odb $(BUILD_DIR)/final/6_final.odb scripts/compare_pins.py scripts/north_pins.py
	$(MAKE) compare-pins
	$(PYTHON) scripts/north_pins.py --moves $(BUILD_DIR)/final/views/$(DESIGN)_north_pin_moves.csv \
		--base $(BUILD_DIR)/base/6_final.def --final $(BUILD_DIR)/final/6_final.def --out $@

# the small views are committed under views/OUTLINE, where sign-off compares them with a fresh build
committed-views: $(SMALL_VIEWS)
	@mkdir -p views/$(OUTLINE)
	cp $(SMALL_VIEWS) views/$(OUTLINE)/

# the views read back as an integrator reads them: the block as a macro in a wrapper of registers
read-back: $(SMALL_VIEWS) $(VIEW_DIR)/$(DESIGN).gds
	for mode in $(VIEW_MODES); do \
		READ_BACK_MODE=$$mode $(TIMED) $(VIEW_DIR)/read_back_$$mode.time openroad -no_init -no_splash -exit \
			scripts/read_back_views.tcl > $(VIEW_DIR)/read_back_$$mode.log 2>&1 \
			|| { tail -20 $(VIEW_DIR)/read_back_$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/read_back_gds.py --gds $(VIEW_DIR)/$(DESIGN).gds --lef $(VIEW_DIR)/$(DESIGN).lef --top $(DESIGN)

# supply feed points for the drop analysis, committed as signoff/mtt_power_$(OUTLINE).toml
power-sources: $(STAGE_DIR)/floorplan.odb
	$(PYTHON) scripts/power_sources.py --def $(STAGE_DIR)/floorplan.def --settings flow/layout_settings.tcl \
		--outline $(OUTLINE) --out signoff/mtt_power_$(OUTLINE).toml

# sign-off of both outlines from a clean checkout, with the project's own checks;
# OUTLINES=base (or final) runs one outline's steps and leaves the pin comparison out
OUTLINES ?= base final
signoff:
	THREADS=$(THREADS) OUTLINES="$(OUTLINES)" bash scripts/signoff.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:

-include model/Makefile.model
include scripts/own_checks.mk

# the sign-off bench holds twelve runs at most and may not reach inside the design, so the other directed
# runs and the region-way protection monitor run here, on every sign-off run too
BENCH_RUNS = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(chr(34) + r + chr(34) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))
bench-case7:
	bash scripts/bench_case.sh case7

bench-case8:
	bash scripts/bench_case.sh case8

bench-case9:
	bash scripts/bench_case.sh case9

bench-protect:
	bash scripts/bench_case.sh $(BENCH_RUNS) $(foreach seed,2 3 4 5,"test=random_mix seed=$(seed)") case7 case8 case9 \
		collide_sustained cross_set two_sets stale_counts resp_dip lone_hits

# directed runs that fail on the block as it stands, each listed with its figure in signoff/pending. The
# target fails when one of them passes, so that its row is removed, or ends without the bench's verdict.
BENCH_PENDING =
PENDING_FILE = signoff/pending

bench-pending:
	@mkdir -p build/bench_pending
	@if [ -z "$(strip $(BENCH_PENDING))" ]; then echo "bench-pending: no run is pending"; fi
	@for run in $(BENCH_PENDING); do \
		grep -q "^$$run " $(PENDING_FILE) || { echo "bench-pending: $$run has no row in $(PENDING_FILE)"; exit 1; }; \
		if BENCH_OUT=build/bench_pending bash scripts/bench_case.sh $$run > build/bench_pending/$$run.out 2>&1; then \
			echo "bench-pending: $$run passes, so its row in $(PENDING_FILE) must be removed"; exit 1; fi; \
		grep -q "^BENCH FAIL $$run with [0-9]* errors" build/bench_pending/test=$$run.log \
			|| { tail -20 build/bench_pending/$$run.out; echo "bench-pending: $$run ended without a verdict"; exit 1; }; \
		grep "^BENCH FAIL $$run" build/bench_pending/test=$$run.log; \
		echo "bench-pending: $$run fails as listed in $(PENDING_FILE)"; \
	done

# a passing run listed as pending must stop the target
bench-pending-fault:
	@mkdir -p build/bench_pending
	@if $(MAKE) -s bench-pending BENCH_PENDING=lone_hits PENDING_FILE=tests/faults/pending_passing_run \
		> build/bench_pending/fault.out 2>&1; then \
		echo "bench-pending-fault: a passing run was accepted as pending"; exit 1; fi
	@grep -q "lone_hits passes, so its row" build/bench_pending/fault.out \
		|| { tail -20 build/bench_pending/fault.out; echo "bench-pending-fault: no such failure"; exit 1; }
	@echo "bench-pending-fault: the passing run lone_hits is rejected as expected"

# each fault is a copy of the RTL under build/bench_fault/NAME, and the run named with it (and its seed, if
# any) must fail on the monitor's own check: a record that loses its stale tail, a region record released by
# the first unmarked lookup, a region record left out of protected_ways until its tail loads, a region fill
# at the fill port refused although a way of its set was free, and one refused at a later read
BENCH_FAULTS = protect_no_stale_tail:case8 protect_early_region_release:case9 protect_hidden_region_record:case9 \
	protect_refuse_free_set:two_sets protect_refuse_later_read:random_mix:4

define bench_fault
	@mkdir -p build/bench_fault/$(1)
	@$(PYTHON) tests/faults/protect_rtl_fault.py --fault $(1) --rtl rtl --out build/bench_fault/$(1)/rtl
	@if BENCH_OUT=build/bench_fault/$(1) BENCH_RTL=build/bench_fault/$(1)/rtl \
		bash scripts/bench_case.sh "test=$(2)$(if $(3), seed=$(3))" > build/bench_fault/$(1)/$(2).out 2>&1; then \
		echo "bench-protect-fault: $(2) passed with the fault $(1)"; exit 1; fi
	@grep -q "^BENCH FAIL $(2) .*region-way protection" build/bench_fault/$(1)/$(2).out \
		|| { tail -20 build/bench_fault/$(1)/$(2).out; echo "bench-protect-fault: no monitor failure with $(1)"; exit 1; }
	@echo "bench-protect-fault: the monitor rejects $(1) in $(2) as expected"

endef

bench-protect-fault:
	$(foreach fault,$(BENCH_FAULTS),$(call bench_fault,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))),$(word 3,$(subst :, ,$(fault)))))

# continuous integration, as .ci/run calls it
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# layout picture of the routed outline for the README
picture: $(STAGE_DIR)/6_final.odb
	IMAGE_STAGE=6_final openroad -no_init -no_splash -exit flow/image.tcl \
		> $(STAGE_DIR)/final_image.log 2>&1 || { tail -20 $(STAGE_DIR)/final_image.log; exit 1; }
	convert $(STAGE_DIR)/6_final.png -colors 64 doc/images/mtt_final_$(OUTLINE).png

# both outlines side by side at half size, aligned on the south edge, for the README
readme-picture: doc/images/mtt_final_base.png doc/images/mtt_final_final.png
	convert doc/images/mtt_final_base.png -resize 50% \( -size 12x1 xc:black \) \( doc/images/mtt_final_final.png -resize 50% \) \
		-background black -gravity south +append -colors 64 PNG8:doc/images/mtt_outlines.png

# setup of the protection records and the L0 plan registers on the final database, for the review table
report-paths: $(STAGE_DIR)/6_final.odb
	@mkdir -p build/checks/$(OUTLINE)
	PATHS_CORNER=ss PATHS_ODB=$(STAGE_DIR)/6_final.odb PATHS_SPEF=$(STAGE_DIR)/6_final.spef \
		PATHS_REPORT=build/checks/$(OUTLINE)/paths.rpt openroad -no_init -no_splash -exit scripts/report_paths.tcl \
		> build/checks/$(OUTLINE)/paths.log 2>&1 || { tail -20 build/checks/$(OUTLINE)/paths.log; exit 1; }
	@cat build/checks/$(OUTLINE)/paths.rpt

# estimate against extraction on the routed layout before the repair rounds, for the run records
# the first round saves that layout with its parasitics, with no net named like a cell
correlate: $(STAGE_DIR)/eco.odb
	@mkdir -p build/correlate
	CORRELATE_STAGE=eco_start CORRELATE_SPEF=$(STAGE_DIR)/eco_start.spef \
		CORRELATE_REPORT=build/correlate/$(OUTLINE)_route.tsv openroad -no_init -no_splash -exit \
		flow/correlate.tcl > build/correlate/$(OUTLINE)_route.log 2>&1 \
		|| { tail -20 build/correlate/$(OUTLINE)_route.log; exit 1; }
	$(PYTHON) scripts/correlate_summary.py build/correlate/$(OUTLINE)_route.tsv --def $(STAGE_DIR)/route.def
