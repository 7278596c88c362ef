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

# PROJECT CHECKS
for check in check-scan check-reset check-bist check-targets check-sync ir-report check-floorplan-final check-scan-hops; do
  step "$check" make --no-print-directory "$check" CHECK_NETLIST="$FLOW_DIR/final.v" CHECK_DEF="$FLOW_DIR/final.def" \
    SIGNOFF_RUN=build/signoff/ixora_pru
done

# The synchronizer check must fail on release 1.1, at the cells between stages; the rule itself looks for that
step check-sync-bad make --no-print-directory check-sync-bad

# Only the command's own SIGNOFF PASS signs the block off; OPEN with every miss listed still lets the run end cleanly
result="not signed off"
case "$verdict" in
  "SIGNOFF PASS"*) result="signed off" ;;
esac
[ "$failed" -ne 0 ] && result=FAIL
echo "make signoff: $result; sign-off: ${verdict:-no verdict}; $passed steps passed, $listed listed in signoff/pending, $failed failed"
[ "$failed" -eq 0 ]
