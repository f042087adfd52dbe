#!/bin/bash
set -u -o pipefail

usage="usage: run_mux_sim.sh NAME TOP_NETLIST [PORT_NETLIST|stub] [SDF]"
name=${1:?$usage}
top_netlist=${2:?$usage}
partition=${3:-stub}
sdf=${4:-}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${MUX_SIM_OUT:-build/mux_sim}/$name
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out/cells"

if [ "$partition" = stub ]; then
  partition_file=scripts/mux_sim/osux_port_stub.sv
else
  partition_file=$partition
fi
design="$top_netlist $partition_file $(ls rtl/macros/*.sv)"
for file in $design $sdf; do
  if [ ! -f "$file" ]; then
    echo "run_mux_sim.sh: missing $file"
    echo "MUXSIM $name: FAIL (not run)"
    exit 1
  fi
done

rvt_models=$(ls "$models"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
if [ -z "$rvt_models" ]; then
  echo "run_mux_sim.sh: no cell models under $models"
  echo "MUXSIM $name: FAIL (not run)"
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
      copy=$out/$(basename "$(dirname "$file")")_$(basename "$file")
      grep -v -E '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$' "$file" >"$copy"
      sim_design="$sim_design $copy"
      ;;
    *)
      sim_design="$sim_design $file"
      ;;
  esac
done

{
  echo scripts/mux_sim/phase_monitor.sv
  echo scripts/mux_sim/mux_top_tb.sv
  for file in $sim_design; do echo "$file"; done
  for file in $rvt_models "$out"/cells/*.v; do echo "-v $file"; done
} >"$out/files.f"

start=$(date +%s.%N)
tools/netlist_sim.sh sim "$out/files.f" mux_top_tb "$out/sim.log" $sdf
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.0f", end - start }')

# an SDF run counts only if its delays were applied
grep '^netlist_sim: delays' "$out/sim.log"

grep '^muxsim: port [0-9]*:' "$out/sim.log"
grep -c 'WRONG' "$out/sim.log" | sed 's/^/muxsim: rate checks wrong: /'
echo "mux_sim: $name, partitions $partition, delays ${sdf:-none}, simulator exit $status, $seconds s"
if [ "$status" -eq 0 ] && grep -q '^MUXSIM PASS' "$out/sim.log" && ! grep -q '^MUXSIM FAIL' "$out/sim.log"; then
  echo "MUXSIM $name: PASS"
  exit 0
fi
echo "MUXSIM $name: FAIL"
exit 1
