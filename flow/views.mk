# hand-off views of the final block, for chip integration: GDS, abstract LEF, timing models at
# SS and FF, netlists, SPEF of each sign-off corner and the SDC of each mode

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := ss tt ff
MODEL_CORNERS := ss ff
FINAL_FILES := $(BUILD)/$(HANDOFF).odb $(BUILD)/$(HANDOFF).spef $(BUILD)/$(HANDOFF).gds $(BUILD)/rules.json

# the views read the hand-off block as it stands, which make $(HANDOFF) builds. a stamp over its files
# decides what is written again, instead of make's rules for them, so that make views never
# starts a stage of the flow
$(VIEWS_WORK)/handoff.hash: FORCE
	@$(STAMP) $@ --files $(FINAL_FILES)

$(VIEWS)/$(TOP).gds: $(VIEWS_WORK)/handoff.hash
	@mkdir -p $(VIEWS)
	cp $(BUILD)/$(HANDOFF).gds $@

# abstract: openroad's, then pins on the top straps and obstructions that leave the reserved
# m7 bands open
$(VIEWS)/$(TOP).lef: $(VIEWS_WORK)/handoff.hash $(FLOW_DIR)/views_lef.tcl $(FLOW_DIR)/views_lef.py $(FLOW_DIR)/rules.py $(LIBRARY)
	@mkdir -p $(VIEWS) $(VIEWS_WORK) $(LOGS)
	LEF_RAW=$(VIEWS_WORK)/abstract.lef LEF_FACTS=$(VIEWS_WORK)/lef_facts.json $(OPENROAD) -no_init -exit $(FLOW_DIR)/views_lef.tcl > $(LOGS)/views_lef.log 2>&1 || (tail -20 $(LOGS)/views_lef.log; exit 1)
	$(PYTHON) $(FLOW_DIR)/views_lef.py --raw $(VIEWS_WORK)/abstract.lef --facts $(VIEWS_WORK)/lef_facts.json --rules $(BUILD)/rules.json --out $@.tmp
	mv $@.tmp $@

# the mode sdcs take their port delays' reference register from the sign-off helper, which
# picks it in the session that reads them. each mode's register is chosen here on the
# hand-off block, with its spef and that mode's case analysis, and the view names it
SDC_HELPER := /opt/signoff/sdc.tcl
STA ?= sta
$(VIEWS_WORK)/reference.%.txt: $(VIEWS_WORK)/handoff.hash constraints/$(TOP).%.sdc constraints/$(TOP).ports.sdc $(FLOW_DIR)/views_reference.tcl $(LIBRARY) $(KIT_VIEWS) $(LIBS_TT) $(LIBS_FF)
	@mkdir -p $(VIEWS_WORK) $(LOGS)
	MODE=$* REFERENCE=$@.tmp THREADS=$(POST_PLACE_THREADS) \
	  $(OPENROAD) -no_init -exit -threads $(POST_PLACE_THREADS) $(FLOW_DIR)/views_reference.tcl > $(LOGS)/views_reference_$*.log 2>&1 || (tail -20 $(LOGS)/views_reference_$*.log; exit 1)
	mv $@.tmp $@
.SECONDARY: $(foreach mode,$(MODES),$(VIEWS_WORK)/reference.$(mode).txt)

# the sdc of each mode as signed off, in one file each, with its reference register named.
# opensta then reads it without the helper on the hand-off netlist, and the view is kept only
# if that read has no error or warning
$(VIEWS)/$(TOP).%.sdc: constraints/$(TOP).%.sdc constraints/$(TOP).ports.sdc $(VIEWS_WORK)/reference.%.txt $(FLOW_DIR)/views_sdc.py $(FLOW_DIR)/views_reference_read.tcl $(VIEWS)/$(TOP).v
	@mkdir -p $(VIEWS) $(LOGS)
	$(PYTHON) $(FLOW_DIR)/views_sdc.py $< --reference $(VIEWS_WORK)/reference.$*.txt --helper $(SDC_HELPER) --out $@.tmp
	READ_SDC=$@.tmp READ_NETLIST=$(VIEWS)/$(TOP).v READ_REFERENCE=$(VIEWS_WORK)/reference.$*.txt \
	  $(STA) -no_init -exit $(FLOW_DIR)/views_reference_read.tcl > $(LOGS)/views_read_$*.log 2>&1 || (tail -20 $(LOGS)/views_read_$*.log; exit 1)
	tail -1 $(LOGS)/views_read_$*.log
	mv $@.tmp $@

# timing models: functional mode, one corner a session, from the routed SPEF (the kit has one
# set of extraction rules), without a driver on the clock port
$(VIEWS_WORK)/model.sdc: constraints/$(TOP).func.sdc constraints/$(TOP).ports.sdc $(VIEWS_WORK)/reference.func.txt $(FLOW_DIR)/views_sdc.py
	@mkdir -p $(VIEWS_WORK)
	$(PYTHON) $(FLOW_DIR)/views_sdc.py constraints/$(TOP).func.sdc --reference $(VIEWS_WORK)/reference.func.txt --helper $(SDC_HELPER) --no-clock-driver --out $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS_WORK)/handoff.hash $(VIEWS_WORK)/model.sdc $(FLOW_DIR)/views_model.tcl $(LIBRARY) $(KIT_VIEWS) $(LIBS_FF)
	@mkdir -p $(VIEWS) $(LOGS) $(REPORTS)
	CORNER=$* MODEL=$@.tmp MODEL_SDC=$(VIEWS_WORK)/model.sdc SDC_HELPER=$(SDC_HELPER) MODEL_CLOCK=$(REPORTS)/views_model_$*.txt THREADS=$(POST_PLACE_THREADS) \
	  $(OPENROAD) -no_init -exit -threads $(POST_PLACE_THREADS) $(FLOW_DIR)/views_model.tcl > $(LOGS)/views_model_$*.log 2>&1 || (tail -20 $(LOGS)/views_model_$*.log; exit 1)
	mv $@.tmp $@

# netlists: without physical-only cells, and with every cell and its supplies
$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).phys.v &: $(VIEWS_WORK)/handoff.hash $(FLOW_DIR)/views_netlist.tcl $(FLOW_DIR)/write_netlist.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	NETLIST_ODB=$(BUILD)/$(HANDOFF).odb NETLIST_VERILOG=$(VIEWS)/$(TOP).v PHYSICAL_VERILOG=$(VIEWS)/$(TOP).phys.v \
	  $(OPENROAD) -no_init -exit $(FLOW_DIR)/views_netlist.tcl > $(LOGS)/views_netlist.log 2>&1 || (tail -20 $(LOGS)/views_netlist.log; exit 1)

# spef of each corner that sign-off times: one extraction serves all three
$(VIEWS)/$(TOP)_%.spef: $(VIEWS_WORK)/handoff.hash
	@mkdir -p $(VIEWS)
	cp $(BUILD)/$(HANDOFF).spef $@

VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef \
  $(foreach corner,$(MODEL_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) \
  $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).phys.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEWS)/$(TOP).$(mode).sdc)

.PHONY: views views-compare pin-table
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# the models' port arcs at the port budgets beside the block's own timing at its port
# registers, on the same database and SPEF, one corner a session. the block's own timing
# reads the signed-off sdc, whose helper also gives the mean arrival that the report prints
$(REPORTS)/views_compare_%.txt: $(VIEWS)/$(TOP)_%.lib constraints/$(TOP).func.sdc constraints/$(TOP).ports.sdc $(FLOW_DIR)/views_compare.tcl $(LIBRARY)
	CORNER=$* COMPARE_SDC=constraints/$(TOP).func.sdc COMPARE_FACTS=$@.tmp THREADS=$(POST_PLACE_THREADS) \
	  $(OPENROAD) -no_init -exit -threads $(POST_PLACE_THREADS) $(FLOW_DIR)/views_compare.tcl > $(LOGS)/views_compare_$*.log 2>&1 || (tail -20 $(LOGS)/views_compare_$*.log; exit 1)
	mv $@.tmp $@

views-compare: $(foreach corner,$(MODEL_CORNERS),$(REPORTS)/views_compare_$(corner).txt) $(FLOW_DIR)/views_compare.py
	$(PYTHON) $(FLOW_DIR)/views_compare.py \
	  $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(VIEWS)/$(TOP)_$(corner).lib $(REPORTS)/views_compare_$(corner).txt $(REPORTS)/views_model_$(corner).txt) \
	  > $(REPORTS)/views_compare.txt; status=$$?; cat $(REPORTS)/views_compare.txt; exit $$status

# the pin table of doc/integration.rst, from the abstract's facts
pin-table: $(VIEWS)/$(TOP).lef $(FLOW_DIR)/views_pins.py
	$(PYTHON) $(FLOW_DIR)/views_pins.py --facts $(VIEWS_WORK)/lef_facts.json --doc doc/integration.rst
