#!/usr/bin/env bash
# Each own check runs once on an input that must fail it. A check that passes
# a bad input fails this script.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${BAD_INPUTS_BUILD:-build/bad_inputs}
top_def=${BAD_INPUTS_TOP_DEF:-build/pnr/osux_top/6_detail_place.def}
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

expect_pass() {
  local name=$1
  local log=$work/$name.log
  shift
  if "$@" > "$log" 2>&1; then
    echo "PASSED $name (control)"
  else
    missed=$((missed + 1))
    echo "MISSED $name: the check failed a good input, see $log"
  fi
}

expect_failure() {
  local name=$1
  local log=$work/$name.log
  shift
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ]; then
    caught=$((caught + 1))
    echo "CAUGHT $name (exit $status): $(grep -m1 -E 'FAIL|not in|not failing|error' "$log")"
  else
    missed=$((missed + 1))
    echo "MISSED $name: the check passed a bad input, see $log"
  fi
}

# slvt share: nine of ten cells slvt
netlist=$work/slvt_heavy.v
{
  echo "module slvt_heavy (input a, output y);"
  echo "  wire [9:0] n;"
  echo "  BUFx2_ASAP7_75t_R u_rvt (.A(a), .Y(n[0]));"
  for index in 1 2 3 4 5 6 7 8 9; do
    echo "  BUFx2_ASAP7_75t_SL u_slvt$index (.A(n[$((index - 1))]), .Y(n[$index]));"
  done
  echo "  assign y = n[9];"
  echo "endmodule"
} > "$netlist"
expect_failure vt_share python3 scripts/check_vt_share.py "$netlist"
sed 's/_ASAP7_75t_SL /_ASAP7_75t_R /' "$netlist" > "$work/rvt_only.v"
expect_pass vt_share_control python3 scripts/check_vt_share.py "$work/rvt_only.v"

# slack: a negative figure that the pending list does not name
reports=$work/slack/osux_port/reports
mkdir -p "$reports" "$work/slack/osux_top/reports"
header="level	stage	mode	corner	clock	period_ps	setup_wns_ps	setup_tns_ps	setup_failing	hold_wns_ps	hold_tns_ps	hold_failing	goal_ps	met"
for level in osux_port osux_top; do
  for mode in otu4 otu2 scan; do
    {
      echo "$header"
      echo "$level	final	$mode	ss	core_clk	740.7	12.0	0.0	0	5.0	0.0	0	0.0	yes"
    } > "$work/slack/$level/reports/timing_final_${mode}_ss.tsv"
  done
done
sed -i 's/	12.0	0.0	0	5.0/	-3.0	-3.0	1	5.0/' "$reports/timing_final_otu2_ss.tsv"
: > "$work/pending_empty"
sed 's/	-3.0	-3.0	1	5.0/	12.0	0.0	0	5.0/' "$reports/timing_final_otu2_ss.tsv" > "$work/otu2_good.tsv"
cp "$reports/timing_final_otu2_ss.tsv" "$work/otu2_bad.tsv"
cp "$work/otu2_good.tsv" "$reports/timing_final_otu2_ss.tsv"
expect_pass slack_control python3 scripts/check_slack.py "$work/slack" "$work/pending_empty"
cp "$work/otu2_bad.tsv" "$reports/timing_final_otu2_ss.tsv"
expect_failure slack_unlisted python3 scripts/check_slack.py "$work/slack" "$work/pending_empty"

# slack: a listed miss that no longer fails
sed -i 's/	-3.0	-3.0	1	5.0/	12.0	0.0	0	5.0/' "$reports/timing_final_otu2_ss.tsv"
echo "slack_osux_port_otu2_ss_core_clk_setup   an old miss" > "$work/pending_stale"
expect_failure slack_stale python3 scripts/check_slack.py "$work/slack" "$work/pending_stale"

# routed layouts: every mode and corner timed at the final stage, no router violation
routed=$work/routed
for level in osux_port osux_top; do
  mkdir -p "$routed/$level/reports"
  for mode in otu4 otu2 scan; do
    for corner in ss tt ff; do
      {
        echo "$header"
        echo "$level	final	$mode	$corner	core_clk	740.7	12.0	0.0	0	5.0	0.0	0	0.0	yes"
      } > "$routed/$level/reports/timing_final_${mode}_${corner}.tsv"
    done
  done
done
printf 'level\tstage\tcells\tcell_area_um2\tutilization_pct\trouter_violations\n' > "$work/stage_header"
for stage in 9_detail_route 10_eco; do
  { cat "$work/stage_header"; printf 'osux_top\t%s\t100\t10.0\t20.0\t0\n' $stage; } > "$routed/osux_top/reports/stage_$stage.tsv"
done
{ cat "$work/stage_header"; printf 'osux_port\t9_detail_route\t100\t10.0\t60.0\t0\n'; } > "$routed/osux_port/reports/stage_9_detail_route.tsv"
: > "$routed/osux_port/reports/route_drc.rpt"
: > "$routed/osux_top/reports/route_drc.rpt"
: > "$routed/osux_top/reports/route_drc_eco.rpt"
routed_check="python3 scripts/check_slack.py $routed $work/pending_empty --stage final --corners ss,tt,ff --routed"
expect_pass routed_control $routed_check

# routed: two shorts left after the top's last route
cp "$routed/osux_top/reports/stage_10_eco.tsv" "$work/stage_10_eco.good"
sed -i '2s/\t0$/\t2/' "$routed/osux_top/reports/stage_10_eco.tsv"
for net in 1 2; do
  printf 'violation type: Short\n\tsrcs: net:n%s net:m%s\n\tbbox = ( 1.0, 2.0 ) - ( 1.1, 2.1 ) on Layer M3\n' $net $net
done > "$routed/osux_top/reports/route_drc_eco.rpt"
expect_failure routed_violations $routed_check

# routed: the record says no violation, the router's report lists them
cp "$work/stage_10_eco.good" "$routed/osux_top/reports/stage_10_eco.tsv"
expect_failure routed_unrecorded $routed_check
: > "$routed/osux_top/reports/route_drc_eco.rpt"

# routed: the partition's router report is missing
mv "$routed/osux_port/reports/route_drc.rpt" "$work/route_drc.rpt"
expect_failure routed_no_router_report $routed_check
mv "$work/route_drc.rpt" "$routed/osux_port/reports/route_drc.rpt"

# routed: one corner of one mode was not timed
mv "$routed/osux_top/reports/timing_final_scan_tt.tsv" "$work/timing_final_scan_tt.tsv"
expect_failure routed_no_timing_report $routed_check
mv "$work/timing_final_scan_tt.tsv" "$routed/osux_top/reports/timing_final_scan_tt.tsv"

# routed: a listed router miss that no longer fails
echo "router_violations_osux_port   an old miss" > "$work/pending_router_stale"
expect_failure routed_stale python3 scripts/check_slack.py "$routed" "$work/pending_router_stale" --stage final --corners ss,tt,ff --routed

# floorplan: partition 0 moved 5 um east, which widens its channel to the west edge
if [ -f "$top_def" ]; then
  moved=$work/partition_moved.def
  awk '$1 == "-" && $2 == "u_port0" && $5 == "FIXED" { $7 = $7 + 5000 } { print }' "$top_def" > "$moved"
  if cmp -s "$top_def" "$moved"; then
    missed=$((missed + 1))
    echo "MISSED floorplan: u_port0 was not found in $top_def"
  else
    expect_failure floorplan_channel env CHECK_LEVEL=osux_top CHECK_DEF="$moved" \
      CHECK_LEFS="$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef build/pnr/osux_port/views/osux_port.lef" \
      openroad -no_splash -exit scripts/check_floorplan.tcl
  fi
else
  missed=$((missed + 1))
  echo "MISSED floorplan: no placed top DEF at $top_def"
fi

# floorplan: 1,200 delay cells added to the routed partition, which takes it over 68%
port_dir=${BAD_INPUTS_PORT_DIR:-build/pnr/osux_port}
if [ -f "$port_dir/final.def" ] && [ -f "$port_dir/6_detail_place.def" ]; then
  crowded=$work/port_crowded.def
  awk '/^COMPONENTS [0-9]+ ;/ {
         print "COMPONENTS " $2 + 1200 " ;"
         for (count = 0; count < 1200; count++) {
           printf "    - bad_hold%d HB4xp67_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;\n", count
         }
         next
       }
       { print }' "$port_dir/final.def" > "$crowded"
  expect_failure floorplan_routed_utilization env CHECK_LEVEL=osux_port CHECK_DEF="$port_dir/6_detail_place.def" \
    CHECK_ROUTED_DEF="$crowded" openroad -no_splash -exit scripts/check_floorplan.tcl
else
  missed=$((missed + 1))
  echo "MISSED floorplan: no routed partition in $port_dir"
fi

# keep-out wiring: a top DEF without its placement blockage
if [ -f "$top_def" ]; then
  expect_pass keepout_wires_control python3 scripts/keepout_wires.py "$top_def"
  grep -v -- '- PLACEMENT RECT' "$top_def" > "$work/top_no_keepout.def"
  expect_failure keepout_wires python3 scripts/keepout_wires.py "$work/top_no_keepout.def"
else
  missed=$((missed + 1))
  echo "MISSED keepout_wires: no placed top DEF at $top_def"
fi

# clock multiplexer at the exit from scan mode: both gates held open in a core reset, then the
# phase check without its exemption for the exit and with the scan_mode term alone
expect_pass mux_exit_control env MUX_EXIT_OUT="$work/mux_exit" scripts/mux_sim/run_mux_exit.sh
expect_failure mux_exit_forced env MUX_EXIT_OUT="$work/mux_exit_forced" scripts/mux_sim/run_mux_exit.sh +force_in_reset
sed '/\$past(scan_mode || otu4_gated/d' rtl/top/port_clk_mux.sv > "$work/port_clk_mux_no_exit.sv"
expect_failure mux_exit_unexempt env MUX_EXIT_OUT="$work/mux_exit_unexempt" MUX_EXIT_MUX="$work/port_clk_mux_no_exit.sv" \
  scripts/mux_sim/run_mux_exit.sh
sed 's/\$past(scan_mode || otu4_gated && otu4_stopped || otu2_gated && otu2_stopped)/$past(scan_mode)/' \
  rtl/top/port_clk_mux.sv > "$work/port_clk_mux_scan_only.sv"
expect_failure mux_exit_scan_only env MUX_EXIT_OUT="$work/mux_exit_scan_only" MUX_EXIT_MUX="$work/port_clk_mux_scan_only.sv" \
  scripts/mux_sim/run_mux_exit.sh

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
