Release runs of Release 1.0
===========================

Release 1.0 goes out from the partition layout of commit 1ef29cb (routed DEF
MD5 e636d78f2a5143e38bfbce3c21f435e6, as ``make synth pnr`` rebuilt it at
commit 35edd29) and the top layout of commit b6d11d0 (routed DEF MD5
8301910b5ec8aee43d49d46b6d84f7b1). Both levels were run with sign-off's
release bars on that build, from the worktree of commit 7275247, whose
design, constraints, flow, bench and sign-off configurations equal those of
the release commit; the release commit changes documents and records only.

.. code-block:: text

   signoff run -j 4 --release signoff/osux_port.toml --out build/signoff/release/osux_port
   signoff run -j 11 --release signoff/osux_top.toml --out build/signoff/release/osux_top

The two ran side by side on the 15 cores of the machine, with ``make model``,
``make check`` and ``make scan-sim`` beside them. A release run compares its
figures with runs/signoff.csv and cannot write it, so the figures there stay
those of the whole runs with ``--record`` (the partition's on the rebuild at
35edd29, the top's fourth whole run); the release runs' ``record`` check
says whether they still agree within its 2%.

Partition
---------

The partition's release run ended after 52 minutes with

.. code-block:: text

   SIGNOFF PASS osux_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and ``"release": true`` in its report. Its checks, in the order they
reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 12 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  lvs          7 of 7 items passed, 73 s
   PASS  equiv        5 of 5 items passed, 95 s
   PASS  grid         7 of 7 items passed, 636 s
   PASS  routing      6 of 6 items passed, 956 s
   PASS  crossings    10 of 10 items passed, 977 s
   PASS  electrical   19 of 19 items passed, 1878 s
   PASS  parasitics   3 of 3 items passed, 1878 s
   PASS  corners      14 of 14 items passed, 1879 s
   PASS  slack        51 of 51 items passed, 1880 s
   PASS  power        4 of 4 items passed, 1952 s
   PASS  rtl          6 of 6 items passed, 1976 s
   PASS  ir           2 of 2 items passed, 2202 s
   PASS  bench        10 of 10 items passed, 2204 s
   PASS  exceptions   3 of 3 items passed, 2759 s
   PASS  clocks       21 of 21 items passed, 2760 s
   PASS  constrained  26 of 26 items passed, 2760 s
   PASS  sdc          30 of 30 items passed, 2760 s
   PASS  coverage     3 of 3 items passed, 2868 s
   PASS  gatesim      12 of 12 items passed, 2923 s
   PASS  drc          3 of 3 items passed, 2928 s
   PASS  mutants      2 of 2 items passed, 3134 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

.. list-table:: Partition figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - worst setup at SS, every mode
     - +69.825 ps
   * - worst hold, every mode and corner
     - +4.601 ps
   * - power
     - 6.906 mW
   * - cell area, core area
     - 4,131.8 um2, 6,162.3 um2
   * - cells (synthesized)
     - 14,872
   * - timed endpoints, exceptions, endpoints under an exception
     - 57,911, 25, 1,228
   * - bench throughput, port cycles per frame
     - 12.0

Its notes are those of the earlier whole runs: equivalence compares with
scan_en and scan_mode at 0, and 8 of 24,651 compare points rest on 20,000
random cycles; the kit has no LVS deck, so the GDS's metal and vias were
traced to the cells' pins; the partition's bench runs through the top's
bench; ir feeds the partition over its 11 M6 pin shapes of each rail.

Top
---

The top's release run ended after 5 h 46 min (20,745 s) with

.. code-block:: text

   SIGNOFF PASS osux_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and ``"release": true`` in its report. Its record check found all 20 figures
within 2% of runs/signoff.csv. The checks, in the order they reported:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  structure    7 of 7 items passed, 130 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  rtl          6 of 6 items passed, 382 s
   PASS  bench        31 of 31 items passed, 423 s
   PASS  coverage     3 of 3 items passed, 634 s
   PASS  gatesim      20 of 20 items passed, 1183 s
   PASS  mutants      2 of 2 items passed, 1491 s
   PASS  placement    4 of 4 items passed, 2209 s
   PASS  drc          3 of 3 items passed, 3334 s
   PASS  grid         7 of 7 items passed, 5788 s
   PASS  crossings    13 of 13 items passed, 6202 s
   PASS  lvs          7 of 7 items passed, 6362 s
   PASS  electrical   19 of 19 items passed, 7064 s
   PASS  parasitics   3 of 3 items passed, 7072 s
   PASS  slack        66 of 66 items passed, 7082 s
   PASS  corners      14 of 14 items passed, 7083 s
   PASS  macros       15 of 15 items passed, 14982 s
   PASS  power        20 of 20 items passed, 15445 s
   PASS  exceptions   3 of 3 items passed, 19430 s
   PASS  clocks       15 of 15 items passed, 19431 s
   PASS  constrained  26 of 26 items passed, 19433 s
   PASS  sdc          47 of 47 items passed, 19434 s
   PASS  ir           2 of 2 items passed, 19925 s
   PASS  routing      6 of 6 items passed, 20745 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

.. list-table:: Top figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - worst setup at SS, every mode
     - +16.801 ps
   * - worst hold, every mode and corner
     - +4.617 ps
   * - power, with the eight partitions (estimate: typical-only SRAM view)
     - 449.28 mW
   * - static drop
     - VDD 2.08% (14.5 mV), VSS 1.97% (13.8 mV), against 2.4%
   * - cell area, core area
     - 25,308 um2, 197,130 um2
   * - cells (synthesized)
     - 95,391

As in the fourth whole run, the timing audits (exceptions, clocks,
constrained, sdc) ran one mode at a time and set the run's length. Every
figure above equals that of the fourth whole run.

Own checks on the release build
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check`` (floorplan and scan targets, both levels)
     - 14 passed, 0 failed; partition 63.3% placed and 67.4% routed
   * - ``make scan-sim`` (routed netlists, zero delay)
     - PASS, 4 of 4 chains in the partition and 40 of 40 at the top
   * - ``make model`` (Rumur 2025.02.02, installed from Debian for this run)
     - PASS, both models, and 12 of 12 planted faults caught
   * - ``make rate-sim-sdf`` (the layouts above, SS, TT and FF)
     - frames pass; phases 570.2, 571.8 and 571.8 ps against 572 ps, open
       (*Rate switch under traffic on the routed netlists*, section Later
       layouts)
   * - ``make -j8 views`` from an empty ``build/views``, then ``make -j8
       views-check`` (reference ``scripts/views/reference.tsv``: the
       partition's whole run and the top's fourth whole run)
     - views written in 8 min 47 s; 36 of 36 figures within 0.0005 ps of
       sign-off, 818 and 2,293 LEF pins against as many GDS labels with 0
       faults, read back in 3 min 47 s
   * - ``make -j3 flat-timing flat-clock`` from an empty ``build/flat``
     - met in every mode and corner: setup +13.7 ps inside the top, +76.3 ps
       across the partition edges, hold +5.5 ps at FF; clock tree check
       passed; 2 min 28 s
   * - ``make bad-inputs``
     - 11 caught, 0 missed

The scan shift, the model checks, ``make check``, the views, flat timing and
the bad inputs ran again on this build for the release. The rate switch on
the routed netlists is that of the earlier runs on the same layouts and was
not run again.
