#!/usr/bin/env bash
# reopen time of egress 2 after a 40 ns line reset, for the cases of the
# specification's line_rst_n_N entry; the bench run reopen is outside the
# sign-off list
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${REOPEN_BUILD:-build/reopen}
mkdir -p "$out"

python3 - "$out/design.json" << 'PY'
import json, sys
d = json.load(open("design.json"))
d["bench"]["files"].append("scripts/reopen/reopen_probe.sv")
d["bench"]["plusargs"] = [
    "+test=reopen +frames=0 +queues=1",
    "+test=reopen +frames=340 +queues=256",
    "+test=reopen +frames=340 +queues=4",
    "+test=reopen +frames=300 +queues=256",
    "+test=reopen +frames=300 +queues=4",
    "+test=reopen +frames=340 +queues=256 +traffic=1",
    "+test=reopen +frames=340 +queues=4 +traffic=1",
    "+test=reopen +frames=300 +queues=256 +traffic=1",
    "+test=reopen +frames=300 +queues=4 +traffic=1",
]
json.dump(d, open(sys.argv[1], "w"), indent=2)
PY
DESIGN_JSON=$out/design.json BENCH_BUILD=$out/bench tb/run_bench.sh "$@"
