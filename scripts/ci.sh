#!/usr/bin/env bash
# Landing checks, one line each, with a closing count

out=build/ci
jobs=4
# The mutants set the wall time, so they take eleven threads beside the other stream's four, the 15
# cores of the machine. Each mutant now also runs the two extra testbenches. CI_MUTANT_JOBS sets
# another count.
mutant_jobs=${CI_MUTANT_JOBS:-11}
steps=11
mkdir -p "$out"
rm -f "$out/results"
touch "$out/results"

# say COMMAND...: print under a lock, so that a failure's log tail is not split by the other stream
say() { flock "$out/results" "$@"; }

# run_step NAME COMMAND...: run one check, log it, time it, count it
run_step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  say echo "ci: $name"
  if "$@" > "$log" 2>&1; then
    say bash -c 'echo "passed $1" >> "$2"; echo "ci: $1 passed in $3 s"' - "$name" "$out/results" "$((SECONDS - start))"
  else
    say bash -c 'echo "failed $1" >> "$2"; echo "ci: $1 FAILED in $3 s, last lines of $4:"; tail -25 "$4"' \
      - "$name" "$out/results" "$((SECONDS - start))" "$log"
  fi
}

signoff_flags() { echo "-j ${2:-$jobs} --out $out/signoff/$1"; }

# Mutants of the RTL under the bench, the longest step by far
function_checks() {
  run_step mutants signoff run signoff/cpri_engine.toml $(signoff_flags mutants "$mutant_jobs") --only mutants
}

# Bench and coverage with the locked limits on the sources, the partition placed and proved against the
# RTL, its floorplan checked, and both levels' constraints held to the limits, the top's on the placed
# partition's views. The own checks follow on their damaged cases, and the testbench with the traffic
# monitor repeats run 23's queue depths.
layout_checks() {
  run_step bench signoff run signoff/cpri_engine.toml $(signoff_flags bench) --only lock,design,bench,coverage
  run_step partition-lock signoff run signoff/cpri_port.toml $(signoff_flags partition-lock) --only lock,design
  run_step partition-flow make LEVEL=cpri_port detail_place
  run_step partition-equivalence make LEVEL=cpri_port equivalence
  run_step partition-floorplan make -k LEVEL=cpri_port check check-faults
  run_step partition-views make LEVEL=cpri_port early-views
  run_step partition-early make LEVEL=cpri_port early SIGNOFF_FLAGS="$(signoff_flags partition-early)"
  run_step top-early make LEVEL=cpri_engine synth early \
    SIGNOFF_FLAGS="$(signoff_flags top-early) -D port_views=build/cpri_port/early_views"
  run_step own-check-faults make checks-faults
  run_step traffic make traffic
}

# The mutants need nothing that the other steps build, so the two streams run side by side.
start=$SECONDS
function_checks &
layout_checks &
wait

passed=$(grep -c '^passed ' "$out/results")
failed=$(grep -c '^failed ' "$out/results")
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
if ((passed + failed != steps)); then
  echo "ci: $((steps - passed - failed)) of $steps steps gave no verdict"
  exit 1
fi
if ((failed)); then
  echo "ci: failed: $(sed -n 's/^failed //p' "$out/results" | tr '\n' ' ')"
  exit 1
fi
