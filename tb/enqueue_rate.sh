#!/usr/bin/env bash
# senders, queues and dequeues of the enqueue_rate run, on a bench that run_bench.sh has built
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_BUILD:-build/bench/run}
frames=${FRAMES:-40}
jobs=${BENCH_THREADS:-2}
bench=$out/obj/Vosux_tb
if [ ! -x "$bench" ]; then
  echo "FAIL: no bench in $out, build it with tb/run_bench.sh first"
  exit 1
fi
period=$(cat "$out/period.txt")

cases=()
for dequeue in 0 1; do
  for spread in 0 1; do
    for senders in 4 5 6 7 8; do
      cases+=("$senders $spread $dequeue")
    done
  done
done

run_case() {
  read -r senders spread dequeue <<< "$1"
  timeout 900 "$bench" +test=enqueue_rate +senders="$senders" +spread="$spread" +dequeue="$dequeue" \
    +frames="$frames" +limit_us=200 +period_ns="$period" > "$out/rate-$senders-$spread-$dequeue.log" 2>&1
}
export -f run_case
export bench frames period out
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case "{}"'

figure() {
  grep -m 1 "^FIGURE enqueue_rate_$2 " "$1" | awk '{ print $3 }'
}

printf '%-8s %-10s %-8s %5s %5s %6s %5s %8s %s\n' senders queues dequeue sent held drops cut refused verdict
for case in "${cases[@]}"; do
  read -r senders spread dequeue <<< "$case"
  log=$out/rate-$senders-$spread-$dequeue.log
  verdict=FAIL
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=pass
  fi
  printf '%-8s %-10s %-8s %5s %5s %6s %5s %8s %s\n' "$senders" "$([ "$spread" = 1 ] && echo different || echo one)" \
    "$([ "$dequeue" = 1 ] && echo yes || echo no)" "$(figure "$log" sent)" "$(figure "$log" held)" \
    "$(figure "$log" full_drops)" "$(figure "$log" aborts)" "$(figure "$log" limit_drops)" "$verdict"
done
