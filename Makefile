# Gyulor-PDM implementation

TOP := gyulor_pdm

# Speed grade: 1100 (release 1.2) or 1250. The 1.25 GHz grade reads its own design description,
# constraints, grid and layout settings, and builds in a folder of its own.
GRADE ?= 1100
ifeq ($(GRADE),1100)
GRADE_BUILD := build
MODE_SDC := constraints
VTS := RVT LVT
else ifeq ($(GRADE),1250)
GRADE_BUILD := build/grade_1250
MODE_SDC := constraints/grade_1250
VTS := RVT LVT SLVT
else
$(error GRADE is 1100 or 1250, not $(GRADE))
endif
BUILD := $(GRADE_BUILD)/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

include tools/tools.mk

# ASAP7 views: slow corner, RVT and LVT (and SLVT in the 1.25 GHz grade), macros' view last
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,$(VTS),\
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
ifeq ($(GRADE),1250)
LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
endif

ifeq ($(GRADE),1100)
RTL := $(sort $(wildcard rtl/*.sv))
else
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_$(GRADE).json"))["files"]))')
endif
FLOW_SDC := $(MODE_SDC)/flow.sdc
SDC_FILES := $(sort $(wildcard $(MODE_SDC)/*.sdc))

# Settings that the layout scripts read
export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
export FLOW_THREADS := $(THREADS)
export FLOW_TOP := $(TOP)
export FLOW_SDC
export FLOW_LIBS := $(SLOW_LIBS)
export FLOW_LEFS := $(LEFS)
export FLOW_RESULTS := $(RESULTS)
export FLOW_TOOL_PROCS := $(LAYOUT_PROCS)
ifeq ($(GRADE),1100)
export FLOW_PDN := flow/pdn.tcl
else
export FLOW_PDN := flow/grade_$(GRADE)/pdn.tcl
endif
ifeq ($(GRADE),1250)
export FLOW_PARASITICS := flow/grade_1250/parasitics.tcl
endif
# Fillers of every threshold voltage in use, since a filler must match the implant of its neighbours
export FLOW_FILLERS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(subst VT,,$(vt)) FILLERxp5_ASAP7_75t_$(subst VT,,$(vt)))

.PHONY: ci model-test sram-wrapper-test function-checks early-check synth floorplan global place ci-flow equivalence check-floorplan check-floorplan-bad image versions clean-flow FORCE

# The macro's view for the sign-off command. The kit's fakeram Liberty carries placeholder energy
# tables and leakage, not a characterization, and the specification counts 1.5 mW for each macro
# in their place. This copy drops the internal power groups and the leakage and leaves the timing
# as it is; the sign-off adds the 1.5 mW.
MACRO_POWER_VIEW := build/macro/fakeram_256x128.lib
$(MACRO_POWER_VIEW): $(LIB_DIR)/fakeram_256x128.lib
	@mkdir -p $(@D)
	@awk '/^ *internal_power *\( *\) *\{/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	  /^ *cell_leakage_power *:/ { sub(/:.*/, ": 0;"); removed++ } { print } \
	  END { if (!removed) exit 1 }' $< > $@.new
	@test $$(grep -c 'internal_power' $<) -gt 0 && ! grep -q 'internal_power\|_power(' $@.new && \
	  test $$(grep -c 'timing()' $<) -eq $$(grep -c 'timing()' $@.new) || \
	  { echo "macro power view: the copy of $< is not the timing without power"; rm -f $@.new; exit 2; }
	@mv $@.new $@

# Landing checks: the model, the macro model, the sign-off command's function checks, the
# flow through global placement with equivalence, the early sign-off of that layout, and
# the floorplan check with its bad case
ifeq ($(GRADE),1100)
SIGNOFF_CONFIG := signoff/gyulor_pdm.toml
else
SIGNOFF_CONFIG := signoff/gyulor_pdm_$(GRADE).toml
endif
SIGNOFF_OUT := $(GRADE_BUILD)/signoff_ci
SIGNOFF_RUNS := $(GRADE_BUILD)/signoff
ifeq ($(GRADE),1100)
HANDOFF_SIGNOFF := $(SIGNOFF_RUNS)/$(TOP)-eco
else
HANDOFF_SIGNOFF := $(SIGNOFF_RUNS)/$(TOP)_$(GRADE)
endif

# The 1.25 GHz grade runs its own function checks, flow, equivalence and early sign-off, and the
# files that the 1.1 GHz grade reads are held to release 1.2
ifeq ($(GRADE),1100)
ci: model-test sram-wrapper-test function-checks check-reset-cycle check-reset-cycle-bad ci-flow early-check check-floorplan-bad \
  check-release-files check-release-files-bad check-release-files-1250 check-release-files-1250-bad \
  check-release-files-2-1 check-release-files-2-1-bad frames-function-checks check-frame-count check-frame-count-bad \
  fixes-function-checks spares-function-checks
	$(MAKE) --no-print-directory GRADE=1250 ci-grade
	@echo "ci: all landing checks passed"
else
ci: ci-grade
endif

.PHONY: ci-grade
ci-grade: function-checks check-reset-cycle ci-flow early-check frames-function-checks fixes-function-checks \
  spares-function-checks
	@echo "ci: landing checks of the $(GRADE) MHz grade passed"

model-test:
	python3 -m unittest model/test_model.py

sram-wrapper-test:
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" tests/run_sram_wrapper.sh

function-checks: $(MACRO_POWER_VIEW)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early-check: global $(MACRO_POWER_VIEW)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/global_place.def --out $(SIGNOFF_OUT)/early

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
global: $(RESULTS)/global_place.odb
place: $(RESULTS)/place.odb
image: $(RESULTS)/place.png
ci-flow: global equivalence
	python3 scripts/check_floorplan.py --unlegalized --def $(RESULTS)/global_place.def --reports $(REPORTS) \
	  --chains $(RESULTS)/scan_chains.tsv --flow flow $(FLOORPLAN_TARGETS) $(LEFS)
equivalence: $(BUILD)/equivalence/passed
check-floorplan: $(RESULTS)/place.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/place.def --reports $(REPORTS) \
	  --chains $(RESULTS)/scan_chains.tsv --flow flow $(FLOORPLAN_TARGETS) $(LEFS)

# The 1.25 GHz grade fills the slot of the 1.1 GHz grade, so its outline is held to that box and
# its utilization follows from its cells, up to the bound at which the plan is reconsidered
ifeq ($(GRADE),1100)
FLOORPLAN_TARGETS :=
else
FLOORPLAN_TARGETS := --die-width 149.58 --max-utilization 0.60
endif

# The floorplan check must reject a layout that breaks the targets
BAD_FLOORPLAN := tests/cases/floorplan_bad
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --def $(BAD_FLOORPLAN)/layout.def --reports $(BAD_FLOORPLAN)/reports \
	  --chains $(BAD_FLOORPLAN)/scan_chains.tsv --flow $(BAD_FLOORPLAN) $(FLOORPLAN_TARGETS) $(LEFS); then \
	  echo "the floorplan check passed a bad layout"; exit 1; \
	else echo "the floorplan check rejects the bad layout, as it must"; fi

# The files that the 1.1 GHz grade reads must stay as release 1.2 has them: its own files byte for
# byte, the shared scripts but for the grade variable, and the commands that make runs for it.
# scripts/release_files.py record made the reference from the release's commit. The bad case is a
# copy of the tree in which the core clock of constraints/clocks.sdc is made 800 ps.
RELEASE_FILES := tests/cases/release_1_2
RELEASE_FILES_BAD := $(GRADE_BUILD)/release_files_bad
.PHONY: check-release-files check-release-files-bad
check-release-files:
	python3 scripts/release_files.py check --reference $(RELEASE_FILES)

check-release-files-bad:
	@rm -rf $(RELEASE_FILES_BAD) && mkdir -p $(RELEASE_FILES_BAD)/tree
	@tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(RELEASE_FILES_BAD)/tree
	@sed -i 's/-period 909 /-period 800 /' $(RELEASE_FILES_BAD)/tree/constraints/clocks.sdc
	@python3 scripts/release_files.py check --reference $(RELEASE_FILES) --tree $(RELEASE_FILES_BAD)/tree \
	  > $(RELEASE_FILES_BAD)/result.txt 2>&1; \
	  $(call expect_rejection,$(RELEASE_FILES_BAD)/result.txt,MISS constraints/clocks.sdc differs from release 1.2,release files with the core clock changed)

# The files that build release 2.0's 1.25 GHz grade are held to that release the same way, byte for
# byte, with the commands of its build. The bad case makes the grade's core clock 760 ps.
RELEASE_2_0_FILES := tests/cases/release_2_0
.PHONY: check-release-files-1250 check-release-files-1250-bad
check-release-files-1250:
	python3 scripts/release_files.py check --grade 1250 --reference $(RELEASE_2_0_FILES)

check-release-files-1250-bad:
	@rm -rf $(RELEASE_FILES_BAD)_1250 && mkdir -p $(RELEASE_FILES_BAD)_1250/tree
	@tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(RELEASE_FILES_BAD)_1250/tree
	@sed -i 's/-period 800 /-period 760 /' $(RELEASE_FILES_BAD)_1250/tree/constraints/grade_1250/clocks.sdc
	@python3 scripts/release_files.py check --grade 1250 --reference $(RELEASE_2_0_FILES) --tree $(RELEASE_FILES_BAD)_1250/tree \
	  > $(RELEASE_FILES_BAD)_1250/result.txt 2>&1; \
	  $(call expect_rejection,$(RELEASE_FILES_BAD)_1250/result.txt,MISS constraints/grade_1250/clocks.sdc differs from release 2.0,release 2.0 files with the grade's core clock changed)

# Release 2.1's frame-counter ECO is held for both grades the same way: its own files, the testbench
# that it patches and the scripts of its build and checks byte for byte, with the commands of its
# layout, views, sign-off and checks. The bad case changes one byte of eco/frame_counters.tcl.
RELEASE_2_1_FILES := tests/cases/release_2_1
.PHONY: check-release-files-2-1 check-release-files-2-1-bad
check-release-files-2-1:
	python3 scripts/release_files.py check --release 2.1 --reference $(RELEASE_2_1_FILES)

check-release-files-2-1-bad:
	@rm -rf $(RELEASE_FILES_BAD)_2_1 && mkdir -p $(RELEASE_FILES_BAD)_2_1/tree
	@tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(RELEASE_FILES_BAD)_2_1/tree
	@sed -i 's/^set ::clock_tree_built 1$$/set ::clock_tree_built 0/' $(RELEASE_FILES_BAD)_2_1/tree/eco/frame_counters.tcl
	@test "$$(cmp -l eco/frame_counters.tcl $(RELEASE_FILES_BAD)_2_1/tree/eco/frame_counters.tcl | wc -l)" -eq 1 || \
	  { echo "release 2.1 files: CANNOT RUN: the bad copy of eco/frame_counters.tcl does not differ in exactly one byte"; exit 2; }
	@python3 scripts/release_files.py check --release 2.1 --reference $(RELEASE_2_1_FILES) --tree $(RELEASE_FILES_BAD)_2_1/tree \
	  > $(RELEASE_FILES_BAD)_2_1/result.txt 2>&1; \
	  $(call expect_rejection,$(RELEASE_FILES_BAD)_2_1/result.txt,MISS eco/frame_counters.tcl differs from release 2.1,release 2.1 files with one byte of the ECO script changed)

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
# The common setup, with a grade's fitted parasitics and the procedures that they call
SETUP_SCRIPTS := flow/setup.tcl $(if $(FLOW_PARASITICS),$(FLOW_PARASITICS) tools/layout.tcl $(LAYOUT_PROCS))

FLOORPLAN_SCRIPTS := $(SETUP_SCRIPTS) flow/floorplan.tcl $(FLOW_PDN) flow/scan_swap.tcl
$(STAMPS)/floorplan.hash: $(RESULTS)/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(LEFS))

$(RESULTS)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run,floorplan,FLOW_NETLIST=$(RESULTS)/synth.v FLOW_REPORTS=$(REPORTS)/floorplan $(LAYOUT) flow/floorplan.tcl)

# Global placement, scan stitching and the checks
GLOBAL_SCRIPTS := $(SETUP_SCRIPTS) flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl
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
PLACE_SCRIPTS := $(SETUP_SCRIPTS) flow/place.tcl
$(STAMPS)/place.hash: $(RESULTS)/global_place.odb FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(LEFS))

$(RESULTS)/place.odb $(RESULTS)/place.def &: $(STAMPS)/place.hash
	$(call run,place,FLOW_DB_IN=$(RESULTS)/global_place.odb FLOW_REPORTS=$(REPORTS)/place $(LAYOUT) flow/place.tcl)

$(RESULTS)/place.png: $(RESULTS)/place.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=480 $(PICTURE) flow/image.tcl > $(LOGS)/image.log 2>&1

# Layout from the clock tree on: both corners' views, slow and fast, with the macro's view in each
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
export FLOW_FAST_LIBS := $(FAST_LIBS)
LATE_SCRIPTS := $(SETUP_SCRIPTS) flow/corners.tcl $(LAYOUT_PROCS)

.PHONY: cts route eco final gds final-image views signoff-layout power-sources ir-map

cts: $(RESULTS)/cts.odb
route: $(RESULTS)/route.odb
eco: $(RESULTS)/eco.odb
final: $(RESULTS)/final.odb $(RESULTS)/final.gds $(RESULTS)/final.png
gds: $(RESULTS)/final.gds
final-image: $(RESULTS)/final.png

# Clock trees, repair at both corners and detailed placement
$(STAMPS)/cts.hash: $(RESULTS)/place.odb FORCE
	$(call stamp,$< $(LATE_SCRIPTS) flow/cts.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

$(RESULTS)/cts.odb: $(STAMPS)/cts.hash
	$(call run,cts,FLOW_DB_IN=$(RESULTS)/place.odb FLOW_REPORTS=$(REPORTS)/cts $(LAYOUT) flow/cts.tcl)

# Global and detailed routing, repair on extracted wires, fill
$(STAMPS)/route.hash: $(RESULTS)/cts.odb FORCE
	$(call stamp,$< $(LATE_SCRIPTS) flow/route.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

$(RESULTS)/route.odb $(RESULTS)/route.def &: $(STAMPS)/route.hash
	$(call run,route,FLOW_DB_IN=$(RESULTS)/cts.odb FLOW_REPORTS=$(REPORTS)/route $(LAYOUT) flow/route.tcl)

# ECO on the routed design: what the routed repair left (a port without its buffer, a slack
# miss) is mended, and the changed nets are routed
ECO_RESULTS := $(addprefix $(RESULTS)/,eco.odb eco.def eco.v eco_physical.v eco.spef)
ECO_SCRIPTS := flow/eco.tcl flow/finish_steps.tcl
$(STAMPS)/eco.hash: $(RESULTS)/route.odb FORCE
	$(call stamp,$< $(LATE_SCRIPTS) $(ECO_SCRIPTS) $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

$(ECO_RESULTS) &: $(STAMPS)/eco.hash
	$(call run,eco,FLOW_DB_IN=$(RESULTS)/route.odb FLOW_REPORTS=$(REPORTS)/eco FLOW_ECO_STEM=eco $(LAYOUT) flow/eco.tcl)

# Final checks, database, DEF, netlists and parasitics
FINAL_RESULTS := $(addprefix $(RESULTS)/,final.odb final.def final.v final_physical.v final.spef)
$(STAMPS)/final.hash: $(RESULTS)/eco.odb FORCE
	$(call stamp,$< $(LATE_SCRIPTS) flow/finish.tcl flow/finish_steps.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

$(FINAL_RESULTS) &: $(STAMPS)/final.hash
	$(call run,final,FLOW_DB_IN=$(RESULTS)/eco.odb FLOW_REPORTS=$(REPORTS)/final $(LAYOUT) flow/finish.tcl)

# GDS of the final DEF with the cells' layouts. The kit's fakeram has no layout, so it stays an
# empty cell that the decks take as a black box of its LEF pins.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
ifeq ($(GRADE),1250)
CELL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
endif
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
$(STAMPS)/gds.hash: $(RESULTS)/final.def FORCE
	$(call stamp,$< flow/merge_gds.py $(CELL_GDS) $(KLAYOUT_TECH) $(LEFS),$(KLAYOUT_PYTHON))

$(RESULTS)/final.gds: $(STAMPS)/gds.hash
	$(call run,gds,$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(RESULTS)/final.def --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty fakeram_256x128 --out $@)

$(RESULTS)/final.png: $(RESULTS)/final.def flow/route_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=200 $(PICTURE) flow/route_image.tcl > $(LOGS)/final_image.log 2>&1

ifeq ($(GRADE),1100)
# Hot-spot straps: a metal-only ECO on a copy of the final database, which is the hand-off database
# that signoff/gyulor_pdm_eco.toml signs off. The block's own scripts stay as they are.
HANDOFF := build/eco
HANDOFF_RESULTS := $(HANDOFF)/results
HANDOFF_FILES := $(addprefix $(HANDOFF_RESULTS)/,final.odb final.def final.v final_physical.v final.spef)
HANDOFF_EDITS := eco/hotspot_straps.tcl

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_RESULTS)/final.gds

$(STAMPS)/handoff.hash: $(RESULTS)/final.odb FORCE
	$(call stamp,$< $(LATE_SCRIPTS) $(ECO_SCRIPTS) $(HANDOFF_EDITS) $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

$(HANDOFF_FILES) &: $(STAMPS)/handoff.hash
	@mkdir -p $(HANDOFF_RESULTS)
	cp $(RESULTS)/final.odb $(HANDOFF_RESULTS)/frozen.odb
	$(call run,handoff,FLOW_DB_IN=$(HANDOFF_RESULTS)/frozen.odb FLOW_RESULTS=$(HANDOFF_RESULTS) \
	  FLOW_REPORTS=$(REPORTS)/handoff FLOW_ECO_STEM=final FLOW_ECO_EDITS="$(HANDOFF_EDITS)" $(LAYOUT) flow/eco.tcl)

$(STAMPS)/handoff_gds.hash: $(HANDOFF_RESULTS)/final.def FORCE
	$(call stamp,$< flow/merge_gds.py $(CELL_GDS) $(KLAYOUT_TECH) $(LEFS),$(KLAYOUT_PYTHON))

$(HANDOFF_RESULTS)/final.gds: $(STAMPS)/handoff_gds.hash
	$(call run,handoff_gds,$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(HANDOFF_RESULTS)/final.def --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty fakeram_256x128 --out $@)

# Pictures of the hand-off layout: one about 600 px tall and a small one for the README
.PHONY: handoff-images
handoff-images: $(HANDOFF_RESULTS)/final.png $(HANDOFF_RESULTS)/final_small.png

$(HANDOFF_RESULTS)/final.png: $(HANDOFF_RESULTS)/final.def flow/route_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=200 $(PICTURE) flow/route_image.tcl > $(LOGS)/handoff_image.log 2>&1

$(HANDOFF_RESULTS)/final_small.png: $(HANDOFF_RESULTS)/final.def flow/route_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=90 $(PICTURE) flow/route_image.tcl > $(LOGS)/handoff_small_image.log 2>&1

else
# The 1.25 GHz grade has no late strap ECO: its hand-off database is the final layout, whose grid
# carries the grade's power from the floorplan on
HANDOFF := $(GRADE_BUILD)
HANDOFF_RESULTS := $(RESULTS)

.PHONY: handoff handoff-images
handoff: $(FINAL_RESULTS) $(RESULTS)/final.gds

handoff-images: $(RESULTS)/final.png $(RESULTS)/final_small.png

$(RESULTS)/final_small.png: $(RESULTS)/final.def flow/route_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=90 $(PICTURE) flow/route_image.tcl > $(LOGS)/final_small_image.log 2>&1
endif

# Pictures for the run records, titled with the run and commit: the placement by unit (also small,
# for the README), the supply straps of the upper leg, and the static drop on both rails before and
# after the hot-spot straps, from the voltage files of the sign-off runs, on one scale
PICTURES := $(GRADE_BUILD)/pictures
PICTURE_RUN ?= working tree
PICTURE_COMMIT ?= $(shell git rev-parse --short HEAD)
PICTURE_TITLE = run $(PICTURE_RUN), commit $(PICTURE_COMMIT)
IR_BEFORE ?= $(SIGNOFF_RUNS)/$(TOP)/ir
IR_AFTER ?= $(HANDOFF_SIGNOFF)/ir
IR_SCALE_MV := 22
IR_LIMIT_MV := 16.8
ir_picture = $(KLAYOUT_PYTHON) scripts/ir_picture.py $(1)/$(2).voltage.csv --def $(3) \
  --supply $(if $(filter VDD,$(2)),$(TYPICAL_VDD),0) --scale-mv $(IR_SCALE_MV) --limit-mv $(IR_LIMIT_MV) \
  --title '$(2) drop $(4) the hot-spot straps\n$(PICTURE_TITLE)' --out $(PICTURES)/ir_$(5)_$(2).png

.PHONY: pictures
ifeq ($(GRADE),1100)
pictures: $(HANDOFF_RESULTS)/final.def $(RESULTS)/final.def
	@mkdir -p $(PICTURES)
	$(KLAYOUT_PYTHON) scripts/design_pictures.py --def $(HANDOFF_RESULTS)/final.def --frozen-def $(RESULTS)/final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --title 'hand-off database, $(PICTURE_TITLE)' \
	  --placement $(PICTURES)/placement.png --supply $(PICTURES)/supply.png --small $(PICTURES)/placement_small.png
	$(foreach net,VDD VSS,$(call ir_picture,$(IR_BEFORE),$(net),$(RESULTS)/final.def,before,before) && \
	  $(call ir_picture,$(IR_AFTER),$(net),$(HANDOFF_RESULTS)/final.def,after,after) &&) true
else
# The grade has no strap ECO, so its final layout stands for both layouts and each rail has one map
pictures: $(RESULTS)/final.def
	@mkdir -p $(PICTURES)
	$(KLAYOUT_PYTHON) scripts/design_pictures.py --def $(RESULTS)/final.def --frozen-def $(RESULTS)/final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --title '$(GRADE) MHz grade, $(PICTURE_TITLE)' \
	  --placement $(PICTURES)/placement.png --small $(PICTURES)/placement_small.png
	$(foreach net,VDD VSS,$(KLAYOUT_PYTHON) scripts/ir_picture.py $(HANDOFF_SIGNOFF)/ir/$(net).voltage.csv \
	  --def $(RESULTS)/final.def --supply $(if $(filter VDD,$(net)),$(TYPICAL_VDD),0) --scale-mv $(IR_SCALE_MV) \
	  --limit-mv $(IR_LIMIT_MV) --title '$(net) drop, $(GRADE) MHz grade\n$(PICTURE_TITLE)' \
	  --out $(PICTURES)/ir_$(net).png &&) true
endif

# Hand-off views of the hand-off database: the SDC of each mode without driving cells, each corner's
# Liberty model from the functional SDC in a session of its own, and the LEF abstract with the slow
# one. The netlist and the GDS are copies of the database's own. The SPEF (one serves every corner)
# is OpenROAD's extraction of the hand-off DEF, which is the one that the sign-off times: the
# router's own extraction with the same rules gave a median 15% more capacitance a net and no via
# resistance (run r17).
VIEWS := $(HANDOFF)/views
VIEW_EXTRACTOR := openroad -no_init -exit
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift mbist
# The 1.25 GHz grade writes the SDC of each mode at each corner in a session of its own, since the
# register that its port budgets count from, nearest the mean clock arrival, differs by corner.
# With one register for every corner its 1 ps read-back missed by 0.7 ps (run r22).
ifeq ($(GRADE),1100)
view_sdc = $(VIEWS)/$(TOP)_$(1).sdc
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(call view_sdc,$(mode)))
VIEW_MODELS := $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) $(VIEW_SDCS)
else
view_sdc = $(VIEWS)/$(TOP)_$(1)_$(2).sdc
VIEW_SDC_SESSIONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SDCS := $(foreach session,$(VIEW_SDC_SESSIONS),$(VIEWS)/$(TOP)_$(session).sdc)
VIEW_MODELS := $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
endif
VIEW_COPIES := $(addprefix $(VIEWS)/$(TOP).,v gds)
VIEW_SPEF := $(VIEWS)/$(TOP).spef
VIEW_FILES := $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_SPEF)
ifeq ($(GRADE),1250)
VIEW_FILES += $(VIEW_SDCS)
endif
VIEW_INPUTS = FLOW_VIEWS=$(VIEWS) FLOW_DB_IN=$(HANDOFF_RESULTS)/final.odb FLOW_SPEF=$(VIEW_SPEF)
# Mode $(1)
view_constraints = $(call run,views_$(1),FLOW_VIEW_STEP=constraints FLOW_SDC=$(MODE_SDC)/$(1).sdc \
  FLOW_VIEW_SDC=$(VIEWS)/$(TOP)_$(1).sdc $(VIEW_INPUTS) FLOW_REPORTS=$(REPORTS)/views_$(1) $(LAYOUT) flow/views.tcl)
# Corner $(1)
view_model = $(call run,views_$(1),FLOW_LIBS="$(subst _SS_,_$(1)_,$(SLOW_LIBS))" FLOW_VIEW_STEP=model \
  FLOW_VIEW_CORNER=$(1) FLOW_SDC=$(call view_sdc,func,$(1)) $(VIEW_INPUTS) FLOW_REPORTS=$(REPORTS)/views_$(1) \
  $(LAYOUT) flow/views.tcl)

views: $(VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@ls -l $^

$(STAMPS)/views_spef.hash: $(HANDOFF_RESULTS)/final.def FORCE
	$(call stamp,$< flow/view_parasitics.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(VIEW_EXTRACTOR) $(CHECK_LEFS))

$(VIEW_SPEF): $(STAMPS)/views_spef.hash
	@mkdir -p $(VIEWS)
	$(call run,views_spef,PARASITICS_LEFS="$(CHECK_LEFS)" PARASITICS_DEF=$(HANDOFF_RESULTS)/final.def \
	  PARASITICS_RC=$(PLATFORM_DIR)/setRC.tcl PARASITICS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  PARASITICS_SPEF=$@ $(VIEW_EXTRACTOR) flow/view_parasitics.tcl)

$(STAMPS)/views.hash: $(HANDOFF_RESULTS)/final.odb $(VIEW_SPEF) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(LATE_SCRIPTS) flow/views.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS) $(VIEW_CORNERS) $(VIEW_MODES))

$(VIEW_MODELS) &: $(STAMPS)/views.hash
	@mkdir -p $(VIEWS)
ifeq ($(GRADE),1100)
	$(call view_constraints,func)
	$(call view_constraints,shift)
	$(call view_constraints,mbist)
endif
	$(call view_model,SS)
	$(call view_model,TT)
	$(call view_model,FF)

$(VIEW_COPIES): $(VIEWS)/$(TOP).%: $(HANDOFF_RESULTS)/final.%
	@mkdir -p $(VIEWS)
	cp $< $@

# What the sign-off configuration's [files] name: the synthesized netlist, the final DEF and its GDS
signoff-layout: $(RESULTS)/synth.v $(RESULTS)/final.def $(RESULTS)/final.gds $(MACRO_POWER_VIEW)
	@ls -l $^

# Supply sources at the bumps, as the [power] table of the sign-off configuration
$(RESULTS)/power_sources.toml: $(RESULTS)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< > $@

power-sources: $(RESULTS)/power_sources.toml
	@cat $<

# Map of the static drop on VDD. IR_VOLTAGES may name the voltage file of a sign-off run; by
# default the flow's own analysis makes one, fed at the bump points, at the typical corner with
# the timer's default activity and 1.5 mW for each macro.
IR_VOLTAGES ?= $(REPORTS)/ir/VDD.voltage.csv
TYPICAL_VDD := 0.7

$(REPORTS)/ir/VDD.voltage.csv: $(RESULTS)/final.odb $(RESULTS)/final.spef $(RESULTS)/final.def flow/ir.tcl scripts/bump_sources.py
	@mkdir -p $(@D)
	python3 scripts/bump_sources.py $(RESULTS)/final.def --vsrc VDD $(@D)/VDD.sources --volts $(TYPICAL_VDD) > /dev/null
	$(call run,ir,FLOW_LIBS="$(subst _SS_,_TT_,$(SLOW_LIBS))" FLOW_SDC=$(MODE_SDC)/func.sdc FLOW_DB_IN=$(RESULTS)/final.odb \
	  FLOW_SPEF=$(RESULTS)/final.spef FLOW_REPORTS=$(REPORTS)/ir IR_NET=VDD IR_SUPPLY=$(TYPICAL_VDD) \
	  IR_SOURCES=$(@D)/VDD.sources IR_VOLTAGES=$@ $(LAYOUT) flow/ir.tcl)

$(RESULTS)/ir_VDD.png: $(IR_VOLTAGES) $(RESULTS)/final.def scripts/ir_map.py
	python3 scripts/ir_map.py $< --def $(RESULTS)/final.def --supply $(TYPICAL_VDD) --height 560 --out $@

ir-map: $(RESULTS)/ir_VDD.png

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/stamps $(BUILD)/equivalence $(BUILD)/times.txt

FORCE:

# Project's own sign-off checks
# They read the hand-off layout and netlist, which the hot-spot ECO made from the final one.
# CHECK_STAGE=place points them at the placed design, which has no clock tree and no extracted
# parasitics yet. Each check exits 1 when it finds its target missed and 2 when it cannot run, and
# each bad case passes only when its check rejects it.
CHECK_STAGE ?= final
CHECKS := $(GRADE_BUILD)/checks
CHECK_THREADS ?= 3
ifeq ($(CHECK_STAGE),final)
CHECK_RESULTS ?= $(HANDOFF_RESULTS)
else
CHECK_RESULTS ?= $(RESULTS)
endif
CHECK_NETLIST ?= $(CHECK_RESULTS)/$(CHECK_STAGE).v
CHECK_DEF ?= $(CHECK_RESULTS)/$(CHECK_STAGE).def
CHECK_CHAINS ?= $(RESULTS)/scan_chains.tsv
CHECK_LEFS := $(LEFS) $(filter-out $(LEFS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)
CHECK_TIMEOUT := timeout 1800
CORE_PERIOD_NS := $(if $(filter 1100,$(GRADE)),0.909,0.8)

# One SPEF serves every corner: on the hand-off database the views' extraction, which the sign-off
# times too. Before routing the clock check estimates wires from placement.
ifeq ($(CHECK_STAGE),final)
CHECK_SPEF ?= $(VIEW_SPEF)
else
CHECK_SPEF ?= placement
endif
CHECK_SPEF_SS ?= $(CHECK_SPEF)
CHECK_SPEF_TT ?= $(CHECK_SPEF)
CHECK_SPEF_FF ?= $(CHECK_SPEF)

# Liberty of one corner, every threshold voltage, with the macro's one typical view
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib

# Liberty for the clock check. The timer loses the rising edge through the kit's clock gates when
# case analysis holds their test enable at 1, as in scan shift, because of the condition on the gate's
# open clock-to-output arc. That condition holds whenever the gate is open, so the copy leaves it out.
TIMING_LIBERTY := $(CHECKS)/liberty
timing_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(TIMING_LIBERTY)/$(notdir $(lib)),$(lib)))

$(TIMING_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational_fall;/ \
	  { previous = $$0; next } { print; previous = $$0 }' $< > $@
	@test $$(grep -c 'clock_gating_integrated_cell' $@) -eq $$(( $$(wc -l < $<) - $$(wc -l < $@) )) || \
	  { echo "clock check Liberty: $@ did not lose one condition for each clock gate"; rm -f $@; exit 2; }

# The 1.25 GHz grade's view SDCs, in the open timer with the sign-off's reading of the clock gates.
# The router's shell lacks the timer's inner commands, so the mean clock arrival that the port
# delays count from is approximated there, and it chose another register than the sign-off's at
# every corner (run r23). The nine sessions run side by side on one thread each.
ifeq ($(GRADE),1250)
$(STAMPS)/view_sdcs.hash: $(STAMPS)/views.hash FORCE
	$(call stamp,$< flow/grade_1250/view_constraints.tcl,$(TIMER) $(VIEW_SDC_SESSIONS))

$(VIEW_SDCS) &: $(STAMPS)/view_sdcs.hash $(VIEWS)/$(TOP).v $(VIEW_SPEF) \
  $(foreach corner,$(VIEW_CORNERS),$(filter $(TIMING_LIBERTY)/%,$(call timing_libs,$(corner))))
	@mkdir -p $(VIEWS) $(LOGS)
	@start=$$(date +%s); pids=""; \
	  for session in $(VIEW_SDC_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    FLOW_LIBS="$$(echo $(call timing_libs,SS) | sed "s/_SS_/_$${corner}_/g")" FLOW_NETLIST=$(VIEWS)/$(TOP).v \
	      FLOW_SPEF=$(VIEW_SPEF) FLOW_SDC=$(MODE_SDC)/$$mode.sdc FLOW_VIEW_SDC=$(VIEWS)/$(TOP)_$$session.sdc \
	      FLOW_REPORTS=$(REPORTS)/views_$$session $(TIMER) flow/grade_1250/view_constraints.tcl \
	      > $(LOGS)/views_$$session.log 2>&1 & pids="$$pids $$!"; done; \
	  failed=""; set -- $(VIEW_SDC_SESSIONS); \
	  for pid in $$pids; do wait $$pid || failed="$$failed $$1"; shift; done; \
	  if [ -n "$$failed" ]; then echo "view SDCs failed:$$failed, see $(LOGS)/views_*.log"; exit 1; fi; \
	  echo "view_sdcs: $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt

$(VIEW_MODELS): $(VIEW_SDCS)
endif

# Simulation models of the cells, from the typical Liberty. Liberty leaves the clock gates out, so
# each of them takes the model in sim/, as the macro does.
MODELS := $(CHECKS)/models
MODEL_LIBS := $(filter-out %fakeram_256x128.lib,$(call corner_libs,TT))
CELL_MODELS := $(MODELS)/cells.v $(MODELS)/other_cells.v sim/ICGx2_ASAP7_75t_R.v
MACRO_MODEL := sim/fakeram_256x128.v

$(MODELS)/cells.v:
	@mkdir -p $(@D)
	@echo "cell models from the typical Liberty"
	@yosys -q -l $(@D)/cells.log -p '$(foreach lib,$(MODEL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

$(MODELS)/other_cells.v: scripts/sim_cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/sim_cell_models.py --out $@ --gate-model ICGx2_ASAP7_75t_R --liberty $(MODEL_LIBS) --lef $(CHECK_LEFS)

# Verdict of a run from its log and its exit status in $status
verdict = python3 scripts/log_verdict.py --name '$(1)' --log $(2) --status $$status --pass '$(3)' --fail '$(4)'

# A bad case passes when its check exits 1 with the expected finding in its output, or in the log $(4)
expect_rejection = status=$$?; cat $(1); \
  if [ $$status -eq 1 ] && grep -Eq '$(2)' $(or $(4),$(1)); then echo "$(3): rejected, as it must be"; \
  else echo "$(3): not rejected as expected (exit $$status)"; exit 1; fi

OWN_CHECKS := check-scan-shift check-reset-outputs check-mbist-netlist check-utilization check-slvt-share \
  check-clock-tree check-sdc-readback check-latency check-flat-timing check-equivalence
ifeq ($(GRADE),1250)
OWN_CHECKS += check-parasitics
endif
.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

own-checks-bad:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-bad || failed="$$failed $$check-bad"; done; \
	  if [ -n "$$failed" ]; then echo "bad cases not rejected:$$failed"; exit 1; fi; echo "every bad case rejected"

# Scan shift through every chain of a netlist ($(1)) in the four-state simulator, in folder $(2)
scan_shift = rm -rf $(2) && mkdir -p $(2) && \
  { python3 scripts/scan_chains.py prepare --netlist $(1) --chains $(CHECK_CHAINS) --out $(2) $(CHECK_LEFS) \
      > $(2)/prepare.log || { cat $(2)/prepare.log; exit 2; }; } && \
  { $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_TOP) scan_shift_tb tests/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODEL) \
      $(1) +stimulus=$(2)/stimulus.hex +cycles=$$(cat $(2)/cycles) > $(2)/simulation.log 2>&1 || \
    { tail -5 $(2)/simulation.log; echo "scan shift: CANNOT RUN: the simulation stopped, see $(2)/simulation.log"; \
      exit 2; }; } && \
  python3 scripts/scan_chains.py compare --record $(2)/chains.json --log $(2)/simulation.log

check-scan-shift: $(CELL_MODELS)
	@$(call scan_shift,$(CHECK_NETLIST),$(CHECKS)/scan_shift)

check-scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_shift_bad
	@python3 scripts/scan_chains.py break --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --cut tests/cases/scan_shift_bad/cut.txt --out $(CHECKS)/scan_shift_bad/netlist.v
	@( $(call scan_shift,$(CHECKS)/scan_shift_bad/netlist.v,$(CHECKS)/scan_shift_bad/run) ) \
	  > $(CHECKS)/scan_shift_bad/result.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/scan_shift_bad/result.txt,MISS chain [0-9]+: [0-9]+ of [0-9]+ shifted bits wrong,scan shift of a cut chain)

# No control output unknown once reset has acted, in the four-state simulator: sources $(1), folder $(2)
reset_outputs = mkdir -p $(2) && { $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_TOP) reset_outputs_tb tests/reset_outputs_tb.sv \
  $(1) > $(2)/simulation.log 2>&1; status=$$?; \
  $(call verdict,$(3),$(2)/simulation.log,^RESET OUTPUTS PASS,^(RESET OUTPUTS FAIL|ERROR)); }

check-reset-outputs: $(CELL_MODELS)
	@$(call reset_outputs,$(RTL) $(MACRO_MODEL) $(CELL_MODELS),$(CHECKS)/reset_outputs/rtl,reset outputs of the RTL)
	@$(call reset_outputs,$(CELL_MODELS) $(MACRO_MODEL) $(CHECK_NETLIST),$(CHECKS)/reset_outputs/netlist,reset outputs of $(notdir $(CHECK_NETLIST)))

check-reset-outputs-bad: $(CELL_MODELS)
	@rm -rf $(CHECKS)/reset_outputs_bad && mkdir -p $(CHECKS)/reset_outputs_bad && cp -r rtl $(CHECKS)/reset_outputs_bad/
	@patch -s -p1 -d $(CHECKS)/reset_outputs_bad < tests/cases/reset_outputs_bad/regfile_rvalid_without_reset.patch
	@( $(call reset_outputs,$(addprefix $(CHECKS)/reset_outputs_bad/,$(RTL)) $(MACRO_MODEL) $(CELL_MODELS),$(CHECKS)/reset_outputs_bad/run,reset outputs of the RTL without one reset) ) \
	  > $(CHECKS)/reset_outputs_bad/result.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/reset_outputs_bad/result.txt,s_axil_(rvalid|arready) is unknown,reset outputs with rvalid left without reset)

# Core reset of one cycle, on a stalled pipeline and at the window's start of frame: sources $(1), folder $(2)
reset_cycle = mkdir -p $(2) && { $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_TOP) reset_cycle_tb tests/reset_cycle_tb.sv \
  $(1) +period_ns=$(CORE_PERIOD_NS) > $(2)/simulation.log 2>&1; status=$$?; \
  $(call verdict,$(3),$(2)/simulation.log,^BENCH PASS$$,^(BENCH FAIL|ERROR)); }

check-reset-cycle: $(CELL_MODELS)
	@$(call reset_cycle,$(RTL) $(MACRO_MODEL) $(CELL_MODELS),$(CHECKS)/reset_cycle,one-cycle core reset of the RTL)

# A mutant of tests/cases/reset_cycle_bad ($(1)) on its own copy of the RTL, with the finding $(3)
RESET_CYCLE_BAD := $(CHECKS)/reset_cycle_bad
reset_cycle_mutant = mkdir -p $(RESET_CYCLE_BAD)/$(1) && cp -r rtl $(RESET_CYCLE_BAD)/$(1)/ && \
  patch -s -p1 -d $(RESET_CYCLE_BAD)/$(1) < tests/cases/reset_cycle_bad/$(1).patch && \
  { ( $(call reset_cycle,$(addprefix $(RESET_CYCLE_BAD)/$(1)/,$(RTL)) $(MACRO_MODEL) $(CELL_MODELS),$(RESET_CYCLE_BAD)/$(1)/run,one-cycle core reset $(2)) ) \
  > $(RESET_CYCLE_BAD)/$(1)/result.txt 2>&1; \
  $(call expect_rejection,$(RESET_CYCLE_BAD)/$(1)/result.txt,$(3),one-cycle core reset $(2)); }

check-reset-cycle-bad: $(CELL_MODELS)
	@rm -rf $(RESET_CYCLE_BAD) && mkdir -p $(RESET_CYCLE_BAD)
	@$(call reset_cycle_mutant,mutant17_advance_without_reset,with the clock gates shut in a stalled reset,m_axis_tvalid is high after the one-cycle reset)

# Memory BIST run of the testbench on a netlist ($(1)) with a macro model ($(2)), in folder $(3), with plusargs $(4)
mbist_netlist = mkdir -p $(3) && { $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_TOP) gyulor_pdm_tb $(SIM_INCLUDE) tb \
  tb/gyulor_pdm_tb.sv $(CELL_MODELS) $(2) $(1) $(4) +period_ns=$(CORE_PERIOD_NS) > $(3)/simulation.log 2>&1; \
  status=$$?; $(call verdict,memory BIST $(5) on $(notdir $(1)),$(3)/simulation.log,^BENCH PASS$$,^(BENCH FAIL|ERROR)); }

# A clean run between frames, then a faulty bit in each macro in turn, which must set that macro's
# fail map bit alone
check-mbist-netlist: $(CELL_MODELS)
	@$(call mbist_netlist,$(CHECK_NETLIST),$(MACRO_MODEL),$(CHECKS)/mbist_netlist/clean,+test=mbist,without faults)
	@$(call mbist_netlist,$(CHECK_NETLIST),$(MACRO_MODEL),$(CHECKS)/mbist_netlist/faults,+test=mbist_faults,with faults)

check-mbist-netlist-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/mbist_netlist_bad
	@( $(call mbist_netlist,$(CHECK_NETLIST),tests/cases/mbist_netlist_bad/fakeram_256x128.v,$(CHECKS)/mbist_netlist_bad/unflagged,+test=mbist_faults,with faults the model ignores) ) \
	  > $(CHECKS)/mbist_netlist_bad/unflagged.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/mbist_netlist_bad/unflagged.txt,test_mbist_fail low at done,memory BIST with faults that never reach the read data,$(CHECKS)/mbist_netlist_bad/unflagged/simulation.log)
	@( $(call mbist_netlist,$(CHECK_NETLIST),$(MACRO_MODEL),$(CHECKS)/mbist_netlist_bad/stuck,+test=mbist '+sram_fault=gen_bank[2].gen_column[1].' +sram_fault_address=53 +sram_fault_bit=77,with a stuck bit) ) \
	  > $(CHECKS)/mbist_netlist_bad/stuck.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/mbist_netlist_bad/stuck.txt,test_mbist_fail high at done,memory BIST with a stuck macro bit,$(CHECKS)/mbist_netlist_bad/stuck/simulation.log)

# Utilization at the floorplan, from its database, and of the layout. The 1.25 GHz grade's outline
# is fixed, so its utilization at the floorplan is held to the bound of the floorplan check.
UTILIZATION_TARGETS := $(subst --die-width 149.58,,$(FLOORPLAN_TARGETS))
check-utilization:
	@mkdir -p $(CHECKS)/utilization
	@test -f $(RESULTS)/floorplan.odb || { echo "utilization: CANNOT RUN: no $(RESULTS)/floorplan.odb"; exit 2; }
	@CHECK_DB=$(RESULTS)/floorplan.odb CHECK_DEF=$(CHECKS)/utilization/floorplan.def $(LAYOUT) scripts/export_def.tcl \
	  > $(CHECKS)/utilization/export.log 2>&1 || { cat $(CHECKS)/utilization/export.log; exit 2; }
	@python3 scripts/utilization.py --stage floorplan --def $(CHECKS)/utilization/floorplan.def \
	  --netlist $(RESULTS)/synth.v $(UTILIZATION_TARGETS) $(CHECK_LEFS)
	@python3 scripts/utilization.py --stage layout --def $(CHECK_DEF) $(CHECK_LEFS)

check-utilization-bad:
	@mkdir -p $(CHECKS)/utilization_bad
	@python3 scripts/utilization.py --stage floorplan --def tests/cases/utilization_bad/layout.def \
	  --netlist tests/cases/utilization_bad/netlist.v $(UTILIZATION_TARGETS) $(CHECK_LEFS) > $(CHECKS)/utilization_bad/floorplan.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/utilization_bad/floorplan.txt,utilization: FAIL,utilization of an overfull floorplan)
	@python3 scripts/utilization.py --stage layout --def tests/cases/utilization_bad/layout.def $(CHECK_LEFS) \
	  > $(CHECKS)/utilization_bad/layout.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/utilization_bad/layout.txt,utilization: FAIL,utilization of an overfull layout)

# SLVT share of the netlist
check-slvt-share:
	@python3 scripts/slvt_share.py --netlist $(CHECK_NETLIST) $(CHECK_LEFS)

check-slvt-share-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/slvt_share.py --netlist tests/cases/slvt_share_bad/netlist.v $(CHECK_LEFS) \
	  > $(CHECKS)/slvt_share_bad.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/slvt_share_bad.txt,SLVT share: FAIL,SLVT share of an SLVT-heavy netlist)

# Clock insertion delay, skew and slew, one timer session for each corner and mode
CHECK_CORNERS := SS TT FF
CHECK_MODES := func shift mbist
CLOCK_SESSIONS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),clock-tree-$(corner)-$(mode)))
TIMER = openroad -no_init -threads 1 -exit

# Corner $(1), mode $(2), folder $(3), extra script $(4)
clock_tree = mkdir -p $(3) && { CLOCK_CORNER=$(1) CLOCK_MODE=$(2) CLOCK_OUT=$(3) CLOCK_DEF=$(CHECK_DEF) \
  CLOCK_SDC=$(MODE_SDC)/$(2).sdc CLOCK_SPEF=$(CHECK_SPEF_$(1)) CLOCK_LEFS="$(CHECK_LEFS)" \
  CLOCK_LIBS="$(call timing_libs,$(1))" CLOCK_PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_EXTRA=$(4) \
  $(CHECK_TIMEOUT) $(TIMER) scripts/clock_tree.tcl > $(3)/session.log 2>&1; status=$$?; \
  grep -E '^$(1) $(2):' $(3)/session.log; \
  $(call verdict,clock tree $(1) $(2),$(3)/session.log,^clock tree $(1) $(2): PASS,^(clock tree $(1) $(2): FAIL|MISS)); }

.PHONY: $(CLOCK_SESSIONS)
$(CLOCK_SESSIONS): clock-tree-%: $(foreach corner,$(CHECK_CORNERS),$(filter $(TIMING_LIBERTY)/%,$(call timing_libs,$(corner))))
	@test -f $(CHECK_DEF) || { echo "clock tree: CANNOT RUN: no $(CHECK_DEF)"; exit 2; }
	@mkdir -p $(CHECKS)/clock_tree
	@$(call clock_tree,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECKS)/clock_tree/$*) \
	  > $(CHECKS)/clock_tree/$*.txt 2>&1; status=$$?; cat $(CHECKS)/clock_tree/$*.txt; exit $$status

check-clock-tree:
	@rm -rf $(CHECKS)/clock_tree && mkdir -p $(CHECKS)/clock_tree
	@$(MAKE) --no-print-directory -k -j $(CHECK_THREADS) $(CLOCK_SESSIONS) > $(CHECKS)/clock_tree/sessions.txt 2>&1; \
	  status=$$?; grep -v '^make' $(CHECKS)/clock_tree/sessions.txt; \
	  if [ $$status -ne 0 ]; then echo "clock tree: FAIL or not run in some corner and mode"; exit 1; fi; \
	  echo "clock tree: PASS in every corner and mode"

check-clock-tree-bad: $(filter $(TIMING_LIBERTY)/%,$(call timing_libs,SS))
	@test -f $(CHECK_DEF) || { echo "clock tree: CANNOT RUN: no $(CHECK_DEF)"; exit 2; }
	@( $(call clock_tree,SS,func,$(CHECKS)/clock_tree_bad,tests/cases/clock_tree_bad/slow_tree.tcl) ) \
	  > $(CHECKS)/clock_tree_bad.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/clock_tree_bad.txt,MISS core_clk tree: insertion delay,clock tree three times too slow)

# Hand-off SDC of each mode read back on the hand-off netlist and SPEF at each corner. No constraint
# may match nothing, every port but a clock needs a delay, and the worst setup and hold slack must
# come within 1 ps of the sign-off's on the same database. SDC_READBACK_REPORT may name the
# report.json of another sign-off run of the hand-off database, and SDC_READBACK_SPEF other
# parasitics of it.
SDC_READBACK_REPORT ?= $(HANDOFF_SIGNOFF)/report.json
SDC_READBACK_SESSIONS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),sdc-readback-$(corner)-$(mode)))
SDC_READBACK_SPEF ?= $(VIEWS)/$(TOP).spef
SDC_READBACK_VIEWS := $(VIEWS)/$(TOP).v $(SDC_READBACK_SPEF)
SDC_READBACK_DRIVER := $(shell sed -n 's/^set_driving_cell \(.*\) \[all_inputs\]$$/\1/p' $(MODE_SDC)/common.sdc)

# Corner $(1), mode $(2), SDC $(3), folder $(4)
sdc_readback = mkdir -p $(4) && \
  { test -n "$(SDC_READBACK_DRIVER)" || { echo "sdc readback $(1) $(2): CANNOT RUN: no input driver in $(MODE_SDC)/common.sdc"; exit 2; }; } && \
  for file in $(SDC_READBACK_VIEWS) $(3); do \
    test -s $$file || { echo "sdc readback $(1) $(2): CANNOT RUN: no $$file, see make views"; exit 2; }; done && \
  { READBACK_CORNER=$(1) READBACK_MODE=$(2) READBACK_OUT=$(4) READBACK_TOP=$(TOP) READBACK_LEFS="$(CHECK_LEFS)" \
    READBACK_LIBS="$(call timing_libs,$(1))" READBACK_NETLIST=$(VIEWS)/$(TOP).v READBACK_SPEF=$(SDC_READBACK_SPEF) \
    READBACK_SDC=$(3) READBACK_DRIVER="$(SDC_READBACK_DRIVER)" $(CHECK_TIMEOUT) $(TIMER) scripts/sdc_readback.tcl > $(4)/session.log 2>&1; status=$$?; \
    python3 scripts/sdc_readback.py --corner $(1) --mode $(2) --log $(4)/session.log --status $$status \
      --report $(SDC_READBACK_REPORT); }

.PHONY: check-sdc-readback check-sdc-readback-bad $(SDC_READBACK_SESSIONS)
$(SDC_READBACK_SESSIONS): sdc-readback-%: $(foreach corner,$(CHECK_CORNERS),$(filter $(TIMING_LIBERTY)/%,$(call timing_libs,$(corner))))
	@$(call sdc_readback,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(call view_sdc,$(word 2,$(subst -, ,$*)),$(word 1,$(subst -, ,$*))),$(CHECKS)/sdc_readback/$*)

sdc_readback_report = test -f $(SDC_READBACK_REPORT) || \
  { echo "sdc readback: CANNOT RUN: no $(SDC_READBACK_REPORT), see make signoff-handoff"; exit 2; }

check-sdc-readback:
	@$(sdc_readback_report)
	@rm -rf $(CHECKS)/sdc_readback && mkdir -p $(CHECKS)/sdc_readback
	@$(MAKE) --no-print-directory --output-sync=target \
	  -k -j $(CHECK_THREADS) $(SDC_READBACK_SESSIONS) > $(CHECKS)/sdc_readback/sessions.txt 2>&1; \
	  status=$$?; grep -v '^make' $(CHECKS)/sdc_readback/sessions.txt; \
	  if grep -q 'CANNOT RUN' $(CHECKS)/sdc_readback/sessions.txt; then echo "sdc readback: CANNOT RUN in some corner and mode"; exit 2; fi; \
	  if [ $$status -ne 0 ]; then echo "sdc readback: FAIL in some corner and mode"; exit 1; fi; \
	  echo "sdc readback: PASS in every corner and mode"

# The functional SDC without the input delays of s_axis_tvalid
SDC_READBACK_BAD := $(CHECKS)/sdc_readback_bad
check-sdc-readback-bad: $(filter $(TIMING_LIBERTY)/%,$(call timing_libs,SS))
	@$(sdc_readback_report)
	@rm -rf $(SDC_READBACK_BAD) && mkdir -p $(SDC_READBACK_BAD)
	@test -s $(call view_sdc,func,SS) || { echo "sdc readback: CANNOT RUN: no $(call view_sdc,func,SS), see make views"; exit 2; }
	@sed '/^set_input_delay .*\[get_ports {s_axis_tvalid}\]$$/d' $(call view_sdc,func,SS) > $(SDC_READBACK_BAD)/func.sdc
	@grep -q '^set_input_delay .*{s_axis_tvalid}' $(call view_sdc,func,SS) && \
	  ! grep -q 'set_input_delay .*s_axis_tvalid' $(SDC_READBACK_BAD)/func.sdc || \
	  { echo "sdc readback: the bad SDC still holds an input delay of s_axis_tvalid, or the view held none"; exit 2; }
	@( $(call sdc_readback,SS,func,$(SDC_READBACK_BAD)/func.sdc,$(SDC_READBACK_BAD)/run) ) \
	  > $(SDC_READBACK_BAD)/result.txt 2>&1; \
	  $(call expect_rejection,$(SDC_READBACK_BAD)/result.txt,MISS SS func: input port s_axis_tvalid has no input delay,hand-off SDC without the input delay of s_axis_tvalid)

# Hold at FF with the view SPEF's resistance and capacitance scaled down together, as a stand-in
# for the minimum-RC corner that the kit does not have. It reports and judges nothing.
RC_SCALES := 1.0 0.85 0.7
RC_SPREAD := $(CHECKS)/rc_spread

.PHONY: hold-rc-spread
hold-rc-spread: $(filter $(TIMING_LIBERTY)/%,$(call timing_libs,FF))
	@rm -rf $(RC_SPREAD) && mkdir -p $(RC_SPREAD)
	@for scale in $(RC_SCALES); do \
	  awk -v scale=$$scale -f scripts/scale_spef.awk $(VIEW_SPEF) > $(RC_SPREAD)/rc_$$scale.spef && \
	  { READBACK_CORNER=FF READBACK_MODE=func READBACK_OUT=$(RC_SPREAD)/rc_$$scale READBACK_TOP=$(TOP) \
	    READBACK_LEFS="$(CHECK_LEFS)" READBACK_LIBS="$(call timing_libs,FF)" READBACK_NETLIST=$(VIEWS)/$(TOP).v \
	    READBACK_SPEF=$(RC_SPREAD)/rc_$$scale.spef READBACK_SDC=$(call view_sdc,func,FF) \
	    READBACK_DRIVER="$(SDC_READBACK_DRIVER)" $(CHECK_TIMEOUT) $(TIMER) scripts/sdc_readback.tcl \
	    > $(RC_SPREAD)/rc_$$scale.log 2>&1 & } ; done; wait
	@for scale in $(RC_SCALES); do \
	  echo "FF func, R and C at $$scale of the extraction: $$(grep '^worst slack min' $(RC_SPREAD)/rc_$$scale.log || echo 'no hold slack, see the log')"; done

# The 1.25 GHz grade's flow parasitics against the sign-off's extraction, net by net on its final
# DEF: the extraction and the global-route estimates with the grade's settings must hold their
# medians within 3%. The bad case is the flow's own extraction with the kit's rules, which reads
# about 15% more capacitance.
PARASITICS := $(CHECKS)/parasitics
check-parasitics:
	@test -f $(CHECK_DEF) || { echo "parasitics: CANNOT RUN: no $(CHECK_DEF)"; exit 2; }
	@GRADE=$(GRADE) THREADS=$(CHECK_THREADS) scripts/measure_parasitics.sh $(CHECK_DEF) $(PARASITICS) \
	  > $(CHECKS)/parasitics.txt 2>&1; status=$$?; grep -E '^(PASS|FAIL|MISS)|median' $(CHECKS)/parasitics.txt; \
	  if [ $$status -ne 0 ]; then echo "parasitics: FAIL or not run, see $(CHECKS)/parasitics.txt"; exit 1; fi; \
	  echo "parasitics: PASS, the grade's extraction and global-route estimates within 3% of the sign-off's"

check-parasitics-bad:
	@test -s $(PARASITICS)/reference.spef -a -s $(PARASITICS)/flow/extracted.spef || \
	  { echo "parasitics: CANNOT RUN: no measurement in $(PARASITICS), see make check-parasitics"; exit 2; }
	@python3 scripts/compare_parasitics.py $(PARASITICS)/reference.spef $(PARASITICS)/flow/extracted.spef \
	  --label "flow extraction with the kit's rules" > $(CHECKS)/parasitics_bad.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/parasitics_bad.txt,median,the flow's own extraction against the sign-off's)

# Latency of the workload run. LATENCY_LOG may name the workload log of a sign-off bench run instead.
LATENCY_LOG ?=
check-latency: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/latency
	@if [ -z "$(LATENCY_LOG)" ]; then \
	  $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_TOP) gyulor_pdm_tb $(SIM_INCLUDE) tb tb/gyulor_pdm_tb.sv $(RTL) \
	    $(MACRO_MODEL) $(CELL_MODELS) +test=workload +period_ns=$(CORE_PERIOD_NS) \
	    > $(CHECKS)/latency/workload.log 2>&1 || { tail -5 $(CHECKS)/latency/workload.log; \
	    echo "latency: CANNOT RUN: the workload run failed"; exit 2; }; fi
	@python3 scripts/latency.py --log $(or $(LATENCY_LOG),$(CHECKS)/latency/workload.log) --config tests/cases/workload/cfg.hex

check-latency-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/latency.py --log tests/cases/latency_bad/workload.log --config tests/cases/workload/cfg.hex \
	  > $(CHECKS)/latency_bad.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/latency_bad.txt,latency: FAIL,latency of a late workload)

# Flat timing across a hierarchy applies only where the netlist has more than one level
check-flat-timing:
	@python3 scripts/flat_netlist.py --netlist $(CHECK_NETLIST) $(CHECK_LEFS)

check-flat-timing-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/flat_netlist.py --netlist tests/cases/flat_timing_bad/netlist.v $(CHECK_LEFS) \
	  > $(CHECKS)/flat_timing_bad.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/flat_timing_bad.txt,MISS 2 modules,flat timing of a two-level netlist)

# Equivalence of the checked netlist with the RTL. Only a full proof passes.
EQUIVALENCE_STAGES ?= $(RESULTS)/stages
equivalence_proof = mkdir -p $(2) && { test -f $(1) || { echo "equivalence: CANNOT RUN: no $(1)"; exit 2; }; } && \
  { $(EQUIVALENCE) --netlist $(1) --stages $(EQUIVALENCE_STAGES) --work $(2)/work $(RTL) > $(2)/proof.log 2>&1; \
    status=$$?; tail -4 $(2)/proof.log; exit $$status; }

check-equivalence:
	@$(call equivalence_proof,$(CHECK_NETLIST),$(CHECKS)/equivalence)

# One OR gate of the Stokes adders becomes an AND gate, which the proof must find
check-equivalence-bad:
	@mkdir -p $(CHECKS)/equivalence_bad
	@sed '0,/OR2x2_ASAP7_75t_L \\u_stokes\./s//AND2x2_ASAP7_75t_L \\u_stokes./' $(CHECK_NETLIST) \
	  > $(CHECKS)/equivalence_bad/netlist.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS)/equivalence_bad/netlist.v || \
	  { echo "equivalence: CANNOT RUN: no OR gate of u_stokes to change"; exit 2; }
	@( $(call equivalence_proof,$(CHECKS)/equivalence_bad/netlist.v,$(CHECKS)/equivalence_bad/run) ) \
	  > $(CHECKS)/equivalence_bad/result.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/equivalence_bad/result.txt,^equivalence: .*\(FAIL\)$$,equivalence of a netlist with one gate changed)

# Power-virus workload. The generator writes the stimulus, which must equal the committed case. A
# run on the RTL checks it and finds the window from the first input beat to the last output beat,
# and a run on the netlist writes the activity of that window and ends with it. The testbench reads
# its workload from tests/cases/workload under the folder that it runs in, so each case has its own.
POWER_VIRUS := $(GRADE_BUILD)/power_virus
POWER_CASE ?= workload
POWER_OTHER := scene
POWER_SCOPE := gyulor_pdm_tb.dut
POWER_PROBE := tests/activity_probe.sv
POWER_TIMEOUT := timeout 14400
POWER_FROM ?= first_input
EDGE_DIRECTIONS := $(shell sed -n 's/^ *parameter int EDGE_DIRECTIONS = \([0-9]*\).*/\1/p' rtl/gyulor_pdm.sv)
BENCH_FILES := $(wildcard tb/*.sv tb/*.svh)

# Workload run of case $(1) on sources $(2) with plusargs $(3), in the case's folder, into log $(4)
power_run = outputs=$$(printf '%d' 0x$$(sed -n 9p $(POWER_VIRUS)/$(1)/tests/cases/workload/cfg.hex)) && \
  ( cd $(POWER_VIRUS)/$(1) && $(POWER_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_TOP) gyulor_pdm_tb $(SIM_INCLUDE) $(CURDIR)/tb \
    $(CURDIR)/tb/gyulor_pdm_tb.sv $(abspath $(2) $(POWER_PROBE)) +test=workload +period_ns=$(CORE_PERIOD_NS) \
    +activity_outputs=$$outputs $(3) ) > $(POWER_VIRUS)/$(1)/$(4) 2>&1

# Netlist run of case $(1): activity from a quarter period before the edge of the first input beat,
# or of the first output beat with POWER_FROM=first_output
power_netlist_run = test -f $(CHECK_NETLIST) || { echo "power virus: CANNOT RUN: no $(CHECK_NETLIST)"; exit 2; }; \
  rm -f $(POWER_VIRUS)/$(1)/activity.saif $(POWER_VIRUS)/$(1)/trace.txt; \
  start=$$(python3 scripts/power_virus.py start --trace $(POWER_VIRUS)/$(1)/rtl_trace.txt --edge $(POWER_FROM)) || exit 2; \
  echo "power virus $(1): netlist run on $(CHECK_NETLIST), activity from $$start ps"; begin=$$(date +%s); \
  $(call power_run,$(1),$(CELL_MODELS) $(MACRO_MODEL) $(CHECK_NETLIST),+activity_trace=trace.txt +activity_stop \
    $(SIM_ACTIVITY) activity.saif $(SIM_ACTIVITY_SCOPE) $(POWER_SCOPE) $(SIM_ACTIVITY_FROM) $$start,netlist.log) || \
  { tail -5 $(POWER_VIRUS)/$(1)/netlist.log; rm -f $(POWER_VIRUS)/$(1)/activity.saif; \
    echo "power virus $(1): CANNOT RUN: the netlist run stopped"; exit 2; }; \
  echo "power virus $(1): netlist run $$(( $$(date +%s) - begin )) s" | tee $(POWER_VIRUS)/$(1)/netlist_time.txt

.PHONY: power-virus check-power-virus check-power-virus-bad power-virus-compare
.PRECIOUS: $(POWER_VIRUS)/%/tests/cases/workload/cfg.hex $(POWER_VIRUS)/%/rtl_trace.txt

power-virus: $(POWER_VIRUS)/$(POWER_CASE)/rtl_trace.txt $(CELL_MODELS)
	@$(call power_netlist_run,$(POWER_CASE))
	@ls -l $(POWER_VIRUS)/$(POWER_CASE)/activity.saif

$(POWER_VIRUS)/%/tests/cases/workload/cfg.hex: model/gen_cases.py model/gpdm_model.py
	@rm -rf $(POWER_VIRUS)/$*/tests && mkdir -p $(POWER_VIRUS)/$*/tests/cases
	python3 model/gen_cases.py --edge-directions $(EDGE_DIRECTIONS) --case $* --out $(POWER_VIRUS)/$*/tests/cases
	@if [ "$*" != workload ]; then ln -s $* $(POWER_VIRUS)/$*/tests/cases/workload; fi
	@for file in cfg.hex in.hex out.hex; do cmp -s $(POWER_VIRUS)/$*/tests/cases/$*/$$file tests/cases/$*/$$file || \
	  { echo "power virus: the generated $* case differs from tests/cases/$*/$$file"; exit 1; }; done

$(POWER_VIRUS)/%/rtl_trace.txt: $(POWER_VIRUS)/%/tests/cases/workload/cfg.hex $(RTL) $(BENCH_FILES) $(POWER_PROBE) $(CELL_MODELS)
	@rm -f $@
	@$(call power_run,$*,$(RTL) $(MACRO_MODEL) $(CELL_MODELS),+activity_trace=rtl_trace.txt,rtl.log); status=$$?; \
	  $(call verdict,power virus $* on the RTL,$(POWER_VIRUS)/$*/rtl.log,^BENCH PASS$$,^(BENCH FAIL|ERROR)) || \
	  { rm -f $@; exit 1; }

# The other case's activity is made once, for the bad case and the comparison
$(POWER_VIRUS)/$(POWER_OTHER)/activity.saif: $(POWER_VIRUS)/$(POWER_OTHER)/rtl_trace.txt $(CELL_MODELS)
	@$(call power_netlist_run,$(POWER_OTHER))

# Measurement: window register toggles and macro accesses from the netlist run, and the power by
# unit from the timer at the typical corner with that activity. It needs the activity of the run.
# The timer finds a SAIF instance only where dots and dollar signs in its name stand unescaped, so
# its copy of the activity has those two escapes taken out.
POWER_LIBS := $(call corner_libs,TT)
# Estimated power of a macro at full access: 1.5 mW at 1.1 GHz, scaled with the access rate
POWER_MACRO_MW := $(if $(filter 1100,$(GRADE)),1.5,1.71)
power_check = { test -f $(POWER_VIRUS)/$(1)/activity.saif -a -f $(POWER_VIRUS)/$(1)/trace.txt || \
    { echo "power virus $(1): CANNOT RUN: no activity in $(POWER_VIRUS)/$(1), see make power-virus"; exit 2; }; } && \
  { test -f $(CHECK_SPEF) || { echo "power virus $(1): CANNOT RUN: no $(CHECK_SPEF)"; exit 2; }; } && \
  mkdir -p $(POWER_VIRUS)/$(1)/power && \
  sed -e 's/\\\././g' -e 's/\\\$$/$$/g' $(POWER_VIRUS)/$(1)/activity.saif > $(POWER_VIRUS)/$(1)/power/activity.saif && \
  { POWER_OUT=$(POWER_VIRUS)/$(1)/power POWER_LEFS="$(CHECK_LEFS)" POWER_LIBS="$(POWER_LIBS)" \
    POWER_NETLIST=$(CHECK_NETLIST) POWER_SDC=$(MODE_SDC)/func.sdc POWER_SPEF=$(CHECK_SPEF) \
    POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) POWER_SAIF=$(POWER_VIRUS)/$(1)/power/activity.saif \
    $(POWER_TIMEOUT) $(TIMER) scripts/power_virus.tcl > $(POWER_VIRUS)/$(1)/power.log 2>&1 || \
    { tail -5 $(POWER_VIRUS)/$(1)/power.log; echo "power virus $(1): CANNOT RUN: the power session failed"; exit 2; }; } && \
  python3 scripts/power_virus.py measure --name $(1) --saif $(POWER_VIRUS)/$(1)/activity.saif --scope $(POWER_SCOPE) \
    --trace $(POWER_VIRUS)/$(1)/trace.txt --rtl-trace $(POWER_VIRUS)/$(1)/rtl_trace.txt --edge $(POWER_FROM) \
    --log $(POWER_VIRUS)/$(1)/netlist.log --config $(POWER_VIRUS)/$(1)/tests/cases/workload/cfg.hex \
    --netlist $(CHECK_NETLIST) --power $(POWER_VIRUS)/$(1)/power/power_instances.txt \
    --annotation $(POWER_VIRUS)/$(1)/power/annotation.txt \
    --figures $(POWER_VIRUS)/$(1)/figures.json --macro-mw $(POWER_MACRO_MW)

check-power-virus:
	@$(call power_check,$(POWER_CASE))

# The natural scene toggles its upper pixel bits seldom, so the measurement must reject it
check-power-virus-bad: $(POWER_VIRUS)/$(POWER_OTHER)/activity.saif
	@( $(call power_check,$(POWER_OTHER)) ) > $(POWER_VIRUS)/$(POWER_OTHER)/result.txt 2>&1; \
	  $(call expect_rejection,$(POWER_VIRUS)/$(POWER_OTHER)/result.txt,MISS [0-9]+ window register bits,power virus measurement of a natural scene)

# The virus must draw more than the natural scene, both measured
power-virus-compare:
	@python3 scripts/power_virus.py compare --virus $(POWER_VIRUS)/$(POWER_CASE)/figures.json \
	  --other $(POWER_VIRUS)/$(POWER_OTHER)/figures.json

# Sign-off: every stage to GDS, the hot-spot ECO, the hand-off views, the sign-off command's whole
# run on the block as the flow builds it and on the hand-off database, and the project's own checks
# on the hand-off database, then the frame-counter ECO of release 2.1 and the fix ECO of release
# 2.3, each with its sign-off and its own checks. Misses stand in signoff/pending. The 1.1 GHz
# grade's make signoff runs the 1.25 GHz grade's beside its own, each on the router's eight
# threads, so the release run ends within about three hours. The spare cells of release 2.2, which
# is in development on release 2.1's databases, are signed off apart (make signoff-spares).
SIGNOFF_ECO_CONFIG := signoff/gyulor_pdm_eco.toml
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-block signoff-handoff signoff-frames signoff-fixes signoff-stream signoff-grade-stream
ifeq ($(GRADE),1100)
# The patched sources and the macro's view serve both streams, so they are made first
signoff: frames-sources fixes-sources $(MACRO_POWER_VIEW)
	@$(MAKE) --no-print-directory --output-sync=line -k -j 2 signoff-stream signoff-grade-stream

signoff-stream: signoff-layout handoff views
	@status=0; \
	  $(MAKE) --no-print-directory signoff-block || status=1; \
	  $(MAKE) --no-print-directory signoff-handoff || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory signoff-frames || status=1; \
	  $(MAKE) --no-print-directory signoff-fixes || status=1; \
	  exit $$status

signoff-grade-stream:
	@$(MAKE) --no-print-directory GRADE=1250 signoff

signoff-block: signoff-layout
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(TOP)

signoff-handoff: signoff-layout handoff
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(TOP)-eco
else
signoff: signoff-layout views
	@status=0; \
	  $(MAKE) --no-print-directory signoff-block || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory signoff-frames || status=1; \
	  $(MAKE) --no-print-directory signoff-fixes || status=1; \
	  exit $$status

signoff-block: signoff-layout
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(HANDOFF_SIGNOFF)

signoff-handoff: signoff-block
endif

# The ECO of release 2.1 on the grade's hand-off database, and the fix ECO of release 2.3 on that
# ECO's database: each sign-off, then its own checks, whose SDC read-back compares with that
# sign-off's report
signoff-fixes:
	@status=0; \
	  $(MAKE) --no-print-directory fixes-signoff || status=1; \
	  $(MAKE) --no-print-directory fixes-checks || status=1; \
	  exit $$status

signoff-frames:
	@status=0; \
	  $(MAKE) --no-print-directory frames-signoff || status=1; \
	  $(MAKE) --no-print-directory frames-checks || status=1; \
	  exit $$status

# Frame-counter ECO (release 2.1): a functional ECO on each grade's release 2.0 hand-off database.
# The patches of eco/ make a patched copy of the RTL and the testbench, which serves both grades.
# The patched RTL is synthesized as the block is, its new cells are found against the hand-off
# netlist, and eco/frame_counters.tcl adds them to the hand-off database, places, routes and
# repairs them with every start cell locked.
FRAMES_SOURCE := build/frames/source
FRAMES_PATCHES := eco/frame_counters_rtl.patch eco/frame_counters_tb.patch
FRAMES_NEW_RTL := $(FRAMES_SOURCE)/rtl/gpdm_frame_count.sv $(FRAMES_SOURCE)/rtl/gpdm_frame_register.sv
FRAMES_RTL := $(sort $(patsubst rtl/%,$(FRAMES_SOURCE)/rtl/%,$(RTL)) $(FRAMES_NEW_RTL))
FRAMES_BENCH := $(FRAMES_SOURCE)/tb/gyulor_pdm_tb.sv
FRAMES_STAMPS := build/frames/stamps

.PHONY: frames-sources frames-synth frames frames-gds frames-views frames-signoff

frames-sources: $(FRAMES_SOURCE)/patched

$(FRAMES_STAMPS)/source.hash: FORCE
	@mkdir -p $(FRAMES_STAMPS)
	@{ sha256sum rtl/*.sv tb/* $(FRAMES_PATCHES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

$(FRAMES_SOURCE)/patched: $(FRAMES_STAMPS)/source.hash
	@rm -rf $(FRAMES_SOURCE) && mkdir -p $(FRAMES_SOURCE)
	@cp -r rtl tb $(FRAMES_SOURCE)/
	@patch -s -p1 -d $(FRAMES_SOURCE) < eco/frame_counters_rtl.patch
	@patch -s -p1 -d $(FRAMES_SOURCE) < eco/frame_counters_tb.patch
	@for file in $(FRAMES_RTL) $(FRAMES_BENCH); do test -s $$file || { echo "frames: $$file is missing"; exit 1; }; done
	@touch $@
	@echo "frames: patched RTL and testbench in $(FRAMES_SOURCE)"

$(FRAMES_RTL) $(FRAMES_BENCH): $(FRAMES_SOURCE)/patched

# Each grade's ECO in a folder of its own
FRAMES := $(GRADE_BUILD)/frames
FRAMES_RESULTS := $(FRAMES)/results
FRAMES_REPORTS := $(FRAMES)/reports
FRAMES_SYNTH := $(FRAMES)/synth
FRAMES_FILES := $(addprefix $(FRAMES_RESULTS)/,final.odb final.def final.v final_physical.v final.spef)
FRAMES_CHANGES := $(addprefix $(FRAMES_RESULTS)/,changes.tcl changes.json scan_chains.tsv)

frames-synth: $(FRAMES_SYNTH)/synth.v
frames: $(FRAMES_FILES) $(FRAMES_RESULTS)/final.gds

$(STAMPS)/frames_synth.hash: $(FRAMES_SOURCE)/patched FORCE
	$(call stamp,$(FRAMES_RTL) $(SDC_FILES) tools/synth.tcl,$(SYNTHESIZE))

$(FRAMES_SYNTH)/synth.v: private RESULTS = $(FRAMES_SYNTH)
$(FRAMES_SYNTH)/synth.v: private RTL = $(FRAMES_RTL)
$(FRAMES_SYNTH)/synth.v: $(STAMPS)/frames_synth.hash
	@mkdir -p $(FRAMES_SYNTH)
	$(call run,frames_synth,$(SYNTHESIZE))
	@cat $(FRAMES_SYNTH)/synth_counts.txt

$(STAMPS)/frames_changes.hash: $(FRAMES_SYNTH)/synth.v $(HANDOFF_RESULTS)/final.v FORCE
	$(call stamp,$(FRAMES_SYNTH)/synth.v $(HANDOFF_RESULTS)/final.v $(HANDOFF_RESULTS)/final.def $(RESULTS)/scan_chains.tsv eco/frame_changes.py scripts/design_views.py,$(SLOW_LIBS) $(LEFS))

$(FRAMES_CHANGES) &: $(STAMPS)/frames_changes.hash
	@mkdir -p $(FRAMES_RESULTS) $(LOGS)
	python3 eco/frame_changes.py --frozen $(HANDOFF_RESULTS)/final.v --frozen-def $(HANDOFF_RESULTS)/final.def \
	  --patched $(FRAMES_SYNTH)/synth.v --chains $(RESULTS)/scan_chains.tsv --liberty $(SLOW_LIBS) --lef $(LEFS) \
	  --tcl $(FRAMES_RESULTS)/changes.tcl --chains-out $(FRAMES_RESULTS)/scan_chains.tsv \
	  --summary $(FRAMES_RESULTS)/changes.json | tee $(LOGS)/frames_changes.log

# The start nets of the hand-off database's worst scan shift paths, which the ECO's new wires keep
# away from
FRAMES_GUARDED := $(FRAMES_RESULTS)/guarded_nets.tcl

$(STAMPS)/frames_guarded.hash: $(HANDOFF_RESULTS)/final.odb FORCE
	$(call stamp,$(HANDOFF_RESULTS)/final.odb $(LATE_SCRIPTS) eco/shift_paths.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

$(FRAMES_GUARDED): $(STAMPS)/frames_guarded.hash
	@mkdir -p $(FRAMES_RESULTS) $(FRAMES_REPORTS)
	$(call run,frames_guarded,FLOW_DB_IN=$(HANDOFF_RESULTS)/final.odb FLOW_SDC=$(MODE_SDC)/shift.sdc \
	  FLOW_REPORTS=$(FRAMES_REPORTS)/guarded FLOW_SCRIPTS=flow ECO_GUARDED_NETS=$@ $(LAYOUT) eco/shift_paths.tcl)
	@tail -1 $(LOGS)/frames_guarded.log

$(STAMPS)/frames_eco.hash: $(FRAMES_CHANGES) $(FRAMES_GUARDED) $(HANDOFF_RESULTS)/final.odb FORCE
	$(call stamp,$(FRAMES_RESULTS)/changes.tcl $(FRAMES_GUARDED) $(HANDOFF_RESULTS)/final.odb $(LATE_SCRIPTS) $(LAYOUT_ECO_PROCS) eco/frame_counters.tcl flow/finish_steps.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

$(FRAMES_FILES) &: $(STAMPS)/frames_eco.hash
	@mkdir -p $(FRAMES_REPORTS)
	$(call run,frames_eco,FLOW_DB_IN=$(HANDOFF_RESULTS)/final.odb FLOW_RESULTS=$(FRAMES_RESULTS) \
	  FLOW_REPORTS=$(FRAMES_REPORTS)/eco FLOW_SCRIPTS=flow FLOW_ECO_PROCS=$(LAYOUT_ECO_PROCS) \
	  ECO_CHANGES=$(FRAMES_RESULTS)/changes.tcl ECO_GUARDED_NETS=$(FRAMES_GUARDED) $(LAYOUT) eco/frame_counters.tcl)

$(STAMPS)/frames_gds.hash: $(FRAMES_RESULTS)/final.def FORCE
	$(call stamp,$< flow/merge_gds.py $(CELL_GDS) $(KLAYOUT_TECH) $(LEFS),$(KLAYOUT_PYTHON))

$(FRAMES_RESULTS)/final.gds: $(STAMPS)/frames_gds.hash
	$(call run,frames_gds,$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(FRAMES_RESULTS)/final.def --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty fakeram_256x128 --out $@)

# Hand-off views of each ECO database, made as release 2.0's are, in the ECO's folder
FRAMES_VIEWS := $(FRAMES)/views
FRAMES_VIEW_STAMPS := $(FRAMES)/stamps
frames_view = $(patsubst $(VIEWS)/%,$(FRAMES_VIEWS)/%,$(1))
FRAMES_VIEW_MODELS := $(call frames_view,$(VIEW_MODELS))
FRAMES_VIEW_SDCS := $(call frames_view,$(VIEW_SDCS))
FRAMES_VIEW_SPEF := $(call frames_view,$(VIEW_SPEF))
FRAMES_VIEW_COPIES := $(call frames_view,$(VIEW_COPIES))
FRAMES_VIEW_FILES := $(call frames_view,$(VIEW_FILES))
# The own checks of an ECO database run in a make of their own with VIEWS set to its views, where
# the rules of the release views already make these files
ifneq ($(VIEWS),$(FRAMES_VIEWS))
FRAMES_VIEW_TARGETS := $(FRAMES_VIEW_MODELS) $(FRAMES_VIEW_SDCS) $(FRAMES_VIEW_SPEF) $(FRAMES_VIEW_STAMPS)/views.hash \
  $(FRAMES_VIEW_STAMPS)/views_spef.hash $(FRAMES_VIEW_STAMPS)/view_sdcs.hash
$(FRAMES_VIEW_TARGETS): private VIEWS = $(FRAMES_VIEWS)
$(FRAMES_VIEW_TARGETS): private VIEW_SPEF = $(FRAMES_VIEW_SPEF)
$(FRAMES_VIEW_TARGETS): private HANDOFF_RESULTS = $(FRAMES_RESULTS)
$(FRAMES_VIEW_TARGETS): private STAMPS = $(FRAMES_VIEW_STAMPS)
$(FRAMES_VIEW_TARGETS): private REPORTS = $(FRAMES_REPORTS)
$(FRAMES_VIEW_TARGETS): private LOGS = $(FRAMES)/logs
$(FRAMES_VIEW_TARGETS): private BUILD = $(FRAMES)

frames-views: $(FRAMES_VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "frames views: $$file is missing or empty"; exit 1; }; done
	@ls -l $^

$(FRAMES_VIEW_STAMPS)/views_spef.hash: $(FRAMES_RESULTS)/final.def FORCE
	$(call stamp,$< flow/view_parasitics.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(VIEW_EXTRACTOR) $(CHECK_LEFS))

$(FRAMES_VIEW_SPEF): $(FRAMES_VIEW_STAMPS)/views_spef.hash
	@mkdir -p $(VIEWS)
	$(call run,views_spef,PARASITICS_LEFS="$(CHECK_LEFS)" PARASITICS_DEF=$(FRAMES_RESULTS)/final.def \
	  PARASITICS_RC=$(PLATFORM_DIR)/setRC.tcl PARASITICS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  PARASITICS_SPEF=$@ $(VIEW_EXTRACTOR) flow/view_parasitics.tcl)

$(FRAMES_VIEW_STAMPS)/views.hash: $(FRAMES_RESULTS)/final.odb $(FRAMES_VIEW_SPEF) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(LATE_SCRIPTS) flow/views.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS) $(VIEW_CORNERS) $(VIEW_MODES))

$(FRAMES_VIEW_MODELS) &: $(FRAMES_VIEW_STAMPS)/views.hash
	@mkdir -p $(VIEWS)
ifeq ($(GRADE),1100)
	$(call view_constraints,func)
	$(call view_constraints,shift)
	$(call view_constraints,mbist)
endif
	$(call view_model,SS)
	$(call view_model,TT)
	$(call view_model,FF)

$(FRAMES_VIEW_COPIES): $(FRAMES_VIEWS)/$(TOP).%: $(FRAMES_RESULTS)/final.%
	@mkdir -p $(FRAMES_VIEWS)
	cp $< $@

ifeq ($(GRADE),1250)
$(FRAMES_VIEW_STAMPS)/view_sdcs.hash: $(FRAMES_VIEW_STAMPS)/views.hash FORCE
	$(call stamp,$< flow/grade_1250/view_constraints.tcl,$(TIMER) $(VIEW_SDC_SESSIONS))

$(FRAMES_VIEW_SDCS) &: $(FRAMES_VIEW_STAMPS)/view_sdcs.hash $(FRAMES_VIEWS)/$(TOP).v $(FRAMES_VIEW_SPEF) \
  $(foreach corner,$(VIEW_CORNERS),$(filter $(TIMING_LIBERTY)/%,$(call timing_libs,$(corner))))
	@mkdir -p $(VIEWS) $(LOGS)
	@start=$$(date +%s); pids=""; \
	  for session in $(VIEW_SDC_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    FLOW_LIBS="$$(echo $(call timing_libs,SS) | sed "s/_SS_/_$${corner}_/g")" FLOW_NETLIST=$(VIEWS)/$(TOP).v \
	      FLOW_SPEF=$(VIEW_SPEF) FLOW_SDC=$(MODE_SDC)/$$mode.sdc FLOW_VIEW_SDC=$(VIEWS)/$(TOP)_$$session.sdc \
	      FLOW_REPORTS=$(REPORTS)/views_$$session $(TIMER) flow/grade_1250/view_constraints.tcl \
	      > $(LOGS)/views_$$session.log 2>&1 & pids="$$pids $$!"; done; \
	  failed=""; set -- $(VIEW_SDC_SESSIONS); \
	  for pid in $$pids; do wait $$pid || failed="$$failed $$1"; shift; done; \
	  if [ -n "$$failed" ]; then echo "view SDCs failed:$$failed, see $(LOGS)/views_*.log"; exit 1; fi; \
	  echo "view_sdcs: $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt

$(FRAMES_VIEW_MODELS): $(FRAMES_VIEW_SDCS)
endif
endif

# Own checks of each ECO database: every own check of its grade on the ECO's netlist, layout, views
# and scan chains, with the patched RTL, and the ECO's LEF abstract against release 2.0's
ifeq ($(GRADE),1100)
FRAMES_CONFIG := signoff/gyulor_pdm_frames.toml
FRAMES_SIGNOFF := $(SIGNOFF_RUNS)/$(TOP)-frames
else
FRAMES_CONFIG := signoff/gyulor_pdm_$(GRADE)_frames.toml
FRAMES_SIGNOFF := $(SIGNOFF_RUNS)/$(TOP)_$(GRADE)-frames
endif
FRAMES_CHECKS := $(FRAMES)/checks
FRAMES_LAYOUT_SETTINGS = CHECK_RESULTS=$(FRAMES_RESULTS) CHECK_CHAINS=$(FRAMES_RESULTS)/scan_chains.tsv \
  CHECKS=$(FRAMES_CHECKS) MODELS=$(MODELS) TIMING_LIBERTY=$(TIMING_LIBERTY) VIEWS=$(FRAMES_VIEWS) \
  SDC_READBACK_REPORT=$(FRAMES_SIGNOFF)/report.json
FRAMES_CHECK_SETTINGS = $(FRAMES_LAYOUT_SETTINGS) RTL="$(FRAMES_RTL)" EQUIVALENCE_STAGES=$(FRAMES_SYNTH)/stages

.PHONY: frames-checks frames-checks-bad check-frames-lef check-frames-lef-bad check-frames-equivalence check-frames-equivalence-bad
frames-checks: $(FRAMES_SOURCE)/patched $(CELL_MODELS)
	@status=0; \
	  $(MAKE) --no-print-directory $(FRAMES_CHECK_SETTINGS) OWN_CHECKS="$(filter-out check-equivalence,$(OWN_CHECKS))" \
	    own-checks || status=1; \
	  $(MAKE) --no-print-directory check-frames-equivalence || status=1; \
	  $(MAKE) --no-print-directory check-frames-lef || status=1; \
	  if [ $$status -ne 0 ]; then echo "frames checks failed"; exit 1; fi; echo "frames checks passed"

# The bad cases take the ECO's layout, netlist and views. The RTL of the reset-outputs bad case is a
# patched copy of rtl/, so they keep the release RTL.
frames-checks-bad: $(FRAMES_SOURCE)/patched $(CELL_MODELS)
	@status=0; \
	  $(MAKE) --no-print-directory $(FRAMES_LAYOUT_SETTINGS) OWN_CHECKS="$(filter-out check-equivalence,$(OWN_CHECKS))" \
	    own-checks-bad || status=1; \
	  $(MAKE) --no-print-directory check-frames-equivalence-bad || status=1; \
	  $(MAKE) --no-print-directory check-frames-lef-bad || status=1; exit $$status

# The ECO netlist is proved equal to the patched RTL in two steps: the patched synthesis against the
# patched RTL, with that synthesis' stages, and then the ECO netlist against the patched synthesis,
# register by register. In one step the proof ended undecided with the stages of either synthesis,
# since each fits only part of the ECO netlist (run r27).
netlists_proof = mkdir -p $(2) && { test -f $(1) || { echo "equivalence: CANNOT RUN: no $(1)"; exit 2; }; } && \
  { $(EQUIVALENCE_NETLISTS) --golden $(FRAMES_SYNTH)/synth.v --candidate $(1) --work $(2)/work > $(2)/proof.log 2>&1; \
    status=$$?; tail -2 $(2)/proof.log; exit $$status; }

check-frames-equivalence:
	@$(MAKE) --no-print-directory RTL="$(FRAMES_RTL)" EQUIVALENCE_STAGES=$(FRAMES_SYNTH)/stages \
	  CHECKS=$(FRAMES_CHECKS)/synthesis CHECK_NETLIST=$(FRAMES_SYNTH)/synth.v check-equivalence
	@$(call netlists_proof,$(FRAMES_RESULTS)/final.v,$(FRAMES_CHECKS)/equivalence)

# One OR gate of the Stokes adders of the ECO netlist becomes an AND gate, which the proof must find
check-frames-equivalence-bad:
	@mkdir -p $(FRAMES_CHECKS)/equivalence_bad
	@sed '0,/OR2x2_ASAP7_75t_L \\u_stokes\./s//AND2x2_ASAP7_75t_L \\u_stokes./' $(FRAMES_RESULTS)/final.v \
	  > $(FRAMES_CHECKS)/equivalence_bad/netlist.v
	@! cmp -s $(FRAMES_RESULTS)/final.v $(FRAMES_CHECKS)/equivalence_bad/netlist.v || \
	  { echo "equivalence: CANNOT RUN: no OR gate of u_stokes to change"; exit 2; }
	@( $(call netlists_proof,$(FRAMES_CHECKS)/equivalence_bad/netlist.v,$(FRAMES_CHECKS)/equivalence_bad/run) ) \
	  > $(FRAMES_CHECKS)/equivalence_bad/result.txt 2>&1; \
	  $(call expect_rejection,$(FRAMES_CHECKS)/equivalence_bad/result.txt,^equivalence: .*\(FAIL\)$$,ECO netlist with one gate changed)

# The LEF abstract is what the chip placed, so the ECO must leave it as release 2.0 has it
check-frames-lef:
	@test -s $(VIEWS)/$(TOP).lef || { echo "lef abstract: CANNOT RUN: no release 2.0 LEF $(VIEWS)/$(TOP).lef, see make views"; exit 2; }
	@python3 scripts/compare_lef.py --reference $(VIEWS)/$(TOP).lef --lef $(FRAMES_VIEWS)/$(TOP).lef --macro $(TOP)

# One pin of the ECO's abstract moved by one track, which the comparison must find
check-frames-lef-bad:
	@mkdir -p $(FRAMES_CHECKS)
	@awk '/^  PIN s_axis_tvalid$$/ { pin = 1 } pin && /RECT/ && !done { $$3 = sprintf("%.3f", $$3 + 0.108); $$5 = sprintf("%.3f", $$5 + 0.108); done = 1 } { print }' \
	  $(FRAMES_VIEWS)/$(TOP).lef > $(FRAMES_CHECKS)/moved_pin.lef
	@! cmp -s $(FRAMES_VIEWS)/$(TOP).lef $(FRAMES_CHECKS)/moved_pin.lef || { echo "lef abstract: CANNOT RUN: no pin s_axis_tvalid to move"; exit 2; }
	@python3 scripts/compare_lef.py --reference $(VIEWS)/$(TOP).lef --lef $(FRAMES_CHECKS)/moved_pin.lef --macro $(TOP) \
	  > $(FRAMES_CHECKS)/lef_bad.txt 2>&1; \
	  $(call expect_rejection,$(FRAMES_CHECKS)/lef_bad.txt,MISS PIN s_axis_tvalid,ECO abstract with one pin moved)

# Sign-off of each ECO database with its configuration
frames-signoff: $(FRAMES_SOURCE)/patched $(FRAMES_FILES) $(FRAMES_RESULTS)/final.gds $(FRAMES_VIEW_FILES) $(MACRO_POWER_VIEW)
	signoff run $(FRAMES_CONFIG) $(SIGNOFF_ARGS) --out $(FRAMES_SIGNOFF)

# The patched design and testbench of the ECO configuration, as the landing checks run them
.PHONY: frames-function-checks
frames-function-checks: $(FRAMES_SOURCE)/patched $(MACRO_POWER_VIEW)
	signoff run $(FRAMES_CONFIG) --only lock,design,bench --out $(FRAMES)/signoff_ci/function

# The frame counters alone in the four-state simulator: the wrap at 65,536, clears meeting events
# on each side, and the register port's reset. The bad case is the counter with a clear that drops
# the frames in flight.
FRAME_COUNT_CHECKS := build/frames/checks/frame_count
frame_count_bench = mkdir -p $(2) && { $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_TOP) frame_count_tb tests/frame_count_tb.sv \
  $(1) > $(2)/simulation.log 2>&1; status=$$?; \
  $(call verdict,$(3),$(2)/simulation.log,^BENCH PASS$$,^(BENCH FAIL|ERROR)); }

.PHONY: check-frame-count check-frame-count-bad
check-frame-count: $(FRAMES_SOURCE)/patched
	@$(call frame_count_bench,$(FRAMES_SOURCE)/rtl/gpdm_frame_count.sv,$(FRAME_COUNT_CHECKS)/rtl,frame counters of the patched RTL)

check-frame-count-bad: $(FRAMES_SOURCE)/patched
	@rm -rf $(FRAME_COUNT_CHECKS)/bad && mkdir -p $(FRAME_COUNT_CHECKS)/bad
	@cp $(FRAMES_SOURCE)/rtl/gpdm_frame_count.sv $(FRAME_COUNT_CHECKS)/bad/
	@patch -s -p1 -d $(FRAME_COUNT_CHECKS)/bad < tests/cases/frame_count_bad/clear_drops_frames_in_flight.patch
	@( $(call frame_count_bench,$(FRAME_COUNT_CHECKS)/bad/gpdm_frame_count.sv,$(FRAME_COUNT_CHECKS)/bad/run,frame counters with a clear that drops the frames in flight) ) \
	  > $(FRAME_COUNT_CHECKS)/bad/result.txt 2>&1; \
	  $(call expect_rejection,$(FRAME_COUNT_CHECKS)/bad/result.txt,FAIL,frame counters with a clear that drops the frames in flight)

# Small picture of the ECO layout with its added cells marked, titled with the run and commit
.PHONY: frames-picture
frames-picture: $(FRAMES_RESULTS)/final.def
	@mkdir -p $(FRAMES)/pictures
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --def $(FRAMES_RESULTS)/final.def --start-def $(HANDOFF_RESULTS)/final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --title '$(GRADE) MHz ECO, $(PICTURE_TITLE)' \
	  --out $(FRAMES)/pictures/eco_small.png

# Fix ECO of release 2.3
include eco/fixes.mk

# Spare cells of release 2.2
include spares/spares.mk
include spares/views.mk
include spares/checks.mk
