#!/usr/bin/env bash
# Each crossing depth on a scratch copy of the package: a depth that the
# package refuses is reported as refused, and at every depth that it accepts
# a lone 100G egress and eight loaded ones must keep the line rate.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${DEPTH_RATE_OUT:-build/depth_rate}
depths=${DEPTH_RATE_DEPTHS:-"7 8 9 10 11 12 13"}
threads=${DEPTH_RATE_THREADS:-3}
measure_ns=${DEPTH_RATE_MEASURE_NS:-20000}
lone="+test=read_rate +senders=1 +shift=1 +warm_ns=3000 +measure_ns=$measure_ns +limit_us=100"
loaded="+test=read_rate +shift=1 +seed=0 +warm_ns=3000 +measure_ns=10000 +limit_us=100"

mkdir -p "$out"
summary=$out/summary.tsv
printf 'depth\tresult\tdetail\n' > "$summary"
failed=0
for depth in $depths; do
  dir=$out/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "s/CROSSING_DEPTH = [0-9]*;/CROSSING_DEPTH = $depth;/" rtl/common/osux_pkg.sv > "$dir/osux_pkg.sv"
  grep -q "CROSSING_DEPTH = $depth;" "$dir/osux_pkg.sv" || { echo "depth $depth: the package has no CROSSING_DEPTH line"; exit 1; }
  python3 - "$dir" "$lone" "$loaded" << 'PY'
import json, sys
folder, *runs = sys.argv[1:]
d = json.load(open("design.json"))
d["files"] = [f"{folder}/osux_pkg.sv" if f == "rtl/common/osux_pkg.sv" else f for f in d["files"]]
d["bench"]["plusargs"] = runs
json.dump(d, open(f"{folder}/design.json", "w"), indent=1)
PY
  DESIGN_JSON=$dir/design.json BENCH_BUILD=$dir/bench BENCH_THREADS=$threads tb/run_bench.sh > "$dir/bench.txt" 2>&1
  code=$?
  lone_log=$dir/bench/$(echo "$lone" | sed -e 's/^+//' -e 's/ +/,/g').log
  loaded_log=$dir/bench/$(echo "$loaded" | sed -e 's/^+//' -e 's/ +/,/g').log
  if [ ! -f "$lone_log" ] && grep -q 'cannot sustain 100G' "$dir/bench/build.log"; then
    result=refused
    detail=$(grep -m 1 -o 'crossing depth [0-9]* cannot sustain 100G[^"]*' "$dir/bench/build.log")
  else
    if [ "$code" -eq 0 ]; then
      result=pass
    else
      result=FAIL
      failed=$((failed + 1))
    fi
    detail="lone: $(grep -m 1 '^bench: egress 1 sent' "$lone_log" 2>/dev/null | sed 's/^bench: //'); loaded: $(grep -m 1 '^bench: read rate' "$loaded_log" 2>/dev/null | sed 's/^bench: //')"
  fi
  printf '%s\t%s\t%s\n' "$depth" "$result" "$detail" | tee -a "$summary"
done
[ "$failed" -eq 0 ]
