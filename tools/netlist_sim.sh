#!/bin/bash
set -u

# one simulation thread, and build or timer threads pinned here
threads=${NETLIST_SIM_THREADS:-2}
wall=${NETLIST_SIM_WALL_S:-3600}
command=${1:-}

case $command in
  sim)
    if [ $# -lt 4 ] || [ $# -gt 5 ]; then
      echo "usage: tools/netlist_sim.sh sim FILELIST TOP LOG [SDF]"
      exit 2
    fi
    filelist=$2
    top=$3
    log=$4
    sdf=${5:-}

    # Without SDF the cell models run as a zero-delay netlist. With it the
    # paths stay on and the timing checks are off, so that a violation never
    # turns into x through a notifier. The static timer writes (min::max)
    # triples with no typical value, and a typ selection would annotate
    # nothing, so max is the default.
    if [ -n "$sdf" ]; then
      options=(+notimingchecks -sdf "${NETLIST_SIM_SDF_MTM:-max}:$top.dut=$sdf")
    else
      options=(-nospecify)
    fi
    options+=(--threads 1 --build-threads "$threads" --seed 1)

    poppy --version >"$log" 2>&1 || { echo "netlist_sim.sh: poppy not found" >>"$log"; exit 3; }
    timeout "$wall" poppy sim -f "$filelist" --top "$top" "${options[@]}" >>"$log" 2>&1
    status=$?

    # The annotation summary is turned into a plain line for the scripts outside
    # tools/. A run whose delays were not applied, or only in part, fails: a typ
    # selection of a (min::max) file leaves every value empty without an error.
    if [ -n "$sdf" ]; then
      summary=$(grep -m1 '^\[sdf\]' "$log")
      paths=$(echo "$summary" | sed -n 's/.*IOPATH \([0-9]*\) (\([0-9]*\) applied).*/\1 \2/p')
      wires=$(echo "$summary" | sed -n 's/.*INTERCONNECT\/PORT \([0-9]*\) (\([0-9]*\) applied.*/\1 \2/p')
      empty=$(echo "$summary" | sed -n 's/.*empty selected delval components \([0-9]*\).*/\1/p')
      read -r path_rows paths_applied <<<"${paths:-0 0}"
      read -r wire_rows wires_applied <<<"${wires:-0 0}"
      echo "netlist_sim: delays: $paths_applied of $path_rows cell paths and $wires_applied of $wire_rows wires applied, ${empty:-?} values empty" >>"$log"
      if [ "$paths_applied" -eq 0 ] || [ -z "$empty" ] || [ $((empty * 1000)) -gt "$path_rows" ] \
          || [ $((paths_applied * 100)) -lt $((path_rows * 99)) ]; then
        echo "netlist_sim: delays not applied" >>"$log"
        [ "$status" -eq 0 ] && status=4
      else
        echo "netlist_sim: delays applied" >>"$log"
      fi
    fi
    # 0 passes, 1 is an error or a failed assertion, 3 no simulator, 4 delays not applied, 124 the time limit
    echo "netlist_sim: exit $status" >>"$log"
    exit $status
    ;;
  sdf)
    if [ $# -ne 3 ]; then
      echo "usage: tools/netlist_sim.sh sdf SCRIPT LOG"
      exit 2
    fi
    PNR_THREADS=$threads timeout "$wall" laypnr -threads "$threads" -no_splash -exit -log "$3" "$2" >"$3.out" 2>&1
    exit $?
    ;;
  *)
    echo "usage: tools/netlist_sim.sh sim|sdf ..."
    exit 2
    ;;
esac
