#!/usr/bin/env bash
# eight 100G senders into eight queues of each egress port in turn, on a bench that run_bench.sh has built
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_BUILD:-build/bench/run}
frames=${FRAMES:-42}
seeds=${SEEDS:-4}
jobs=${BENCH_THREADS:-2}
bench=$out/obj/Vosux_tb
if [ ! -x "$bench" ]; then
  echo "FAIL: no bench in $out, build it with tb/run_bench.sh first"
  exit 1
fi
period=$(cat "$out/period.txt")

cases=()
for egress in 0 1 2 3 4 5 6 7; do
  for seed in $(seq 1 "$seeds"); do
    cases+=("$egress $seed")
  done
done

run_case() {
  read -r egress seed <<< "$1"
  timeout 900 "$bench" +test=fan_in +fan_in_egress="$egress" +seed="$seed" +fan_in_frames="$frames" \
    +limit_us=200 +period_ns="$period" > "$out/fan_in-$egress-$seed.log" 2>&1
}
export -f run_case
export bench frames period out
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case "{}"'

figure() {
  grep -m 1 "^FIGURE fan_in_$2 " "$1" | awk '{ print $3 }'
}

failed=0
printf '%-7s %-5s %5s %5s %6s %5s %8s %s\n' egress seed sent left drops cut refused verdict
for case in "${cases[@]}"; do
  read -r egress seed <<< "$case"
  log=$out/fan_in-$egress-$seed.log
  verdict=FAIL
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=pass
  else
    failed=$((failed + 1))
  fi
  printf '%-7s %-5s %5s %5s %6s %5s %8s %s\n' "$egress" "$seed" "$((8 * frames))" "$(figure "$log" sent)" \
    "$(figure "$log" full_drops)" "$(figure "$log" aborts)" "$(figure "$log" limit_drops)" "$verdict"
done
echo "$(( ${#cases[@]} - failed )) of ${#cases[@]} cases pass"
[ "$failed" -eq 0 ]
