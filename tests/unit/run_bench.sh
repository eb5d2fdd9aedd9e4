#!/usr/bin/env bash
# ============================================================================
# run_bench.sh               One unit bench run and its verdict
# ============================================================================

set -u

# Outcome expected (pass or fail), run name, log file and command
expect=$1
name=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s.%N)
timeout "${UNIT_TIMEOUT:-60}" "$@" > "$log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

last=$(grep -v '^- ' "$log" | tail -n 1)
failure=$(grep -m 1 '^BENCH FAIL' "$log")
# A run-time warning counts as an error. A $readmem of a missing file only
# warns in Verilator, and the benches' check for unknown vector words can
# never fire in a two-state simulator, so such a run would pass on zeros.
problem=$(grep -m 1 -E '^%(Error|Warning)|Assertion failed' "$log")
passed=$(grep -c '^BENCH PASS' "$log")

# Verdict. The simulator's own closing lines begin with "- " and are not
# the bench's. A failure must be the bench's own line, so that a crash, an
# RTL assertion or a time-out is never taken for it.
case "$expect" in
  pass)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$failure" ] && [ -z "$problem" ]; then
      echo "unit: $name PASS in $seconds s"
      exit 0
    fi
    ;;
  fail)
    if [ "$status" -eq 0 ] && [ -n "$failure" ] && [ -z "$problem" ] && [ "$passed" -eq 0 ]; then
      echo "unit: $name fails as expected in $seconds s: $failure"
      exit 0
    fi
    ;;
  *)
    echo "run_bench.sh: expected outcome must be pass or fail, not '$expect'"
    exit 2
    ;;
esac

tail -n 20 "$log"
if [ "$status" -eq 124 ]; then
  reason="timed out after ${UNIT_TIMEOUT:-60} s"
elif [ -n "$problem" ]; then
  reason="simulator reported: $problem"
elif [ "$expect" = pass ]; then
  reason="exit $status, last line '$last'"
else
  reason="exit $status, no failure line of the bench"
fi
echo "unit: $name FAIL ($reason), log in $log"
exit 1
