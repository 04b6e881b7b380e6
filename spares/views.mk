# Hand-off views of each spare database, made as release 2.1's are, in the spare folder, with the DEF
# and the spare list beside them
SPARES_VIEWS := $(SPARES)/views
spares_view = $(patsubst $(VIEWS)/%,$(SPARES_VIEWS)/%,$(1))
SPARES_VIEW_MODELS := $(call spares_view,$(VIEW_MODELS))
SPARES_VIEW_SDCS := $(call spares_view,$(VIEW_SDCS))
SPARES_VIEW_SPEF := $(call spares_view,$(VIEW_SPEF))
SPARES_VIEW_COPIES := $(call spares_view,$(VIEW_COPIES)) $(SPARES_VIEWS)/$(TOP).def
SPARES_LIST := $(SPARES_VIEWS)/$(TOP)_spares.tsv
SPARES_VIEW_FILES := $(call spares_view,$(VIEW_FILES)) $(SPARES_VIEWS)/$(TOP).def $(SPARES_LIST)

.PHONY: spares-views

# The own checks of a spare database run in a make of their own with VIEWS set to its views, where
# these rules stand back
ifneq ($(VIEWS),$(SPARES_VIEWS))
SPARES_VIEW_TARGETS := $(SPARES_VIEW_MODELS) $(SPARES_VIEW_SDCS) $(SPARES_VIEW_SPEF) $(SPARES_STAMPS)/views.hash \
  $(SPARES_STAMPS)/views_spef.hash $(SPARES_STAMPS)/view_sdcs.hash
$(SPARES_VIEW_TARGETS): private VIEWS = $(SPARES_VIEWS)
$(SPARES_VIEW_TARGETS): private VIEW_SPEF = $(SPARES_VIEW_SPEF)
$(SPARES_VIEW_TARGETS): private HANDOFF_RESULTS = $(SPARES_RESULTS)
$(SPARES_VIEW_TARGETS): private STAMPS = $(SPARES_STAMPS)
$(SPARES_VIEW_TARGETS): private REPORTS = $(SPARES_REPORTS)
$(SPARES_VIEW_TARGETS): private LOGS = $(SPARES_LOGS)
$(SPARES_VIEW_TARGETS): private BUILD = $(SPARES)

spares-views: $(SPARES_VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "spare views: $$file is missing or empty"; exit 1; }; done
	@ls -l $^

# Parasitics
$(SPARES_STAMPS)/views_spef.hash: $(SPARES_RESULTS)/final.def FORCE
	$(call stamp,$< flow/view_parasitics.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(VIEW_EXTRACTOR) $(CHECK_LEFS))

$(SPARES_VIEW_SPEF): $(SPARES_STAMPS)/views_spef.hash
	@mkdir -p $(VIEWS)
	$(call run,views_spef,PARASITICS_LEFS="$(CHECK_LEFS)" PARASITICS_DEF=$(SPARES_RESULTS)/final.def \
	  PARASITICS_RC=$(PLATFORM_DIR)/setRC.tcl PARASITICS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  PARASITICS_SPEF=$@ $(VIEW_EXTRACTOR) flow/view_parasitics.tcl)

# The timing model of each corner leaves the spare flops' clock pins out. No path starts or ends
# at a spare flop, and its clock runs through a clock buffer and up to 90 um of wire, so it would
# set the model's clock insertion and pulse width, and the chip would balance its tree to a
# register that does nothing. The model's constraints are the view SDC of the function with the
# clock stopped at those pins, in a file of their own beside the views.
spares_model_sdc = { cat $(call view_sdc,func,$(1)) && \
  echo 'set_clock_sense -stop_propagation -clocks [all_clocks] [get_pins spare_*/CLK]'; } > $(VIEWS)/model_$(1).sdc
spares_model = $(call run,views_$(1),FLOW_LIBS="$(subst _SS_,_$(1)_,$(SLOW_LIBS))" FLOW_VIEW_STEP=model \
  FLOW_VIEW_CORNER=$(1) FLOW_SDC=$(VIEWS)/model_$(1).sdc $(VIEW_INPUTS) FLOW_REPORTS=$(REPORTS)/views_$(1) \
  $(LAYOUT) flow/views.tcl)

# LEF abstract, Liberty of each corner, and in the 1.1 GHz grade the SDC of each mode
$(SPARES_STAMPS)/views.hash: $(SPARES_RESULTS)/final.odb $(SPARES_VIEW_SPEF) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(LATE_SCRIPTS) flow/views.tcl spares/views.mk $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS) $(VIEW_CORNERS) $(VIEW_MODES))

$(SPARES_VIEW_MODELS) &: $(SPARES_STAMPS)/views.hash
	@mkdir -p $(VIEWS)
ifeq ($(GRADE),1100)
	$(call view_constraints,func)
	$(call view_constraints,shift)
	$(call view_constraints,mbist)
endif
	@$(call spares_model_sdc,SS)
	$(call spares_model,SS)
	@$(call spares_model_sdc,TT)
	$(call spares_model,TT)
	@$(call spares_model_sdc,FF)
	$(call spares_model,FF)

# Netlist, GDS and DEF
$(SPARES_VIEW_COPIES): $(SPARES_VIEWS)/$(TOP).%: $(SPARES_RESULTS)/final.%
	@mkdir -p $(SPARES_VIEWS)
	cp $< $@

# Spare list from the DEF
$(SPARES_LIST): $(SPARES_RESULTS)/final.def spares/spare_list.py
	@mkdir -p $(SPARES_VIEWS)
	python3 spares/spare_list.py --def $(SPARES_RESULTS)/final.def --lef $(CHECK_LEFS) --out $@

# The 1.25 GHz grade's SDC of each mode and corner, a timer session each, CHECK_THREADS at a time
ifeq ($(GRADE),1250)
SPARES_VIEW_SDC_SESSIONS := $(addprefix spares-view-sdc-,$(VIEW_SDC_SESSIONS))
.PHONY: $(SPARES_VIEW_SDC_SESSIONS)

$(SPARES_STAMPS)/view_sdcs.hash: $(SPARES_STAMPS)/views.hash FORCE
	$(call stamp,$< flow/grade_1250/view_constraints.tcl,$(TIMER) $(VIEW_SDC_SESSIONS))

$(SPARES_VIEW_SDCS) &: $(SPARES_STAMPS)/view_sdcs.hash $(SPARES_VIEWS)/$(TOP).v $(SPARES_VIEW_SPEF) \
  $(foreach corner,$(VIEW_CORNERS),$(filter $(TIMING_LIBERTY)/%,$(call timing_libs,$(corner))))
	@mkdir -p $(VIEWS) $(LOGS)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(CHECK_THREADS) $(SPARES_VIEW_SDC_SESSIONS) || \
	  { echo "view SDCs failed, see $(LOGS)/views_*.log"; exit 1; }; \
	  echo "view_sdcs: $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt

$(SPARES_VIEW_SDC_SESSIONS): spares-view-sdc-%:
	@FLOW_LIBS="$(call timing_libs,$(word 2,$(subst _, ,$*)))" FLOW_NETLIST=$(SPARES_VIEWS)/$(TOP).v \
	  FLOW_SPEF=$(SPARES_VIEW_SPEF) FLOW_SDC=$(MODE_SDC)/$(word 1,$(subst _, ,$*)).sdc \
	  FLOW_VIEW_SDC=$(SPARES_VIEWS)/$(TOP)_$*.sdc FLOW_REPORTS=$(SPARES_REPORTS)/views_$* \
	  $(TIMER) flow/grade_1250/view_constraints.tcl > $(SPARES_LOGS)/views_$*.log 2>&1 || \
	  { echo "view SDC $*: failed, see $(SPARES_LOGS)/views_$*.log"; exit 1; }

$(SPARES_VIEW_MODELS): $(SPARES_VIEW_SDCS)
endif
endif
