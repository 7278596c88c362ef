#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
FLOW_DIR=${FLOW_DIR:-build/ixora_pru}
LOG_DIR=build/signoff/make
mkdir -p "$LOG_DIR"
passed=0
failed=0
listed=0

# pending rows of the project's own checks have a key without a colon
listed_miss() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local key=$1
  shift
  local log="$LOG_DIR/$key.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass    $key ($((SECONDS - start)) s)"
  elif listed_miss "$key"; then
    listed=$((listed + 1))
    echo "listed  $key ($((SECONDS - start)) s): a known miss in signoff/pending"
    tail -5 "$log" | sed 's/^/        /'
  else
    failed=$((failed + 1))
    echo "FAIL    $key ($((SECONDS - start)) s)"
    tail -20 "$log" | sed 's/^/        /'
  fi
}

# LAYOUT TO GDS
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
for check in check-scan check-reset check-bist check-targets ir-report; do
  step "$check" make --no-print-directory "$check" CHECK_NETLIST="$FLOW_DIR/final.v" CHECK_DEF="$FLOW_DIR/final.def"
done

result=PASS
[ "$failed" -ne 0 ] && result=FAIL
echo "make signoff: $result; sign-off: ${verdict:-no verdict}; $passed steps passed, $listed listed in signoff/pending, $failed failed"
[ "$failed" -eq 0 ]
