Top, second sign-off pass
=========================

The first whole run of the top (*Top, first whole sign-off run*) stopped at its
time-out before the layout checks reported. This pass ran them in groups
first, each with its own ``--out``, and then the whole run.

Partial runs on the rebuilt layout of commit d258b3b
----------------------------------------------------

Started side by side on the rebuilt top (the same DEF as the layout of
commit d04ce61), each beside the partition's whole run and the layout work
of *Scan hold between the partition's two clock pins*:

.. code-block:: text

   signoff run -j 4 signoff/osux_top.toml --only drc --out build/signoff/top-drc
   signoff run -j 4 signoff/osux_top.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
     --out build/signoff/top-timing
   signoff run -j 2 signoff/osux_top.toml --only placement,macros,grid,routing,antenna,power,ir \
     --out build/signoff/top-layout

Each check that reported passed every item of its own and failed only on
the pending row that still named it (``nothing fails under the pending
row``), except ir:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3637 s
   PASS  placement    4 of 4 items passed, 790 s
   FAIL  grid         7 of 8 items passed, 1088 s
   FAIL  power        20 of 21 items passed, 2536 s
   OPEN  ir           0 of 2 items passed, 3532 s
           fail drop/VDD: 18.344 % (at most 2.4), 128 mV at u_bank2/g_group[1].g_slice[1].u_ram/u_macro (296.524, 137.904)
           fail drop/VSS: 14.354 % (at most 2.4), 100 mV at u_bank1/g_group[1].g_slice[2].u_ram/u_macro (251.9, 137.52)
           note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9
   FAIL  macros       15 of 16 items passed, 3656 s
   FAIL  routing      6 of 7 items passed, 4786 s
   FAIL  electrical   19 of 20 items passed, 5070 s
   FAIL  parasitics   3 of 4 items passed, 5078 s
   FAIL  slack        66 of 67 items passed, 5087 s
   FAIL  corners      14 of 15 items passed, 5087 s

The drc check ran the deck on 407 of the die's 2,035 windows and left
189,774 markers in 17 rules that stock blocks break too unjudged, as it says.
The timing run was stopped after these reports, while its sdc, constrained,
exceptions and clocks checks were still running, when the whole run was
started; the layout run had ended.

Routing markers
~~~~~~~~~~~~~~~

While the routing check ran, its first strips at one tile size reported 15,
54, 91 and 96 markers (line-end keep-out and end-of-line spacing on M2, M3
and M5, metal spacing, minimum width), most of them within 20 um of a macro.
At a second tile size the same strips reported 5 and 12, and the check
passed with none left, since it keeps only markers that both readings find
(its help: a bare check reports false markers at its tiles' edges). The
router's own check of the final database counts 0 violations and, "by the
stricter reading", 10,283 line ends and 6,583 cuts on the top (2,170 and 259
on the partition, whose routing check passes).

IR drop
~~~~~~~

The power check's workload gave 932 mW for the top with its partitions. Of
the top's own 720 mW, the instance report gives 474 mW to the 64 bank macros
(fakeregfile_128x64, 7.4 mW each), 105 mW to the 28 table and link macros,
84 mW to buffers and inverters, 50 mW to registers and clock gates and 6 mW
to other logic. The plan estimated 32 mW for each bank of sixteen macros; the
macros' Liberty gives 118 mW. The macros have a typical view only, so the
drop is an estimate, but it is far over the limit: 18.3% on VDD and 14.4% on
VSS against the top's 2.4%, with an average drop of 24 mV on VDD (3.4%).
The worst nodes are the supply pins of the bank macros in row group 1 of
banks 1 and 2, where the grid brings current down from the M9 straps (43.2
um pitch) through M8 (43.2 um), M7 (21.6 um), M6 (10.8 um) and the macros'
own M5 straps (2.88 um) to their M4 pins. The grid was sized for the plan's
estimate.

Grids compared by estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-estimate-osux_top`` (scripts/ir/estimate.tcl) builds another grid
in place of the layout's on the routed top of commit e1648f9 and reads the
drop with the place-and-route tool's grid analyzer, fed over all of the top
layer, at TT with the timer's default activities (383 mW, 258 mW of it in
macros). On the layout's own grid it reads 8.47% (VDD) and 7.00% (VSS),
where sign-off's workload read 18.3% and 14.4% on the same grid (d258b3b),
so sign-off's figure is about 2.2 times the estimate. The grid scripts were
edits of the top's pdn stage, kept outside the repository; each row names
its changes against the stage as committed:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (%)
     - VSS (%)
   * - as committed (M5 and M6 at 10.8 um, M7 at 21.6 um, M8 and M9 at 43.2 um)
     - 8.47
     - 7.00
   * - M7 at 10.8 um, M8 and M9 at 21.6 um
     - 4.16
     - 3.74
   * - the same with M5 and M6 at 5.4 um
     - 2.00
     - 2.73
   * - the same with the macros' M5 straps at 1.44 um
     - 1.68
     - 2.72
   * - M5, M6 and M7 as above, M8 and M9 at 10.8 um
     - 1.35
     - 2.38
   * - M6 straps of 2.16 um pitch in the macros' grid
     - no result: the macros' grids were left apart from the core grid
     - \-
   * - M7 1.088 um, M8 and M9 3.2 um wide
     - no result: the grid generator refused the widths
     - \-

At about 2.2 times these figures, the densest grid tried would still read
about 3% on VDD and 5% on VSS at sign-off, against 2.4%. With it, the worst
VDD node moves to the east column of bank 2's macros, and the worst VSS node
to the large clock buffers of the port clocks beside the line synthesizer's
keep-out (y = 75.6 um). None of these grids was routed or signed off; the
next grid needs these changes, a stronger grid at the port clock buffers,
and a second look at the macros' Liberty power.

Runs on the layout of commit e1648f9
------------------------------------

After the partition's whole run gave SIGNOFF PASS on its new layout, the
whole run of the top was started alone at 05:38:

.. code-block:: text

   signoff run -j 12 --record signoff/osux_top.toml --out build/signoff/osux_top

It ran its timing sessions one at a time (about 10 minutes each, 100
minutes for the nine), and later its routing, power and ir checks, so
those three were also run in runs of their own on the same layout once the
cores were free (``--only routing --out build/signoff/top-routing2`` with
``-j 4``, ``--only power,ir --out build/signoff/top-ir2`` with ``-j 2``), and
lvs, macros and levels after them (``--only lvs,macros,levels --out
build/signoff/top-rest2``). Reported by the time of this record:

.. code-block:: text

   whole run
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  structure    7 of 7 items passed, 138 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  rtl          6 of 6 items passed, 396 s
   PASS  bench        31 of 31 items passed, 402 s
   PASS  coverage     3 of 3 items passed, 410 s
   PASS  grid         7 of 7 items passed, 864 s
   PASS  placement    4 of 4 items passed, 1113 s
   PASS  gatesim      20 of 20 items passed, 1127 s
   PASS  mutants      2 of 2 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 3315 s
   PASS  crossings    13 of 13 items passed, 3568 s
   PASS  parasitics   3 of 3 items passed, 6007 s
   PASS  electrical   19 of 19 items passed, 6007 s
   PASS  slack        66 of 66 items passed, 6014 s
   PASS  corners      14 of 14 items passed, 6014 s

   --only routing
   PASS  routing      6 of 6 items passed, 1483 s

   --only power,ir
   PASS  power        20 of 20 items passed, 1167 s
   OPEN  ir           0 of 2 items passed, 2128 s
           fail drop/VDD: 18.313 % (at most 2.4), 128 mV at u_bank2/g_group[1].g_slice[1].u_ram/u_macro (296.524, 137.904)
           fail drop/VSS: 14.348 % (at most 2.4), 100 mV at u_bank1/g_group[1].g_slice[2].u_ram/u_macro (251.9, 137.52)
   figures: power_mw=935.73

   --only lvs,macros,levels
   PASS  lvs          7 of 7 items passed, 631 s
   PASS  macros       15 of 15 items passed, 667 s
   PASS  levels       1 of 1 items passed, 0 s

That whole run was stopped with the session before its audit sessions had
reported.

Whole run at commit b552eb1
---------------------------

The whole run was made again on the same layout, alone but for layout trials
of other branches, and recorded:

.. code-block:: text

   signoff run -j 8 --record signoff/osux_top.toml --out build/signoff/osux_top

It took 5 hours (18,008 s to the routing check). The timing audit sessions
(clocks, sdc, constrained and exceptions) ran one mode at a time after the
slack and corner checks and reported together at 16,041 s. Lines of its
output:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 6873 s
   PASS  clocks       15 of 15 items passed, 16041 s
   PASS  constrained  26 of 26 items passed, 16041 s
   PASS  exceptions   3 of 3 items passed, 16042 s
   PASS  sdc          47 of 47 items passed, 16043 s
   PASS  power        20 of 20 items passed, 16755 s
   OPEN  ir           0 of 2 items passed, 17394 s
   PASS  routing      6 of 6 items passed, 18008 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN osux_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The 18 recorded figures are in runs/signoff.csv (setup slack 34.2 ps, hold
slack 5.7 ps, 935.7 mW). The power check's macro note stands: the SRAMs'
power is only what their Liberty and the locked power.macro_mw give, so power
and drop are estimates. Its ir check takes each bank macro at its Liberty
power plus the locked 2 mW (9.46 mW), where the requirements take 2 mW a
128x64 for the drop; signoff/pending says so in the ir row.
