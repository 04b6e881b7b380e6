# Fix ECO (release 2.3): a functional ECO on each grade's release 2.1 database. The patches of eco/
# take release 2.1's patched copy of the RTL and the testbench a step further, for both grades, and
# patch a copy of the constraints, which the ECO's views, sign-off and own checks read.
# eco/fixes_changes.py finds the logic that changes inside the frozen modules, and eco/fixes.tcl
# removes the dead cells, adds the new ones, places, routes and repairs them.
FIXES_SOURCE := build/fixes/source
FIXES_PATCHES := eco/fixes_rtl.patch eco/fixes_tb.patch eco/fixes_constraints.patch
FIXES_RTL := $(patsubst $(FRAMES_SOURCE)/%,$(FIXES_SOURCE)/%,$(FRAMES_RTL))
FIXES_BENCH := $(FIXES_SOURCE)/tb/gyulor_pdm_tb.sv
FIXES_MODE_SDC := $(FIXES_SOURCE)/$(MODE_SDC)
FIXES_STAMPS := build/fixes/stamps

.PHONY: fixes-sources fixes-synth fixes fixes-views fixes-signoff fixes-function-checks

fixes-sources: $(FIXES_SOURCE)/patched

$(FIXES_STAMPS)/source.hash: $(FRAMES_SOURCE)/patched FORCE
	@mkdir -p $(FIXES_STAMPS)
	@{ sha256sum $(FRAMES_RTL) $(FRAMES_SOURCE)/tb/* constraints/*.sdc constraints/*/*.sdc $(FIXES_PATCHES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "fixes source.hash changed"; fi

$(FIXES_SOURCE)/patched: $(FIXES_STAMPS)/source.hash
	@rm -rf $(FIXES_SOURCE) && mkdir -p $(FIXES_SOURCE)
	@cp -r $(FRAMES_SOURCE)/rtl $(FRAMES_SOURCE)/tb constraints $(FIXES_SOURCE)/
	@patch -s -p1 -d $(FIXES_SOURCE) < eco/fixes_rtl.patch
	@patch -s -p1 -d $(FIXES_SOURCE) < eco/fixes_tb.patch
	@patch -s -p1 -d $(FIXES_SOURCE) < eco/fixes_constraints.patch
	@for file in $(FIXES_RTL) $(FIXES_BENCH); do test -s $$file || { echo "fixes: $$file is missing"; exit 1; }; done
	@touch $@
	@echo "fixes: patched RTL and testbench in $(FIXES_SOURCE)"

$(FIXES_RTL) $(FIXES_BENCH) $(FIXES_MODE_SDC)/func.sdc: $(FIXES_SOURCE)/patched

# Synthesis of the patched RTL, the ECO's changes, and the ECO on the release 2.1 database
FIXES := $(GRADE_BUILD)/fixes
FIXES_RESULTS := $(FIXES)/results
FIXES_REPORTS := $(FIXES)/reports
FIXES_SYNTH := $(FIXES)/synth
FIXES_FILES := $(addprefix $(FIXES_RESULTS)/,final.odb final.def final.v final_physical.v final.spef)
FIXES_CHANGES := $(addprefix $(FIXES_RESULTS)/,changes.tcl changes.json scan_chains.tsv)

fixes-synth: $(FIXES_SYNTH)/synth.v
fixes: $(FIXES_FILES) $(FIXES_RESULTS)/final.gds

$(STAMPS)/fixes_synth.hash: $(FIXES_SOURCE)/patched FORCE
	$(call stamp,$(FIXES_RTL) $(SDC_FILES) tools/synth.tcl,$(SYNTHESIZE))

$(FIXES_SYNTH)/synth.v: private RESULTS = $(FIXES_SYNTH)
$(FIXES_SYNTH)/synth.v: private RTL = $(FIXES_RTL)
$(FIXES_SYNTH)/synth.v: $(STAMPS)/fixes_synth.hash
	@mkdir -p $(FIXES_SYNTH)
	$(call run,fixes_synth,$(SYNTHESIZE))
	@cat $(FIXES_SYNTH)/synth_counts.txt

$(STAMPS)/fixes_changes.hash: $(FIXES_SYNTH)/synth.v $(FRAMES_RESULTS)/final.v FORCE
	$(call stamp,$(FIXES_SYNTH)/synth.v $(FRAMES_RESULTS)/final.v $(FRAMES_RESULTS)/final.def $(FRAMES_RESULTS)/scan_chains.tsv eco/fixes_changes.py eco/frame_changes.py scripts/design_views.py,$(SLOW_LIBS) $(LEFS))

$(FIXES_CHANGES) &: $(STAMPS)/fixes_changes.hash
	@mkdir -p $(FIXES_RESULTS) $(LOGS)
	python3 eco/fixes_changes.py --frozen $(FRAMES_RESULTS)/final.v --frozen-def $(FRAMES_RESULTS)/final.def \
	  --patched $(FIXES_SYNTH)/synth.v --chains $(FRAMES_RESULTS)/scan_chains.tsv --liberty $(SLOW_LIBS) --lef $(LEFS) \
	  --tcl $(FIXES_RESULTS)/changes.tcl --chains-out $(FIXES_RESULTS)/scan_chains.tsv \
	  --summary $(FIXES_RESULTS)/changes.json | tee $(LOGS)/fixes_changes.log
	@test -s $(FIXES_RESULTS)/changes.tcl

# Nets of the worst scan shift paths of the release 2.1 database, which the ECO keeps clear
FIXES_GUARDED := $(FIXES_RESULTS)/guarded_nets.tcl

$(STAMPS)/fixes_guarded.hash: $(FRAMES_RESULTS)/final.odb FORCE
	$(call stamp,$(FRAMES_RESULTS)/final.odb $(LATE_SCRIPTS) eco/shift_paths.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

$(FIXES_GUARDED): $(STAMPS)/fixes_guarded.hash
	@mkdir -p $(FIXES_RESULTS) $(FIXES_REPORTS)
	$(call run,fixes_guarded,FLOW_DB_IN=$(FRAMES_RESULTS)/final.odb FLOW_SDC=$(MODE_SDC)/shift.sdc \
	  FLOW_REPORTS=$(FIXES_REPORTS)/guarded FLOW_SCRIPTS=flow ECO_GUARDED_NETS=$@ $(LAYOUT) eco/shift_paths.tcl)
	@tail -1 $(LOGS)/fixes_guarded.log

$(STAMPS)/fixes_eco.hash: $(FIXES_CHANGES) $(FIXES_GUARDED) $(FRAMES_RESULTS)/final.odb FORCE
	$(call stamp,$(FIXES_RESULTS)/changes.tcl $(FIXES_GUARDED) $(FRAMES_RESULTS)/final.odb $(LATE_SCRIPTS) $(LAYOUT_ECO_PROCS) eco/fixes.tcl flow/finish_steps.tcl $(SDC_FILES),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS))

$(FIXES_FILES) &: $(STAMPS)/fixes_eco.hash
	@mkdir -p $(FIXES_REPORTS)
	$(call run,fixes_eco,FLOW_DB_IN=$(FRAMES_RESULTS)/final.odb FLOW_RESULTS=$(FIXES_RESULTS) \
	  FLOW_REPORTS=$(FIXES_REPORTS)/eco FLOW_SCRIPTS=flow FLOW_ECO_PROCS=$(LAYOUT_ECO_PROCS) \
	  ECO_CHANGES=$(FIXES_RESULTS)/changes.tcl ECO_GUARDED_NETS=$(FIXES_GUARDED) $(LAYOUT) eco/fixes.tcl)

$(STAMPS)/fixes_gds.hash: $(FIXES_RESULTS)/final.def FORCE
	$(call stamp,$< flow/merge_gds.py $(CELL_GDS) $(KLAYOUT_TECH) $(LEFS),$(KLAYOUT_PYTHON))

$(FIXES_RESULTS)/final.gds: $(STAMPS)/fixes_gds.hash
	$(call run,fixes_gds,$(KLAYOUT_PYTHON) flow/merge_gds.py --def $(FIXES_RESULTS)/final.def --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(LEFS)) $(addprefix --gds ,$(CELL_GDS)) --empty fakeram_256x128 --out $@)

# Hand-off views of each ECO database, made as release 2.1's are, in the ECO's folder
FIXES_VIEWS := $(FIXES)/views
FIXES_VIEW_STAMPS := $(FIXES)/stamps
fixes_view = $(patsubst $(VIEWS)/%,$(FIXES_VIEWS)/%,$(1))
FIXES_VIEW_MODELS := $(call fixes_view,$(VIEW_MODELS))
FIXES_VIEW_SDCS := $(call fixes_view,$(VIEW_SDCS))
FIXES_VIEW_SPEF := $(call fixes_view,$(VIEW_SPEF))
FIXES_VIEW_COPIES := $(call fixes_view,$(VIEW_COPIES))
FIXES_VIEW_FILES := $(call fixes_view,$(VIEW_FILES))
ifneq ($(VIEWS),$(FIXES_VIEWS))
FIXES_VIEW_TARGETS := $(FIXES_VIEW_MODELS) $(FIXES_VIEW_SDCS) $(FIXES_VIEW_SPEF) $(FIXES_VIEW_STAMPS)/views.hash \
  $(FIXES_VIEW_STAMPS)/views_spef.hash $(FIXES_VIEW_STAMPS)/view_sdcs.hash
$(FIXES_VIEW_TARGETS): private VIEWS = $(FIXES_VIEWS)
$(FIXES_VIEW_TARGETS): private VIEW_SPEF = $(FIXES_VIEW_SPEF)
$(FIXES_VIEW_TARGETS): private HANDOFF_RESULTS = $(FIXES_RESULTS)
$(FIXES_VIEW_TARGETS): private STAMPS = $(FIXES_VIEW_STAMPS)
$(FIXES_VIEW_TARGETS): private REPORTS = $(FIXES_REPORTS)
$(FIXES_VIEW_TARGETS): private LOGS = $(FIXES)/logs
$(FIXES_VIEW_TARGETS): private BUILD = $(FIXES)
$(FIXES_VIEW_TARGETS): private MODE_SDC = $(FIXES_MODE_SDC)

fixes-views: $(FIXES_VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "fixes views: $$file is missing or empty"; exit 1; }; done
	@ls -l $^

$(FIXES_VIEW_STAMPS)/views_spef.hash: $(FIXES_RESULTS)/final.def FORCE
	$(call stamp,$< flow/view_parasitics.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(VIEW_EXTRACTOR) $(CHECK_LEFS))

$(FIXES_VIEW_SPEF): $(FIXES_VIEW_STAMPS)/views_spef.hash
	@mkdir -p $(VIEWS)
	$(call run,views_spef,PARASITICS_LEFS="$(CHECK_LEFS)" PARASITICS_DEF=$(FIXES_RESULTS)/final.def \
	  PARASITICS_RC=$(PLATFORM_DIR)/setRC.tcl PARASITICS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  PARASITICS_SPEF=$@ $(VIEW_EXTRACTOR) flow/view_parasitics.tcl)

$(FIXES_VIEW_STAMPS)/views.hash: $(FIXES_RESULTS)/final.odb $(FIXES_VIEW_SPEF) $(FIXES_SOURCE)/patched FORCE
	$(call stamp,$(FIXES_RESULTS)/final.odb $(FIXES_VIEW_SPEF) $(LATE_SCRIPTS) flow/views.tcl $(wildcard $(FIXES_MODE_SDC)/*.sdc),$(LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(LEFS) $(VIEW_CORNERS) $(VIEW_MODES))

$(FIXES_VIEW_MODELS) &: $(FIXES_VIEW_STAMPS)/views.hash
	@mkdir -p $(VIEWS)
ifeq ($(GRADE),1100)
	$(call view_constraints,func)
	$(call view_constraints,shift)
	$(call view_constraints,mbist)
endif
	$(call view_model,SS)
	$(call view_model,TT)
	$(call view_model,FF)

$(FIXES_VIEW_COPIES): $(FIXES_VIEWS)/$(TOP).%: $(FIXES_RESULTS)/final.%
	@mkdir -p $(FIXES_VIEWS)
	cp $< $@

ifeq ($(GRADE),1250)
$(FIXES_VIEW_STAMPS)/view_sdcs.hash: $(FIXES_VIEW_STAMPS)/views.hash FORCE
	$(call stamp,$< flow/grade_1250/view_constraints.tcl,$(TIMER) $(VIEW_SDC_SESSIONS))

$(FIXES_VIEW_SDCS) &: $(FIXES_VIEW_STAMPS)/view_sdcs.hash $(FIXES_VIEWS)/$(TOP).v $(FIXES_VIEW_SPEF) \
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

$(FIXES_VIEW_MODELS): $(FIXES_VIEW_SDCS)
endif
endif

# Own checks of each fix ECO database: every own check of its grade on the ECO's netlist, layout,
# views and scan chains, with the patched RTL, the two-step proof, the LEF abstract against
# release 2.1's and the timing of test_mbist_en at the core clock
ifeq ($(GRADE),1100)
FIXES_CONFIG := signoff/gyulor_pdm_fixes.toml
FIXES_SIGNOFF := $(SIGNOFF_RUNS)/$(TOP)-fixes
else
FIXES_CONFIG := signoff/gyulor_pdm_$(GRADE)_fixes.toml
FIXES_SIGNOFF := $(SIGNOFF_RUNS)/$(TOP)_$(GRADE)-fixes
endif
FIXES_CHECKS := $(FIXES)/checks
FIXES_LAYOUT_SETTINGS = CHECK_RESULTS=$(FIXES_RESULTS) CHECK_CHAINS=$(FIXES_RESULTS)/scan_chains.tsv \
  CHECKS=$(FIXES_CHECKS) MODELS=$(MODELS) TIMING_LIBERTY=$(TIMING_LIBERTY) VIEWS=$(FIXES_VIEWS) \
  SDC_READBACK_REPORT=$(FIXES_SIGNOFF)/report.json MODE_SDC=$(FIXES_MODE_SDC)
FIXES_CHECK_SETTINGS = $(FIXES_LAYOUT_SETTINGS) RTL="$(FIXES_RTL)" EQUIVALENCE_STAGES=$(FIXES_SYNTH)/stages

.PHONY: fixes-checks fixes-checks-bad check-fixes-lef check-fixes-lef-bad check-fixes-equivalence check-fixes-equivalence-bad
fixes-checks: $(FIXES_SOURCE)/patched $(CELL_MODELS)
	@status=0; \
	  $(MAKE) --no-print-directory $(FIXES_CHECK_SETTINGS) OWN_CHECKS="$(filter-out check-equivalence,$(OWN_CHECKS))" \
	    own-checks || status=1; \
	  $(MAKE) --no-print-directory check-fixes-equivalence || status=1; \
	  $(MAKE) --no-print-directory check-fixes-lef || status=1; \
	  $(MAKE) --no-print-directory $(FIXES_LAYOUT_SETTINGS) check-bist-request || status=1; \
	  if [ $$status -ne 0 ]; then echo "fixes checks failed"; exit 1; fi; echo "fixes checks passed"

fixes-checks-bad: $(FIXES_SOURCE)/patched $(CELL_MODELS)
	@status=0; \
	  $(MAKE) --no-print-directory $(FIXES_LAYOUT_SETTINGS) OWN_CHECKS="$(filter-out check-equivalence,$(OWN_CHECKS))" \
	    own-checks-bad || status=1; \
	  $(MAKE) --no-print-directory check-fixes-equivalence-bad || status=1; \
	  $(MAKE) --no-print-directory check-fixes-lef-bad || status=1; \
	  $(MAKE) --no-print-directory $(FIXES_LAYOUT_SETTINGS) check-bist-request-bad || status=1; exit $$status

# The ECO netlist is proved equal to the patched RTL in two steps, as release 2.1's is. A changed
# register keeps its start name, whose flop kind may differ from the patched synthesis', so a copy
# of the ECO netlist takes the golden names for the proof to pair.
fixes_proof = mkdir -p $(2) && { test -f $(1) || { echo "equivalence: CANNOT RUN: no $(1)"; exit 2; }; } && \
  python3 eco/pair_registers.py --golden $(FIXES_SYNTH)/synth.v --candidate $(1) --changes $(FIXES_RESULTS)/changes.json \
    --out $(2)/candidate.v > $(2)/pairing.txt && \
  head -1 $(2)/pairing.txt && \
  { $(EQUIVALENCE_NETLISTS) --golden $(FIXES_SYNTH)/synth.v --candidate $(2)/candidate.v --work $(2)/work > $(2)/proof.log 2>&1; \
    status=$$?; tail -2 $(2)/proof.log; exit $$status; }

check-fixes-equivalence:
	@$(MAKE) --no-print-directory RTL="$(FIXES_RTL)" EQUIVALENCE_STAGES=$(FIXES_SYNTH)/stages \
	  CHECKS=$(FIXES_CHECKS)/synthesis CHECK_NETLIST=$(FIXES_SYNTH)/synth.v check-equivalence
	@$(call fixes_proof,$(FIXES_RESULTS)/final.v,$(FIXES_CHECKS)/equivalence)

# One OR gate of the Stokes adders of the ECO netlist becomes an AND gate, which the proof must find
check-fixes-equivalence-bad:
	@mkdir -p $(FIXES_CHECKS)/equivalence_bad
	@sed '0,/OR2x2_ASAP7_75t_L \\u_stokes\./s//AND2x2_ASAP7_75t_L \\u_stokes./' $(FIXES_RESULTS)/final.v \
	  > $(FIXES_CHECKS)/equivalence_bad/netlist.v
	@! cmp -s $(FIXES_RESULTS)/final.v $(FIXES_CHECKS)/equivalence_bad/netlist.v || \
	  { echo "equivalence: CANNOT RUN: no OR gate of u_stokes to change"; exit 2; }
	@( $(call fixes_proof,$(FIXES_CHECKS)/equivalence_bad/netlist.v,$(FIXES_CHECKS)/equivalence_bad/run) ) \
	  > $(FIXES_CHECKS)/equivalence_bad/result.txt 2>&1; \
	  $(call expect_rejection,$(FIXES_CHECKS)/equivalence_bad/result.txt,^equivalence: .*\(FAIL\)$$,fix ECO netlist with one gate changed)

# The LEF abstract is what the chip placed, so the ECO must leave it as release 2.1 has it
check-fixes-lef:
	@test -s $(FRAMES_VIEWS)/$(TOP).lef || { echo "lef abstract: CANNOT RUN: no release 2.1 LEF $(FRAMES_VIEWS)/$(TOP).lef, see make frames-views"; exit 2; }
	@python3 scripts/compare_lef.py --reference $(FRAMES_VIEWS)/$(TOP).lef --lef $(FIXES_VIEWS)/$(TOP).lef --macro $(TOP)

# One pin of the ECO's abstract moved by one track, which the comparison must find
check-fixes-lef-bad:
	@mkdir -p $(FIXES_CHECKS)
	@awk '/^  PIN s_axis_tvalid$$/ { pin = 1 } pin && /^ *RECT/ && !done { $$2 = sprintf("%.3f", $$2 + 0.108); $$4 = sprintf("%.3f", $$4 + 0.108); done = 1 } { print }' \
	  $(FIXES_VIEWS)/$(TOP).lef > $(FIXES_CHECKS)/moved_pin.lef
	@! cmp -s $(FIXES_VIEWS)/$(TOP).lef $(FIXES_CHECKS)/moved_pin.lef || { echo "lef abstract: CANNOT RUN: no pin s_axis_tvalid to move"; exit 2; }
	@python3 scripts/compare_lef.py --reference $(FRAMES_VIEWS)/$(TOP).lef --lef $(FIXES_CHECKS)/moved_pin.lef --macro $(TOP) \
	  > $(FIXES_CHECKS)/lef_bad.txt 2>&1; \
	  $(call expect_rejection,$(FIXES_CHECKS)/lef_bad.txt,MISS PIN s_axis_tvalid,fix ECO abstract with one pin moved)

# Sign-off of each fix ECO database with its configuration
fixes-signoff: $(FIXES_SOURCE)/patched $(FIXES_FILES) $(FIXES_RESULTS)/final.gds $(FIXES_VIEW_FILES) $(MACRO_POWER_VIEW)
	signoff run $(FIXES_CONFIG) $(SIGNOFF_ARGS) --out $(FIXES_SIGNOFF)

# The patched design and testbench of the fix configuration, as the landing checks run them
fixes-function-checks: $(FIXES_SOURCE)/patched $(MACRO_POWER_VIEW)
	signoff run $(FIXES_CONFIG) --only lock,design,bench --out $(FIXES)/signoff_ci/function

# Small picture of the fix ECO layout with its added cells marked, titled with the run and commit
.PHONY: fixes-picture
fixes-picture: $(FIXES_RESULTS)/final.def
	@mkdir -p $(FIXES)/pictures
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --def $(FIXES_RESULTS)/final.def --start-def $(FRAMES_RESULTS)/final.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) --title '$(GRADE) MHz fix ECO, $(PICTURE_TITLE)' \
	  --out $(FIXES)/pictures/eco_small.png

# test_mbist_en timed at core_clk in the functional mode: setup at SS and hold at FF from both of
# its edges, on the views' netlist and parasitics, and its check in the views' timing models. The
# bad case reads release 2.1's functional SDC, which held the pin at 0.
bist_request = mkdir -p $(3) && \
  for file in $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP)_$(1).lib $(2); do \
    test -s $$file || { echo "bist request $(1): CANNOT RUN: no $$file"; exit 2; }; done && \
  { REQUEST_CORNER=$(1) REQUEST_OUT=$(3) REQUEST_TOP=$(TOP) REQUEST_LEFS="$(CHECK_LEFS)" \
    REQUEST_LIBS="$(call timing_libs,$(1))" REQUEST_NETLIST=$(VIEWS)/$(TOP).v REQUEST_SPEF=$(VIEWS)/$(TOP).spef \
    REQUEST_SDC=$(2) REQUEST_MODEL=$(VIEWS)/$(TOP)_$(1).lib REQUEST_DRIVER="$(SDC_READBACK_DRIVER)" \
    $(CHECK_TIMEOUT) $(TIMER) scripts/bist_request.tcl > $(3)/session.log 2>&1; status=$$?; \
    grep '^bist request' $(3)/session.log; \
    grep -q "^bist request $(1): PASS$$" $(3)/session.log || { echo "bist request $(1): FAIL or not run (exit $$status), see $(3)/session.log"; exit 1; }; }

.PHONY: check-bist-request check-bist-request-bad
check-bist-request: $(filter $(TIMING_LIBERTY)/%,$(call timing_libs,SS) $(call timing_libs,FF))
	@rm -rf $(CHECKS)/bist_request
	@status=0; \
	  ( $(call bist_request,SS,$(MODE_SDC)/func.sdc,$(CHECKS)/bist_request/SS) ) || status=1; \
	  ( $(call bist_request,FF,$(MODE_SDC)/func.sdc,$(CHECKS)/bist_request/FF) ) || status=1; \
	  exit $$status

check-bist-request-bad: $(filter $(TIMING_LIBERTY)/%,$(call timing_libs,SS))
	@mkdir -p $(CHECKS)/bist_request_bad
	@{ cat $(MODE_SDC)/func.sdc; echo 'set_case_analysis 0 [get_ports test_mbist_en]'; } > $(CHECKS)/bist_request_bad/func.sdc
	@sed -i 's#^set constraints .*#set constraints $(abspath $(MODE_SDC))#' $(CHECKS)/bist_request_bad/func.sdc
	@( $(call bist_request,SS,$(CHECKS)/bist_request_bad/func.sdc,$(CHECKS)/bist_request_bad/SS) ) \
	  > $(CHECKS)/bist_request_bad/result.txt 2>&1; \
	  $(call expect_rejection,$(CHECKS)/bist_request_bad/result.txt,MISS no timed path starts at test_mbist_en,release 2.1's functional SDC)

# The [frozen] except list of the grade's fix configuration, written from the ECO's changes. The
# sign-off's frozen check fails on a list that no longer matches the changes.
.PHONY: fixes-except
fixes-except: $(FIXES_RESULTS)/changes.json
	python3 eco/frozen_except.py --changes $(FIXES_RESULTS)/changes.json --config $(FIXES_CONFIG)
