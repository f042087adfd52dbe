#!/usr/bin/env bash
# Runs the bench's sign-off list and the run head_last (outside the list)
# with head_last_probe bound into every port_in. With MUTANT=1 the design is built from a scratch copy in which
# u_port_in4 takes every sixth that moves to the head for a last sixth (the
# sign-off mutant draw's survivor at next_last), and the probe must then fail.
# Outside the sign-off list; usage: run_head_last.sh [run names]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mutant=${MUTANT:-0}
out=${HEAD_LAST_BUILD:-build/head_last}/mutant$mutant
mkdir -p "$out"

if [ "$mutant" = 1 ]; then
  # the selection's operand becomes 1 in u_port_in4 alone
  sed -e 's/^module port_in (/module port_in_mutant (/' \
      -e 's/^  assign next_last = move ? queue_head_last : head_last;$/  assign next_last = move ? 1'"'"'b1 : head_last;/' \
      rtl/top/port_in.sv > "$out/port_in_mutant.sv"
  sed -e 's/^  port_in u_port_in4 (/  port_in_mutant u_port_in4 (/' rtl/top/osux_top.sv > "$out/osux_top.sv"
  for pattern in "module port_in_mutant (" "assign next_last = move ? 1'b1 : head_last;"; do
    if ! grep -q -F "$pattern" "$out/port_in_mutant.sv"; then
      echo "FAIL: the mutant was not made ($pattern)"
      exit 1
    fi
  done
  if ! grep -q -F "  port_in_mutant u_port_in4 (" "$out/osux_top.sv"; then
    echo "FAIL: u_port_in4 was not given the mutant"
    exit 1
  fi
  # the probe's bind names the module port_in, so the mutant's module gets a bind of its own
  sed -n '/^bind port_in /,/^);/p' scripts/head_last/head_last_probe.sv \
    | sed -e 's/^bind port_in /bind port_in_mutant /' > "$out/head_last_bind_mutant.sv"
  if ! grep -q -F "bind port_in_mutant head_last_probe" "$out/head_last_bind_mutant.sv"; then
    echo "FAIL: the probe's bind for the mutant was not made"
    exit 1
  fi
fi

python3 - "$out" "$mutant" << 'PY'
import json, sys
out, mutant = sys.argv[1], sys.argv[2] == "1"
d = json.load(open("design.json"))
if mutant:
    d["files"] = [f"{out}/osux_top.sv" if f == "rtl/top/osux_top.sv" else f for f in d["files"]]
    d["files"].append(f"{out}/port_in_mutant.sv")
d["bench"]["files"].append("scripts/head_last/head_last_probe.sv")
if mutant:
    d["bench"]["files"].append(f"{out}/head_last_bind_mutant.sv")
d["bench"]["plusargs"].append("+test=head_last")
json.dump(d, open(f"{out}/design.json", "w"), indent=2)
PY
[ $? -eq 0 ] || { echo "FAIL: design.json could not be read"; exit 1; }
DESIGN_JSON=$out/design.json BENCH_BUILD=$out/bench tb/run_bench.sh "$@"
code=$?
# every run must have counted moves in all eight port_in instances
for log in "$out"/bench/*.log; do
  case "$log" in */build.log) continue ;; esac
  n=$(grep -c '^- head_last ' "$log")
  if [ "$n" -ne 8 ]; then
    echo "FAIL: $log holds $n of 8 probe counts"
    code=1
  fi
done
# sums over the runs for each port_in
grep -h '^- head_last ' "$out"/bench/*.log | awk '{m[$3] += $5; c[$3] += $7; a[$3] += $9; w[$3] += $11}
  END {for (i in m) printf "%s moves %d waiting_cycles %d waiting_any_moves %d waiting_moves %d\n", i, m[i], c[i], a[i], w[i]}' | sort
# the run head_last must reach the probe's case, or the probe proves nothing
log=$out/bench/test=head_last.log
wanted=1
if [ $# -gt 0 ] && [[ " $* " != *" head_last "* ]]; then
  wanted=0
fi
if [ "$wanted" = 1 ] && [ ! -f "$log" ]; then
  echo "FAIL: the run head_last left no log"
  code=1
elif [ "$wanted" = 1 ]; then
  reached=$(grep -h '^- head_last ' "$log" | awk '{w += $11} END {print w + 0}')
  echo "head_last run: $reached sixths moved behind taken enqueue entries"
  if [ "$reached" -eq 0 ]; then
    echo "FAIL: the run head_last did not reach the probe's case"
    code=1
  fi
fi
exit $code
