Egress read rate and crossing depth
===================================

Two defects of Release 1.0 are mended here. With every port at 100G, some
egress ports underran for whole runs while their queues stayed full, and at a
crossing depth of 7 a lone 100G egress ran at two thirds of the line rate. All
figures come from the bench's ``read_rate`` run on the RTL in Verilator, with
the bench of commit af4a076, or of 251229c, which only prints the two drop
counters apart. The RTL is named in each table.

Read arbitration
----------------

``read_arb`` granted each bank's read port to the requesting egress with the
most unused credit. An egress whose line has just sent an underrun idle holds
its credits in the frames waiting behind that idle, so it ranked lowest
exactly when it was behind and kept losing the read ports to egress ports that
were ahead. ``cal_sched`` also kept one read outstanding, with a request cycle
and a grant cycle for each sixth, so a frame took 15 core cycles without bank
waits and left 3.55 of the 18.55 cycles of a 100G frame for them.

Each bank now grants round robin, and each scheduler asks for its next sixth
in the grant cycle of the one before, so a frame takes 10 core cycles. The
change is in commit 17473c0, and 41335cc keeps the round-robin winner in a
register apart from the one that selects the bank rows, with no change in
what is granted. To weigh the two causes, each was also built alone: round robin
with the old request pipeline (every urgency held equal, as in the defect
report's trial), and the new request pipeline with the old ranking.

In ``read_rate`` every port sends back-to-back frames of one TPN. In the
one-to-one pattern ``shiftS`` port p sends to egress (p + S) mod 8, whose
calendar names that queue. In the aligned patterns each port spreads its
frames over all eight egress ports and calendar position i names ingress i's
queue: in ``same`` every port sends frame k to egress k mod 8, and in
``spread`` port p sends it to egress (k + p) mod 8. A run fails on any rise
of TX_UNDERRUNS after the warm-up, on any LIMIT_DROPS or RX_FULL_DROPS, and on
any frame that never left. ``scripts/read_rate/sweep.sh`` runs 16 phase sets
(seeds 0 to 15) of the seven shifts and both aligned patterns, and 4 sets of
each with line clock n running 20n ppm slow, each for 30 us after 3 us of
warm-up. The variants with one cause mended ran seed 14 and the four drifting
sets.

.. list-table:: read_rate, 30 us per set
   :header-rows: 1

   * - RTL
     - fixed phases
     - line clocks 20 ppm apart
   * - Release 1.0
     - 143 of 144 pass; ``same`` at seed 14 fails with 147 underruns and 230
       frames dropped
     - 0 of 36 pass; 96 to 201 underruns and 48 to 564 drops in each
   * - round robin alone
     - 9 of 9 pass (seed 14)
     - 30 of 36 pass; 4 ``same`` and 2 ``spread`` sets fail with 1 to 23
       underruns
   * - next sixth alone
     - 9 of 9 pass (seed 14)
     - 35 of 36 pass; ``same`` at seed 2 fails with no underrun and 3
       RX_FULL_DROPS
   * - both (17473c0)
     - 144 of 144 pass
     - 35 of 36 pass; ``same`` at seed 0 fails with no underrun and 1
       RX_FULL_DROPS

The margin left shows better with the core clock slowed to 0.80 ns, 17.2 core
cycles per 100G frame, in 36 sets of 10 us (seeds 0 to 3, every pattern,
fixed phases).

.. list-table:: read_rate at a core period of 0.80 ns
   :header-rows: 1

   * - RTL
     - sets that fail
     - underruns, all sets
   * - Release 1.0
     - 36 of 36
     - 10,229
   * - round robin alone
     - 36 of 36
     - 14,887
   * - next sixth alone
     - 36 of 36
     - 7,956
   * - both (17473c0)
     - 9 of 36 (1 of 28 one-to-one, 3 of 4 ``spread``, 4 of 4 ``same``)
     - 807

Each change alone still fails every set there, so both are kept. From the
Release 1.0 run in the sign-off list (``same``, seed 14, 1 us after 1 us)::

  bench: egress 3 sent 72 data frames and 0 idle OSUs in 874 port cycles (12.13 a frame), TX_UNDERRUNS +1, TX_IDLES +0
  BENCH FAIL DR-2 [DR-2] at 12746.700 ns: egress 7 underran 1 times after the warm-up
  BENCH FAIL LOSS [DR-2] at 18117.147 ns: frame 6.308 (sent at 13098.096 ns, TPN 68, egress 4 queue 6) never left

and from the drifting set that still fails with both changes::

  bench: egress 4 sent 2182 data frames and 2 idle OSUs in 26203 port cycles (12.01 a frame), TX_UNDERRUNS +0, TX_IDLES +2
  BENCH FAIL DR-2 [DR-2] at 44106.700 ns: ingress 2 dropped frames: LIMIT_DROPS 0, RX_FULL_DROPS 1

Crossing depth
--------------

The top holds 12 + CROSSING_DEPTH / 2 credits, 15 at depth 7, and a frame
holds its six from its take until its words leave the crossing buffer. With
too few credits the scheduler waits for them and the line sends idle OSUs.
``scripts/read_rate/depths.sh`` builds the bench at each depth on a scratch
copy of the package and runs a lone 100G egress (port 0 into egress 1, 20 us)
and all eight ports in the one-to-one pattern. On the Release 1.0 RTL at depth
7 the lone egress gave::

  egress 1 sent 971 data frames and 485 idle OSUs in 17470 port cycles (17.99 a frame), TX_UNDERRUNS +508, TX_IDLES +0

The shorter read pipeline of 17473c0 lets the lone egress keep the line rate
at every depth from 7 to 13, but under load the credits of the lower depths
are still too few:

.. list-table:: 100G egress on the RTL of 17473c0, against crossing depth
   :header-rows: 1

   * - depth
     - credits
     - lone egress, 20 us, port cycles a frame
     - eight loaded ports, 27 sets of 10 us (seeds 0 and 1, and seed 0 at 20 ppm)
   * - 7
     - 15
     - 12.00; at a core period of 0.78 ns, 17.13
     - 0 of 76 sets of 30 us pass, about 17.7 port cycles a frame
   * - 8
     - 16
     - 12.00
     - 0 pass, about 16.1
   * - 9
     - 16
     - 12.00
     - not run
   * - 10
     - 17
     - 12.00
     - 5 pass, 12.0 to 12.4, up to 37 underruns
   * - 11
     - 17
     - 12.00
     - 5 pass, 12.0 to 12.4, up to 37 underruns
   * - 12
     - 18
     - 12.00
     - 27 pass
   * - 13
     - 18
     - 12.00
     - the 180 sets of 30 us above

The package now stops elaboration at any depth other than 12 and 13, with
"crossing depth N cannot sustain 100G, use 12 or 13", and ``make
synth-depths`` builds only those two. The partition's logic at the delivered
depth of 13 is unchanged. ``depths.sh`` fails on Release 1.0, where depth 7
is accepted, and passes on commit cb63f8d:

.. list-table:: scripts/read_rate/depths.sh
   :header-rows: 1

   * - RTL
     - depths 7 to 11
     - depth 12
     - depth 13
   * - Release 1.0 (depth 7 only)
     - 7 accepted; lone 17.99 port cycles a frame, TX_UNDERRUNS +508; loaded
       18.01, 2,123 underruns, 2,619 LIMIT_DROPS
     - \-
     - \-
   * - cb63f8d
     - refused: "crossing depth N cannot sustain 100G, use 12 or 13"
     - lone 12.00, loaded 12.00, no underrun or drop
     - lone 12.00, loaded 12.00, no underrun or drop

Synthesis also stops at a refused depth: ``make synth-depths SYNTH_DEPTHS=7``
ends with the same message.

Synthesis
---------

The top was synthesized at the slow corner with ``make synth-top`` before
and after the change. Neither estimate's worst path lies in ``read_arb`` or
``cal_sched``. The figures below are the synthesis timing before repair, with
ideal clocks and fan-out wires, so they only compare the two netlists.

.. list-table:: osux_top at SS, before repair
   :header-rows: 1

   * - figure
     - Release 1.0
     - 41335cc
   * - worst path into ``read_arb``
     - -60.9 ps (``in_dequeue`` to ``rd_gnt``)
     - -20.5 ps (``in_dequeue`` to ``new_winner``)
   * - ``rd_gnt`` through ``read_addr + rd_gnt`` to ``request_row``
     - (no such path)
     - -9.9 ps
   * - ``selected`` to a macro's read address
     - -180.2 ps
     - -192.8 ps
   * - worst path of the estimate, after repair
     - +3.0 ps (``slot_alloc``)
     - +0.3 ps (queue engine 4, ``free_req``)
   * - registers in ``read_arb``
     - 472
     - 360
   * - registers, cells, cell area of the top
     - 27,655, 95,391, 15,401.6 um2
     - 27,543, 95,337, 15,322.2 um2

The macro path is the same structure in both, a flop and an AND-OR into
sixteen macro pins, and 597 ps of it is the unbuffered last gate that repair
sizes. The 12.6 ps between the two comes from the selected flop's fan-out of
11 against 9 and should be watched in the new layout. The queue engine's path
was not changed here.

Sweep on the merged RTL
-----------------------

After the read path, the enqueue path and the slot allocator were merged
(86531b4; the RTL of commit 544d8c8 differs from it only in a comment of
``cal_sched``), the whole sweep ran again on the RTL and bench of 544d8c8,
with twice the drifting sets::

  READ_RATE_JOBS=3 READ_RATE_DRIFT_SEEDS="0 1 2 3 4 5 6 7" scripts/read_rate/sweep.sh

.. list-table:: read_rate on the merged RTL, 30 us per set after 3 us of warm-up
   :header-rows: 1

   * - sets
     - pass
     - worst port cycles a frame
     - underruns
     - LIMIT_DROPS, RX_FULL_DROPS
     - calendar idles
   * - 144 with fixed phases (seeds 0 to 15, nine patterns)
     - 144
     - 11.999
     - 0
     - 0, 0
     - 0
   * - 72 with line clock n 20n ppm slow (seeds 0 to 7, nine patterns)
     - 72
     - 12.004
     - 0
     - 0, 0
     - 19, all in ``same`` sets, where a calendar position found its queue
       empty

The drifting set ``same`` at seed 0, which dropped one frame on the read
path's branch, passes here with no drop. The core period stayed at the
delivered 0.7407 ns; the sets at 0.80 ns were not run again.

Sweep on the mended queue engine
--------------------------------

The queue engine's fan-in mend (*Eight senders into eight queues of a
sending egress*) changed when enqueue reads run beside dequeues, so the whole
sweep ran again on the RTL of commit 6cbacd4, on the bench that
``tb/run_bench.sh`` built from it (``READ_RATE_BUILD=0
READ_RATE_JOBS=3 READ_RATE_DRIFT_SEEDS="0 1 2 3 4 5 6 7"
scripts/read_rate/sweep.sh``)::

  216 passed, 0 failed

The 144 sets with fixed phases pass at 11.999 port cycles a frame at worst
and the 72 drifting sets at 12.004, with no underrun, LIMIT_DROPS or
RX_FULL_DROPS, and the same 19 calendar idles in the ``same`` sets as on the
merged RTL. The sets at 0.80 ns were not run.

Left open and unchecked
-----------------------

- No layout was run, so no timing figure here is signed off.
- In the ``same`` pattern with drifting line clocks, 1 of 4 sets still drops
  one frame at word 0 (RX_FULL_DROPS) with no underrun. Every port then ends
  frames at one egress at once, which is the enqueue rate's defect, mended on
  another branch; the set was not run on that branch. On the merged RTL it
  passes (section *Sweep on the merged RTL* below).
- The credits leave little margin. Depths 10 and 11, one credit short of
  12 and 13, fail under load, and at depth 13 the sets at a core period of
  0.80 ns still fail in 9 of 36. Depth 12 ran 27 loaded sets, not the whole
  sweep.
- The elaboration check stops Verilator and synthesis. The simulator only
  warns and runs on, so a netlist run at another depth is not refused.
- The variants with one cause mended ran 45 sets each, not the whole sweep.
- The sign-off list now has 11 of the 12 runs allowed. On commit cb63f8d
  every run passed in ``signoff run -j 2 signoff/osux_top.toml --only
  lock,design,bench``, in 37.7 s together, of which ``read_rate`` took 3.5 s.
  The ten runs of Release 1.0 took 35.7 s on a less loaded machine, so runs
  that other branches add will take the list past the 40 s bar unless some
  runs are shortened.
- ``read_rate`` in the list depends on the phases and start time of seed 14.
  It failed on Release 1.0 with 1 us after 1 us, but a change to the
  configuration's APB timing can move the sets that fail.
