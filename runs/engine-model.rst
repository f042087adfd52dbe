Engine model of the mended queue engine
=======================================

The Murphi model of the queue engine described the engine of Release 1.0,
which ran one operation at a time. The mended engine overlaps two enqueues
on queue_state, lets a dequeue read between an enqueue's read and its write,
and keeps the held queue's tail in a register (specification, Queue engines).
None of that was in the model, so design review DR-7 was covered only for the
old engine.

Model
-----

The engine model was rewritten to follow the mended engine cycle by cycle,
with the RTL's register names. One firing of the clock rule is one core
cycle. queue_state is a table behind registered pins whose read data returns
in the next cycle, so an enqueue's read and its write two cycles later are
separate steps. The model holds the four-entry stage with its in-flight
entries, the two overlapping enqueues and the bypass, the deferred and late
writes, the dequeue's seven states with the moved tail, the absorb into a
queue that keeps frames and into one that the dequeue empties, the release
of a queue found empty, the link request register, the pending link writes
with their order and the reservation, and the sweep. Link grants come after
any wait, and free acknowledges after any wait of at least one cycle.

A reference copy of the queues is kept beside the tables. The frame that a
dequeue reads stays at the head of the reference until the dequeue's write,
as it does in queue_state, so an enqueue that read before the dequeue is
checked against what it read. Every queue_state read by a dequeue, every
entry from which an enqueue writes, every queue_state write, every link
write and every link read is checked against it. The checks and the sizes
are listed in the specification, section Model checking.

Sizes and results
-----------------

With four slots a link is written only at a slot that has a successor, so at
most two link writes can wait, and the pending queue, held at two entries in
the model, never fills. The engine model is therefore run at three sizes.
The second fills the pending queue, and the third is small enough for the
liveness pass of a variant that never reopens the egress. Two ports, a
three-state competing engine and a separate writing step had given
4,929,316 states in 392 s at the first size, so the model has one port and
a competing engine that holds one slot at a time.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time (2 threads)
   * - engine of Release 1.0
     - 2 ports, 2 queues, 4 slots, 2 TPNs, one operation at a time
     - 889,328
     - 46 s
   * - mended engine, first size
     - 1 port, 2 queues, 4 slots, 2 TPNs, stage 4, 2 pending link writes,
       line resets, competing engine
     - 2,422,604
     - 171 s
   * - mended engine, second size
     - 1 port, 1 queue, 5 slots, no line reset, no competing engine
     - 168,979
     - 13 s
   * - mended engine, third size
     - 1 port, 1 queue, 4 slots, line resets, competing engine
     - 179,660
     - 11 s

From ``make model``::

  queue_engine: pass, 2422604 states, 8337332 rules fired in 171s (wall 171 s)
  queue_engine_links: pass, 168979 states, 522205 rules fired in 13s (wall 13 s)
  queue_engine_one_queue: pass, 179660 states, 663272 rules fired in 11s (wall 11 s)

No counterexample was found on the mended engine. A first version of the
model let the sweep use the link data in the cycle in which it arrives, a
cycle before the engine registers it. The allocator's acknowledge, which
comes no earlier than the cycle after the request, hid the difference, and
the model now registers the data as the engine does. With an acknowledge
allowed in the request cycle, the sweep then follows a link that it has not
yet registered, so the engine relies on that gap in the allocator.

Variants
--------

Each variant changes one rule of the model and must be caught by the named
check. The five that were kept from the old model were rewritten for the new
one. Two are caught by a check other than the first that the old model named,
and both checks are now accepted: the early free by a slot freed while a link
write to it waits, and the ignored moved tail by an absorb that judges the
queue empty.

.. list-table::
   :header-rows: 1

   * - variant
     - size
     - caught by
     - states
   * - scheduler frees at its last read grant
     - first
     - slot freed with a link write pending
     - 88,478
   * - sweep frees the head before reading its link
     - first
     - slot freed with a live link
     - 867,858
   * - dequeue writes the old head's TPN
     - first
     - queue_state write does not hold the queue
     - 182,498
   * - no done after a dequeue's write
     - first
     - answer that the scheduler does not expect
     - 342,862
   * - the egress never reopens
     - third
     - every frame can drain (liveness)
     - 171,116
   * - no bypass for the second enqueue of one queue
     - first
     - enqueue works on a stale queue_state entry
     - 4,666
   * - moved tail not taken at the dequeue's check
     - first
     - absorb misjudges whether the dequeue empties the queue
     - 210,878
   * - dequeue's link read does not wait for pending writes
     - first
     - dequeue link read goes ahead of a pending write to its link
     - 838,920
   * - absorb into an emptied queue writes a link
     - first
     - link written at a slot that is not its queue's tail
     - 68,899
   * - absorb into an emptied queue without the head write
     - first
     - queue_state write does not hold the queue
     - 172,398
   * - no reservation for the pending link writes
     - second
     - pending link queue overflows
     - 30,831

The states are those explored up to the first error, which vary from run to
run with two threads. The six variants of the slot protocol model are caught
as before. A variant that never reopens the egress was first run at the first
size, and its liveness pass had not ended at 300 s. The whole ``make model``
takes about seven minutes.

Left out
--------

The pending link queue has two entries rather than four, and it fills only
at the second size, which has one queue and no line resets. The link round
robin and the port round robin are not modelled: grants come after any wait
and requests join the stage between cycles, so every order is covered but no
wait is bounded, and the cycle counts of Queue engines are not checked. The
scheduler sees the answer and the done signal a cycle early. The upper base
bits, the sweep's reads ahead of its check and its staying in the sweep while
no request waits, core reset and initialization are left out.
