#!/bin/sh
# Runs every check of the continuous integration on 15 cores. The sign-off's function checks, whose mutation
# runs take longest, hold cores 6 to 14 for the whole run, beside the quick RTL checks on core 14. The flow to
# global placement holds cores 0 to 5 with eight threads, as the release flow runs it, while the speed grade's
# synthesis, which needs no floorplan, runs beside it; the checks of the block's placed netlist and the speed
# grade's placement and its checks then share those cores. Each step prints its time, so the slowest can be
# found.
mkdir -p build/ci
results=build/ci/results
: > $results

step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > build/ci/$name.log 2>&1; then
    verdict=pass
  else
    verdict=FAIL
  fi
  echo "$verdict $name $(($(date +%s) - start))" >> $results
}

# kit first, since every make call reads it
make kit > build/ci/kit.log 2>&1

# function checks and the quick RTL checks: tests, lint, four-state reset, the metal-only ECO's bench and the
# proofs of equivalent mutants
step function make function CPUS=6-14 SIGNOFF_JOBS=9 &
function_job=$!
(step test make test; step lint make lint CPUS=14; step xcheck make xcheck CPUS=14; step metal-bench make metal-bench CPUS=14; \
  step prove-mutants make prove-mutants CPUS=14) &
rtl_job=$!

# flow to global placement beside the speed grade's synthesis, then the placed netlist's checks side by side
# with the speed grade's placement, which takes the block's floorplan as its slot
step fast-synth make BLOCK=hoopoe_ptw_fast synth CPUS=5 &
fast_synth_job=$!
step place make place CPUS=0-5 THREADS=8
wait $fast_synth_job
(step fast-place make BLOCK=hoopoe_ptw_fast place CPUS=0-1 THREADS=4; \
  step fast-early make BLOCK=hoopoe_ptw_fast early CPUS=0-1; \
  step fast-check-floorplan make BLOCK=hoopoe_ptw_fast check-floorplan) &
fast_job=$!
(step equiv make equiv CPUS=2-3 THREADS=2; step scan-sim make scan-sim CPUS=2-3 SIM_CHECK_THREADS=2) &
equiv_job=$!
(step early make early CPUS=4-5; step check-floorplan make check-floorplan) &
early_job=$!
wait $fast_job $equiv_job $early_job $rtl_job $function_job

for name in test lint xcheck metal-bench prove-mutants fast-synth place equiv scan-sim early check-floorplan fast-place fast-early fast-check-floorplan function; do
  if ! grep -q " $name " $results; then
    echo "FAIL $name 0" >> $results
  fi
done
while read -r verdict name seconds; do
  printf '%-5s %-16s %5d s\n' "$verdict" "$name" "$seconds"
  tail -n 4 build/ci/$name.log | sed 's/^/      /'
done < $results
grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF' build/ci/function.log | sed 's/^/      /'

passed=$(grep -c '^pass ' $results)
failed=$(grep -c '^FAIL ' $results)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
