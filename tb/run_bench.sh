#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_BUILD:-build/bench/run}
design=${DESIGN_JSON:-}
threads=${BENCH_THREADS:-2}
budget_s=40

if [ -z "$design" ]; then
  for candidate in designs/osux_top.json design.json; do
    if [ -f "$candidate" ]; then
      design=$candidate
      break
    fi
  done
fi
if [ -z "$design" ] || [ ! -f "$design" ]; then
  echo "FAIL: no design JSON (designs/osux_top.json or design.json), set DESIGN_JSON"
  exit 1
fi
for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "FAIL: the ASAP7 cell models are not under \$FLOW_HOME/platforms/asap7/verilog/stdcell"
  exit 1
fi

# sources, bench files and runs from the design JSON
mkdir -p "$out"
python3 - "$design" "$out" << 'EOF'
import json, sys, glob
design, out = sys.argv[1:]
d = json.load(open(design))
bench = d["bench"]
files = list(d["files"])
for model in sorted(glob.glob("rtl/macros/*.sv")):
    if model not in files:
        files.append(model)
with open(f"{out}/files.f", "w") as f:
    for name in files + bench["files"]:
        f.write(name + "\n")
with open(f"{out}/runs.txt", "w") as f:
    for run in bench["plusargs"]:
        f.write(run + "\n")
with open(f"{out}/period.txt", "w") as f:
    f.write(str(d["clocks"][0]["period_ns"]) + "\n")
with open(f"{out}/top.txt", "w") as f:
    f.write(bench["top"] + "\n")
EOF
if [ $? -ne 0 ]; then
  echo "FAIL: $design could not be read"
  exit 1
fi

# the kit cells that the RTL instantiates come from the platform's own models
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models=(
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
)

top=$(cat "$out/top.txt")
period=$(cat "$out/period.txt")
echo "building $top from $design ($threads threads)"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module "$top" -Mdir "$out/obj" \
    -f "$out/files.f" "${cell_models[@]}" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -n 20
  echo "FAIL: the bench did not build, see $out/build.log"
  exit 1
fi

# runs
mapfile -t runs < "$out/runs.txt"
if [ $# -gt 0 ]; then
  selected=()
  for run in "${runs[@]}"; do
    for name in "$@"; do
      if [[ "$run" == *"test=$name"* ]]; then
        selected+=("$run")
      fi
    done
  done
  runs=("${selected[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL: no run to do"
  exit 1
fi

passed=0
failed=0
total_ms=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$out/$name.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/V$top" $run "+period_ns=$period" > "$log" 2>&1
  code=$?
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + elapsed_ms))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-70s %s %6.1f s ' "$name" "$verdict" "$(awk "BEGIN { print $elapsed_ms / 1000 }")"
  grep -h -E '^FIGURE ' "$log" | tr '\n' ' '
  echo
  if [ "$verdict" = FAIL ]; then
    grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" | sed 's/^/    first: /'
  fi
done

# the kit's cell models simulate slower than sign-off's own, so the time is shown and not judged here
printf 'all runs took %.1f s together; sign-off allows %d s on its own build\n' "$(awk "BEGIN { print $total_ms / 1000 }")" "$budget_s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
