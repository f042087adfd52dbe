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

Second whole run
----------------

The next whole run (``signoff run signoff/osux_port.toml --record``, 8 cores,
about 21 minutes) on the same layout with the GDS merged again gave
SIGNOFF PASS, and wrote runs/signoff.csv. Lines from its report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 10 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  lvs          7 of 7 items passed, 65 s
   PASS  equiv        5 of 5 items passed, 152 s
   PASS  routing      6 of 6 items passed, 335 s
   PASS  electrical   19 of 19 items passed, 355 s
   PASS  parasitics   3 of 3 items passed, 356 s
   PASS  slack        51 of 51 items passed, 357 s
   PASS  corners      14 of 14 items passed, 357 s
   PASS  grid         7 of 7 items passed, 584 s
   PASS  crossings    10 of 10 items passed, 600 s
   PASS  bench        10 of 10 items passed, 802 s
   PASS  power        4 of 4 items passed, 865 s
   PASS  rtl          6 of 6 items passed, 881 s
   PASS  ir           2 of 2 items passed, 1046 s
   PASS  coverage     3 of 3 items passed, 1106 s
   PASS  clocks       21 of 21 items passed, 1126 s
   PASS  constrained  26 of 26 items passed, 1127 s
   PASS  exceptions   3 of 3 items passed, 1127 s
   PASS  sdc          30 of 30 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 1153 s
   PASS  gatesim      12 of 12 items passed, 1179 s
   PASS  mutants      2 of 2 items passed, 1267 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS osux_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack 71.4 ps, hold slack 5.0 ps, cell area 4,116.1 um2 in a
core of 6,162.3 um2, power 7.04 mW, wire length 128,410 um.
