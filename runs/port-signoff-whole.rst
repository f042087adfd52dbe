Partition, first whole sign-off run
===================================

The routed partition was given its first whole sign-off run
(``signoff run signoff/osux_port.toml``, 8 cores, 20 minutes). Twenty-three
checks passed, among them bench, coverage, mutants, gatesim, equiv, rtl,
slack, clocks, electrical, routing, power and ir. Four failed:

.. code-block:: text

   fail unlisted/otu4: 3409 crossings with no [[crossing]] entry: core_rst_n (asynchronous) ...
   fail gds/wires: 128230 wires, vias or pins of the database are missing from the GDS ...
   SIGNOFF FAIL osux_port (not signed off): 23 passed; failed: crossings, drc, lvs, record

The crossings had not been listed yet. The configuration now lists them by
scheme: the Gray-coded pointers and event counts, the event toggle and the
port enable as synchronizers, the two resets, and the crossing-buffer words
as data qualified by the synchronized write pointer. The crossings check then
passed alone, 10 of 10 items.

drc and lvs failed on the same fault: the GDS had been merged at 09:33 from an
earlier layout, while the database was from 10:24, so the GDS lacked the
current wires. The GDS was merged again from the current DEF, and drc and lvs
then passed alone (3 of 3 and 7 of 7 items). record failed because
runs/signoff.csv did not exist yet. The next whole run was made with
``--record``.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the fixes
   * - crossings
     - 3,409 unlisted
     - pass
   * - drc
     - GDS older than the layout
     - pass
   * - lvs
     - GDS older than the layout
     - pass
   * - record
     - no runs/signoff.csv
     - written by the next run

Figures of the first run: setup slack 71 ps, hold slack 5 ps, cell area
4,116 um2, power 7.04 mW on the workload, wire length 128,410 um.
