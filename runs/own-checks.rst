Own checks on bad inputs
========================

Every check that the project writes itself is run once on an input that must
fail it, by ``make bad-inputs`` (``scripts/bad_inputs.sh``), which CI runs after
the floorplan check. A control input that must pass runs beside the cheap ones.
The first run, on the placed top of commit ce1356d, gave:

.. code-block:: text

   CAUGHT vt_share (exit 1): VT SHARE FAIL: SLVT is 90.0% of cells, above the 35% limit
   PASSED vt_share_control (control)
   PASSED slack_control (control)
   CAUGHT slack_unlisted (exit 1): FAIL slack_osux_port_otu2_ss_core_clk_setup: -3.0 ps at final, not in build/bad_inputs/pending_empty
   CAUGHT slack_stale (exit 1): FAIL slack_osux_port_otu2_ss_core_clk_setup: listed in build/bad_inputs/pending_stale but not failing
   CAUGHT floorplan_channel (exit 1): FAIL partitions: a channel of 16.66 um
   4 caught, 0 missed

The slack check on the routed layouts (``scripts/check_slack.py --stage final
--routed``, which CI runs once both levels are routed) was added with five
more cases and a control. Its control is a made-up build of both levels with
every mode timed at SS, TT and FF at the final stage and no router
violation. The run on commit 29b4430, with the placed top of the main build,
gave:

.. code-block:: text

   PASSED routed_control (control)
   CAUGHT routed_violations (exit 1): FAIL router_violations_osux_top: 2 at 10_eco, not in build/bad_inputs/pending_empty
   CAUGHT routed_unrecorded (exit 1): FAIL build/bad_inputs/routed/osux_top/reports/route_drc_eco.rpt: 2 violations listed, 0 in build/bad_inputs/routed/osux_top/reports/stage_10_eco.tsv
   CAUGHT routed_no_router_report (exit 1): FAIL osux_port: no router report build/bad_inputs/routed/osux_port/reports/route_drc.rpt
   CAUGHT routed_no_timing_report (exit 1): FAIL osux_top: no report build/bad_inputs/routed/osux_top/reports/timing_final_scan_tt.tsv
   CAUGHT routed_stale (exit 1): FAIL router_violations_osux_port: listed in build/bad_inputs/pending_router_stale but not failing
   9 caught, 0 missed

The same check on the reports of the clock gate trial whose denser grid left
558 router violations (SRAM clock gates, the grid with M6 at 5.4 um), a top
that was never timed at the final stage, failed on each missing final report
and on ``router_violations_osux_top: 558 at 9_detail_route``. The router's own report lines (``violation type: ...``) are
counted against the figure in the stage record, so a report that the figure
does not match fails too. A router miss that is to stand is listed as
``router_violations_<level>`` in ``signoff/pending``.

The count of wiring inside the line synthesizer's keep-out
(``scripts/keepout_wires.py``, which the integration notes quote) reports and
does not judge, but it fails when the DEF has no keep-out to count in. Its
case, added for Release 1.0, removes the placement blockage from a copy of
the placed top DEF. ``make bad-inputs`` on the release build (23 s) gave, after
the cases above:

.. code-block:: text

   CAUGHT floorplan_routed_utilization (exit 1): FAIL routed_utilization: routed cells and taps 4279 um2 over 6162 um2: 69.4%, at most 68% (port_crowded.def)
   PASSED keepout_wires_control (control)
   CAUGHT keepout_wires (exit 1): FAIL: no placement blockage in the DEF
   11 caught, 0 missed

The floorplan case moves partition 0 five micrometres east in a copy of the
placed top DEF, which widens its channel to the west die edge past 12 um. The
four-state reset simulation has bad inputs of its own in
``scripts/xcheck/run_xcheck.sh``.

CI's disk checks
----------------

CI (``.ci/run``) stops before its first step when ``build/`` has less free
space than ``CI_MIN_FREE_GB`` (20 GB unless set), and fails a step whose exit
status was not written, as on a full disk, once the step's shell has ended.
``scripts/ci_disk_cases.sh`` runs ``.ci/run`` with a need of 1,000,000 GB,
and a copy of it whose only steps are one that fills a 4 MB tmpfs under
``build/`` and one that comes after it. The second case mounts a tmpfs, so it
runs as root and is not part of CI. Its run on the commit that added the
checks gave:

.. code-block:: text

   CAUGHT low_free (exit 1): FAIL: build/ has 93 GB free, less than the 1000000 GB that CI needs
   CAUGHT disk_full (exit 1): FAIL fill (no exit status written after 5 s, 0 GB free under build/)
   2 caught, 0 missed

The second case also checks that the step after the full disk is failed as
not run.
