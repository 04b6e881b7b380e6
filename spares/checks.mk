# Own checks of each spare database: every own check of its grade on the spare netlist, layout, views
# and release 2.1's scan chains, with the patched RTL. The scan shift and the proof take the spare
# cells in, and the spare cells' own checks, the patched testbench on the netlist, the LEF abstract
# and the Liberty arcs against release 2.1's are added.
ifeq ($(GRADE),1100)
SPARES_CONFIG := signoff/gyulor_pdm_spares.toml
SPARES_SIGNOFF := $(SIGNOFF_RUNS)/$(TOP)-spares
SPARES_DESIGN := design_frames.json
else
SPARES_CONFIG := signoff/gyulor_pdm_$(GRADE)_spares.toml
SPARES_SIGNOFF := $(SIGNOFF_RUNS)/$(TOP)_$(GRADE)-spares
SPARES_DESIGN := design_$(GRADE)_frames.json
endif
SPARES_CHECKS := $(SPARES)/checks
SPARES_NETLIST := $(SPARES_RESULTS)/final.v
SPARES_DEF := $(SPARES_RESULTS)/final.def
SPARES_CHAINS := $(FRAMES_RESULTS)/scan_chains.tsv
SPARES_LAYOUT_SETTINGS = CHECK_RESULTS=$(SPARES_RESULTS) CHECK_CHAINS=$(SPARES_CHAINS) \
  CHECKS=$(SPARES_CHECKS) MODELS=$(MODELS) TIMING_LIBERTY=$(TIMING_LIBERTY) VIEWS=$(SPARES_VIEWS) \
  SDC_READBACK_REPORT=$(SPARES_SIGNOFF)/report.json
SPARES_CHECK_SETTINGS = $(SPARES_LAYOUT_SETTINGS) RTL="$(FRAMES_RTL)" EQUIVALENCE_STAGES=$(FRAMES_SYNTH)/stages
SPARES_OWN_CHECKS := $(filter-out check-scan-shift check-equivalence,$(OWN_CHECKS))
SPARES_CHECK_TARGETS := check-spares-scan-shift check-spares-bench check-spares-equivalence check-spares-lef \
  check-spares-liberty check-spares-cells

.PHONY: spares-checks spares-checks-bad spares-signoff spares-function-checks $(SPARES_CHECK_TARGETS) \
  $(addsuffix -bad,$(SPARES_CHECK_TARGETS))

# The views are made first and the checks take them as they stand, so that no check rebuilds a database
spares-checks: $(FRAMES_SOURCE)/patched $(CELL_MODELS) $(SPARES_VIEW_FILES)
	@failed=""; \
	  $(MAKE) --no-print-directory $(SPARES_CHECK_SETTINGS) OWN_CHECKS="$(SPARES_OWN_CHECKS)" own-checks || \
	    failed="$$failed own-checks"; \
	  for check in $(SPARES_CHECK_TARGETS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "spare checks failed:$$failed"; exit 1; fi; echo "spare checks passed"

# The bad cases take the spare layout, netlist and views. The RTL of the reset-outputs bad case is a
# patched copy of rtl/, so they keep the release RTL.
spares-checks-bad: $(FRAMES_SOURCE)/patched $(CELL_MODELS) $(SPARES_VIEW_FILES)
	@failed=""; \
	  $(MAKE) --no-print-directory $(SPARES_LAYOUT_SETTINGS) OWN_CHECKS="$(SPARES_OWN_CHECKS)" own-checks-bad || \
	    failed="$$failed own-checks-bad"; \
	  for check in $(SPARES_CHECK_TARGETS); do $(MAKE) --no-print-directory $$check-bad || failed="$$failed $$check-bad"; done; \
	  if [ -n "$$failed" ]; then echo "spare bad cases not rejected:$$failed"; exit 1; fi; echo "every spare bad case rejected"

# Scan shift of netlist $(1) through chains $(2), in folder $(3). The chain trace leaves the spare
# cells out by name and still finds any other scan flop outside a chain, and the simulation runs the
# whole netlist.
spares_scan_shift = rm -rf $(3) && mkdir -p $(3) && \
  { python3 spares/scan_chains_spares.py --netlist $(1) --chains $(2) --out $(3) $(CHECK_LEFS) \
      > $(3)/prepare.log || { cat $(3)/prepare.log; exit 2; }; } && \
  tail -1 $(3)/prepare.log && \
  { $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_TOP) scan_shift_tb tests/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODEL) \
      $(1) +stimulus=$(3)/stimulus.hex +cycles=$$(cat $(3)/cycles) > $(3)/simulation.log 2>&1 || \
    { tail -5 $(3)/simulation.log; echo "scan shift: CANNOT RUN: the simulation stopped, see $(3)/simulation.log"; \
      exit 2; }; } && \
  python3 scripts/scan_chains.py compare --record $(3)/chains.json --log $(3)/simulation.log

check-spares-scan-shift: $(CELL_MODELS)
	@$(call spares_scan_shift,$(SPARES_NETLIST),$(SPARES_CHAINS),$(SPARES_CHECKS)/scan_shift)

# Two start flops out of their chains: the chain cut of tests/cases/scan_shift_bad, and the same
# flop left out of the chain file, which must show as a scan flop in no chain
SPARES_SCAN_BAD := $(SPARES_CHECKS)/scan_shift_bad
check-spares-scan-shift-bad: $(CELL_MODELS)
	@rm -rf $(SPARES_SCAN_BAD) && mkdir -p $(SPARES_SCAN_BAD)
	@python3 scripts/scan_chains.py break --netlist $(SPARES_NETLIST) --chains $(SPARES_CHAINS) \
	  --cut tests/cases/scan_shift_bad/cut.txt --out $(SPARES_SCAN_BAD)/netlist.v
	@( $(call spares_scan_shift,$(SPARES_SCAN_BAD)/netlist.v,$(SPARES_CHAINS),$(SPARES_SCAN_BAD)/cut) ) \
	  > $(SPARES_SCAN_BAD)/cut.txt 2>&1; \
	  $(call expect_rejection,$(SPARES_SCAN_BAD)/cut.txt,MISS chain [0-9]+: [0-9]+ of [0-9]+ shifted bits wrong,scan shift of a cut chain with the spare cells left out)
	@set -- $$(cat tests/cases/scan_shift_bad/cut.txt); \
	  awk -F '\t' -v OFS='\t' -v chain=$$2 -v position=$$4 \
	    'NR > 1 && $$1 == chain && $$2 == position { next } NR > 1 && $$1 == chain && $$2 > position { $$2 -= 1 } { print }' \
	    $(SPARES_CHAINS) > $(SPARES_SCAN_BAD)/chains.tsv
	@test $$(wc -l < $(SPARES_SCAN_BAD)/chains.tsv) -eq $$(( $$(wc -l < $(SPARES_CHAINS)) - 1 )) || \
	  { echo "scan shift: CANNOT RUN: no flop left out of $(SPARES_SCAN_BAD)/chains.tsv"; exit 2; }
	@( $(call spares_scan_shift,$(SPARES_NETLIST),$(SPARES_SCAN_BAD)/chains.tsv,$(SPARES_SCAN_BAD)/loose) ) \
	  > $(SPARES_SCAN_BAD)/loose.txt 2>&1; \
	  $(call expect_rejection,$(SPARES_SCAN_BAD)/loose.txt,MISS 1 scan flops are in no chain,scan shift with a start flop in no chain)

# Every run of the patched testbench on netlist $(1) in the four-state simulator, as the grade's
# design description lists them for the sign-off, each in a folder of its own under $(2)
spares_comma := ,
SPARES_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(SPARES_DESIGN)"))["bench"]["plusargs"]))')
spares_bench_folder = $(subst =,,$(subst $(spares_comma),_,$(subst +,,$(subst +test=,,$(1)))))
spares_bench_run = mkdir -p $(3) && { $(CHECK_TIMEOUT) $(SIM_FOUR_STATE) $(SIM_TOP) gyulor_pdm_tb $(SIM_INCLUDE) \
  $(FRAMES_SOURCE)/tb $(FRAMES_BENCH) $(CELL_MODELS) $(MACRO_MODEL) $(1) $(2) +period_ns=$(CORE_PERIOD_NS) \
  > $(3)/simulation.log 2>&1; status=$$?; \
  $(call verdict,patched testbench $(2) on $(notdir $(1)),$(3)/simulation.log,^BENCH PASS$$,^(BENCH FAIL|ERROR)); }
spares_bench = test -f $(1) || { echo "patched testbench: CANNOT RUN: no $(1)"; exit 2; }; \
  failed=""; unrun=""; \
  $(foreach run,$(SPARES_BENCH_RUNS),\
    ( $(call spares_bench_run,$(1),$(subst $(spares_comma), ,$(run)),$(2)/$(call spares_bench_folder,$(run))) ); \
    status=$$?; if [ $$status -eq 1 ]; then failed="$$failed $(run)"; elif [ $$status -ne 0 ]; then unrun="$$unrun $(run)"; fi;) \
  if [ -n "$$failed" ]; then echo "patched testbench on $(notdir $(1)): FAIL in$$failed"; exit 1; fi; \
  if [ -n "$$unrun" ]; then echo "patched testbench on $(notdir $(1)): CANNOT RUN$$unrun"; exit 2; fi; \
  echo "patched testbench on $(notdir $(1)): PASS in all $(words $(SPARES_BENCH_RUNS)) runs"

check-spares-bench: $(FRAMES_SOURCE)/patched $(CELL_MODELS)
	@rm -rf $(SPARES_CHECKS)/bench
	@$(call spares_bench,$(SPARES_NETLIST),$(SPARES_CHECKS)/bench)

# The spare netlist with one OR gate of the Stokes adders made an AND gate ($(1)), for the bad cases
# of the testbench and the proof
spares_change_gate = mkdir -p $(dir $(1)) && \
  sed '0,/OR2x2_ASAP7_75t_L \\u_stokes\./s//AND2x2_ASAP7_75t_L \\u_stokes./' $(SPARES_NETLIST) > $(1) && \
  { ! cmp -s $(SPARES_NETLIST) $(1) || { echo "$(2): CANNOT RUN: no OR gate of u_stokes to change"; exit 2; }; }

check-spares-bench-bad: $(FRAMES_SOURCE)/patched $(CELL_MODELS)
	@rm -rf $(SPARES_CHECKS)/bench_bad
	@$(call spares_change_gate,$(SPARES_CHECKS)/bench_bad/netlist.v,patched testbench)
	@( $(call spares_bench_run,$(SPARES_CHECKS)/bench_bad/netlist.v,+test=workload,$(SPARES_CHECKS)/bench_bad/workload) ) \
	  > $(SPARES_CHECKS)/bench_bad/result.txt 2>&1; \
	  $(call expect_rejection,$(SPARES_CHECKS)/bench_bad/result.txt,workload on netlist.v: FAIL,patched testbench on a spare netlist with one gate changed)

# The spare netlist is proved in the two steps of release 2.1's: the patched synthesis against the
# patched RTL, then the spare netlist against the patched synthesis, register by register. The spare
# flops stay in: the prover leaves registers of one side unpaired when their outputs reach no
# compared point, and the spare checks find any spare output that is connected.
check-spares-equivalence:
	@$(MAKE) --no-print-directory RTL="$(FRAMES_RTL)" EQUIVALENCE_STAGES=$(FRAMES_SYNTH)/stages \
	  CHECKS=$(SPARES_CHECKS)/synthesis CHECK_NETLIST=$(FRAMES_SYNTH)/synth.v check-equivalence
	@$(call netlists_proof,$(SPARES_NETLIST),$(SPARES_CHECKS)/equivalence)

check-spares-equivalence-bad:
	@rm -rf $(SPARES_CHECKS)/equivalence_bad
	@$(call spares_change_gate,$(SPARES_CHECKS)/equivalence_bad/netlist.v,equivalence)
	@( $(call netlists_proof,$(SPARES_CHECKS)/equivalence_bad/netlist.v,$(SPARES_CHECKS)/equivalence_bad/run) ) \
	  > $(SPARES_CHECKS)/equivalence_bad/result.txt 2>&1; \
	  $(call expect_rejection,$(SPARES_CHECKS)/equivalence_bad/result.txt,^equivalence: .*\(FAIL\)$$,spare netlist with one gate changed)

# LEF abstract against release 2.1's
check-spares-lef:
	@test -s $(FRAMES_VIEWS)/$(TOP).lef || { echo "lef abstract: CANNOT RUN: no release 2.1 LEF $(FRAMES_VIEWS)/$(TOP).lef, see make frames-views"; exit 2; }
	@python3 scripts/compare_lef.py --reference $(FRAMES_VIEWS)/$(TOP).lef --lef $(SPARES_VIEWS)/$(TOP).lef --macro $(TOP)

# One pin of the spare abstract moved by one track. The shape is found by its first word, since
# DIRECTION holds RECT too.
check-spares-lef-bad:
	@mkdir -p $(SPARES_CHECKS)
	@awk '/^  PIN s_axis_tvalid$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$3 = sprintf("%.3f", $$3 + 0.108); $$5 = sprintf("%.3f", $$5 + 0.108); done = 1 } { print }' \
	  $(SPARES_VIEWS)/$(TOP).lef > $(SPARES_CHECKS)/moved_pin.lef
	@! cmp -s $(SPARES_VIEWS)/$(TOP).lef $(SPARES_CHECKS)/moved_pin.lef || { echo "lef abstract: CANNOT RUN: no pin s_axis_tvalid to move"; exit 2; }
	@python3 scripts/compare_lef.py --reference $(FRAMES_VIEWS)/$(TOP).lef --lef $(SPARES_CHECKS)/moved_pin.lef --macro $(TOP) \
	  > $(SPARES_CHECKS)/lef_bad.txt 2>&1; \
	  $(call expect_rejection,$(SPARES_CHECKS)/lef_bad.txt,MISS PIN s_axis_tvalid .*: RECT ,spare abstract with one pin moved)

# Liberty arcs of each corner within 1 ps of release 2.1's
SPARES_ARC_TOLERANCE_PS := 1
check-spares-liberty:
	@failed=""; unrun=""; for corner in $(VIEW_CORNERS); do \
	  python3 spares/compare_liberty_spares.py --reference $(FRAMES_VIEWS)/$(TOP)_$$corner.lib \
	    --lib $(SPARES_VIEWS)/$(TOP)_$$corner.lib --tolerance-ps $(SPARES_ARC_TOLERANCE_PS); status=$$?; \
	  if [ $$status -eq 1 ]; then failed="$$failed $$corner"; elif [ $$status -ne 0 ]; then unrun="$$unrun $$corner"; fi; done; \
	  if [ -n "$$failed" ]; then echo "liberty arcs: FAIL at$$failed"; exit 1; fi; \
	  if [ -n "$$unrun" ]; then echo "liberty arcs: CANNOT RUN at$$unrun"; exit 2; fi

# The clock-to-output arc of the first output, in its early group, 2 ps later at SS. The copy is
# compared with the spare model that it was made from, so that only the moved arc can differ.
check-spares-liberty-bad:
	@mkdir -p $(SPARES_CHECKS)
	@awk '/timing_type : rising_edge;/ { edge = 1 } edge && /cell_rise\(/ { rise = 1 } \
	  rise && !done && /values\(/ { line = $$0; out = ""; \
	    while (match(line, /[0-9]+(\.[0-9]+)?/)) { out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 2); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = out line; done = 1 } { print }' $(SPARES_VIEWS)/$(TOP)_SS.lib > $(SPARES_CHECKS)/moved_arc.lib
	@! cmp -s $(SPARES_VIEWS)/$(TOP)_SS.lib $(SPARES_CHECKS)/moved_arc.lib || { echo "liberty arcs: CANNOT RUN: no clock-to-output arc to move"; exit 2; }
	@python3 spares/compare_liberty_spares.py --reference $(SPARES_VIEWS)/$(TOP)_SS.lib --lib $(SPARES_CHECKS)/moved_arc.lib \
	  --tolerance-ps $(SPARES_ARC_TOLERANCE_PS) > $(SPARES_CHECKS)/liberty_bad.txt 2>&1; \
	  $(call expect_rejection,$(SPARES_CHECKS)/liberty_bad.txt,MISS core_clk -> .*cell_rise moved by up to 2.00 ps,spare Liberty with one arc 2 ps later)

# The spare cells: reach, mix, ties, clock leaves and the start wiring
spares_list_test = test -s $(SPARES_LIST) || { echo "spare cells: CANNOT RUN: no spare list $(SPARES_LIST), see make spares-views"; exit 2; }

check-spares-cells:
	@$(spares_list_test)
	@failed=""; unrun=""; \
	  for check in "reach --lef $(CHECK_LEFS)" "mix --lef $(CHECK_LEFS)" "ties --lef $(CHECK_LEFS)" \
	    "leaves --lef $(CHECK_LEFS) --list $(SPARES_LIST)" "wiring --list $(SPARES_LIST) --start $(FRAMES_RESULTS)/final.def"; do \
	    set -- $$check; python3 spares/check_spares.py $$1 --def $(SPARES_DEF) $${check#* }; status=$$?; \
	    if [ $$status -eq 1 ]; then failed="$$failed $$1"; elif [ $$status -ne 0 ]; then unrun="$$unrun $$1"; fi; done; \
	  if [ -n "$$failed" ]; then echo "spare cells: FAIL in$$failed"; exit 1; fi; \
	  if [ -n "$$unrun" ]; then echo "spare cells: CANNOT RUN$$unrun"; exit 2; fi

# A bad copy $(5) of the spare DEF, made by bad case $(1) with options $(2), which check $(3) with
# options $(4) must reject
SPARES_CELLS_BAD := $(SPARES_CHECKS)/cells_bad
spares_bad_copy = python3 spares/check_spares.py $(1) --def $(SPARES_DEF) $(2) --out $(SPARES_CELLS_BAD)/$(5).def && \
  { ( python3 spares/check_spares.py $(3) --def $(SPARES_CELLS_BAD)/$(5).def $(4) ) > $(SPARES_CELLS_BAD)/$(5).txt 2>&1; \
    $(call expect_rejection,$(SPARES_CELLS_BAD)/$(5).txt,^spares $(3): FAIL$$,$(6)); }

check-spares-cells-bad:
	@$(spares_list_test)
	@rm -rf $(SPARES_CELLS_BAD) && mkdir -p $(SPARES_CELLS_BAD)
	@$(call spares_bad_copy,bad-reach,,reach,--lef $(CHECK_LEFS),reach,reach with one group removed)
	@$(call spares_bad_copy,bad-mix,,mix,--lef $(CHECK_LEFS),mix,mix with one cell of a group removed)
	@$(call spares_bad_copy,bad-excluded,,mix,--lef $(CHECK_LEFS),excluded,mix with a spare of an excluded cell)
	@$(call spares_bad_copy,bad-ties,--kind fanout,ties,--lef $(CHECK_LEFS),fanout,ties with 17 inputs on a tie cell)
	@$(call spares_bad_copy,bad-ties,--kind output,ties,--lef $(CHECK_LEFS),output,ties with a spare output connected)
	@$(call spares_bad_copy,bad-leaves,--kind free --lef $(CHECK_LEFS),leaves,--lef $(CHECK_LEFS) --list $(SPARES_LIST),leaves,leaves with a spare flop on another leaf)
	@$(call spares_bad_copy,bad-leaves,--kind shared --lef $(CHECK_LEFS),leaves,--lef $(CHECK_LEFS) --list $(SPARES_LIST),shared,leaves with a leaf of two groups)
	@$(call spares_bad_copy,bad-clock,--kind start --lef $(CHECK_LEFS),leaves,--lef $(CHECK_LEFS) --list $(SPARES_LIST),clock_start,leaves with a start register behind a spare clock buffer)
	@$(call spares_bad_copy,bad-clock,--kind other --lef $(CHECK_LEFS),leaves,--lef $(CHECK_LEFS) --list $(SPARES_LIST),clock_other,leaves with a flop of another group behind a spare clock buffer)
	@$(call spares_bad_copy,bad-clock,--kind type --lef $(CHECK_LEFS),leaves,--lef $(CHECK_LEFS) --list $(SPARES_LIST),clock_type,leaves with a spare clock buffer of another cell)
	@$(call spares_bad_copy,bad-wiring,,wiring,--list $(SPARES_LIST) --start $(FRAMES_RESULTS)/final.def,wiring,wiring with one start wire moved)

# Sign-off of each spare database with its configuration
spares-signoff: $(FRAMES_SOURCE)/patched $(FRAMES_SYNTH)/synth.v $(SPARES_FILES) $(SPARES_RESULTS)/final.gds \
  $(SPARES_VIEW_FILES) $(MACRO_POWER_VIEW)
	signoff run $(SPARES_CONFIG) $(SIGNOFF_ARGS) --out $(SPARES_SIGNOFF)

# The configuration and the patched design, as the landing checks run them
spares-function-checks: $(FRAMES_SOURCE)/patched $(MACRO_POWER_VIEW)
	signoff run $(SPARES_CONFIG) --only lock,design --out $(SPARES)/signoff_ci/function

# The spare cells of release 2.2 on the grade's release 2.1 ECO database: their sign-off, then their
# own checks, whose SDC read-back compares with that sign-off's report
.PHONY: signoff-spares
signoff-spares:
	@status=0; \
	  $(MAKE) --no-print-directory spares-signoff || status=1; \
	  $(MAKE) --no-print-directory spares-checks || status=1; \
	  if [ $$status -ne 0 ]; then echo "spares sign-off or checks failed"; exit 1; fi; echo "spares signed off and checked"
