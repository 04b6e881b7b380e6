# Gyulor-PDM implementation

TOP := gyulor_pdm
BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

include tools/tools.mk

# ASAP7 views: slow corner, RVT and LVT, macros' view last
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# Settings that the layout scripts read
export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
export FLOW_THREADS := $(THREADS)
export FLOW_TOP := $(TOP)
export FLOW_SDC
export FLOW_LIBS := $(SLOW_LIBS)
export FLOW_LEFS := $(LEFS)
export FLOW_RESULTS := $(RESULTS)

.PHONY: ci synth floorplan global place ci-flow equivalence check-floorplan check-floorplan-bad image versions clean-flow FORCE

# Landing checks of the flow
ci: ci-flow check-floorplan-bad

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
global: $(RESULTS)/global_place.odb
place: $(RESULTS)/place.odb
image: $(RESULTS)/place.png
ci-flow: global equivalence
	python3 scripts/check_floorplan.py --unlegalized --def $(RESULTS)/global_place.def --reports $(REPORTS) \
	  --chains $(RESULTS)/scan_chains.tsv --flow flow $(LEFS)
equivalence: $(BUILD)/equivalence/passed
check-floorplan: $(RESULTS)/place.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/place.def --reports $(REPORTS) \
	  --chains $(RESULTS)/scan_chains.tsv --flow flow $(LEFS)

# The floorplan check must reject a layout that breaks the targets
BAD_FLOORPLAN := tests/cases/floorplan_bad
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/layout.def --reports $(BAD_FLOORPLAN)/reports \
	  --chains $(BAD_FLOORPLAN)/scan_chains.tsv --flow $(BAD_FLOORPLAN) $(LEFS); then \
	  echo "the floorplan check passed a bad layout"; exit 1; \
	else echo "the floorplan check rejects the bad layout, as it must"; fi

# Stamp of a stage: the hash of its input files and settings. It is rewritten only when that hash
# changes, so a stage runs again only when the content of its inputs does, not their dates.
define stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# Run a stage with its log, and note its time
define run
@mkdir -p $(LOGS) $(REPORTS)/$(1)
@start=$$(date +%s); \
  if $(2) > $(LOGS)/$(1).log 2>&1; then \
    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt; \
  else \
    tail -20 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
  fi
endef

# Synthesis
$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(RTL) $(SDC_FILES) tools/synth.tcl,$(SYNTHESIZE))

$(RESULTS)/synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(RESULTS)
	$(call run,synth,$(SYNTHESIZE))
	@cat $(RESULTS)/synth_counts.txt

# Floorplan, power grid and scan flops
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
$(STAMPS)/floorplan.hash: $(RESULTS)/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(LEFS))

$(RESULTS)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run,floorplan,FLOW_NETLIST=$(RESULTS)/synth.v FLOW_REPORTS=$(REPORTS)/floorplan $(LAYOUT) flow/floorplan.tcl)

# Global placement, scan stitching and the checks
GLOBAL_SCRIPTS := flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl
$(STAMPS)/global_place.hash: $(RESULTS)/floorplan.odb FORCE
	$(call stamp,$< $(GLOBAL_SCRIPTS) $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(LEFS))

$(RESULTS)/global_place.odb: $(STAMPS)/global_place.hash
	$(call run,global_place,FLOW_DB_IN=$(RESULTS)/floorplan.odb FLOW_REPORTS=$(REPORTS)/global_place $(LAYOUT) flow/global_place.tcl)

# Equivalence of the last netlist of the CI flow with the RTL
$(STAMPS)/equivalence.hash: $(RESULTS)/global_place.odb FORCE
	$(call stamp,$(RESULTS)/global_place.v $(RTL) $(EQUIVALENCE_INPUTS),$(EQUIVALENCE))

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence.hash
	@rm -f $@
	$(call run,equivalence,$(EQUIVALENCE) --netlist $(RESULTS)/global_place.v --stages $(RESULTS)/stages --work $(BUILD)/equivalence $(RTL))
	@touch $@

# Repair, timing repair and detailed placement
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl
$(STAMPS)/place.hash: $(RESULTS)/global_place.odb FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(LEFS))

$(RESULTS)/place.odb $(RESULTS)/place.def &: $(STAMPS)/place.hash
	$(call run,place,FLOW_DB_IN=$(RESULTS)/global_place.odb FLOW_REPORTS=$(REPORTS)/place $(LAYOUT) flow/place.tcl)

$(RESULTS)/place.png: $(RESULTS)/place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=480 $(PICTURE) flow/image.tcl > $(LOGS)/image.log 2>&1

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/stamps $(BUILD)/equivalence $(BUILD)/times.txt

FORCE:
