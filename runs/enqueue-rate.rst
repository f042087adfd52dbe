Enqueue rate of the queue engines
=================================

Five or more 100G ports sending to one egress lost frames at ingress while
the buffer was far from full. Each queue engine ran one operation at a time,
an enqueue in 3 cycles or 4 when it wrote a link, so it took at most 4.6 to
6.2 enqueues in the 18.55 cycles of a 100G frame, and fewer while it also
dequeued. port_in holds two enqueue entries and holds a frame's last sixth
while both are taken, so its sixth buffer filled, ig_ready fell and the
partition's crossing buffer overflowed. The next frames on those ports were
cut (ABORTS) or dropped at word 0 (RX_FULL_DROPS), whatever their egress.

Fix
---

The mend is in ``queue_engine`` alone. An enqueue reads its queue_state
entry and writes it two cycles later, and the next enqueue reads in the cycle
between, so queue_state takes an enqueue every two cycles. When both name one
queue the second takes the first's write data in place of the macro's. The
request stage grew from one entry to four and takes a request in every cycle,
served in order. queue_state is given each cycle to a dequeue's read, an
enqueue's write, a dequeue's write and an enqueue's read, in that order. A
dequeue still reads at once, in the same cycle as before, and enqueues that
have only read give way. While the dequeue waits for its link, enqueues of
other queues go on. An enqueue of the queue that the dequeue holds is added
at the dequeue's tail register and needs only its link write, and the
dequeue writes that tail with the next head. Link writes wait in a
one-entry hold register, and a dequeue's link read goes only after the writes
ahead of it. The link request is reloaded only while none is out, as before,
so the link grant reaches no wide enable.

port_in, queue_mgr and link_arb are unchanged, and so are rtl/port,
read_arb, cal_sched and slot_alloc. The sweep code is unchanged.

Bench
-----

Run ``enqueue_rate`` (in the sign-off list) sends from seven 100G ports into
one queue of egress 2, which is disabled and so holds every frame, then from
all eight ports into eight queues of egress 2, enabled with a calendar of one
invalid position. Each sender sends 24 back-to-back frames, and port 3 sends
every fourth frame to egress 6 instead, which must leave. SLOT_LIMIT of
egress 2 is 511. After each burst the run reads QUEUED, RX_FULL_DROPS, ABORTS
and LIMIT_DROPS and sweeps egress 2 with a line reset. On the engine of
Release 1.0::

   BENCH FAIL DR-3 [DR-3] at 4386.700 ns: 7 senders into 1 queues of egress 2: 122 of 162 frames held, 31 dropped at word 0, 10 cut, 0 refused
   FIGURE enqueue_rate_sent 186 FIGURE enqueue_rate_held 105 FIGURE enqueue_rate_full_drops 49 FIGURE enqueue_rate_aborts 33 FIGURE enqueue_rate_limit_drops 0

After the mend::

   test=enqueue_rate    pass    6.0 s FIGURE enqueue_rate_sent 162 FIGURE enqueue_rate_held 162 FIGURE enqueue_rate_full_drops 0 ...
   FIGURE enqueue_rate_sent 186 FIGURE enqueue_rate_held 186 FIGURE enqueue_rate_full_drops 0 FIGURE enqueue_rate_aborts 0 FIGURE enqueue_rate_limit_drops 0

The options ``+senders``, ``+spread=1`` (one queue per sender),
``+dequeue=1`` (egress 2 enabled, its calendar naming the queues used, so it
sends at 100G while the burst arrives) and ``+frames`` run one burst.
``tb/enqueue_rate.sh`` runs 4 to 8 senders in each of the four cases with 40
frames per sender (310 frames from eight) on a bench that
``tb/run_bench.sh`` has built. Frames held is QUEUED without dequeues and
the rise of TX_FRAMES of egress 2 with them.

.. list-table:: Frames held of those sent, 40 frames per sender
   :header-rows: 1

   * - senders
     - queues
     - egress 2 sends
     - sent
     - Release 1.0 (dropped at word 0, cut)
     - mended (dropped at word 0, cut)
   * - 5
     - one
     - no
     - 190
     - 190
     - 190
   * - 6
     - one
     - no
     - 230
     - 195 (30, 5)
     - 230
   * - 7
     - one
     - no
     - 270
     - 187 (63, 22)
     - 270
   * - 8
     - one
     - no
     - 310
     - 152 (100, 65)
     - 310
   * - 6
     - different
     - no
     - 230
     - 198 (29, 3)
     - 230
   * - 7
     - different
     - no
     - 270
     - 193 (63, 16)
     - 270
   * - 8
     - different
     - no
     - 310
     - 159 (95, 59)
     - 310
   * - 4
     - one
     - yes
     - 150
     - 129 (21, 0)
     - 150
   * - 6
     - one
     - yes
     - 230
     - 78 (97, 64)
     - 230
   * - 8
     - one
     - yes
     - 310
     - 62 (146, 107)
     - 310
   * - 6
     - different
     - yes
     - 230
     - 105 (82, 46)
     - 230
   * - 7
     - different
     - yes
     - 270
     - 88 (112, 76)
     - 265 (5, 0)
   * - 8
     - different
     - yes
     - 310
     - 67 (147, 100)
     - 270 (40, 0)

No case refused a frame for its slot limit, and the frames for egress 6 left
in every case. The two failing cases fail on the drop counters alone, with no
data, order or assertion failure. The runs align, mixed, oversub, queue,
throttle, workload, reset_alone and reset_min also pass with seeds 3, 4 and 5
on the mended RTL. All eleven runs of the sign-off list pass on the
mended RTL (``signoff run -j 2 signoff/osux_top.toml --only
lock,design,bench``: design 14 of 14, bench 32 of 32). Sign-off timed the
runs at 40.1 s and 43.7 s together in two such runs, with other jobs loading
the machine (load average 5.7 and 6.9 on 15 cores). Run one after the other
on its bench they took 34.3 s at the lower load, of which ``enqueue_rate``
took 3.0 s, and 45.4 s at the higher, of which it took 2.8 s.

Budget
------

An enqueue costs two queue_state cycles and an enqueue of a queue that a
dequeue holds costs none. A dequeue costs its read and its write and up to
two cycles more, the cycle after deq_soon in which no enqueue starts and the
read that gives way. Without dequeues an engine thus takes 9.3 enqueues in a
100G frame time against at most eight from eight senders, and nothing builds
up beyond the four stage entries and the two entries of each port_in. With
the egress sending at 100G from one queue, the enqueues that arrive while
the dequeue holds that queue cost nothing, which covers the dequeue.

With the egress sending at 100G from queues that differ from frame to frame,
eight senders need 16 cycles for their enqueues and 2 to 4 for the dequeue in
each 18.55, a deficit of up to 0.7 enqueues a frame time. A backlog can grow
only while the egress holds fewer frames than its slot limit and slots
remain, since the allocator refuses every further frame, so it lasts at most
min(SLOT_LIMIT, 340) / (n - 1) frame times for n senders, 48.6 for eight.
The backlog is therefore bounded by 0.7 x 48.6, about 34 frames, against the
20 entries of the stage and the eight port_in. The measured loss (40 of 310
with eight senders, 5 of 270 with seven) shows that the mend does not cover
this case.

Sweep
-----

The sweep still costs about 1 cycle for each empty queue and 3 for each
queued frame. Egress 2 reopened 580 ns after its line reset with 150 frames
held and 940 ns with 310 (both RTLs alike), 2.25 ns or 3.0 cycles a frame,
and egress 1 with no frame after 280 ns. These times are read by APB polling
(about 60 ns a read). 340 frames in 256 queues take about 256 + 3 x 340 =
1,280 cycles, within the bound of about 1,300 that the specification
gives (What each reset alone does).

Synthesis
---------

``make synth-top SYNTH_THREADS=2`` on both RTLs, the figures before repair
from a path report added to a copy of the script:

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0
     - mended
   * - registers
     - 27,655
     - 28,935
   * - area (um2)
     - 42,645
     - 43,433
   * - LVT and SLVT cells
     - 2.0%, 1.6%
     - 2.9%, 2.0%
   * - worst estimated slack, after sizing
     - +3.0 ps (slot_alloc)
     - +0.5 ps (port_in)
   * - worst engine endpoint, ideal wires, before repair
     - -47 ps (deq_base)
     - -124 ps (link_slot)

The 1,280 added registers are 160 per engine: the stage, its pointers, the
hold register, the dequeue's queue and head, and the link data as a
register. The engine's worst path before repair runs from read_pointer
through the stage select and the enqueue-at-tail decision to link_slot.

Open
----

- Seven and eight 100G senders into different queues of an egress that
  itself sends at 100G lose 5 of 270 and 40 of 310 frames (table above).
  Closing it needs the dequeue's two wasted cycles back, for instance by
  deferring the write of an enqueue that gives way instead of reading it
  again, or a deeper backlog than the 20 entries.
- The engine model of the model checks (queue_engine.m) still describes an
  engine that runs one operation at a time and was not run. The overlap is
  checked by the bench alone.
- Timing is checked only by the synthesis estimate. No layout, gate-level
  simulation, coverage, mutants or equivalence run was made.
- The sign-off list now has eleven of its twelve runs. Its time together in
  the sign-off build was over 40 s on the loaded machine and was not
  measured on a quiet one.
