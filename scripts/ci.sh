#!/usr/bin/env bash
# Checks run on every landing. Every step runs; the script fails if any did.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# A step in the background, for the simulation checks that run beside the
# layout ones on other cores; collect() prints its log and counts it.
background=()

step_in_background() {
  local name=$1
  shift
  local log="build/ci/${#background[@]}.log"
  ("$@" > "$log" 2>&1; echo $? > "$log.status") &
  background+=("$name|$log|$!")
}

collect() {
  local entry name log pid
  for entry in "${background[@]}"; do
    IFS='|' read -r name log pid <<< "$entry"
    wait "$pid"
    echo "=== $name"
    cat "$log"
    if [[ "$(cat "$log.status")" == 0 ]]; then
      passed=$((passed + 1))
      echo "=== $name: passed"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "=== $name: FAILED"
    fi
  done
}

cases_match_model() {
  make -s model > build/ci/model.log && git diff --exit-code --stat -- tests/cases
}

mkdir -p build/ci

# reference model and its cases
step "model cases are up to date" cases_match_model
step "model self-check" make -s model-check

# four-state reset simulation
step "reset outputs known" make -s reset-x reset-x-selftest

# testbench, coverage and mutants at both levels, on cores 0 to 3 and 12 to
# 14, beside the layout steps on cores 4 to 7
function_checks() {
  local status=0
  taskset -c 0-3,12-14 signoff run signoff/tarn_eq.toml --only lock,design,bench,coverage,mutants -j 7 \
    --out build/signoff/ci_tarn_eq || status=1
  taskset -c 0-3,12-14 signoff run signoff/tarn_lane.toml --only lock,design,bench,coverage,mutants -j 7 \
    --out build/signoff/ci_tarn_lane || status=1
  return $status
}

step_in_background "bench, coverage and mutants at both levels" function_checks
step_in_background "clamp bench, its self-test and faults" \
  make -s clamp-bench clamp-bench-selftest clamp-mutants CLAMP_CPUS=12-14
step_in_background "dsp_rst_n alone and its self-tests" \
  make -s reset-alone reset-alone-selftest reset-flush reset-flush-selftest reset-phantom \
  reset-phantom-selftest RESETS_CPUS=12-14

# proofs that no port sees the surviving mutants, and their bad inputs
step_in_background "mutant proofs at both levels" \
  taskset -c 12-14 make -s mutant-lane-proofs mutant-lane-proofs-selftest mutant-top-proofs mutant-top-proofs-selftest

# The proofs at the top's ports are the longest step, so they take cores 8
# to 11 from the start, and the layout steps below keep to cores 4 to 7.
step_in_background "mutant proofs at the top's ports" \
  taskset -c 8-11 make -s -k -j4 mutant-port-proofs mutant-port-proofs-selftest
export LANE_CPUS=4-7 TOP_CPUS=4-7 FIG_CPUS=4-7

# lane partition through global placement, its equivalence and floorplan
step "floorplan check self-test" make -s floorplan-check-selftest
step "tarn_lane through global placement" make -s lane-gp-check
step "tarn_lane equivalence" make -s lane-equivalence
step "tarn_lane floorplan and scan" make -s lane-floorplan-check
step "tarn_lane exceptions through placement" make -s lane-sdc-check

# constraints of every level before routing
step "tarn_lane early" \
  taskset -c 4-7 signoff run signoff/tarn_lane.toml --early build/tarn_lane/tarn_lane.place.def --out build/signoff/ci_tarn_lane_early
step "tarn_eq synthesis" make -s top-synth
step "tarn_eq early" \
  taskset -c 4-7 signoff run signoff/tarn_eq.toml --early build/tarn_eq/synth/tarn_eq.v --out build/signoff/ci_tarn_eq_early
step "tarn_eq placement and exceptions" make -s lane-views top-sdc-check
step "tarn_eq spare cells" make -s top-floorplan-check
step "tarn_eq shift-mode exceptions" make -s shift-exception-check shift-exception-check-selftest

# content stamps that decide the stages' reruns
step "content stamps" make -s content-stamp-selftest

# regional gate enables against the gate table, in every case
step "regional gate enables" make -s gate-check gate-check-selftest

# registers behind the leaf gates against ungated ones, in every case
step "leaf gate registers" make -s leaf-gate-check leaf-gate-check-selftest

# scan chains of both placed levels
step "scan shift" make -s scan-shift scan-shift-selftest
step "scan clocks in shift" make -s scan-clock-check scan-clock-check-selftest

collect

if ((failed)); then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
