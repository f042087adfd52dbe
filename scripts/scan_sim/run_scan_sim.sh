#!/bin/bash
set -u -o pipefail

usage="usage: run_scan_sim.sh port|top NAME PORT_NETLIST [TOP_NETLIST] [REPORT] [SDF]"
level=${1:?$usage}
name=${2:?$usage}
port_netlist=${3:?$usage}
top_netlist=${4:-}
report=${5:-}
sdf=${6:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${SCAN_SIM_OUT:-build/scan_sim}/$name
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# bits shifted beyond the longest chain: the sequence is a little longer than
# the chain, and a few hundred more bits are compared
extra=${SCAN_SIM_EXTRA:-400}
minimum=${SCAN_SIM_MINIMUM:-300}

rm -rf "$out"
mkdir -p "$out/cells"

case $level in
  port)
    bench=scan_port_tb
    netlist=$port_netlist
    design="$port_netlist"
    blocks=()
    ;;
  top)
    bench=scan_top_tb
    netlist=${top_netlist:?$usage}
    design="$top_netlist $port_netlist $(ls rtl/macros/*.sv)"
    blocks=(--block "osux_port=$port_netlist")
    ;;
  *)
    echo "$usage"
    exit 2
    ;;
esac
for file in $design $sdf; do
  if [ ! -f "$file" ]; then
    echo "run_scan_sim.sh: missing $file"
    echo "SCANSIM $name: FAIL (not run)"
    exit 1
  fi
done

# expected chains from the netlist itself
start=$(date +%s.%N)
report_option=()
if [ -n "$report" ]; then
  report_option=(--report "$report")
fi
scripts/scan_sim/trace_chains.py "$netlist" "${blocks[@]}" "${report_option[@]}" --output "$out/expected.tsv" \
  | tee "$out/trace.log"
trace_status=$?
longest=$(awk -F'\t' 'NR > 1 && $2 > longest { longest = $2 } END { print longest + 0 }' "$out/expected.tsv")
if [ "$longest" -eq 0 ]; then
  longest=$(awk -F'\t' 'NR > 1 && $6 > longest { longest = $6 } END { print longest + 0 }' "$out/expected.tsv")
fi
cycles=$((longest + 32 + extra))

# the kit models RVT only; LVT and SLVT cells have the same logic under other names
rvt_models=$(ls "$models"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
if [ -z "$rvt_models" ]; then
  echo "run_scan_sim.sh: no cell models under $models"
  echo "SCANSIM $name: FAIL (not run)"
  exit 1
fi
for flavour in L SL; do
  for model in $rvt_models; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" >"$out/cells/$(basename "$model" | sed "s/_RVT_/_${flavour}VT_/")"
  done
done

# fill, tap and decap cells have no pins and are left out of the simulated copies
sim_design=""
for file in $design; do
  case $file in
    *.v)
      grep -v -E '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "$file" >"$out/$(basename "$(dirname "$file")")_$(basename "$file")"
      sim_design="$sim_design $out/$(basename "$(dirname "$file")")_$(basename "$file")"
      ;;
    *)
      sim_design="$sim_design $file"
      ;;
  esac
done

{
  echo scripts/scan_sim/scan_shift.sv
  echo "scripts/scan_sim/$bench.sv"
  for file in $sim_design; do echo "$file"; done
  for file in $rvt_models "$out"/cells/*.v; do echo "-v $file"; done
  echo "+cycles=$cycles"
} >"$out/files.f"

tools/netlist_sim.sh sim "$out/files.f" "$bench" "$out/sim.log" $sdf
sim_status=$?
grep '^netlist_sim: delays' "$out/sim.log"

scripts/scan_sim/check_shift.py "$out/sim.log" "$out/expected.tsv" --minimum "$minimum" --output "$out/chains.tsv" \
  | tee "$out/check.log"
check_status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.0f", end - start }')

column -t -s "$(printf '\t')" "$out/chains.tsv" 2>/dev/null
echo "scan_sim: $name, $cycles shift cycles, delays ${sdf:-none}, simulator exit $sim_status, $seconds s"
if [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ] || [ "$check_status" -ne 0 ]; then
  echo "SCANSIM $name: FAIL (trace $trace_status, simulation $sim_status, check $check_status)"
  exit 1
fi
echo "SCANSIM $name: PASS"
