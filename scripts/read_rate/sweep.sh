#!/usr/bin/env bash
# The bench's read_rate run over many line clock phases. It takes about half an
# hour on three threads, so it stays out of the sign-off list.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bench=${READ_RATE_BENCH:-build/bench/read_rate}
out=${READ_RATE_OUT:-build/read_rate}
jobs=${READ_RATE_JOBS:-3}
warm_ns=${READ_RATE_WARM_NS:-3000}
measure_ns=${READ_RATE_MEASURE_NS:-30000}
seeds=${READ_RATE_SEEDS:-"0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15"}
drift_seeds=${READ_RATE_DRIFT_SEEDS-"0 1 2 3"}
patterns=${READ_RATE_PATTERNS:-"shift1 shift2 shift3 shift4 shift5 shift6 shift7 same spread"}

if [ "${READ_RATE_BUILD:-1}" = 1 ]; then
  BENCH_BUILD=$bench BENCH_THREADS=$jobs tb/run_bench.sh workload || exit 1
fi
binary=$bench/obj/V$(cat "$bench/top.txt")
period=${READ_RATE_PERIOD_NS:-$(cat "$bench/period.txt")}
mkdir -p "$out/logs"

# one line per run: name and plusargs
pattern_args() {
  case $1 in
    shift*) echo "+pattern=shift +shift=${1#shift}" ;;
    *) echo "+pattern=$1" ;;
  esac
}
cases=$out/cases.txt
: > "$cases"
for seed in $seeds; do
  for pattern in $patterns; do
    echo "$pattern-seed$seed $(pattern_args "$pattern") +seed=$seed" >> "$cases"
  done
done
for seed in $drift_seeds; do
  for pattern in $patterns; do
    echo "$pattern-seed$seed-ppm20 $(pattern_args "$pattern") +seed=$seed +line_ppm=20" >> "$cases"
  done
done

# xargs hands the name to sh as $0 and the plusargs as $@
export binary period out warm_ns measure_ns
xargs -P "$jobs" -L 1 sh -c 'name=$0; timeout 600 "$binary" +test=read_rate "$@" +warm_ns=$warm_ns +measure_ns=$measure_ns +limit_us=200 +period_ns=$period > "$out/logs/$name.log" 2>&1' < "$cases"

# summary
summary=$out/summary.tsv
printf 'run\tverdict\tcycles_per_frame\tunderruns\tcalendar_idles\tlimit_drops\tfull_drops\n' > "$summary"
failed=0
while read -r name _; do
  log=$out/logs/$name.log
  figures=$(sed -n 's/^bench: read rate \([0-9.]*\) port cycles a frame at worst, \([0-9]*\) underruns, \([0-9]*\) calendar idles, \([0-9]*\) LIMIT_DROPS, \([0-9]*\) RX_FULL_DROPS$/\1\t\2\t\3\t\4\t\5/p' "$log")
  if grep -q '^BENCH PASS' "$log" && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  [ -n "$figures" ] || figures=$'-\t-\t-\t-\t-'
  printf '%s\t%s\t%s\n' "$name" "$verdict" "$figures" >> "$summary"
done < "$cases"
column -t "$summary"
total=$(($(wc -l < "$cases")))
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
