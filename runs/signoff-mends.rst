Whole sign-off of the mended layouts
====================================

The six RTL mends after Release 1.0 (*Top layout with the six RTL mends*)
were signed off at both levels on the layouts that main builds: the
partition of commit 1ef29cb, whose netlist the mends left unchanged, and the
top of commit 86531b4. This record holds those runs and the own checks made
on the same build.

Build
-----

A first pair of whole runs was started on an earlier build of these layouts
and was ended, before either reached a verdict, when that machine stopped.
Nothing from those runs is used here. On a new machine, with build/ empty,
main was built from its committed files, synthesis and layout at commit
3e62758 and the sign-off runs at commit 3570088, which changed only the bench
(the run head_last, outside the sign-off list) and the Makefile:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - result
   * - synthesis
     - ``make -j 2 synth SYNTH_THREADS=4``
     - partition netlist MD5 af6b2ea2, top netlist MD5 d4b598c3, both the
       netlists of 86531b4
   * - partition layout
     - ``make -j 2 pnr-routed-osux_port PNR_THREADS=4 PNR_TIMING_THREADS=1``
     - routed DEF MD5 e636d78f, the layout of commit 1ef29cb
   * - top layout
     - ``make -j 2 pnr-routed-osux_top PNR_THREADS=8 PNR_TIMING_THREADS=1``
     - routed DEF MD5 98473004, the layout of commit 86531b4; 207,581
       cells, 0 router violations after detailed routing

So every figure below belongs to the layouts named in the README, and the
flow repeats them exactly at these thread counts. The GDS files carry the
time of their writing and so differ from earlier builds by those bytes.

Sign-off
--------

Both levels were run side by side on this build, each as a whole run with
``--record``, which writes the run's figures to runs/signoff.csv in place of
comparing them (the record check is then not applicable):
``signoff run -j 4 --record signoff/osux_port.toml`` and ``signoff run -j 8
--record signoff/osux_top.toml``.

The partition's run ended after 1 h 48 min with::

  SIGNOFF PASS osux_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its checks, in the order they ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 12 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  structure    6 of 6 items passed, 22 s
  PASS  design       14 of 14 items passed, 32 s
  PASS  lvs          7 of 7 items passed, 59 s
  PASS  grid         7 of 7 items passed, 61 s
  PASS  equiv        5 of 5 items passed, 200 s
  PASS  crossings    10 of 10 items passed, 211 s
  PASS  parasitics   3 of 3 items passed, 390 s
  PASS  electrical   19 of 19 items passed, 390 s
  PASS  corners      14 of 14 items passed, 390 s
  PASS  slack        51 of 51 items passed, 391 s
  PASS  routing      6 of 6 items passed, 4819 s
  PASS  coverage     3 of 3 items passed, 5001 s
  PASS  exceptions   3 of 3 items passed, 5090 s
  PASS  clocks       21 of 21 items passed, 5091 s
  PASS  constrained  26 of 26 items passed, 5091 s
  PASS  sdc          30 of 30 items passed, 5092 s
  PASS  power        4 of 4 items passed, 5906 s
  PASS  rtl          6 of 6 items passed, 5952 s
  PASS  ir           2 of 2 items passed, 5964 s
  PASS  bench        10 of 10 items passed, 6007 s
  PASS  drc          3 of 3 items passed, 6276 s
  PASS  gatesim      12 of 12 items passed, 6299 s
  PASS  mutants      2 of 2 items passed, 6469 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared

Its figures: setup +69.8 ps at SS and hold +4.6 ps at FF
(``setup_slack_ns=0.069825 hold_slack_ns=0.004601``), 6.7586 mW, and the
bench's new figure ``bench_core_reset_access_margin_ns=30.4``. The two
figures that the earlier run's record check had found changed (*Top layout
with the six RTL mends*, section Not run on this layout) are now written:
power 6.7586 mW in place of 6.9056 mW, and the new core-reset margin. The
mutant check's survivors are Release 1.0's ports 8 and 108 (*Mutant
survivors and top coverage*)::

  survivor 8 (all): rtl/common/reset_sync.sv:15: u_resets.u_core_rst_sync.stage1_q stuck at 1
  survivor 108 (control): rtl/port/ig_pack.sv:67: '~flush_first' stuck at 1, in the logic of u_ig_pack.send_abort

The top's run ended after 6 h 11 min with::

  SIGNOFF PASS osux_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its checks, in the order they ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  size         2 of 2 items passed, 84 s
  PASS  structure    7 of 7 items passed, 133 s
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed, 955 s
  PASS  bench        33 of 33 items passed, 1829 s
  PASS  rtl          6 of 6 items passed, 2690 s
  PASS  coverage     3 of 3 items passed, 3015 s
  PASS  crossings    13 of 13 items passed, 3202 s
  PASS  gatesim      24 of 24 items passed, 3352 s
  PASS  placement    4 of 4 items passed, 3422 s
  PASS  mutants      2 of 2 items passed, 3818 s
  PASS  drc          3 of 3 items passed, 5370 s
  PASS  grid         7 of 7 items passed, 7341 s
  PASS  power        20 of 20 items passed, 8363 s
  PASS  ir           2 of 2 items passed, 9357 s
  PASS  lvs          7 of 7 items passed, 9537 s
  PASS  macros       15 of 15 items passed, 9546 s
  PASS  electrical   19 of 19 items passed, 10589 s
  PASS  parasitics   3 of 3 items passed, 10592 s
  PASS  slack        60 of 60 items passed, 10600 s
  PASS  corners      14 of 14 items passed, 10602 s
  PASS  exceptions   3 of 3 items passed, 21468 s
  PASS  clocks       15 of 15 items passed, 21469 s
  PASS  constrained  26 of 26 items passed, 21471 s
  PASS  sdc          47 of 47 items passed, 21472 s
  PASS  routing      6 of 6 items passed, 22272 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       25 figures were written to runs/signoff.csv, not compared

From its figures and timing reports: setup +7.2 ps at SS in otu4 (+10.9 ps
in otu2), hold +5.1 ps at FF, the same as the earlier ``--only
slack,electrical`` run on this layout; static drop 1.96% on VDD (13.7 mV)
and 1.71% on VSS (12.0 mV) at 449.4 mW. As in the fourth whole run, the timing
audits (exceptions, clocks, constrained, sdc) ran one mode at a time, about
an hour each, and set the run's length. The mutant check's survivors are 4,
97 and 104, as in the earlier ``make mutants`` run (*Top layout with the six
RTL mends*); survivor 4 has its own run and probe (*Mutant survivors and top
coverage*, section Survivor at port_in's next_last, after the six mends).


Own checks on the same build
----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make equiv-routed``
     - the top's units, 39 of 39, and its shell proved against the RTL; the
       routed top proved against that netlist (86 s); the routed partition
       proved against its RTL (6 s)
   * - ``make flat-timing``
     - met in every mode and corner: setup +2.9 ps at SS inside the top,
       +33.5 ps across the partition edges, +76.1 ps inside the partitions;
       hold +5.1 ps at FF inside the top, +7.4 ps across, +9.3 ps inside
   * - ``make flat-clock``
     - clock tree check passed. core_clk over the whole hierarchy at SS:
       insertion 335.9 to 397.1 ps (limit 650), skew 61.2 ps (limit 120);
       at FF 224.9 to 279.2 ps, skew 54.3 ps. In each partition, core_clk
       at most 154.3 ps with skew at most 13.4 ps (limits 200 and 40), and
       port_clk at most 136.1 ps with skew at most 13.8 ps (limits 380 and
       60); 84 of 84 judged rows met
   * - DR-17's criterion (flow's final clock report and ``make flat-clock``)
     - met: the SRAM clock pins arrive within the top registers' range at
       every corner, 348.3 to 394.5 ps against 338.8 to 397.1 ps at SS,
       275.7 to 313.1 against 267.2 to 318.3 at TT and 236.9 to 274.8
       against 230.1 to 279.2 at FF
   * - ``make scan-sim``
     - the partition's 4 chains (3,299 shift cycles) and the top's 40
       chains (4,549 shift cycles) follow as expected
   * - ``make check``
     - 14 of 14 floorplan and scan targets pass at both levels
   * - ``make views`` and ``make views-check``
     - the views of both levels written; read back, 36 of 36 figures within
       0.5 ps of the two whole runs (scripts/views/reference.tsv written
       from their reports by scripts/views/reference.py)
   * - ``make vt-share xcheck-port xcheck-top``
     - SLVT is 2.3% of the synthesized partition's cells and 2.4% of the
       top's (limit 35%). Four-state reset: the partition's RTL and netlist
       runs (two seeds each) and the top's RTL, mixed and netlist runs (two
       seeds each) pass with no unknown sample, and each level's bad RTL
       and bad netlist fail, as they must
   * - ``make head-last`` and ``make head-last-mutant``
     - the probe run for the mutant survivor at port_in's next_last; see
       *Mutant survivors and top coverage*, section Survivor at port_in's
       next_last, after the six mends

CI
--

``make ci`` on a clean clone of commit 6615329 (the sources, bench and flow
of these runs, with the Makefile's probe targets and the mutant record), run
with an empty HOME beside the top's whole run: all 14 steps passed in 68
minutes (``CI took 68 min``, ``14 passed, 0 failed``). Its routed DEF files
are those above (MD5 e636d78f and 98473004), built at 3 layout threads; its
equivalence steps proved the routed netlists again, and its bad inputs were
11 caught, 0 missed. The longest steps were mutants (2,301 s), early-top
(2,012 s), coverage (1,965 s), top-route (1,955 s) and bench (1,911 s).

Rebuild on a replaced machine
-----------------------------

The machine was replaced after these runs, and build/ started empty. On the
new machine ``make -j 2 synth SYNTH_THREADS=4`` and ``make -j 2
pnr-routed-osux_port PNR_THREADS=4 PNR_TIMING_THREADS=1`` on main rebuilt the
netlists (MD5 af6b2ea2 and d4b598c3) and the partition's routed DEF
(e636d78f), and CI on clean clones rebuilt the routed top (98473004) and the
partition again:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make ci``, clean clone of 1ecc78f, empty HOME, beside the read-rate
       sweep and the second CI run
     - ``14 passed, 0 failed``, ``CI took 93 min``; coverage 2,518 s,
       top-route 2,645 s, mutants 2,990 s
   * - ``make ci``, clean clone of 24825d2, empty HOME, beside the slack run
       below
     - ``14 passed, 0 failed``, ``CI took 91 min``; coverage 2,670 s of its
       2,700 s time-out, bench 2,447 s, mutants 3,282 s; the time-outs of
       coverage, bench and early-top were then raised to 90 minutes
   * - ``make ci``, clean clone of 5085aea (the raised time-outs), empty HOME,
       beside the slack run below for its first 45 minutes
     - ``14 passed, 0 failed``, ``CI took 84 min``; coverage 2,594 s,
       top-route 2,599 s, mutants 2,985 s, early-top 2,282 s, bench 2,182 s;
       routed DEF files 98473004 and e636d78f
   * - ``signoff run -j 4 signoff/osux_top.toml --only slack,electrical``
       on the top that the 1ecc78f clone built, 1 h 51 min
     - ``PASS electrical 19 of 19 items``, ``PASS slack 60 of 60 items``,
       ``figures: period_ns=0.7407 setup_slack_ns=0.007242
       hold_slack_ns=0.005061``: the figures of the whole run above

The partition's timing views of the rebuild are written one corner to a
session from an SDC without port drivers, and their clock-to-output delays
differ by corner as they should (first rising-edge arc of the SS, TT and FF
views: 272.7, 201.8 and 162.8 ps at the smallest load).

Not run on these layouts
------------------------

- The netlist rate switch (``make rate-sim-sdf``) was not run again: its
  figures in *Top layout with the six RTL mends* come from the same routed
  DEF files, and its phases still miss (README, Open).

Layout of the last two mends
----------------------------

The queue engine's fan-in mend, the scan exit of the phase assertion and
the flow's multiplexer and global route changes gave the top a new layout
at commit 6cbacd4 (routed DEF MD5 6279afb3; *Port clock phase and route
overflow of the mended top*). The partition's netlist and layout are those
above. What ran on this build:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run -j 4 --record signoff/osux_port.toml``, beside CI and
       the top's slack run, 1 h 46 min
     - ``SIGNOFF PASS osux_port: 27 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults, record``; bench 10 of 10 items on
       the bench with the parts fan_in and scan exit; its 19 figures are
       those already in runs/signoff.csv, so the file is unchanged
   * - ``signoff run -j 4 signoff/osux_top.toml --only slack,electrical``,
       1 h 6 min
     - ``PASS electrical 19 of 19 items``, ``PASS slack 60 of 60 items``,
       ``setup_slack_ns=0.019424 hold_slack_ns=0.007447`` (setup at SS in
       otu4 on tx4_ready into partition 4, +26.3 ps in otu2; hold at FF in
       u_port_in6)
   * - ``signoff run -j 4 signoff/osux_top.toml --only
       drc,lvs,grid,macros,ir,power``, 1 h 8 min
     - drc 3 of 3, lvs 7 of 7, grid 7 of 7, macros 15 of 15, power 20 of
       20 and ir 2 of 2 items; static drop 2.03% on VDD (14.2 mV) and
       1.81% on VSS (12.7 mV) at 455 mW, against 2.4%
   * - ``signoff run -j 4 signoff/osux_top.toml --only
       size,structure,placement,equiv,rtl,crossings,gatesim,routing``
     - size 2 of 2, structure 7 of 7, equiv 6 of 6, rtl 6 of 6, placement
       4 of 4, crossings 13 of 13, gatesim 24 of 24 and routing 6 of 6
       items, in 59 min
   * - ``signoff run -j 2 signoff/osux_top.toml --only lock,design,bench``
     - bench 33 of 33 items, ``note: the runs took 41 s in all; over 40 s
       makes gatesim and mutants slow``
   * - ``make ci``, clean clone of 6cbacd4, empty HOME, beside the
       partition's whole run and the top's slack run
     - ``14 passed, 0 failed``, ``CI took 61 min``; routed DEF files
       6279afb3 and e636d78f; coverage of the top 99.494% of lines and
       98.992% of branches; mutants 29 of 30 (all) and 18 of 20 (control)
       with survivors 4, 97 and 104

CI on a clean clone of fcddedb, which added CI's own disk checks and changed
nothing that the layouts read, passed 14 of 14 steps in 60 minutes beside
the top's whole run below, with the same routed DEF files (6279afb3 and
e636d78f), coverage and mutant survivors.

The top's whole run on this layout was made on the same build at commit
4d16baf (``signoff run -j 8 --record signoff/osux_top.toml``), with
``--record`` since the bench now prints the figures of the part fan_in. It
ended after 5 h 44 min with::

  SIGNOFF PASS osux_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its checks, in the order they ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    7 of 7 items passed, 97 s
  PASS  design       14 of 14 items passed, 103 s
  N/A   antenna      the kit has no antenna rules
  PASS  rtl          6 of 6 items passed, 980 s
  PASS  equiv        6 of 6 items passed, 1015 s
  PASS  bench        33 of 33 items passed, 1019 s
  PASS  coverage     3 of 3 items passed, 1024 s
  PASS  lvs          7 of 7 items passed, 3260 s
  PASS  grid         7 of 7 items passed, 3434 s
  PASS  gatesim      24 of 24 items passed, 3454 s
  PASS  placement    4 of 4 items passed, 3540 s
  PASS  crossings    13 of 13 items passed, 3667 s
  PASS  mutants      2 of 2 items passed, 4727 s
  PASS  drc          3 of 3 items passed, 4938 s
  PASS  parasitics   3 of 3 items passed, 8174 s
  PASS  electrical   19 of 19 items passed, 8175 s
  PASS  slack        60 of 60 items passed, 8181 s
  PASS  corners      14 of 14 items passed, 8182 s
  PASS  power        20 of 20 items passed, 8565 s
  PASS  ir           2 of 2 items passed, 12380 s
  PASS  clocks       15 of 15 items passed, 19797 s
  PASS  exceptions   3 of 3 items passed, 19798 s
  PASS  constrained  26 of 26 items passed, 19798 s
  PASS  sdc          47 of 47 items passed, 19800 s
  PASS  macros       15 of 15 items passed, 19873 s
  PASS  routing      6 of 6 items passed, 20656 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       29 figures were written to runs/signoff.csv, not compared

Its figures (``setup_slack_ns=0.019424 hold_slack_ns=0.007447
power_mw=454.75``, the bench's ``bench_fan_in_sent=336
bench_fan_in_full_drops=0 bench_fan_in_aborts=0 bench_fan_in_limit_drops=0``)
are those of the ``--only`` runs above: setup +19.4 ps at SS in otu4 (+26.3
ps in otu2), hold +7.4 ps at FF, static drop 2.03% on VDD (14.2 mV) and
1.81% on VSS (12.7 mV). Against the run on 86531b4, runs/signoff.csv gains
the four fan_in figures and changes cell area (27,602.5 um2, was 26,804.1),
wire length, power, slack, synthesized cells (105,804) and timed endpoints.
The bench check noted ``the runs took 42 s in all; over 40 s makes gatesim
and mutants slow``. The mutant survivors are 4, 97 and 104, as in CI. The
timing audits (clocks, exceptions, constrained, sdc) again ran one mode at a
time, 53 to 69 minutes each, and set the run's length.

The hand-off views were written from this build (``make -j 3 views``, 23
minutes) and read back against the reports of this run and of the
partition's run above (``make views-check VIEWS_REFERENCE=...``): 36 of 36
figures within 0.5 ps, the largest difference 0.0005 ps.
``scripts/views/reference.tsv`` was written again from the same two reports.

On the same build, ``make -j 3 vt-share xcheck-port xcheck-top`` passed: SLVT
is 2.3% of the synthesized partition's cells and 3.0% of the top's 105,804
(limit 35%); the four-state reset runs of the partition (RTL and netlist,
two seeds each) and of the top (RTL, mixed and netlist, two seeds each) pass
with no unknown sample, and each level's bad RTL and bad netlist fail, as
they must.
