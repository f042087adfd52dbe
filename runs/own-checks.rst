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

The floorplan case moves partition 0 five micrometres east in a copy of the
placed top DEF, which widens its channel to the west die edge past 12 um. The
four-state reset simulation has bad inputs of its own in
``scripts/xcheck/run_xcheck.sh``.
