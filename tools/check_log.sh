#!/bin/bash
set -u
log=$1
if grep -E "^\[ERROR|not found\.$|does nothing|there is no clock" "$log"; then
  echo "check_log: $log has errors or constraints that match nothing"
  exit 1
fi
exit 0
