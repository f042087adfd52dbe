Slot allocator pointer
======================

With slot groups 0 to 2 held by one egress, one-to-one 100G streams lost
frames at ingress (RX_FULL_DROPS) although no slot was missing. The cause was
the allocator's answer time, and the bench run ``held_slots`` now covers it.

Cause
-----

A slot group that granted a slot sat out the next cycle, because its
registered candidate still showed that slot. The allocator took the lowest
usable group, so 300 frames held by egress 7 filled groups 0, 1 and 2 and 45
slots of group 3, and the streams could be granted only every other cycle.
In the sit-out cycle the round-robin choice was neither granted nor refused,
but ``alloc_mask`` still moved past it. A port that kept being chosen in
sit-out cycles was passed over again and again: in ``held_slots`` one request
waited 11 cycles for its answer, where a lookup alone is answered in its
first. port_in could not write the frame's first sixth meanwhile, its buffer
filled, and the ingress crossing buffer overflowed. The report's run with
200 frames held lost nothing, because the free slots are then in groups 2
and 3, which take turns; that case was not run again here.

Fix
---

Each group now also registers its highest free slot and whether it has two or
more free slots. A group served in the last cycle offers its highest free slot
when its lowest is the one just given, and it is usable only with two or more
free slots, so some group can grant in every cycle while two or more slots are
free. Every choice is then answered in its cycle, with a grant or a refusal,
and the pointer moves past it.

The group is still the lowest usable one other than the group served in the
last cycle, and the group just served is taken again only when no other is
usable. Slot s starts in bank 2s mod 4, so its group sets its start bank
(bank 0 for groups 0 and 2, bank 2 for groups 1 and 3). A first version that
took the lowest usable group in every cycle started frames granted in
consecutive cycles on the same bank: ``workload`` then sent idle OSUs on
egress 2 and lost 32 frames of port 7, and ``align`` failed its calendar
checks. The sit-out had kept such frames on different banks.

The change is in ``slot_alloc`` alone, so the partition is untouched. It adds
36 flops (highest index and two-or-more flag of four groups and a copy of the
granted index, less the three flops of ``taken_q`` and ``taken_group_q``) and
511 cells.

Answer bound
------------

Because every choice is answered, a request that waits sees each other port
answered at most once before its own answer (the pointer is a mask of the
ports after the last winner). With eight ports a lookup is therefore answered
in its eighth cycle at the latest, seven cycles later than alone, whichever
groups hold the free slots. dec_valid then reaches port_in at most 11 cycles
after lk_req instead of 4.

Those seven cycles hold the frame's first sixth at the head of port_in, which
meanwhile takes the following sixths into its three queue entries, so
ig_pack stops reading for at most the same seven cycles and in practice for
fewer. The partition's stall cover at depth 13 is (13 - 6.6) x 1.545 = 9.9
core cycles, which leaves 2.9 cycles. The new assertion
``answer_within_eight`` fails if a request is still unanswered after eight
cycles; it held in every run below.

Runs
----

The bench was built with ``tb/run_bench.sh`` (BENCH_THREADS=2) on the RTL of
f01b256 (before) and of 7cb5504 (after). The list was also run by sign-off
(``signoff run -j 2 signoff/osux_top.toml --only lock,design,bench``), 32 of
32 items passing after the change. ``held_slots`` runs with its
defaults in the bench list. The long form of the report's input spreads the
held frames over all 256 queues and streams for 10 us::

  build/bench/NAME/obj/Vosux_tb +test=held_slots +held_queues=256 +stream_ns=10000 +starts=SET +period_ns=0.7407

``scripts/held_slots/sweep.sh`` runs ``held_slots`` once for each start set
of ``scripts/held_slots/start_sets.txt`` (two at a time, here with
``+stream_ns=3000``). The first 40 sets were ranked by a cycle model of the
allocator's request and answer rules, which is not in the tree, as the
likeliest to starve a port; the last 20 are random. The answer times and
ingress crossing levels in the table come from a monitor bound into
``slot_alloc`` and ``cdc_fifo`` in a separate build, which is not in the tree
either.

Before the fix::

  BENCH FAIL COUNT [DR-3] at 8366.700 ns: RX_FULL_DROPS of port 5 reads 6, the bench counts 0 to 0
  BENCH FAIL DR-3 [DR-3] at 8426.700 ns: port 5 lost 6 frames at ingress (RX_FULL_DROPS 6, ABORTS 0) while egress 7 held 300 slots
  BENCH FAIL LOSS [DR-3] at 19066.700 ns: frame 5.10 (sent at 6551.060 ns, TPN 1, egress 0 queue 5) never left
  MONITOR answer_cycles_worst 11 port 5 histogram 1:494 2:97 3:9 4:47 5:50 6:24 7:1 8:1 10:1 11:6

After the fix::

  FIGURE held_slots_ingress_losses 0
  BENCH PASS
  MONITOR answer_cycles_worst 3 port 0 histogram 1:582 2:138 3:16

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``held_slots`` (bench list), frames lost at ingress
     - 6 (port 5)
     - 0
   * - ``held_slots``, worst answer (cycles, the request's own included)
     - 11
     - 3
   * - ``held_slots``, highest ingress crossing level seen by the core side (words)
     - 7 (port 5)
     - 3
   * - report's input, 256 queues, 10 us, starts 000000
     - 24 (ports 1, 3, 4), worst answer 11
     - 0, worst answer 5
   * - report's input, 256 queues, 10 us, starts 76a8b7
     - 61 (port 5), worst answer 11
     - 0, worst answer 3
   * - sweep, 60 start sets, 3 us
     - 36 frames in 7 sets, all of them ranked (76a8b7 18, a77889 5, 1b0b21 4)
     - 0 in every set
   * - worst answer over the other ten runs of the list
     - not measured
     - 8 (``rate_switch``), 7 (``align``, ``workload``, ``throttle``)
   * - bench list in the sign-off build, wall time of all runs
     - 31.7 s (10 runs, 168 us simulated, about 5.3 us/s)
     - 46.3 s and 52.0 s (11 runs, 180 us simulated, 2.9 to 5.5 us/s); ``held_slots`` 12 us, 2.3 s and 4.0 s

Synthesis of the top at SS (``make synth-top SYNTH_THREADS=2``) before and
after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 95,391
     - 95,902
   * - registers
     - 27,655
     - 27,691
   * - cell area (um2, macros aside)
     - 15,401.6
     - 15,441.5
   * - layout estimate, latest path
     - +3.0 ps (``distance``)
     - +3.7 ps (``distance``)
   * - before repair, into ``taken_low``
     - +72.9 ps
     - +7.5 ps
   * - before repair, into the candidate registers
     - -88.2 ps
     - -35.6 ps

Slack before repair moves by tens of picoseconds between runs of unchanged
logic (the ``distance`` register went from -66.1 to -79.1 ps), so only the
drop into ``taken_low``, which now follows the compare with the granted
index, is a change of this fix.

Open and unchecked
------------------

- No layout was run. Timing is the synthesis estimate only, and the path into
  ``taken_low`` lost about 65 ps before repair.
- The seven cycles of the bound fit the stall cover alone. Together with the
  worst write lag of the unit runs (6.5 cycles, specification, Write
  arbitration) they would exceed it if both fell on one frame, less what
  port_in's buffer takes. No run showed that.
- When one group holds every free slot, as in ``held_slots``, frames granted
  in consecutive cycles start on the same bank. Before the fix such grants
  could not happen at all.
- A request that finds only one free slot, given in the previous cycle, is
  now refused at once (LIMIT_DROPS). Before, it waited one cycle and was then
  refused.
- Both sign-off runs of the list after the change took over 40 s, and
  sign-off noted it. They ran on a machine with more other load than the run
  before the change (every run simulated more slowly, ``mixed`` 7.5 s against
  4.4 s), so the list was not timed before and after under the same load.
  At the earlier speed the 12 us of ``held_slots`` add about 2.3 s.
- Losses on the old RTL depend on the start offsets, because every 100G
  line clock of the bench has one period: the bench list's run uses a set
  that fails within 1 us.
- The Murphi models grant any free slot and have no pointer, so they were
  neither changed nor run. Gate-level runs, coverage and mutants were not
  run.
