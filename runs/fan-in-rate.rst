Eight senders into eight queues of a sending egress
===================================================

Every port at 100G sends 42 frames back to back to one egress port E, each
port into a queue of its own, and E sends from the eight queues at 100G
meanwhile, so fewer than 336 frames are held at any time, below E's slot
limit of 340. On the engine of commit 30311bf every such trial lost frames
at ingress (RX_FULL_DROPS and ABORTS) with no LIMIT_DROPS. The mends of the
queue engine recorded in *Enqueue rate of the queue engines* had been
judged with 16 frames a sender, which the stage and the port_in entries
still absorbed.

Cause
-----

A probe bound into the engines counted where the cycles of E's engine went.
Three things kept queue_state idle while enqueues waited:

- An engine loaded its slot_link request register only while no request of
  its own was out, so it had at most one link access every two cycles. Eight
  link writes and a dequeue's link read take 18 of the 18.55 cycles of a
  100G frame time at that rate, and a link write that found the one-entry
  hold register taken made its enqueue give way and read again.
- An enqueue that read before a dequeue's read of its queue and wrote after
  it gave way, and it and every later request were read again.
- Enqueue reads stopped while the next dequeue request waited for the
  previous dequeue to finish its link read.

With the link request alone mended, the 8-sender run of ``enqueue_rate`` at
42 frames still showed five give-ways behind dequeues, 37 cycles of reads
held for a waiting dequeue request, and the stage full for 149 cycles.

Fix
---

The mend is in ``queue_engine`` alone:

- The link request register is loaded again in the cycle of its grant, so an
  engine can have a link access granted in every cycle. Link writes that find
  it taken wait in order in a pending queue of four. An enqueue reads its
  entry only while that queue has room for its own link write and those of
  the enqueues in flight, so no enqueue ever waits at its write. The
  dequeue's link read goes after the writes that were pending when it
  registered its entry and ahead of later ones.
- An enqueue of the dequeue's queue that writes after the dequeue's read
  writes as usual, and its slot goes to the dequeue's tail register. The
  dequeue's later write carries it. If the dequeue took the only frame, it
  reads the link that the enqueue wrote and writes that frame as the head.
  No enqueue gives way or is read twice.
- An enqueue of the held queue is also taken at the tail when the dequeue
  empties the queue, as its only frame with no link write.
- A dequeue that finds its queue empty releases it at its check, and enqueue
  reads go on while a further dequeue request waits.

The specification's section Queue engines gives the rules and the engine's
count with its waits: at most 19 queue_state cycles a frame time with eight
senders and the egress sending, against 18.55, and a backlog of at most 11
enqueues over the 48.6 frame times in which frames can build up.

Bench
-----

The run ``ingress_rate`` of the sign-off list has a third part, ``fan_in``,
with the input above for E = 6, each port starting at a random port cycle
within a frame time of the others. Every frame must leave in order and no
port may count RX_FULL_DROPS, ABORTS or LIMIT_DROPS. ``+test=fan_in`` runs it
alone, with ``+fan_in_egress`` and ``+seed``, and ``tb/fan_in.sh`` runs it for
every egress port with several seeds on a bench that ``tb/run_bench.sh`` has
built.

On the engine of commit 30311bf (bench without the start offsets, all ports
starting together) and on the mended engine (``tb/fan_in.sh``, 42 frames a
sender), frames sent by E of 336, with those dropped at word 0 and cut:

.. list-table::
   :header-rows: 1

   * - E
     - 30311bf, seed 1
     - 30311bf, seed 2
     - mended, seeds 1 to 3
   * - 0
     - 323 (11, 2)
     - 323 (10, 3)
     - 336, 336, 336
   * - 1
     - 326 (8, 2)
     - 324 (11, 1)
     - 336, 336, 336
   * - 2
     - 323 (10, 3)
     - 327 (8, 1)
     - 336, 336, 336
   * - 3
     - 322 (10, 4)
     - 320 (14, 2)
     - 336, 336, 336
   * - 4
     - 326 (8, 2)
     - 322 (12, 2)
     - 336, 336, 336
   * - 5
     - 325 (8, 3)
     - 329 (7, 0)
     - 336, 336, 336
   * - 6
     - 322 (11, 3)
     - 329 (5, 2)
     - 336, 336, 336
   * - 7
     - 325 (8, 3)
     - 335 (1, 0)
     - 336, 336, 336

No trial counted LIMIT_DROPS. On 30311bf the run fails with, for E = 6::

  FIGURE fan_in_sent 322
  FIGURE fan_in_full_drops 11
  FIGURE fan_in_aborts 3
  BENCH FAIL COUNT [DR-3] at 7466.700 ns: RX_FULL_DROPS of port 0 reads 2, the bench counts 0 to 0

and its reference model also reports three frames sent out of calendar
order, which follow from the lost frames. On the mended engine every trial
ends with ``BENCH PASS`` and no assertion failure. The twenty cases of
``tb/enqueue_rate.sh`` (4 to 8 senders, one or eight queues, with and
without dequeues, 40 frames a sender) all hold or send every frame, and the
twelve runs of the sign-off list pass on the bench of ``tb/run_bench.sh``
(``ingress_rate`` 14.9 s there against 9.7 s before, four runs side by side).

The probe on the mended engine (E = 6, seeds 1 and 2) found queue_state
busy in 729 and 723 of the 783 and 784 cycles in which enqueues waited. It
was idle with a request still unread in 19 and 23 cycles, every one of them
a wait for a held queue, against at most one a dequeue in the count. No read
waited for link room, the pending queue never held more than one write, and
no link request waited for its grant. 13 and 16 enqueues were taken at a
dequeue's tail, and 5 and 2 wrote after a dequeue's read of their queue. The
stage was full for 39 and 26 cycles. With all eight senders into one queue
of an egress that sends (``enqueue_rate``, 42 frames), 74 of 326 enqueues
were taken at the tail and the held-queue waits came to 123 cycles, less than
the 148 queue_state cycles that those enqueues saved.

Synthesis
---------

``make synth-top`` on the mended RTL: 29,877 registers against 28,981
(112 more in each engine, mostly the pending link queue), area 44,132 um2
against 43,542. The synthesis estimate's worst internal path after sizing
ends at an engine's free_req with +10.0 ps. The layout and its timing are
recorded with the top's new layout.

Open
----

- The Murphi model of the engine was brought to the mended engine
  afterwards and finds no counterexample (*Engine model of the mended queue
  engine*). It leaves out the round robins and the cycle counts, so the
  count of 19 of 18.55 cycles is not model-checked.
- The count in the specification is a bound by reasoning, with the waits
  measured in the runs above. No run drives the pattern that makes every
  dequeue meet a held-queue wait.
- The trials of 30311bf ran on a bench whose ports all started together, the
  mended engine's with a random start of up to one frame time for each port.
