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
  local log="$LOG_DIR/$key.log"  # LOG_DIR is set by the caller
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
