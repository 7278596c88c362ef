#!/usr/bin/env bash
# Every landing check, in order; a failure fails the run unless signoff/pending lists its key.
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
source scripts/steps.sh

# GENERATED FILES
step microcode python3 -m model.solver_program --check --rom rtl/pru_solver_rom.sv --constants rtl/pru_solver_constants.sv
step cases bash -c 'rm -rf build/ci/cases && python3 -m model.make_cases --out build/ci/cases && diff -r tests/cases build/ci/cases'

# MODEL CHECKS
# About 17 and 12 seconds.
step depth-bound python3 -m model.depth_bound
step problem python3 -m model.problem

# UNIT TESTS
for unit in fma dft io solver solver-decode projection robust accumulator; do
  step "unit-$unit" make --no-print-directory "unit-$unit"
done

# ACCUMULATOR AGAINST RELEASE 1.1
# Six lanes only, about 3.5 minutes. The four-lane task takes 2.5 minutes more and runs with
# make accumulator-equivalence.
step accumulator-equivalence-6 make --no-print-directory accumulator-equivalence-6

# LAYOUT THROUGH GLOBAL PLACEMENT, EARLY SIGN-OFF, EQUIVALENCE, FLOORPLAN CHECK
step flow make --no-print-directory ci-flow

# SIGN-OFF: LOCK, DESIGN, BENCH, COVERAGE AND MUTANTS
step signoff-function signoff run signoff/ixora_pru.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ixora_pru.function

[ "$listed" -eq 0 ] || echo "ci: $listed known misses listed in signoff/pending"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
