#!/bin/sh
# Runs every check of the continuous integration on 15 cores. The sign-off's function checks hold cores
# 8 to 14 for the whole run. The flow to global placement holds cores 0 to 7, and the checks of its placed
# netlist and the speed grade's flow to placement and its checks then share those cores. Each step prints
# its time, so the slowest can be found.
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

# function checks and the quick RTL checks
step function make function CPUS=8-14 SIGNOFF_JOBS=6 &
function_job=$!
(step test make test; step xcheck make xcheck CPUS=14; step metal-bench make metal-bench CPUS=14) &
rtl_job=$!

# flow to global placement, then its checks side by side, and the speed grade's synthesis and placement,
# which take the block's floorplan as their slot
step place make place CPUS=0-7 THREADS=8
(step fast-place make BLOCK=hoopoe_ptw_fast place CPUS=0-3 THREADS=4; \
  step fast-early make BLOCK=hoopoe_ptw_fast early CPUS=0-1; \
  step fast-check-floorplan make BLOCK=hoopoe_ptw_fast check-floorplan) &
fast_job=$!
(step equiv make equiv CPUS=4-5 THREADS=2; step scan-sim make scan-sim CPUS=4-5 SIM_CHECK_THREADS=2) &
equiv_job=$!
(step early make early CPUS=6-7; step check-floorplan make check-floorplan) &
early_job=$!
wait $fast_job $equiv_job $early_job $rtl_job $function_job

for name in test xcheck metal-bench place equiv scan-sim early check-floorplan fast-place fast-early fast-check-floorplan function; do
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
