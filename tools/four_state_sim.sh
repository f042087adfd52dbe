#!/bin/bash
set -u

# One bench run in the four-state simulator, RTL assertions on, kit cells as a
# zero-delay netlist. Writes the simulator's log, then a plain line that the
# scripts outside tools/ read:
#   four_state: N assertion failures in SCOPE ...
if [ $# -lt 3 ]; then
  echo "usage: tools/four_state_sim.sh FILELIST TOP LOG [PLUSARG ...]"
  exit 2
fi
filelist=$1
top=$2
log=$3
shift 3

threads=${FOUR_STATE_THREADS:-1}
wall=${FOUR_STATE_WALL_S:-1200}

poppy --version >"$log" 2>&1 || { echo "four_state_sim.sh: poppy not found" >>"$log"; exit 3; }
timeout "$wall" poppy sim -f "$filelist" --top "$top" -nospecify --threads 1 --build-threads "$threads" \
  --seed 1 "$@" >>"$log" 2>&1
status=$?

failed=$(grep -c 'ProcAssertFail' "$log")
scopes=$(grep -A1 'ProcAssertFail' "$log" | sed -n 's/.*Scope: \([^ ]*\).*/\1/p' | sort -u | tr '\n' ' ')
echo "four_state: $failed assertion failures in ${scopes:-no scope}" >>"$log"

# 0 passes, 1 is a failed check or assertion, 3 no simulator, 124 the wall-clock limit
exit $status
