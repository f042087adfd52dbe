#!/usr/bin/env bash
# Bad inputs of CI's own disk checks (.ci/run): each case must make CI fail.
#   low_free:  CI_MIN_FREE_GB above the free space, so CI stops before its first step.
#   disk_full: a copy of .ci/run whose steps are replaced by one that fills a 4 MB tmpfs
#              under build/, so the step's exit status cannot be written; CI must fail the step
#              and the step after it rather than wait or read an empty status.
# The second case mounts a tmpfs and so needs root; it is not part of CI.
# Usage: scripts/ci_disk_cases.sh [work folder]   (default build/ci_disk_cases)
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
work=$(realpath -m "${1:-build/ci_disk_cases}")
caught=0
missed=0

verdict() {
  local name=$1 status=$2 expect=$3 out=$4
  if [ "$status" -ne 0 ] && grep -q -- "$expect" "$out"; then
    caught=$((caught + 1))
    echo "CAUGHT $name (exit $status): $(grep -m1 -- "$expect" "$out")"
  else
    missed=$((missed + 1))
    echo "MISSED $name (exit $status): no line with '$expect'"
    tail -n 5 "$out"
  fi
}

rm -rf "$work"
mkdir -p "$work"

# low_free: the real script, with a need that no disk meets
CI_MIN_FREE_GB=1000000 timeout 300 bash "$root/.ci/run" > "$work/low_free.out" 2>&1
verdict low_free $? "less than the 1000000 GB that CI needs" "$work/low_free.out"

# disk_full: the real script's scheduler, with its steps replaced
copy=$work/disk_full
mkdir -p "$copy/.ci" "$copy/build"
printf 'tools-check:\n\t@true\n' > "$copy/Makefile"
python3 - "$root/.ci/run" "$copy/.ci/run" <<'EOF'
import sys
text = open(sys.argv[1]).read()
start = text.index("# name, threads, minutes")
end = text.index("run_start=")
steps = ('add fill 1 1 "" "dd if=/dev/zero of=build/fill bs=1M count=8 2>/dev/null; true"\n'
         'add after-fill 1 1 "fill" true\n\n')
open(sys.argv[2], "w").write(text[:start] + steps + text[end:])
EOF
if ! mount -t tmpfs -o size=4m tmpfs "$copy/build"; then
  echo "MISSED disk_full: the tmpfs could not be mounted"
  exit 1
fi
(cd "$copy" && CI_MIN_FREE_GB=0 timeout 120 bash .ci/run) > "$work/disk_full.out" 2>&1
status=$?
umount "$copy/build"
verdict disk_full "$status" "FAIL fill (no exit status written" "$work/disk_full.out"
grep -q "FAIL after-fill (not run: fill did not pass)" "$work/disk_full.out" \
  || { missed=$((missed + 1)); echo "MISSED disk_full: the step after the full disk was not failed"; }

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
