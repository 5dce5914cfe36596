#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# compare_bench.sh    Compare the run logs of two bench builds
# ---------------------------------------------------------------------------

set -u
shopt -s nullglob

if [ $# -ne 2 ]; then
  echo "usage: $0 FIRST_BENCH_DIR SECOND_BENCH_DIR" >&2
  exit 2
fi

first=$1
second=$2

for dir in "$first" "$second"; do
  if [ ! -d "$dir" ]; then
    echo "compare_bench: no folder $dir" >&2
    exit 2
  fi
done

# Run names from both folders
runs=$(for log in "$first"/*.log "$second"/*.log; do basename "$log" .log; done \
       | grep -v '^build$' | sort -u)
if [ -z "$runs" ]; then
  echo "compare_bench: no run logs in $first or $second" >&2
  exit 2
fi

# Two closing lines of the simulator carry the run's wall-clock and CPU
# times. Their figures are blanked, but the simulated time at $finish is
# kept. The memory on the CPU line is blanked too, because it changes with
# the build of the bench (48 MB against 49 MB for limits). A closing line
# of another form is reported, not passed. The source line of $finish is
# blanked as well, since the grade's patch inserts lines above it.
strip_times() {
  sed -E \
    -e 's/^- (tb\/berm_sec_tb\.sv):[0-9]+: Verilog \$finish$/- \1:-: Verilog $finish/' \
    -e '/^- Verilator: \$finish at /s/; walltime [0-9.]+ s; speed [0-9.]+ [a-z]*s\/s$/; walltime -; speed -/' \
    -e 's/^- Verilator: cpu [0-9.]+ s on ([0-9]+) threads; allocated [0-9]+ [KMG]?B$/- Verilator: cpu - on \1 threads; allocated -/' \
    -- "$1"
}

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

status=0
count=0
for run in $runs; do
  count=$((count + 1))
  if [ ! -f "$first/$run.log" ] || [ ! -f "$second/$run.log" ]; then
    printf "%-13s MISSING\n" "$run"
    status=1
    continue
  fi
  if ! strip_times "$first/$run.log" > "$scratch/first" ||
     ! strip_times "$second/$run.log" > "$scratch/second"; then
    printf "%-13s UNREADABLE\n" "$run"
    status=1
    continue
  fi
  if grep -q -E -e 'walltime [0-9]' -e 'cpu [0-9]' -e 'allocated [0-9]' "$scratch/first" "$scratch/second"; then
    printf "%-13s UNPARSED TIME LINE\n" "$run"
    status=1
    continue
  fi
  if cmp -s "$scratch/first" "$scratch/second"; then
    printf "%-13s SAME\n" "$run"
  else
    printf "%-13s DIFFERS\n" "$run"
    diff "$scratch/first" "$scratch/second" | head -n 10 | sed 's/^/    /'
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "compare_bench: $count runs the same"
else
  echo "compare_bench: FAIL, runs differ or could not be compared"
fi
exit $status
