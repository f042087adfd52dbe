#!/bin/bash
set -u -o pipefail

usage="usage: run_bad_inputs.sh TOP_NETLIST [SDF]"
top_netlist=${1:?$usage}
sdf=${2:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${MUX_SIM_OUT:-build/mux_sim}/bad
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.tsv
printf 'input\tchange\tport\texpected\tresult\tshort phases\tunknown edges\trate checks wrong\n' >"$summary"
failures=0

# expected is "caught" where the copy must fail, and "recorded" where the run only shows what happens
bad_run() {
  local name=$1 change=$2 port=$3 expected=$4
  local line result
  if ! scripts/mux_sim/make_bad_mux.py "$change" "$top_netlist" "$port" "$out/$name.v" >"$out/$name.make.log"; then
    printf '%s\t%s\t%s\t%s\tnot made\t-\t-\t-\n' "$name" "$change" "$port" "$expected" >>"$summary"
    failures=$((failures + 1))
    return
  fi
  MUX_SIM_OUT=$out scripts/mux_sim/run_mux_sim.sh "$name" "$out/$name.v" stub $sdf >"$out/$name.log" 2>&1
  line=$(grep "^muxsim: port $port:" "$out/$name/sim.log")
  if grep -q "^MUXSIM $name: FAIL" "$out/$name.log"; then
    result=failed
  elif grep -q "^MUXSIM $name: PASS" "$out/$name.log"; then
    result=passed
  else
    result="no verdict"
  fi
  # a caught copy fails on its own port alone, and every other port still passes
  others=$(grep '^muxsim: port [0-9]*:' "$out/$name/sim.log" | grep -v "^muxsim: port $port:" | grep -c 'FAIL$')
  if [ "$expected" = caught ] && { [ "$result" != failed ] || [ "$others" -ne 0 ]; }; then
    failures=$((failures + 1))
  fi
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$change" "$port" "$expected" "$result" \
    "$(echo "$line" | sed -n 's/.*, \([0-9]*\) under .*/\1/p')" \
    "$(echo "$line" | sed -n 's/.*, \([0-9]*\) unknown.*/\1/p')" \
    "$(echo "$line" | sed -n 's/.*, \([0-9]*\) rate checks wrong.*/\1/p')" >>"$summary"
}

bad_run force_enable force-enable 3 caught
bad_run rising_status rising-status 5 recorded

column -t -s "$(printf '\t')" "$summary"
if [ "$failures" -ne 0 ]; then
  echo "MUXSIM bad inputs: $failures not caught as expected"
  exit 1
fi
echo "MUXSIM bad inputs: every copy that must fail did"
