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

The mend is in ``queue_engine`` alone, in two steps. In the first, an
enqueue reads its queue_state entry and writes it two cycles later, and the
next enqueue reads in the cycle between, so queue_state takes an enqueue
every two cycles. When both name one queue the second takes the first's
write data in place of the macro's. The request stage grew from one entry to
four and takes a request in every cycle, served in order. queue_state is
given each cycle to a dequeue's read, an enqueue's write, a dequeue's write
and an enqueue's read, in that order. While a dequeue waits for its link,
enqueues of other queues go on. An enqueue of the queue that the dequeue
holds is added at the dequeue's tail register and needs only its link write,
and the dequeue writes that tail with the next head. Link writes wait in a
one-entry hold register, and a dequeue's link read goes only after the
writes ahead of it. The link request is reloaded only while none is out, as
before, so the link grant reaches no wide enable.

That step left seven and eight senders into different queues of an egress
that itself sends at 100G losing frames at word 0. Each dequeue still
wasted queue_state cycles. The enqueue that had read when the dequeue
arrived gave way and read again, no enqueue read started in the cycle of
deq_soon, and none started in the three cycles after the dequeue's request
while that request was still up. In the second step a dequeue still reads at
once, in the same cycle as before, but the enqueues in flight are kept. The
one whose write the dequeue's read displaces keeps its address and data on
the pins and writes in the next cycle, and the one read after it writes a
cycle later from the registered read data (``entry``). An enqueue that read
before the dequeue and writes after it gives way only if it names the
dequeue's queue, since the dequeue read that entry without it. The engine no
longer looks at deq_soon when it starts a read, and the request of the
dequeue being answered holds back no read. A dequeue thus costs its read and
its write and nothing more.

port_in, queue_mgr and link_arb are unchanged, and so are rtl/port,
read_arb, cal_sched and slot_alloc. The sweep code is unchanged.

Bench
-----

Run ``enqueue_rate`` (in the sign-off list) sends 16 back-to-back frames from
each of seven 100G ports into one queue of egress 2, which is disabled and so
holds every frame. Then all eight ports send 16 frames each into eight
queues of egress 2, which is enabled with a calendar that names those eight
queues, so it sends at 100G while the burst arrives. Port 3 sends every
fourth frame to egress 6 instead, which must leave. SLOT_LIMIT of egress 2
is 511. After each burst the run reads QUEUED (or the rise of TX_FRAMES of
egress 2 when it sends), RX_FULL_DROPS, ABORTS and LIMIT_DROPS, and sweeps
egress 2 with a line reset. Until the second step the second burst held
eight senders into a held egress. It was changed to the sending egress, the
harder case, and both bursts were cut from 24 to 16 frames, so that the run
keeps about its former length.

In the simulator, on the engine of Release 1.0::

   FIGURE enqueue_rate_sent 108 FIGURE enqueue_rate_held 86 FIGURE enqueue_rate_full_drops 15 FIGURE enqueue_rate_aborts 7
   BENCH FAIL DR-3 [DR-3] at 4276.700 ns: 7 senders into 1 queues of egress 2: 86 of 108 frames held, 15 dropped at word 0, 7 cut, 0 refused
   FIGURE enqueue_rate_sent 124 FIGURE enqueue_rate_held 53 FIGURE enqueue_rate_full_drops 44 FIGURE enqueue_rate_aborts 30

On the engine after the first step::

   FIGURE enqueue_rate_sent 124 FIGURE enqueue_rate_held 119 FIGURE enqueue_rate_full_drops 4 FIGURE enqueue_rate_aborts 1
   BENCH FAIL DR-3 [DR-3] at 8846.700 ns: 8 senders into 8 queues of egress 2: 119 of 124 frames held, 4 dropped at word 0, 1 cut, 0 refused

After the second step::

   FIGURE enqueue_rate_sent 108 FIGURE enqueue_rate_held 108 FIGURE enqueue_rate_full_drops 0 FIGURE enqueue_rate_aborts 0
   FIGURE enqueue_rate_sent 124 FIGURE enqueue_rate_held 124 FIGURE enqueue_rate_full_drops 0 FIGURE enqueue_rate_aborts 0
   BENCH PASS

All eleven runs of the sign-off list pass after the second step
(``signoff run -j 2 signoff/osux_top.toml --only lock,design,bench``: design
14 of 14, bench 32 of 32, egress 2 held 108 and 124 frames). Sign-off timed
the runs at 41.1 s together, with other jobs loading the machine (load
average about 4 on 15 cores). Run one after the other on the sign-off build
they took 37.4 s, of which ``enqueue_rate`` took 3.1 s (the former run of two
bursts of 24 frames took 2.8 s and 3.0 s). The runs align, mixed, oversub,
queue, throttle, workload, reset_alone and reset_min also pass with seeds 3,
4 and 5 on the bench of ``tb/run_bench.sh``.

The options ``+senders``, ``+spread=1`` (one queue per sender),
``+dequeue=1`` (egress 2 enabled, its calendar naming the queues used, so it
sends at 100G while the burst arrives) and ``+frames`` run one burst.
``tb/enqueue_rate.sh`` runs 4 to 8 senders in each of the four cases with 40
frames per sender (310 frames from eight) on a bench that
``tb/run_bench.sh`` has built. Frames held is QUEUED without dequeues and
the rise of TX_FRAMES of egress 2 with them.

.. list-table:: Frames held of those sent, 40 frames per sender, with those dropped at word 0 and cut
   :header-rows: 1

   * - senders
     - queues
     - egress 2 sends
     - sent
     - Release 1.0
     - first step
     - second step
   * - 4
     - one
     - no
     - 150
     - 150
     - 150
     - 150
   * - 5
     - one
     - no
     - 190
     - 190
     - 190
     - 190
   * - 6
     - one
     - no
     - 230
     - 195 (30, 5)
     - 230
     - 230
   * - 7
     - one
     - no
     - 270
     - 187 (63, 22)
     - 270
     - 270
   * - 8
     - one
     - no
     - 310
     - 152 (100, 65)
     - 310
     - 310
   * - 4
     - different
     - no
     - 150
     - 150
     - 150
     - 150
   * - 5
     - different
     - no
     - 190
     - 190
     - 190
     - 190
   * - 6
     - different
     - no
     - 230
     - 198 (29, 3)
     - 230
     - 230
   * - 7
     - different
     - no
     - 270
     - 193 (63, 16)
     - 270
     - 270
   * - 8
     - different
     - no
     - 310
     - 159 (95, 59)
     - 310
     - 310
   * - 4
     - one
     - yes
     - 150
     - 129 (21, 0)
     - 150
     - 150
   * - 5
     - one
     - yes
     - 190
     - 111 (55, 26)
     - 190
     - 190
   * - 6
     - one
     - yes
     - 230
     - 78 (97, 64)
     - 230
     - 230
   * - 7
     - one
     - yes
     - 270
     - 67 (119, 90)
     - 270
     - 270
   * - 8
     - one
     - yes
     - 310
     - 62 (146, 107)
     - 310
     - 310
   * - 4
     - different
     - yes
     - 150
     - 138 (12, 0)
     - 150
     - 150
   * - 5
     - different
     - yes
     - 190
     - 132 (48, 13)
     - 190
     - 190
   * - 6
     - different
     - yes
     - 230
     - 105 (82, 46)
     - 230
     - 230
   * - 7
     - different
     - yes
     - 270
     - 88 (112, 76)
     - 265 (5, 0)
     - 270
   * - 8
     - different
     - yes
     - 310
     - 67 (147, 100)
     - 270 (40, 0)
     - 310

No case refused a frame for its slot limit, and the frames for egress 6 left
in every case. The two cases that the first step left open fail on the drop
counters alone, with no data, order or assertion failure. The engine after
the first part of the second step, which kept only the displaced write and
still started no second read in the cycle of deq_soon, also held every
frame in all 20 cases.

Budget
------

An enqueue costs two queue_state cycles, an enqueue of a queue that a
dequeue holds costs none, and a dequeue costs two. Without dequeues an engine
thus takes 9.3 enqueues in a 100G frame time against at most eight from
eight senders. With the egress sending at 100G from queues that differ from
frame to frame, eight senders and the dequeue need 18 of the 18.55 cycles,
so the engine keeps up and nothing builds up beyond the four stage entries
and the two entries of each port_in. The margin is 0.55 cycles a frame
time, 3%.

Two waits remain outside this count. Enqueue reads stop while a dequeue
request waits for the previous dequeue to finish, and an enqueue of the
queue that a dequeue holds waits at the head of the stage until it can be
added at the tail. Both are short and were not counted. Should they exceed
the margin, a backlog can grow only while the egress holds fewer frames than
its slot limit and slots remain, since the allocator refuses every further
frame, so it lasts at most min(SLOT_LIMIT, 340) / (n - 1) frame times for n
senders, 48.6 for eight. Against the 20 entries of the stage and the eight
port_in, a loss of 0.4 enqueues a frame time would be absorbed.

Sweep
-----

The sweep code is unchanged and so is its cost, about 1 cycle for each empty
queue and 3 for each queued frame. After the second step egress 2 reopened
580 ns after its line reset with 150 frames held and 940 ns with 310, 2.25
ns or 3.0 cycles a frame, and 280 ns after it with no frame, the same times
as on the earlier engines. These times are read by APB polling (about 60 ns
a read). 340 frames in 256 queues take about 256 + 3 x 340 = 1,280 cycles,
within the bound of about 1,300 that the specification gives (What each
reset alone does).

Synthesis
---------

``make synth-top SYNTH_THREADS=2`` on each RTL (one thread for the last
three), the figures before repair from a path report added to a copy of the
script:

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.0
     - first step
     - second step
   * - registers
     - 27,655
     - 28,935
     - 29,055
   * - area (um2)
     - 42,645
     - 43,433
     - 43,553
   * - LVT and SLVT cells
     - 2.0%, 1.6%
     - 2.9%, 2.0%
     - 3.8%, 2.3%
   * - worst estimated slack, after sizing
     - +3.0 ps (slot_alloc)
     - +0.5 ps (port_in)
     - +0.7 ps (slot_alloc)
   * - worst engine endpoint, ideal wires, before repair
     - -47 ps (deq_base)
     - -124 ps (link_slot)
     - -94 ps (tail)

The first step added 160 registers per engine: the stage, its pointers, the
hold register, the dequeue's queue and head, and the link data as a
register. The second adds 15 per engine, the two flags of the kept writes
and the bits of ``entry`` that the late write now reads. Its worst engine
path runs from ``state`` through the sweep and absorb selects to ``tail``,
and ``link_slot`` and ``hold_slot`` from read_pointer follow. The select of
the late write's source adds one level on the path from the macro's read
data to ``qs_wdata``. After sizing, the worst path of the whole top has
+0.7 ps, so every path at that level is thin once the layout adds wires and
skew.

credits_bounded in four states
------------------------------

In the four-state simulator, with the RTL assertions on, two runs of the
sign-off list fail the assertion credits_bounded of ``cal_sched`` and of
``eg_unpack`` in every cycle once it starts, though the bench itself passes.
``make four-state`` (``scripts/four_state/run_list.sh``) runs the twelve
list runs so, on the kit's cell models at zero delay. On the RTL and bench of
commit 7d48163::

  test=queue,scan_ns=8     FAIL 86592 assertion failures in osux_tb.dut.u_cal_sched1.credits_bounded osux_tb.dut.u_cal_sched3.credits_bounded ... osux_tb.dut.u_port6.u_eg_unpack.credits_bounded
  test=ingress_rate        FAIL 217717 assertion failures in osux_tb.dut.u_cal_sched0.credits_bounded ... osux_tb.dut.u_port7.u_eg_unpack.credits_bounded
  10 of 12 runs pass in four states

The failing schedulers are those of egress ports that the run enables but
whose calendar it never writes: egress 1, 3, 4 and 6 in ``queue``, and all
but egress 2 in ``ingress_rate``. CAL_LAST resets to 255, and the interface
says that software writes every calendar position up to CAL_LAST before it
enables a port (*Hutch-OSUX interface*, section Tables). In ``queue`` a
probe bound into ``u_cal_sched1`` showed the first take at 1515.0 ns read
position 0 with the macro's data all x; the state went x one cycle later,
the credits one cycle after that, and ``eg_unpack`` follows through the x
idle requests that reach its partition. In Verilator, which evaluates the
assertions unless built with ``--no-assert``, the macro model reads 0, an
invalid position, so those ports send idle OSUs and the assertions hold.

``make four-state-calendar`` runs the same list on a copy of the bench that,
after each ``check_identity()``, writes an invalid entry at position 0 and
CAL_LAST 0 for every egress port, as the interface asks::

  12 of 12 runs pass in four states

So the failures come from the bench breaking the interface's rule, and not
from the credit counts of the RTL. The committed bench is left as it is: the
sign-off runs of the mended layouts were made with it, and the runs that it
gives in Verilator do not depend on those calendars. The bench gap is listed
in the README.

Open
----

- The two waits named under Budget were not measured, so the margin of 3% is
  an estimate and holds for the cases run. Eight senders of 42 frames each
  into eight queues of a sending egress later lost frames on this engine;
  the cause and the mend are in *Eight senders into eight queues of a
  sending egress*, and the specification's count now includes the waits.
- The comment on deq_soon in ``cal_sched`` said that it keeps the engine from
  starting an enqueue before a dequeue. The engine now uses deq_soon only to
  hold back the sweep; the comment was corrected on main at commit 3e62758.
- The assertion credits_bounded of ``cal_sched`` and ``eg_unpack`` fails in
  the four-state simulator in the runs queue and enqueue_rate, on the engine
  of Release 1.0 as well. Its cause was traced later, in the section
  *credits_bounded in four states* below: the bench leaves calendars
  unwritten, and the RTL is not at fault.
- The engine model of the model checks (queue_engine.m) still describes an
  engine that runs one operation at a time and was not run. The overlap and
  the kept writes are checked by the bench and the engine's assertions alone.
- Timing is checked here only by the synthesis estimate. The layout and the
  runs on it were made on the merged RTL (*Top layout with the six RTL
  mends*, *Whole sign-off of the mended layouts*).
- The sign-off list now has eleven of its twelve runs. Sign-off timed it at
  41.1 s on the loaded machine, over the 40 s allowed, and 37.4 s one run
  after the other. It was not timed on a quiet machine.
- The failing lines of the first step and of Release 1.0 come from the
  simulator, which builds the bench in seconds. The 20 cases of
  ``tb/enqueue_rate.sh`` on those engines ran in Verilator.

Reopen time after a line reset
------------------------------

The specification gave about 1,300 core cycles for the sweep that reopens an
egress after its line reset (What each reset alone does). A measurement on
Release 1.0 with 340 frames queued over all 256 queues found the egress still
closed 2,079 cycles after the release. The sweep code is the same on the
mended engine, and the bound had left out the cost of a nonempty queue.

The sweep is counted from the first cycle in which the engine sees
line_reset low. Two cycles start it (RUN clears sweep_pending, then starts
the read of queue 0), and SW_READ and SW_DATA put the check of queue 0 in
the fourth cycle. An empty queue costs one cycle, since the reads run two
queues ahead of SW_CHECK. A queue with k frames costs 3k + 4 cycles. Each
frame but the tail takes SW_LINK (one cycle when granted at once) and two
SW_FREE cycles to the free acknowledge. The tail's free is requested again
in the cycle after the previous acknowledge, because slot_alloc masks a port
in its acknowledge cycle, and SW_CLEAR, RUN, SW_READ and SW_DATA follow
before the next check. A nonempty queue 255 ends at SW_CLEAR and skips the
last three of them. With F frames in Q nonempty queues the egress opens

  260 + 3F + 3Q cycles after the engine sees the release, 3 fewer when
  queue 255 holds frames,

and the reset synchronizer and the flop beside the partition add 4 or 5
cycles from the pin. With all 340 slots queued the worst spread is one or
two frames in every queue, 2,045 cycles, or 2,050 from the pin.

Three waits can add to this. Each link read (F - Q of them) waits for the
link arbiter of its macro, which grants one of the eight engines in round
robin, so for at most 7 cycles. Each free (F of them) waits at the engines'
free port of slot_alloc, also round robin over eight, for at most 7 cycles.
Other engines free slots there only for discards, so ordinary traffic leaves
that port alone. A request that reaches the engine during the sweep (a 10G
frame whose lookup passed just before the close can end after a 40 ns reset)
is taken after an empty queue's check and costs about 8 cycles and one free.
No dequeue arrives, since a closed egress takes no calendar position. The
worst sum for 340 slots is 6,041 cycles with all frames in one queue, or
about 6,150 with one discard from each other ingress port, which the
specification rounds to 6,200.

Run ``reopen`` is not in the sign-off list. Egress 2 is disabled with an
invalid calendar position and SLOT_LIMIT 511, and the seven other ports fill
it with ``+frames`` frames over ``+queues`` queues (queue 255 among them).
With ``+traffic=1`` each of those ports then sends 100G frames to the next in
a ring for 1 us before and during the reset. The line reset lasts 40 ns, and
PORT_STATUS is read back to back. Each read takes 60 ns (81 cycles), so the
reads bracket the opening within about 160 cycles. A probe bound into the
bench by ``scripts/reopen/run_reopen.sh`` (the bench itself never looks
inside the design) times the fall of the top's line_reset[2] and the rise of
egress_open[2], which is exact to the cycle. After the sweep QUEUED of
egress 2 is 0, and the counters and every frame check out. The script runs
the cases of the table below with 0, 300 and 340 frames, and at commit
d8190c7 it gave the same cycle counts as the table for all nine of them.

.. list-table::
   :header-rows: 1

   * - frames, queues
     - other ports
     - derived
     - engine (cycles)
     - from the pin
     - PORT_STATUS closed at, open by
   * - 0
     - idle
     - 260
     - 260
     - 264
     - 216, 378
   * - 1 in queue 63
     - idle
     - 266
     - 266
     - 270
     - 216, 378
   * - 14 in queue 255
     - idle
     - 302
     - 302
     - 307
     - 216, 378
   * - 300, 4
     - idle
     - 1,169
     - 1,169
     - 1,173
     - 1,107, 1,269
   * - 300, 4
     - ring at 100G
     - 1,169
     - 1,177
     - 1,181
     - 1,107, 1,269
   * - 300, 256
     - idle
     - 1,925
     - 1,925
     - 1,929
     - 1,836, 1,998
   * - 300, 256
     - ring at 100G
     - 1,925
     - 1,927
     - 1,932
     - 1,836, 1,998
   * - 340, 4
     - idle
     - 1,289
     - 1,289
     - 1,293
     - 1,188, 1,350
   * - 340, 4
     - ring at 100G
     - 1,289
     - 1,299
     - 1,303
     - 1,188, 1,350
   * - 340, 256
     - idle
     - 2,045
     - 2,045
     - 2,049
     - 1,998, 2,160
   * - 340, 256
     - ring at 100G
     - 2,045
     - 2,045
     - 2,050
     - 1,998, 2,160

Idle, every run meets the count to the cycle. With the ring traffic the link
arbiters added 2 to 10 cycles. While egress 2 holds all 340 slots the ring
frames are refused until the sweep frees slots, so in the 340-frame runs the
other engines start late. The 300-frame runs leave them 40 slots from the
start. Seed 2 gave the same figures for the traffic runs with 340 frames
over 256 queues and 300 over 4. The lines from the 340-frame run over 256
queues with traffic::

  FIGURE reopen_queued 340
  FIGURE reopen_closed_at_cycles 1998
  FIGURE reopen_open_by_cycles 2160
  FIGURE reopen_sweep_cycles 2045
  FIGURE reopen_release_cycles 2050
  BENCH PASS

The specification now gives 2,050 cycles with all 340 slots queued, the
growth with frames and nonempty queues, and 6,200 as the bound with every
access contended. The 1,280 cycles estimated under Sweep above counted the
frames and not the nonempty queues, which is right only for frames in a few
queues.

Unchecked: the waits of 7 cycles at the link and free arbiters were derived
and not provoked. No run makes other engines discard during a sweep, and no
10G frame ends during one. The table comes from the simulator, and the
340-frame run over 256 queues with traffic was repeated in Verilator with
the same figures. The eleven runs of the sign-off list pass with the new bench
in the Verilator build of ``tb/run_bench.sh`` (96.8 s there), but the list
was not timed in the sign-off build. The sweep is unchanged, so no layout,
timing or equivalence run was made.
