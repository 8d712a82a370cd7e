#!/usr/bin/env bash
# Landing checks, one line each, with a closing count

passed=0
failed=0
failures=()

# run_step NAME COMMAND...: run one check, log it, count it
run_step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $log:"
    tail -25 "$log"
  fi
}

mkdir -p build/ci

# Bench, coverage, mutants and the locked limits on the sources
run_step bench signoff run signoff/cpri_engine.toml --only lock,design,bench,coverage,mutants
run_step partition-lock signoff run signoff/cpri_port.toml --only lock,design

# Partition flow through placement, its checks and the proof against the RTL
run_step partition-flow make LEVEL=cpri_port detail_place
run_step partition-equivalence make LEVEL=cpri_port equivalence
run_step partition-floorplan make LEVEL=cpri_port check check-faults
run_step partition-views make LEVEL=cpri_port views
run_step partition-early make LEVEL=cpri_port early

# Top constraints on its synthesized netlist
run_step top-early make LEVEL=cpri_engine synth early

# Own checks fail on their damaged cases
run_step own-check-faults make checks-faults

echo "ci: $passed passed, $failed failed"
if ((failed)); then
  echo "ci: failed: ${failures[*]}"
  exit 1
fi
