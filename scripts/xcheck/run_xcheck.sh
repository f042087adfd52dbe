#!/bin/bash
set -u -o pipefail

level=${1:?usage: run_xcheck.sh port|top}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${XCHECK_OUT:-build/xcheck}/$level
seeds=${XCHECK_SEEDS:-1 2}
port_netlist=${XCHECK_PORT_NETLIST:-build/synth/osux_port/osux_port.v}
top_netlist=${XCHECK_TOP_NETLIST:-build/synth/osux_top/osux_top.v}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

case $level in
  port)
    views=${XCHECK_VIEWS:-rtl netlist}
    bench=xcheck_port_tb
    ;;
  top)
    views=${XCHECK_VIEWS:-rtl mixed netlist}
    bench=xcheck_top_tb
    ;;
  *)
    echo "run_xcheck.sh: level must be port or top"
    exit 2
    ;;
esac

rm -rf "$out"
mkdir -p "$out/cells" "$out/bad"
summary=$out/summary.tsv
printf 'run\tseed\texpected\tverdict\tstrict_samples\tunknown\tassertions\tseconds\n' >"$summary"
failures=0

# cell models
# the kit has behavioural models for RVT only. LVT and SLVT cells have the
# same logic, so their models are renamed copies made here at run time.
rvt_models=$(ls "$models"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
if [ -z "$rvt_models" ]; then
  echo "run_xcheck.sh: no RVT cell models under $models"
  exit 1
fi
for flavour in L SL; do
  for model in $rvt_models; do
    name=$(basename "$model" | sed "s/_RVT_/_${flavour}VT_/")
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" >"$out/cells/$name"
  done
done
cell_models="$rvt_models $(ls "$out"/cells/*.v)"

# design files
common_rtl="rtl/common/osux_pkg.sv $(ls rtl/common/*.sv | grep -v osux_pkg.sv)"
port_rtl="$(ls rtl/port/*.sv)"
top_rtl="$(ls rtl/top/*.sv) $(ls rtl/macros/*.sv)"
bench_files="scripts/xcheck/xcheck_pkg.sv scripts/xcheck/xcheck_probe.sv scripts/xcheck/xcheck_boundary.sv"

design_files() {
  case $level-$1 in
    port-rtl) echo "$common_rtl $port_rtl" ;;
    port-netlist) echo "rtl/common/osux_pkg.sv $port_netlist" ;;
    top-rtl) echo "$common_rtl $port_rtl $top_rtl" ;;
    top-mixed) echo "$common_rtl $top_rtl $port_netlist" ;;
    top-netlist) echo "rtl/common/osux_pkg.sv $top_netlist $port_netlist $(ls rtl/macros/*.sv)" ;;
    *) echo "" ;;
  esac
}

# one simulation, expected to pass, or to fail for a bad input
run() {
  local name=$1 seed=$2 expected=$3 files=$4
  local dir=$out/$name
  local log=$dir/sim.log
  local missing="" file verdict samples unknown assertions start seconds status
  mkdir -p "$dir"

  for file in $files; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    echo "run_xcheck.sh: $name not run, missing:$missing" | tee "$log"
    printf '%s\t%s\t%s\t%s\t-\t-\t-\t-\n' "$name" "$seed" "$expected" "not run" >>"$summary"
    failures=$((failures + 1))
    return
  fi

  {
    for file in $bench_files; do echo "$file"; done
    echo "rtl/common/osux_pkg.sv"
    echo "scripts/xcheck/$bench.sv"
    for file in $files; do
      [ "$file" = rtl/common/osux_pkg.sv ] || echo "$file"
    done
    for file in $cell_models; do echo "-v $file"; done
  } >"$dir/files.f"

  start=$(date +%s.%N)
  tools/xcheck.sh "$dir/files.f" "$bench" "$seed" "$log"
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

  # the bench's own lines decide, and a run without them did not finish
  samples=$(sed -n 's/^xcheck: [0-9]* strict probes, \([0-9]*\) samples, \([0-9]*\) unknown$/\1/p' "$log")
  unknown=$(sed -n 's/^xcheck: [0-9]* strict probes, \([0-9]*\) samples, \([0-9]*\) unknown$/\2/p' "$log")
  assertions=$(sed -n 's/^xcheck: \([0-9]*\) assertion failures$/\1/p' "$log")
  if [ "$status" -eq 0 ] && grep -q "^XCHECK PASS" "$log" && [ -n "$samples" ] && [ "$unknown" = 0 ]; then
    verdict=pass
  elif [ "$status" -eq 1 ] && grep -q "XCHECK FAIL" "$log"; then
    verdict=fail
  elif [ "$status" -eq 1 ] && grep -q "^XCHECK PASS" "$log"; then
    verdict="fail (assertions)"
  elif [ "$status" -eq 124 ]; then
    verdict="time-out"
  else
    verdict="no verdict (exit $status)"
  fi
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$seed" "$expected" "$verdict" "${samples:--}" \
    "${unknown:--}" "${assertions:--}" "$seconds" >>"$summary"

  # a bad input must be caught by unknown samples, not by a crash or an assertion
  if [ "$expected" = pass ] && [ "$verdict" != pass ]; then
    failures=$((failures + 1))
  elif [ "$expected" = fail ] && { [ "$verdict" != fail ] || [ "${unknown:-0}" = 0 ]; }; then
    failures=$((failures + 1))
  fi
}

not_made() {
  printf '%s\t1\tfail\tnot made\t-\t-\t-\t-\n' "$1" >>"$summary"
  failures=$((failures + 1))
}

# good views
for view in $views; do
  for seed in $seeds; do
    run "${view}_seed$seed" "$seed" pass "$(design_files "$view")"
  done
done

# bad inputs
# one tied-off stage of a synchronizer cannot show as x, because the other
# stage or the first clock edge in reset still clears it. the netlist copy
# therefore loses both reset pins of one synchronizer.
if [ "${XCHECK_BAD:-1}" = 1 ]; then
  case $level in
    port)
      if scripts/xcheck/make_bad_input.py drop-reset rtl/port/eg_unpack.sv owed_q "$out/bad/eg_unpack.sv" \
          >"$out/bad/eg_unpack.txt"; then
        run bad_rtl_seed1 1 fail "$(design_files rtl | sed "s#rtl/port/eg_unpack.sv#$out/bad/eg_unpack.sv#")"
      else
        not_made bad_rtl_seed1
      fi
      if [ -f "$port_netlist" ] && scripts/xcheck/make_bad_input.py tie-reset "$port_netlist" \
          'u_resets/u_core_rst_sync/stage' "$out/bad/osux_port.v" >"$out/bad/osux_port.txt"; then
        run bad_netlist_seed1 1 fail "rtl/common/osux_pkg.sv $out/bad/osux_port.v"
      else
        not_made bad_netlist_seed1
      fi
      ;;
    top)
      if scripts/xcheck/make_bad_input.py drop-reset rtl/top/apb_bridge.sv pslverr "$out/bad/apb_bridge.sv" \
          >"$out/bad/apb_bridge.txt"; then
        run bad_rtl_seed1 1 fail "$(design_files rtl | sed "s#rtl/top/apb_bridge.sv#$out/bad/apb_bridge.sv#")"
      else
        not_made bad_rtl_seed1
      fi
      if [ -f "$top_netlist" ] && scripts/xcheck/make_bad_input.py tie-reset "$top_netlist" \
          'u_apb_rst_sync/stage' "$out/bad/osux_top.v" >"$out/bad/osux_top.txt"; then
        run bad_netlist_seed1 1 fail "rtl/common/osux_pkg.sv $out/bad/osux_top.v $port_netlist $(ls rtl/macros/*.sv)"
      else
        not_made bad_netlist_seed1
      fi
      ;;
  esac
fi

column -t -s "$(printf '\t')" "$summary"
if [ "$failures" -ne 0 ]; then
  echo "XCHECK $level: $failures of the runs above did not end as expected, logs in $out/"
  exit 1
fi
echo "XCHECK $level: every run ended as expected"
