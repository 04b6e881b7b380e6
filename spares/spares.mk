# Spare cells (release 2.2) on each grade's release 2.1 ECO database. The stage and its checks read
# the frame-counter ECO's results as make rebuilds them, and write into a folder of their own.
SPARES := $(GRADE_BUILD)/spares
SPARES_RESULTS := $(SPARES)/results
SPARES_REPORTS := $(SPARES)/reports
SPARES_LOGS := $(SPARES)/logs
SPARES_STAMPS := $(SPARES)/stamps
SPARES_FILES := $(addprefix $(SPARES_RESULTS)/,final.odb final.def final.v final_physical.v final.spef)
SPARE_MODES := func shift mbist
SPARE_CORNERS := slow fast
SPARE_SESSIONS := $(foreach mode,$(SPARE_MODES),$(foreach corner,$(SPARE_CORNERS),$(mode)_$(corner)))
SPARES_GUARDED := $(foreach session,$(SPARE_SESSIONS),$(SPARES_RESULTS)/guarded_$(session).tcl)

.PHONY: spares spares-guarded
.SECONDARY: $(foreach session,$(SPARE_SESSIONS),$(SPARES_STAMPS)/guarded_$(session).hash)

spares-guarded: $(SPARES_GUARDED)
spares: $(SPARES_FILES) $(SPARES_RESULTS)/final.gds

# Stamp and run of a spare stage, in the spare folder
define spare_stamp
@mkdir -p $(SPARES_STAMPS)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

define spare_run
@mkdir -p $(SPARES_LOGS) $(SPARES_REPORTS)/$(1)
@start=$$(date +%s); \
  if $(2) > $(SPARES_LOGS)/$(1).log 2>&1; then \
    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(SPARES)/times.txt; \
  else \
    tail -20 $(SPARES_LOGS)/$(1).log; echo "$(1) failed, see $(SPARES_LOGS)/$(1).log"; exit 1; \
  fi
endef

# The worst paths of each mode at each corner on the release 2.1 database, one corner a session
spare_session_libs = $(if $(filter fast,$(1)),$(FAST_LIBS),$(SLOW_LIBS))

$(SPARES_STAMPS)/guarded_%.hash: $(FRAMES_RESULTS)/final.odb FORCE
	$(call spare_stamp,$(FRAMES_RESULTS)/final.odb $(SETUP_SCRIPTS) $(LAYOUT_PROCS) spares/guarded_paths.tcl $(SDC_FILES),$(LAYOUT) $(call spare_session_libs,$(lastword $(subst _, ,$*))) $(LEFS))

$(SPARES_RESULTS)/guarded_%.tcl: $(SPARES_STAMPS)/guarded_%.hash
	@mkdir -p $(SPARES_RESULTS)
	$(call spare_run,guarded_$*,FLOW_DB_IN=$(FRAMES_RESULTS)/final.odb FLOW_SDC=$(MODE_SDC)/$(firstword $(subst _, ,$*)).sdc \
	  FLOW_LIBS="$(call spare_session_libs,$(lastword $(subst _, ,$*)))" FLOW_REPORTS=$(SPARES_REPORTS)/guarded_$* \
	  FLOW_RESULTS=$(SPARES_REPORTS)/guarded_$* FLOW_SCRIPTS=flow SPARE_MODE=$(firstword $(subst _, ,$*)) SPARE_CORNER=$(lastword $(subst _, ,$*)) SPARE_GUARDED=$@ \
	  $(LAYOUT) spares/guarded_paths.tcl)
	@tail -1 $(SPARES_LOGS)/guarded_$*.log

# The spare stage
$(SPARES_STAMPS)/spares.hash: $(SPARES_GUARDED) $(FRAMES_RESULTS)/final.odb FORCE
	$(call spare_stamp,$(SPARES_GUARDED) $(FRAMES_RESULTS)/final.odb $(LATE_SCRIPTS) spares/spare_cells.tcl flow/finish_steps.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

# The reports folder starts empty, since a check that passes writes no report and an old one would
# be read as a failure
$(SPARES_FILES) &: $(SPARES_STAMPS)/spares.hash
	@rm -rf $(SPARES_REPORTS)/spares
	$(call spare_run,spares,FLOW_DB_IN=$(FRAMES_RESULTS)/final.odb FLOW_RESULTS=$(SPARES_RESULTS) \
	  FLOW_REPORTS=$(SPARES_REPORTS)/spares FLOW_SCRIPTS=flow SPARE_GUARDED="$(SPARES_GUARDED)" $(LAYOUT) \
	  spares/spare_cells.tcl)
	@grep -E '^(groups|cells_added|cells_moved|start_nets_rerouted|leaves|setup|hold)' $(SPARES_REPORTS)/spares/spares.txt || true

$(SPARES_STAMPS)/gds.hash: $(SPARES_RESULTS)/final.def FORCE
	$(call spare_stamp,$< flow/merge_gds.py $(CELL_GDS) $(KLAYOUT_TECH) $(LEFS),$(KLAYOUT_PYTHON))

$(SPARES_RESULTS)/final.gds: $(SPARES_STAMPS)/gds.hash
	$(call spare_run,gds,$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(SPARES_RESULTS)/final.def --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty fakeram_256x128 --out $@)

# Small picture of the spare layout with the spare groups marked, titled with the run and commit
.PHONY: spares-picture
spares-picture: $(SPARES_RESULTS)/final.def
	@mkdir -p $(SPARES)/pictures
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --def $(SPARES_RESULTS)/final.def --start-def $(FRAMES_RESULTS)/final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --title '$(GRADE) MHz spares, $(PICTURE_TITLE)' --added 'spare cells' \
	  --out $(SPARES)/pictures/spares_small.png
