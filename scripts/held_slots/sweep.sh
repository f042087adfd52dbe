#!/bin/bash
set -u -o pipefail

usage="usage: sweep.sh BENCH_BINARY NAME [+PLUSARG ...] < START_SETS"
binary=${1:?$usage}
name=${2:?$usage}
shift 2
plusargs=("$@")
jobs=${SWEEP_JOBS:-2}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SWEEP_OUT:-build/held_slots}/$name
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mkdir -p "$out"

# one held_slots run for each set of start offsets, one hex digit per streaming port
run_set() {
  local starts=$1
  local log=$out/$starts.log
  timeout 600 "$binary" +test=held_slots +starts="$starts" +limit_us=300 "${plusargs[@]}" +period_ns="$period" > "$log" 2>&1
  local losses
  losses=$(sed -n 's/^FIGURE held_slots_ingress_losses //p' "$log")
  local verdict=FAIL
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=pass
  fi
  echo "$starts ${losses:-?} $verdict"
}

export -f run_set
export binary out period
export plusargs_text="${plusargs[*]}"
grep -E '^[0-9a-fA-F]{6}$' | xargs -P "$jobs" -I{} bash -c 'plusargs=($plusargs_text); run_set {}' > "$out/results.txt"
sort -o "$out/results.txt" "$out/results.txt"
cat "$out/results.txt"
awk '{ sets++; if ($2 > 0) losing++; total += $2; if ($3 != "pass") failed++ }
     END { printf "%d sets, %d with losses, %d frames lost, %d runs failed\n", sets, losing, total, failed }' "$out/results.txt"
