#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
FLOW_DIR=${FLOW_DIR:-build/ixora_pru}
LOG_DIR=build/signoff/make
mkdir -p "$LOG_DIR"
source scripts/steps.sh

# LAYOUT
# Nothing else can be judged without it, so a failed build ends the run here
step final make --no-print-directory final bumps THREADS="$THREADS"
if [ "$failed" -ne 0 ]; then
  echo "make signoff: FAIL, the layout did not reach GDS"
  exit 1
fi

# SIGN-OFF
# The command reads signoff/pending itself and ends with OPEN, not FAIL, when every miss is listed there
# SIGNOFF_FLAGS passes --record for a run whose figures become runs/signoff.csv
step signoff signoff run signoff/ixora_pru.toml -j "$THREADS" ${SIGNOFF_FLAGS:-}
verdict=$(grep -E "^SIGNOFF [A-Z]+" "$LOG_DIR/signoff.log" | tail -1)

# PROJECT CHECKS ON THE FINAL LAYOUT
for check in check-scan check-reset check-bist check-targets check-sync check-gates ir-report check-floorplan-final check-scan-hops; do
  step "$check" make --no-print-directory "$check" CHECK_NETLIST="$FLOW_DIR/final.v" CHECK_DEF="$FLOW_DIR/final.def" \
    SIGNOFF_RUN=build/signoff/ixora_pru CLOCK_SPEF_RUN=build/signoff/ixora_pru
done
step equivalence make --no-print-directory equivalence EQUIV_NETLIST="$FLOW_DIR/final.v" EQUIV_DEPENDS="$FLOW_DIR/final.odb"

# CHECKS THAT MUST FAIL
# The synchronizer check on release 1.1, the gate check and the scan check on copies of the final netlist whose
# TAP gates take scan_en again, and the shift-mode TAP test on a copy of the RTL with the same change; each
# rule succeeds only when its check fails for that reason
step check-sync-bad make --no-print-directory check-sync-bad
step check-gates-bad make --no-print-directory check-gates-bad
step check-scan-tap-bad make --no-print-directory check-scan-tap-bad CHECK_NETLIST="$FLOW_DIR/final.v"
step tap-shift-bad make --no-print-directory tap-shift-bad

# Only the command's own SIGNOFF PASS signs the block off; OPEN with every miss listed still lets the run end cleanly
result="not signed off"
case "$verdict" in
  "SIGNOFF PASS"*) result="signed off" ;;
esac
[ "$failed" -ne 0 ] && result=FAIL
echo "make signoff: $result; sign-off: ${verdict:-no verdict}; $passed steps passed, $listed listed in signoff/pending, $failed failed"
[ "$failed" -eq 0 ]
