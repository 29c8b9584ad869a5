#!/bin/sh
log_dir=$1
command=$2
period_ns=$3
tool_lines=${4:-'^$'}
mkdir -p "$log_dir"

failed=0
passed=0
start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$log_dir/$name.log"
  timeout 300 $command $plusargs +period_ns=$period_ns > "$log" 2>&1
  verdict=$(grep -v -E -e '^\s*$' -e "$tool_lines" "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $verdict"
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done < tb/runs.txt
end=$(date +%s.%N)

echo "runs took $(echo "$end - $start" | bc) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
