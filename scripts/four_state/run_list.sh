#!/usr/bin/env bash
# The bench's list runs in the four-state simulator with the RTL assertions on
# (the bench in Verilator runs two-state). With FOUR_STATE_CALENDAR=1 the runs
# use a copy of the bench that, after each check_identity(), writes an invalid
# entry at calendar position 0 and CAL_LAST 0 for every egress port, as the
# interface asks of software before a port is enabled (Hutch-OSUX interface,
# section Tables). It exits 1 when any run fails or any assertion fails.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FOUR_STATE_OUT:-build/four_state/$([ "${FOUR_STATE_CALENDAR:-0}" = 1 ] && echo calendar || echo bench)}
jobs=${FOUR_STATE_JOBS:-2}

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ]; then
  echo "FAIL: the ASAP7 cell models are not under \$FLOW_HOME/platforms/asap7/verilog/stdcell"
  exit 1
fi
mkdir -p "$out"

# files, runs and period from design.json, as tb/run_bench.sh takes them
python3 - "$out" "${FOUR_STATE_CALENDAR:-0}" << 'PY' || { echo "FAIL: design.json could not be read or the bench not patched"; exit 1; }
import glob, json, os, sys
out, calendar = sys.argv[1], sys.argv[2] == "1"
d = json.load(open("design.json"))
files = list(d["files"])
for model in sorted(glob.glob("rtl/macros/*.sv")):
    if model not in files:
        files.append(model)
bench = list(d["bench"]["files"])
if calendar:
    text = open("tb/osux_tb.sv").read()
    old = "    check_identity();\n"
    new = old + ("    for (int e = 0; e < PORTS; e++) begin\n"
                 "      apb_write(cal_addr(e, 0), cal_entry(0, 0));\n"
                 "      apb_write(port_addr(e, CAL_LAST), 0);\n"
                 "    end\n")
    if text.count(old) == 0:
        sys.exit("no check_identity() call to patch")
    open(f"{out}/osux_tb.sv", "w").write(text.replace(old, new))
    bench = [f"{out}/osux_tb.sv" if b == "tb/osux_tb.sv" else b for b in bench]
cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
models = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
          "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
with open(f"{out}/files.f", "w") as f:
    for name in files + bench + [os.path.join(cells, m) for m in models]:
        f.write(name + "\n")
with open(f"{out}/runs.txt", "w") as f:
    for run in d["bench"]["plusargs"]:
        f.write(run + "\n")
open(f"{out}/top.txt", "w").write(d["bench"]["top"] + "\n")
open(f"{out}/period.txt", "w").write(str(d["clocks"][0]["period_ns"]) + "\n")
PY
top=$(cat "$out/top.txt")
period=$(cat "$out/period.txt")

# one line per run: log name, then the plusargs
cases=$out/cases.txt
while read -r run; do
  echo "$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/+/_/g') $run"
done < "$out/runs.txt" > "$cases"
export out top period
xargs -P "$jobs" -L 1 sh -c 'name=$0; tools/four_state_sim.sh "$out/files.f" "$top" "$out/$name.log" "$@" +period_ns=$period' < "$cases"

failed=0
while read -r name _; do
  log=$out/$name.log
  line=$(grep '^four_state: ' "$log" | tail -n 1)
  last=$(grep -v -E '^(- |four_state: )' "$log" | tail -n 1)
  if [ -n "$line" ] && [ "$last" = "BENCH PASS" ] && echo "$line" | grep -q '^four_state: 0 assertion failures'; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-60s %-4s %s\n' "$name" "$verdict" "${line#four_state: }"
done < "$cases"
total=$(wc -l < "$cases")
echo "$((total - failed)) of $total runs pass in four states"
[ "$failed" -eq 0 ]
