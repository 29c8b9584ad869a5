#!/bin/sh
# runs every check of the continuous integration, the sign-off's function checks beside the flow
mkdir -p build/ci
passed=0
failed=0

step() {
  name=$1
  shift
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
  fi
  tail -n 4 build/ci/$name.log | sed 's/^/      /'
}

make function > build/ci/function.log 2>&1 &
function_job=$!

step test make test
step xcheck make xcheck
step place make place
step check-floorplan make check-floorplan
step equiv make equiv
step scan-sim make scan-sim
step early make early

if wait $function_job; then
  passed=$((passed + 1))
  echo "pass  function"
else
  failed=$((failed + 1))
  echo "FAIL  function"
fi
grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF' build/ci/function.log | sed 's/^/      /'

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
