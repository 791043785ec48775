TOP := catnip_itm
BUILD ?= build/$(TOP)
THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
export PYTHON
OPENROAD ?= openroad
YOSYS ?= yosys

FLOW_DIR := flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

export TOP BUILD THREADS FLOW_DIR FLOW_HOME PLATFORM_DIR

# kit views
kit_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
MACROS := fakeram7_2048x39 fakeram_256x64
export LIBS_SS := $(call kit_libs,LVT,SS)
export LIBS_SS_SLVT := $(call kit_libs,SLVT,SS)
export LIBS_FF := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF)
# typical views: sign-off judges clock-pin slew at typical, and so does each stage's summary
export LIBS_TT := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_VIEWS := $(LIBS_SS) $(LIBS_SS_SLVT) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# rtl: the file list of design.json, else every file under rtl/
RTL_FILES ?= $(shell $(PYTHON) $(FLOW_DIR)/design_files.py design.json rtl)
export RTL_FILES

# synthesis settings
# the platform's don't-use list, with the hold buffers freed and dffhqx4 barred (it has no scan twin)
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export HOLD_BUFFERS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export CLOCK_PERIOD_PS := 925.9
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.898
export TIEHI := TIEHIx1_ASAP7_75t_L H
export TIELO := TIELOx1_ASAP7_75t_L L
export MIN_BUF := BUFx2_ASAP7_75t_L A Y
export ABC_SCRIPT ?= $(FLOW_DIR)/abc.script
# logic maps to lvt and slvt (at most 32% of cells may be slvt); flops stay lvt by DFF_LIB.
# on one rtl, adding slvt took placement from -19.6 to +45.6 ps with 9.8% slvt cells
export SYNTH_LIBS ?= $(LIBS_SS) $(LIBS_SS_SLVT)
SYNTH_SETTINGS := $(DONT_USE) $(DFF_LIB) $(CLOCK_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF) $(TIEHI) $(TIELO) $(MIN_BUF)

# floorplan settings
export CORE_UTILIZATION := 53
export ASPECT_RATIO := 1.5
export SOUTH_BAND_UM := 62
export CHANNEL_UM := 22
export MACRO_HALO_UM := 2.0
export CORE_MARGIN_UM := 2.16
export EAST_RESERVE_UM := 60
export REMOVE_SYNTH_BUFFERS ?= 0
# outline "WIDTH HEIGHT" in um, frozen with the RTL: the floorplan derived it from the area
# after scan insertion (cells 8,183.6 um2, padding 406.0 um2, macros 33,291.8 um2) at 53%
# and 1.5:1, as core 342.684 x 231.120 um; the south band and the memories' height set the
# core's height. empty derives it again from the synthesized area
export DIE_SIZE ?= 347.004 235.440
FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(ASPECT_RATIO) $(SOUTH_BAND_UM) $(CHANNEL_UM) $(MACRO_HALO_UM) $(CORE_MARGIN_UM) $(EAST_RESERVE_UM) $(REMOVE_SYNTH_BUFFERS) $(DIE_SIZE)

# power grid settings: bump arrays of each rail at this pitch, offset by half of it
export BUMP_PITCH_UM := 50
export BUMP_PAD_UM := 16
PDN_SETTINGS := $(BUMP_PITCH_UM) $(BUMP_PAD_UM)

# routing layers: signals to M7, M8 and M9 for the chip's power
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# placement settings
export PLACE_DENSITY := 0.62
PLACE_SETTINGS := $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(THREADS)

export FLOW_SDC := constraints/$(TOP).flow.sdc
SDC_FILES := $(FLOW_SDC) constraints/$(TOP).ports.sdc
MODES := func shift capture

STAMP = $(PYTHON) $(FLOW_DIR)/stamp.py
LIBRARY := $(FLOW_DIR)/common.tcl

.PHONY: all rules synth synth-units floorplan pins pdn place place-timing bumps gate early print-settings rules-report test FORCE
all: place

# product rule set, from the installed kit
$(BUILD)/rules.hash: FORCE
	@$(STAMP) $@ --files $(FLOW_DIR)/rules.py $(LIBS_SS) $(LIBS_SS_SLVT) $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(TECH_LEF) $(CELL_LEFS) $(FLOW_DIR)/pdn.tcl
$(BUILD)/rules.json: $(BUILD)/rules.hash
	$(PYTHON) $(FLOW_DIR)/rules.py generate --platform $(PLATFORM_DIR) --vt L SL --out $(BUILD)/rules
rules: $(BUILD)/rules.json

# synthesis
$(BUILD)/synth.hash: FORCE $(RTL_FILES)
	@$(STAMP) $@ --files $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(ABC_SCRIPT) $(FLOW_DIR)/cell_count.py $(SYNTH_LIBS) $(MACRO_LIBS) --settings $(SYNTH_SETTINGS)
$(BUILD)/synth.v: $(BUILD)/synth.hash
	@mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	$(PYTHON) $(FLOW_DIR)/cell_count.py $(REPORTS)/synth_stat.json $(REPORTS)/synth_cells.txt
synth: $(BUILD)/synth.v

# cell counts by unit, from a run that keeps the units apart
$(REPORTS)/synth_units.txt: $(BUILD)/synth.hash $(FLOW_DIR)/synth_units.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -c $(FLOW_DIR)/synth_units.tcl > $(LOGS)/synth_units.log 2>&1 || (tail -20 $(LOGS)/synth_units.log; exit 1)
synth-units: $(REPORTS)/synth_units.txt

# openroad stages: each reads the previous database and writes its own
define stage
$(BUILD)/$(1).hash: FORCE $(2)
	@$$(STAMP) $$@ --files $(2) $(FLOW_DIR)/$(1).tcl $(LIBRARY) $(SDC_FILES) $(KIT_VIEWS) --settings $(3)
$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) -no_init -exit -threads $(THREADS) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
$(1): $(BUILD)/$(1).odb
endef

$(eval $(call stage,floorplan,$(BUILD)/synth.v $(BUILD)/rules.json $(FLOW_DIR)/scan.tcl,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage,pins,$(BUILD)/floorplan.odb,))
$(eval $(call stage,pdn,$(BUILD)/pins.odb $(BUILD)/rules.json $(FLOW_DIR)/bumps.py,$(PDN_SETTINGS)))
$(eval $(call stage,place,$(BUILD)/pdn.odb $(BUILD)/rules.json,$(PLACE_SETTINGS)))

# timing of the placed block in each sign-off mode, one session a mode
$(REPORTS)/place_timing.txt: $(BUILD)/place.odb $(FLOW_DIR)/timing.tcl $(foreach mode,$(MODES),constraints/$(TOP).$(mode).sdc)
	@rm -f $@.tmp
	for mode in $(MODES); do \
	  MODE=$$mode STAGE=place $(OPENROAD) -no_init -exit -threads $(THREADS) $(FLOW_DIR)/timing.tcl > $(LOGS)/place_timing_$$mode.log 2>&1 || (tail -20 $(LOGS)/place_timing_$$mode.log; exit 1) || exit 1; \
	  if grep -E "STA-[0-9]+.* not found" $(LOGS)/place_timing_$$mode.log; then echo "constraints of mode $$mode name objects that do not exist"; exit 1; fi; \
	  cat $(REPORTS)/place_timing_$$mode.txt >> $@.tmp; \
	done
	mv $@.tmp $@
	cat $@
place-timing: $(REPORTS)/place_timing.txt

# picture of the placed block
$(REPORTS)/place.png: $(BUILD)/place.odb $(FLOW_DIR)/layout_image.py
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$(BUILD)/place.def -rd png=$@ -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" > $(LOGS)/place_image.log 2>&1 || (tail $(LOGS)/place_image.log; exit 1)

place: $(REPORTS)/place_timing.txt $(REPORTS)/place.png

# bump sources of the ir analysis, from the die size
bumps: $(BUILD)/floorplan.odb
	$(OPENROAD) -no_init -exit $(FLOW_DIR)/die_size.tcl | tail -1 > $(BUILD)/die_size.txt
	$(PYTHON) $(FLOW_DIR)/bumps.py --die $$(cat $(BUILD)/die_size.txt) --pitch $(BUMP_PITCH_UM) --pad $(BUMP_PAD_UM) --out signoff/$(TOP).bumps.toml

# floorplan and scan targets held on the placed block
GATE_STAGE ?= place
gate: $(BUILD)/$(GATE_STAGE).odb $(BUILD)/rules.json
	GATE_STAGE=$(GATE_STAGE) GATE_FACTS=$(BUILD)/gate_facts.json $(OPENROAD) -no_init -exit $(FLOW_DIR)/gate_facts.tcl > $(LOGS)/gate_facts.log 2>&1 || (tail -20 $(LOGS)/gate_facts.log; exit 1)
	$(MAKE) -s print-settings > $(BUILD)/settings.txt
	$(PYTHON) $(FLOW_DIR)/gate.py --facts $(BUILD)/gate_facts.json --rules $(BUILD)/rules.json --settings $(BUILD)/settings.txt

print-settings:
	@echo MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER)
	@echo MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)
	@echo CORE_UTILIZATION=$(CORE_UTILIZATION)
	@echo SOUTH_BAND_UM=$(SOUTH_BAND_UM)
	@echo CHANNEL_UM=$(CHANNEL_UM)

# sign-off's early checks (constraints and taps in every mode) on the placed block
early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.odb --out $(BUILD)/signoff_early -j $(THREADS)

# tests of the flow's own scripts
test:
	$(PYTHON) -m pytest -q tests/flow

FORCE:

# product rule report on a routed database (STAGE names it)
STAGE ?= $(HANDOFF)
rules-report: $(BUILD)/rules.json
	STAGE=$(STAGE) CLOCK_PORTS="vclk scan_clk" FACTS=$(BUILD)/rules_facts_$(STAGE).json $(OPENROAD) -no_init -exit $(FLOW_DIR)/rules_export.tcl > $(LOGS)/rules_export_$(STAGE).log 2>&1 || (tail -20 $(LOGS)/rules_export_$(STAGE).log; exit 1)
	$(PYTHON) $(FLOW_DIR)/rules.py check --rules $(BUILD)/rules.json --facts $(BUILD)/rules_facts_$(STAGE).json > $(REPORTS)/rules_$(STAGE).txt; status=$$?; cat $(REPORTS)/rules_$(STAGE).txt; exit $$status

# clock tree, repair and routing: each stage reads the previous database, at both corners
# (slow for setup and hold, fast for hold), with their own thread count so that the stages
# before them keep their settings
POST_PLACE_THREADS ?= 8
CORNER_VIEWS := $(LIBS_FF) $(FLOW_DIR)/corners.tcl

# clock tree settings: lvt buffers, the largest at the root
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# each memory clock pin gets two buffers, fed from the tree level (up to this many above its
# nearest leaf) whose arrival lies nearest the registers' median
export CTS_MEMORY_BUFFER := BUFx12_ASAP7_75t_L
export CTS_MEMORY_LEVELS := 5
export CTS_CLUSTER_SIZE := 16
export CTS_CLUSTER_DIAMETER_UM := 25
# early sink groups get delay buffers until all sinks lie within this window below the latest
export CTS_BALANCE_WINDOW_PS := 45
export CTS_BALANCE_ROUNDS := 4
export CTS_BALANCE_BUFFER := BUFx4_ASAP7_75t_L
export SETUP_MARGIN_PS := 5
export HOLD_MARGIN_PS := 5
# the route stage repairs hold on the global route's wires with a wider margin: the extracted
# block of final-4 and final-6 read up to 21 ps less hold than that estimate (final_input_slacks),
# and a delay cell added there is routed with the rest, where one added by the ECO costs a
# second detailed route of its neighbours
export ROUTE_HOLD_MARGIN_PS := 10
CTS_SETTINGS := $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_MEMORY_BUFFER) $(CTS_MEMORY_LEVELS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER_UM) $(CTS_BALANCE_WINDOW_PS) $(CTS_BALANCE_ROUNDS) $(CTS_BALANCE_BUFFER) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(HOLD_BUFFERS) $(POST_PLACE_THREADS)

define late_stage
$(BUILD)/$(1).hash: FORCE $(2)
	@$$(STAMP) $$@ --files $(2) $(FLOW_DIR)/$(1).tcl $(LIBRARY) $(CORNER_VIEWS) $(SDC_FILES) $(KIT_VIEWS) --settings $(3)
$(BUILD)/$(1).odb: $(BUILD)/$(1).hash
	@mkdir -p $(LOGS) $(REPORTS)
	THREADS=$(POST_PLACE_THREADS) $(OPENROAD) -no_init -exit -threads $(POST_PLACE_THREADS) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call late_stage,cts,$(BUILD)/place.odb $(BUILD)/rules.json $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/scan.tcl,$(CTS_SETTINGS)))

.PHONY: cts
cts: $(BUILD)/cts.odb

# routing settings: capacity kept back on each layer at global route, the detailed router's
# iterations, and fill cells of both vts
export GRT_ADJUSTMENTS := M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
export DETAILED_ROUTE_ITERATIONS := 64
# 1 closes M2 and M4 to the global router inside the bands of the M6 strap pairs, so that no
# trunk falls below M6 there (flow/clock_route.tcl). judged at global route only (no trunk
# guide below M5 outside pin gcells, no overflow, 1.1% more wire on cts-2's database); not
# judged at detailed route yet, so it stays off
export ROUTE_CLOSE_STRAP_BANDS := 0
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# the clock trunks' pre-route: its procedures, its planner and checker, and the clock nets
TRUNK_ROUTE_FILES := $(FLOW_DIR)/trunk_route.tcl $(FLOW_DIR)/trunk_route.py $(FLOW_DIR)/clock_nets.tcl $(FLOW_DIR)/rules.py
ROUTE_SETTINGS := $(GRT_ADJUSTMENTS) $(ROUTE_CLOSE_STRAP_BANDS) $(DETAILED_ROUTE_ITERATIONS) $(FILL_CELLS) $(SETUP_MARGIN_PS) $(ROUTE_HOLD_MARGIN_PS) $(HOLD_BUFFERS) $(CTS_BALANCE_WINDOW_PS) $(CTS_BALANCE_ROUNDS) $(CTS_BALANCE_BUFFER) $(POST_PLACE_THREADS)

$(eval $(call late_stage,route,$(BUILD)/cts.odb $(BUILD)/rules.json $(FLOW_DIR)/clock_nets.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/clock_route.tcl $(TRUNK_ROUTE_FILES),$(ROUTE_SETTINGS)))

# final stage: a routed stage's parasitics, extracted in a session of their own, then one ECO
# round where the extracted timing misses at either corner
# the ECO's margin over its own estimate: sign-off read hold at FF 3.8 ps below the ECO's
# estimate on final-4 (+5.0 against +1.2 ps), and the hand-off keeps at least +3 ps. a margin
# of 10 ps on final-6's routed block took 1,370 delay cells and 14,242 nets routed again,
# against 201 and 2,603 at 5 ps (trial eco-margin-10)
export ECO_HOLD_MARGIN_PS := 8
# the nets of cells within this distance of a new or changed cell are routed again with it
export ECO_NEIGHBOUR_UM := 0.5
FINAL_SETTINGS := $(ECO_HOLD_MARGIN_PS) $(ECO_NEIGHBOUR_UM) $(ROUTE_CLOSE_STRAP_BANDS) $(DETAILED_ROUTE_ITERATIONS) $(FILL_CELLS) $(HOLD_BUFFERS) $(POST_PLACE_THREADS)
$(BUILD)/%.spef: $(BUILD)/%.odb $(FLOW_DIR)/extract.tcl
	STAGE=$* THREADS=$(POST_PLACE_THREADS) $(OPENROAD) -no_init -exit -threads $(POST_PLACE_THREADS) $(FLOW_DIR)/extract.tcl > $(LOGS)/$*_extract.log 2>&1 || (tail -20 $(LOGS)/$*_extract.log; exit 1)

# the ECO round from the routed database and its SPEF (flow/final.tcl). the tree is balanced
# at global route, so the round changes no clock net. a second round from its result (trial
# final-3) left 86 M1 and M2 spacing markers after two passes of the detailed router and was
# stopped, so the flow has one round; markers after its route clear the named nets' wires
# and their neighbours' and route them once more
$(BUILD)/final.hash: FORCE $(BUILD)/route.odb $(BUILD)/route.spef $(BUILD)/rules.json
	@$(STAMP) $@ --files $(BUILD)/route.odb $(BUILD)/route.spef $(BUILD)/route_trunks.json $(BUILD)/rules.json $(FLOW_DIR)/final.tcl $(FLOW_DIR)/clock_route.tcl $(TRUNK_ROUTE_FILES) $(LIBRARY) $(CORNER_VIEWS) $(SDC_FILES) $(KIT_VIEWS) --settings $(FINAL_SETTINGS)
$(BUILD)/final.odb: $(BUILD)/final.hash
	@mkdir -p $(LOGS) $(REPORTS)
	FINAL_FROM=route FINAL_TO=final THREADS=$(POST_PLACE_THREADS) $(OPENROAD) -no_init -exit -threads $(POST_PLACE_THREADS) $(FLOW_DIR)/final.tcl > $(LOGS)/final.log 2>&1 || (tail -30 $(LOGS)/final.log; exit 1)

# the closing stage: one ECO round on the final stage's routed database and its SPEF
# (flow/eco.tcl) for what the final stage leaves: each trunk via laid once
# (flow/trunk_vias.py; final-7 laid 36 V5 cuts twice), slew within the kit's 320 ps limit
# less 10% (final-7: 0.3596 ns at a scan input after the stitching by leaf), and hold with
# the ECO's margin on the extracted timing (final-7: -5.9 ps at FF on 2 memory inputs).
# a delay cell goes before an endpoint only where its setup slack exceeds ECO_MEND_SETUP_PS
export ECO_SLEW_LIMIT_PS := 288
export ECO_SLEW_BUFFER := BUFx4_ASAP7_75t_L
export ECO_MEND_SETUP_PS := 100
ECO_SETTINGS := $(ECO_SLEW_LIMIT_PS) $(ECO_SLEW_BUFFER) $(ECO_MEND_SETUP_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_NEIGHBOUR_UM) $(ROUTE_CLOSE_STRAP_BANDS) $(DETAILED_ROUTE_ITERATIONS) $(FILL_CELLS) $(HOLD_BUFFERS) $(POST_PLACE_THREADS)
$(BUILD)/eco.hash: FORCE $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/rules.json
	@$(STAMP) $@ --files $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/route_trunks.json $(BUILD)/rules.json $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/spef_without.py $(FLOW_DIR)/final.tcl $(FLOW_DIR)/trunk_vias.py $(FLOW_DIR)/clock_route.tcl $(TRUNK_ROUTE_FILES) $(LIBRARY) $(CORNER_VIEWS) $(SDC_FILES) $(KIT_VIEWS) --settings $(ECO_SETTINGS)
$(BUILD)/eco.odb: $(BUILD)/eco.hash
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_FROM=final ECO_TO=eco THREADS=$(POST_PLACE_THREADS) $(OPENROAD) -no_init -exit -threads $(POST_PLACE_THREADS) $(FLOW_DIR)/eco.tcl > $(LOGS)/eco.log 2>&1 || (tail -30 $(LOGS)/eco.log; exit 1)

# the hand-off stage: the block's last database, from which the GDS, the picture, the views
# and the sign-off run are made. the power grid is whole from the floorplan (flow/pdn.tcl) and
# the clock trunks are laid before the detailed route (flow/trunk_route.tcl), so the closing
# ECO's database is the last; no stage after it adds straps or routes a clock net again
export HANDOFF := eco

# gds of the hand-off block: the kit's cell layouts as instances, the memories as black boxes
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
$(BUILD)/$(HANDOFF).gds: $(BUILD)/$(HANDOFF).odb $(FLOW_DIR)/stream_gds.py
	$(PYTHON_EXE) $(FLOW_DIR)/stream_gds.py --def $(BUILD)/$(HANDOFF).def --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --gds $(CELL_GDS) --empty $(MACROS) --out $@ > $(LOGS)/stream_gds.log 2>&1 || (tail $(LOGS)/stream_gds.log; exit 1)
	tail -1 $(LOGS)/stream_gds.log

# picture of the hand-off block: M3 to M5 alone, so the routing and the macros show; the
# cell outlines of the fill and the M2 rails would cover the whole core
$(REPORTS)/$(HANDOFF).png: $(BUILD)/$(HANDOFF).odb $(FLOW_DIR)/layout_image.py
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$(BUILD)/$(HANDOFF).def -rd png=$@ -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd show="M3 M4 M5" > $(LOGS)/$(HANDOFF)_image.log 2>&1 || (tail $(LOGS)/$(HANDOFF)_image.log; exit 1)

.PHONY: route final eco gds
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
eco: $(BUILD)/eco.odb
$(HANDOFF): $(BUILD)/$(HANDOFF).gds $(REPORTS)/$(HANDOFF).png
gds: $(BUILD)/$(HANDOFF).gds

# timing, clock skew and insertion delay of a stage in every mode at both corners, one
# session each, and the stage's summary against the skew, clock slew and slvt targets. the
# clock slew is judged at typical, as sign-off judges it, in the functional mode: the other
# modes run the same tree from the clock mux
define stage_timing
$(REPORTS)/$(1)_summary.txt: $(BUILD)/$(1).odb $(if $(filter-out cts,$(1)),$(BUILD)/$(1).spef) $(FLOW_DIR)/stage_timing.tcl $(FLOW_DIR)/stage_summary.py $(foreach mode,$(MODES),constraints/$(TOP).$(mode).sdc)
	for mode_corner in func:tt $(foreach mode,$(MODES),$(mode):ss $(mode):ff); do mode=$$$${mode_corner%:*}; corner=$$$${mode_corner#*:}; \
	  MODE=$$$$mode CORNER=$$$$corner STAGE=$(1) THREADS=$(POST_PLACE_THREADS) $(OPENROAD) -no_init -exit -threads $(POST_PLACE_THREADS) $(FLOW_DIR)/stage_timing.tcl > $(LOGS)/$(1)_timing_$$$${mode}_$$$$corner.log 2>&1 || (tail -20 $(LOGS)/$(1)_timing_$$$${mode}_$$$$corner.log; exit 1) || exit 1; \
	  if grep -E "STA-[0-9]+.* not found" $(LOGS)/$(1)_timing_$$$${mode}_$$$$corner.log; then echo "constraints of mode $$$$mode name objects that do not exist"; exit 1; fi; \
	done
	$(PYTHON) $(FLOW_DIR)/stage_summary.py --stage $(1) --reports $(REPORTS) > $$@.tmp; status=$$$$?; cat $$@.tmp; \
	  if [ $$$$status -eq 0 ]; then mv $$@.tmp $$@; else mv $$@.tmp $$@.failed; exit 1; fi
endef

$(eval $(call stage_timing,cts))
$(eval $(call stage_timing,route))
$(eval $(call stage_timing,final))
$(eval $(call stage_timing,eco))
cts: $(REPORTS)/cts_summary.txt
route: $(REPORTS)/route_summary.txt
final: $(REPORTS)/final_summary.txt
eco: $(REPORTS)/eco_summary.txt

# scan flush: patterns shifted through every chain of the placed netlist; reads the database, never rebuilds it
.PHONY: scan-flush
SCAN_FLUSH_FLAGS ?=
scan-flush:
	$(PYTHON) tests/scan/scan_flush.py --odb $(BUILD)/place.odb --build build/scan --threads $(THREADS) $(SCAN_FLUSH_FLAGS)

# hand-off views: make views, make views-compare, make pin-table
include $(FLOW_DIR)/views.mk

# settle time of the test controls: the latest arrival of test_mode and scan_en at each class of
# pin that they reach, on the hand-off block with its extracted parasitics at SS, and the time
# that the clocks must stand after a change (flow/settle.tcl, flow/settle.py). like the views, it
# reads the hand-off block as it stands and never starts a stage of the flow. the margin is the
# largest setup time of a reached pin in the kit's SS tables (116.5 ps at the clock gates' SE);
# the clock's insertion delay from the port to those pins is not counted against it
SETTLE_MARGIN_PS := 120
$(BUILD)/settle_handoff.hash: FORCE
	@$(STAMP) $@ --files $(BUILD)/$(HANDOFF).odb $(BUILD)/$(HANDOFF).spef
$(REPORTS)/settle_ss.txt: $(BUILD)/settle_handoff.hash $(FLOW_DIR)/settle.tcl $(FLOW_DIR)/settle.py constraints/$(TOP).ports.sdc $(LIBRARY) $(KIT_VIEWS)
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=$(HANDOFF) CORNER=ss SETTLE_REPORT=$(REPORTS)/settle_arrivals_ss.txt THREADS=$(POST_PLACE_THREADS) \
	  $(OPENROAD) -no_init -exit -threads $(POST_PLACE_THREADS) $(FLOW_DIR)/settle.tcl > $(LOGS)/settle_ss.log 2>&1 || (tail -20 $(LOGS)/settle_ss.log; exit 1)
	$(PYTHON) $(FLOW_DIR)/settle.py --report $(REPORTS)/settle_arrivals_ss.txt --margin-ps $(SETTLE_MARGIN_PS) > $@.tmp; status=$$?; cat $@.tmp; \
	  if [ $$status -eq 0 ]; then mv $@.tmp $@; else mv $@.tmp $@.failed; exit 1; fi

.PHONY: settle
settle: $(REPORTS)/settle_ss.txt

# make signoff: the block rebuilt to GDS (the ECO included) and its hand-off views, which the
# check rebuilt compares with the committed ones, then the whole sign-off run in a
# folder of its own, with its figures recorded in runs/signoff.csv, and the project's own
# checks on the final database and netlist: the scan flush through all eight chains, the
# four-state check, the rule report and the stage summary. flow/signoff_all.sh runs every
# part, ends with one verdict line, and fails when any part fails
SIGNOFF_OUT ?= $(BUILD)/signoff_run
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: $(BUILD)/$(HANDOFF).odb $(BUILD)/$(HANDOFF).gds $(REPORTS)/$(HANDOFF).png $(BUILD)/$(HANDOFF).spef $(BUILD)/rules.json views
	bash $(FLOW_DIR)/signoff_all.sh $(BUILD) $(SIGNOFF_OUT) $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
