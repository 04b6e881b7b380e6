#!/bin/bash
# Parasitics of a routed DEF as the sign-off extracts them, against the flow's and the 1.25 GHz grade's
set -euo pipefail

def=${1:?usage: scripts/measure_parasitics.sh ROUTED_DEF OUTPUT_FOLDER}
out=${2:?usage: scripts/measure_parasitics.sh ROUTED_DEF OUTPUT_FOLDER}
cd "$(dirname "$0")/.."
mkdir -p "$out"

# Tool commands, the kit's views and the constraints, as the Makefile has them for GRADE
settings=$(make -s --no-print-directory -f Makefile -f - print-settings <<'EOF'
print-settings:
	@echo "layout='$(LAYOUT)'"
	@echo "extractor='$(VIEW_EXTRACTOR)'"
	@echo "platform='$(PLATFORM_DIR)'"
	@echo "lefs='$(CHECK_LEFS)'"
	@echo "libs='$(SLOW_LIBS)'"
	@echo "constraints='$(FLOW_SDC)'"
EOF
)
eval "$settings"
export FLOW_THREADS=${THREADS:-4}
export FLOW_PLATFORM_DIR=$platform
export FLOW_LEFS=$lefs
export FLOW_LIBS=$libs
export FLOW_SDC=$constraints
export PARASITICS_DEF=$def

# The sign-off's extraction
PARASITICS_LEFS=$lefs PARASITICS_RC=$platform/setRC.tcl PARASITICS_RULES=$platform/rcx_patterns.rules \
  PARASITICS_SPEF=$out/reference.spef $extractor -threads "$FLOW_THREADS" flow/view_parasitics.tcl > "$out/reference.log" 2>&1

# The flow's settings, then the grade's
FLOW_TOOL_PROCS=tools/layout.tcl FLOW_RESULTS=$out/flow PARASITICS_OUT=$out/flow \
  $layout scripts/measure_parasitics.tcl > "$out/flow.log" 2>&1
FLOW_TOOL_PROCS=tools/layout_1250.tcl FLOW_RESULTS=$out/grade_1250 PARASITICS_OUT=$out/grade_1250 \
  PARASITICS_SETTINGS=flow/grade_1250/parasitics.tcl $layout scripts/measure_parasitics.tcl > "$out/grade_1250.log" 2>&1

# Both settings are compared. The grade's extraction and global-route estimates must hold every
# median to 3%. The placement estimates are reported only, since one wire value a micron cannot
# price short and long nets alike (run r18).
failed=0
for settings in flow grade_1250; do
  for stage in extracted global_route placement placement_rules; do
    status=0
    python3 scripts/compare_parasitics.py "$out/reference.spef" "$out/$settings/$stage.spef" \
      --label "$settings $stage" > "$out/$settings/$stage.txt" || status=$?
    cat "$out/$settings/$stage.txt"
    if [ $status -eq 2 ] || { [ $settings = grade_1250 ] && [ $stage = extracted -o $stage = global_route ] && [ $status -ne 0 ]; }; then
      failed=1
    fi
  done
done
exit $failed
