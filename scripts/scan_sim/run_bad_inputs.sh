#!/bin/bash
set -u -o pipefail

usage="usage: run_bad_inputs.sh PORT_NETLIST [TOP_NETLIST]"
port_netlist=${1:?$usage}
top_netlist=${2:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SCAN_SIM_OUT:-build/scan_sim}/bad
rm -rf "$out"
mkdir -p "$out"
summary=$out/summary.tsv
printf 'input\tlevel\tchange\tchain\tflop\texpected verdict\tverdict\tresult\n' >"$summary"
failures=0

# name of the first or last flop of a chain, from the good netlist's trace
flop_of() {
  awk -F'\t' -v chain="$2" -v column="$3" 'NR == 1 { for (i = 1; i <= NF; i++) index_of[$i] = i }
    NR > 1 && $1 == chain { print $index_of[column] }' "$1"
}

# one mutated copy, which the shift check must fail with the given verdict
bad_run() {
  local name=$1 level=$2 change=$3 chain=$4 column=$5 want=$6
  local expected=$out/$level-good.tsv source flop verdict result
  if [ "$level" = port ]; then
    source=$port_netlist
  else
    source=$top_netlist
  fi
  flop=$(flop_of "$expected" "$chain" "$column")
  mkdir -p "$out/$name"
  if [ -z "$flop" ] || ! scripts/scan_sim/make_bad_chain.py "$change" "$source" "$flop" "$out/$name/final.v" \
      >"$out/$name/make.log"; then
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$level" "$change" "$chain" "${flop:--}" "$want" "not made" fail >>"$summary"
    failures=$((failures + 1))
    return
  fi
  if [ "$level" = port ]; then
    SCAN_SIM_OUT=$out scripts/scan_sim/run_scan_sim.sh port "$name/run" "$out/$name/final.v" >"$out/$name/run.log" 2>&1
  else
    SCAN_SIM_OUT=$out scripts/scan_sim/run_scan_sim.sh top "$name/run" "$port_netlist" "$out/$name/final.v" \
      >"$out/$name/run.log" 2>&1
  fi
  verdict=$(awk -F'\t' -v chain="$chain" 'NR > 1 && $1 == chain { print $NF }' "$out/$name/run/chains.tsv" 2>/dev/null)
  others=$(awk -F'\t' -v chain="$chain" 'NR > 1 && $1 != chain && $NF != "pass"' "$out/$name/run/chains.tsv" 2>/dev/null | wc -l)
  if grep -q "^SCANSIM $name/run: FAIL" "$out/$name/run.log" && [[ "$verdict" == "$want"* ]] && [ "$others" -eq 0 ]; then
    result=caught
  else
    result="not caught"
    failures=$((failures + 1))
  fi
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$level" "$change" "$chain" "$flop" "$want" "${verdict:--}" "$result" >>"$summary"
}

scripts/scan_sim/trace_chains.py "$port_netlist" --output "$out/port-good.tsv" >/dev/null || failures=$((failures + 1))
bad_run port_broken port break 2 last "never follows"
bad_run port_inverted port invert 1 first "other polarity"
if [ -n "$top_netlist" ]; then
  scripts/scan_sim/trace_chains.py "$top_netlist" --block "osux_port=$port_netlist" --output "$out/top-good.tsv" \
    >/dev/null || failures=$((failures + 1))
  bad_run top_broken top break 4 last "never follows"
  bad_run top_inverted top invert 7 first "other polarity"
fi

column -t -s "$(printf '\t')" "$summary"
if [ "$failures" -ne 0 ]; then
  echo "SCANSIM bad inputs: $failures not caught as expected"
  exit 1
fi
echo "SCANSIM bad inputs: every mutated copy was caught"
