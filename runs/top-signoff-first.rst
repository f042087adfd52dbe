Top, first whole sign-off run
=============================

The routed top of commit d04ce61 (merged RTL, routed with no router
violations) was given its first whole sign-off run,
``signoff run -j 3 --record signoff/osux_top.toml --out build/signoff/osux_top``,
started beside the CI run under a time-out of 7,000 s. It reached that
time-out and was stopped with no verdict, while its drc, routing and timing
checks were still running. The checks it had reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 99 s
   OPEN  structure    5 of 6 items passed, 139 s
   FAIL  equiv        6 of 7 items passed, 1386 s
   FAIL  rtl          6 of 7 items passed, 1395 s
   PASS  bench        31 of 31 items passed, 1876 s
   PASS  coverage     3 of 3 items passed, 2368 s
   FAIL  lvs          7 of 8 items passed, 2980 s
   FAIL  placement    4 of 5 items passed, 3004 s
   FAIL  gatesim      20 of 21 items passed, 3023 s
   PASS  crossings    13 of 13 items passed, 3311 s

equiv, rtl, lvs, placement and gatesim passed every item of their own and
failed only ``pending/*``, because the pending list still named them from
before the top was routed (``nothing fails under the pending row``). Those
rows are removed. structure found six unread inputs, apb_paddr[1:0],
apb_pprot[2:0] and apb_penable, which the interface description names as
ignored; they are listed under ``[[allow]]`` with the reason, and
``--only structure`` then passed its items (7 of 8, the eighth being the
stale pending row, now removed). LVS on ASAP7 traces the GDS's metal and vias
to the cells' pins only, since the kit has no LVS deck. Coverage left four
points uncovered (``coverage/uncovered.txt``).

The layout checks (macros, grid, routing, power, ir, drc, corners,
parasitics, slack, clocks, electrical, levels) and record never reported,
so they stay in the pending list with that reason, and runs/signoff.csv has
no top row yet.
