#!/bin/bash
set -u

if [ $# -ne 4 ]; then
  echo "usage: tools/xcheck.sh FILELIST TOP SEED LOG"
  exit 2
fi
filelist=$1
top=$2
seed=$3
log=$4

threads=${XCHECK_THREADS:-2}
wall=${XCHECK_WALL_S:-1800}

# four states with registers and memories at x is poppy's default, and
# -nospecify runs the cell models as a zero-delay netlist
options=(-nospecify --threads 1 --build-threads "$threads" --seed "$seed")
if [ "${XCHECK_ASSERT:-1}" = 0 ]; then
  options+=(--no-assert)
fi

poppy --version >"$log" 2>&1 || { echo "xcheck.sh: poppy not found" >>"$log"; exit 3; }
timeout "$wall" poppy sim -f "$filelist" --top "$top" "${options[@]}" +seed="$seed" >>"$log" 2>&1
status=$?

# a count in plain words, as the driver does not read poppy's messages
failed=$(grep -c 'ProcAssertFail' "$log")
echo "xcheck: $failed assertion failures" >>"$log"

# 0 passes, 1 is a failed check or assertion, 124 the wall-clock limit
exit $status
