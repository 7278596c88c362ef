#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
FLOW_DIR=${FLOW_DIR:-build/ixora_pru}
LOG_DIR=build/signoff/make
mkdir -p "$LOG_DIR"
source scripts/steps.sh

# RELEASE 2.0 LAYOUT AND THE ECO
# Nothing else can be judged without them, so a failed build ends the run here
step final make --no-print-directory final bumps THREADS="$THREADS"
step base make --no-print-directory check-base
step eco-synth make --no-print-directory eco-synth THREADS="$THREADS"
step tap-eco make --no-print-directory tap-eco THREADS="$THREADS"
if [ "$failed" -ne 0 ]; then
  echo "make signoff: FAIL, the release 2.0 layout or its ECO did not reach GDS"
  exit 1
fi

# SIGN-OFF
# The command reads signoff/pending itself and ends with OPEN, not FAIL, when every miss is listed there
# SIGNOFF_FLAGS passes --record for a run whose figures become runs/signoff.csv
step signoff signoff run signoff/ixora_pru_tap_eco.toml -j "$THREADS" ${SIGNOFF_FLAGS:-}
verdict=$(grep -E "^SIGNOFF [A-Z]+" "$LOG_DIR/signoff.log" | tail -1)

# PROJECT CHECKS ON THE ECO LAYOUT
for check in check-scan check-reset check-bist check-targets check-sync check-gates ir-report check-floorplan-final check-scan-hops; do
  step "$check" make --no-print-directory "$check" CHECK_NETLIST="$FLOW_DIR/tap_eco.v" CHECK_DEF="$FLOW_DIR/tap_eco.def" \
    SIGNOFF_RUN=build/signoff/ixora_pru_tap_eco
done

# The ECO netlist against the patched RTL, by the project's own equivalence run
step equivalence-eco make --no-print-directory equivalence FLOW_DIR=build/eco RTL_LIST=build/eco/files.f \
  EQUIV_NETLIST="$FLOW_DIR/tap_eco.v" EQUIV_DEPENDS="$FLOW_DIR/tap_eco.odb build/eco/synth/ixora_pru.v"

# CHECKS THAT MUST FAIL
# The synchronizer check on release 1.1, the gate check on release 2.0's netlist, and the ECO's shift-mode
# TAP test on release 2.0's RTL and netlist; each rule succeeds only when its check fails for that reason
step check-sync-bad make --no-print-directory check-sync-bad
step check-gates-bad make --no-print-directory check-gates-bad
step tap-shift-bad make --no-print-directory tap-shift-bad

# Only the command's own SIGNOFF PASS signs the block off; OPEN with every miss listed still lets the run end cleanly
result="not signed off"
case "$verdict" in
  "SIGNOFF PASS"*) result="signed off" ;;
esac
[ "$failed" -ne 0 ] && result=FAIL
echo "make signoff: $result; sign-off: ${verdict:-no verdict}; $passed steps passed, $listed listed in signoff/pending, $failed failed"
[ "$failed" -eq 0 ]
