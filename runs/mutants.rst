Mutant survivors and top coverage
=================================

The partition's last whole sign-off run left five mutants alive, and the
top's mutants run (``signoff run -j 3 signoff/osux_top.toml --only mutants
--out build/signoff/mutants-top``, 1,360 s) left four of its 30 drawn
mutants and five of its 20 in control logic. Each survivor was read against
the specification to find what it changes at the pins and which stimulus
reaches it. Where one exists, the
bench now has that stimulus and a check that follows from the specification.
Every kill below was shown on a scratch copy of the RTL with the mutation
made by hand (build/mutants/NAME/rtl, assertions removed as sign-off removes
them), with ``tb/run_bench.sh`` run on a design JSON that names the copy.

New stimulus
------------

Three additions carry all the kills.

Short frames (run ``mixed``, end of the run)
   Every line sends, back to back: a data frame cut right after word 0 by an
   idle OSU, twelve data frames of one word each followed by a whole frame,
   and a data frame of five words cut by a frame with a header CRC error. At
   100G the run of one-word frames queues entries in the ingress crossing
   buffer, because each costs two transfers on ig_. The counters of each
   port must then show that every data frame was either dropped at word 0 or
   reached the top (RX_FRAMES + RX_FULL_DROPS rises by 15), and that every cut
   frame that reached the top ended with an abort (ABORTS rises by RX_FRAMES
   less one). The frame cut by the CRC error can only be ended by an abort
   written alone, because no accepted frame follows it. After one more whole
   frame, all eight ports get a line reset of 40 ns on a quiet line, and
   ABORTS must not change, because no frame was in flight.

Every egress at its slot limit (run ``align``, end of the run)
   All eight egress ports are held with tx_ready low while the align traffic
   goes on, and each must reach its limit of 42 frames. The eight defaults
   fit in the 340 slots, so none may fall short. Queue 255 of egress 4 to 7
   takes frames from one ingress port. Egress 4 to 7 then get a line reset of
   minimum length with traffic stopped, while egress 0 to 3 drain at the
   same time, and each swept egress must show QUEUED 0 once it is open. Its
   old frames must never leave. The slots in use then span the whole buffer,
   and each swept egress holds frames in nine queues.

Scan clocking (run ``queue`` with ``+scan_ns=8``, off by default)
   At the end of the run scan_mode is raised, scan_en is kept low and
   scan_clk runs for 40 cycles while the line clocks keep running. Every flop
   is then on scan_clk, so every tx output may change only at a rising edge
   of scan_clk, and each must change at least once.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - mutant
     - change
     - what it does at the pins
     - verdict
   * - port 8
     - reset_sync.sv:15, the partition's core-side reset leaves one core
       cycle early
     - nothing, see below
     - equivalent at the top's pins; survives mixed, reset_alone and both
       reset_min runs
   * - port 18
     - ig_pack.sv:97, sixth_q starts at 0 after the first sixth
     - the frame stays open after its sixth sixth, so a later buffer reset
       sends an abort with no frame (ABORTS one too high)
     - killed by the quiet line reset
   * - port 19
     - ig_pack.sv:76, half_q is cleared in a flush even when the output is
       busy
     - a frame cut after word 0 vanishes when the abort entry follows at
       once (RX_FRAMES too low, no full drop)
     - killed by the one-word frames at 100G
   * - port 92
     - ig_frame.sv:101, an abort is never written alone
     - the abort waits for the next accepted frame, so ABORTS is short and
       the frame's slot stays held
     - killed by the frame cut by a CRC error
   * - port 108
     - ig_pack.sv:67, send_abort ignores flush_first
     - nothing, see below
     - equivalent; survives mixed
   * - top 1
     - ig_pack.sv:65 in u_port6, flush_first never set
     - a frame cut after word 0 never reaches the top
     - killed by the one-word frames
   * - top 91
     - ig_pack.sv:76 in u_port4, half_q kept after a flush
     - sixth 0 is sent again and again, the port's ingress stops
     - killed by the one-word frames
   * - top 5
     - queue_engine.sv:340 in u_engine6, bit 6 of op_slot ignored at the
       tail test of the sweep
     - the sweep runs past the tail, egress 6 stays closed and QUEUED is
       wrong
     - killed by the full buffer and sweep
   * - top 9
     - slot_alloc.sv:100, bit 6 of group 2's candidate inverted
     - a slot of group 2 is given out at index plus or minus 64 while the
       bitmap marks the right one, so once the buffer is well filled two
       frames share addresses
     - killed by the full buffer
   * - top 98
     - queue_engine.sv:349 in u_engine4, queue index steps with bit 1
       inverted
     - the sweep skips queues 1 and 2, whose old frames leave after the
       reset
     - killed by the full buffer and sweep
   * - top 29
     - clock_mux2.sv:17 in u_clkmux7's scan multiplexer, select input stuck
     - in scan mode port 7 is clocked by otu4_clk_7 and scan_clk together
     - killed by the scan check, which runs only with +scan_ns
   * - top 96
     - eg_unpack.sv:99 in u_port3, in_frame_q not cleared in a buffer reset
     - sixths of a frame whose start was discarded would be staged
     - not reached, see below
   * - top 102
     - apb_bridge.sv:116, the request payload is loaded in every pclk cycle
     - nothing under the APB protocol, see below
     - equivalent in practice
   * - top 103
     - core_regs.sv:116, an access that ends with pslverr goes through the
       read state
     - completion one core cycle later and other read data with pslverr
     - equivalent under the interface, see below

Port 8. The partition's core side and the top both release core_rst_n through
their own two-flop synchronizers on core_clk, fed by the same pin. With the
mutant the partition's core side leaves reset one edge before the top. In
that cycle every input it has from the top (ig_ready, eg_valid, cfg_enable)
comes from a top flop that is still in reset, and the ingress buffer's read
half is still in reset behind its own synchronizer, so each register that
leaves reset early loads its reset value again. The line reset status is
synchronized by two more flops and reaches a top that spends 256 cycles on
queue initialization. The stimulus that reaches the mutant is any release of
core_rst_n (power-on, reset_alone, reset_min). No top pin can show the one
cycle, so the mutant is equivalent at this level. Only a partition bench that
drove the fabric pins during that cycle could see it.

Port 108. flush_first needs a sof word waiting as the low half (half_q and
low_sof_q) and an abort entry at the head. open_q is set only by loading a
sixth, and the flush is that load. A plain sof entry never arrives while
open_q or half_q is set (the sof_inside_frame assertion holds this), and an
abort-and-sof entry is taken only together with the abort that clears open_q.
So open_q is always low during a flush and the changed term never matters.
The stimulus that reaches flush_first is a frame cut right after word 0,
which the short-frame stimulus now sends on every port.

Top 96. The stimulus would be a line reset that starts after eg_sof of a frame
and ends before its last sixth arrives from the top. A line reset lasts at
least 40 ns (54 core cycles), while a frame's six sixths follow its eg_sof
within a few cycles each, and the resetting port returns its credits and so
becomes the most urgent port at read arbitration. No allowed reset reaches
it, and the same holds for the uncovered branch at eg_unpack.sv:108.

Top 102. The core half copies the payload only while the request is up, and
under the APB protocol pwdata, paddr, pwrite and pstrb stay stable from the
setup phase until pready. A core reset only delays the copy, and the bus is
still held then. After presetn abandons an access the request falls, and the
core half can copy a changed bus only in the two core cycles of its request
synchronizer after the abandonment.

Top 103. The errored access still returns pslverr from the unchanged error
term. The interface leaves the access time free ("about five pclk cycles")
and gives no read data with pslverr.

Runs
----

Each row is one build of the bench on a mutated copy, with the runs named
(``BENCH_BUILD=build/mutants/NAME/bench DESIGN_JSON=build/mutants/NAME/design.json
tb/run_bench.sh RUNS``). The partition's mutants sit in every port, as in the
partition's own run, and the top's only in the instance that was drawn. The
top's 5, 9 and 98 were made on the RTL that the mutants run read, before the
timing fixes of queue engine, slot allocator, port_in and registers were
merged, because their lines have moved since.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - mutant
     - run
     - first failure
   * - port 18
     - mixed
     - ``CUT: port 0: ABORTS went from 15 to 16 over a line reset of a quiet line``
   * - port 19
     - mixed
     - ``CUT: port 0: RX_FRAMES rose by 9 and RX_FULL_DROPS by 0 for 15 data
       frames`` (ports 0 to 3, the 100G ports)
   * - port 92
     - mixed
     - ``CUT: port 0: ABORTS rose by 12 for 13 cut frames that reached the top``
   * - top 1
     - mixed
     - ``CUT: port 6: RX_FRAMES rose by 2 and RX_FULL_DROPS by 0 for 15 data frames``
   * - top 91
     - mixed
     - ``COUNT: RX_FRAMES of port 4 reads 1496, the bench counts 12 to 25``
   * - top 5
     - align
     - ``DR-15: egress 6 still closed 3 us after its line reset``, then
       ``QUEUED 6 reads 451``
   * - top 9
     - align
     - ``DATA: egress 0 sent an OSU that is neither idle nor data``, then 40
       frames with wrong words
   * - top 98
     - align
     - ``DR-15: egress 4 holds 8 frames after its sweep, with no traffic``
   * - top 29
     - queue, +scan_ns=8
     - ``SCAN: tx7 moved 4.011 ns after the last scan_clk rise, in scan mode``
   * - port 8
     - mixed, reset_alone, reset_min (both seeds)
     - none, all pass
   * - port 108
     - mixed
     - none, passes

Two checks failed on no mutant, so each was given a bad copy of its own.
With group 3 of the slot bitmap cleared at reset (255 slots), align gave
``DR-3: egress 0 reached only 31 of its 42 slots while every egress was
held``. With the scan input of every port clock multiplexer tied low, queue
with +scan_ns=8 gave ``SCAN: tx0 did not move in 36 scan_clk cycles, so its
clock was not seen``. The time-out of the frame scripts was not seen to fail.

Without a mutation, the ten runs of design.json pass on the RTL that the
mutants run read, and queue with +scan_ns=8 passes on the current RTL. On
the unchanged RTL the short-frame check reads, for every port, 15 of 15 data
frames at the top, none dropped at word 0 and 14 aborts.

Coverage of the top
-------------------

The top's coverage was measured before and after, each time on the RTL that
the mutants run read (``signoff run -j 3 signoff/osux_top.toml --only
coverage``, and the same with a scratch configuration under build/mutants
whose design JSON names that RTL). On the current RTL the coverage check
ends in an error, because align fails there (see Open items).

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - lines
     - 99.19 % (1,219 of 1,229)
     - 99.51 % (1,223 of 1,229)
   * - branches
     - 98.57 % (481 of 488)
     - 98.98 % (483 of 488)

The short frames reach the flush of ig_pack (ig_pack.sv:75 and 76), and the
sweep of queue 255 reaches the end of the sweep at a nonempty last queue
(queue_engine.sv:350). These stay unreached:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - reason
   * - eg_unpack.sv:108, else
     - data sixths with no frame open, which only a line reset shorter than
       its minimum could leave behind (as top 96)
   * - port_in.sv:105, else
     - a sixth outside a frame, which ig_pack never sends
   * - queue_engine.sv:356, default
     - a state code that no input leads to
   * - queue_engine.sv:328, if
     - a request waiting while the sweep reads an empty queue. Closed egress
       takes no positions, and frames allocated before the close end well
       before a reset of 40 ns does, so no request arrives during a sweep in
       the runs. A 10G ingress frame to the egress, cut across the reset,
       would reach it, and was not tried
   * - cal_sched.sv:262, if
     - the engine's done after the frame's last read grant. Draining egress
       0 to 3 during the four sweeps did not delay a dequeue enough

Total bench time as sign-off measures it (``signoff run -j 3
signoff/osux_top.toml --only bench,coverage``, current RTL) is 25.3 s for
the ten runs, against 17.5 s before, under the 40 s allowed. The scan check is
off in those runs, and its cost (40 scan_clk cycles, 320 ns simulated) was
not timed by sign-off.

Open items
----------

- On the current RTL (after the four timing merges) the align run fails,
  and fails in the same way with the bench as it was before these changes:
  idle OSUs after warm-up, calendar positions skipped and 72 frames that had
  to leave never left. The first failure is ``CAL at 9774.960 ns: egress 6
  sent a frame of queue 6 where the calendar walk names no such position``.
  This is a fault of the merged RTL, not of the new stimulus, which comes
  later in the run. The other nine runs pass.
- On the RTL of the slot allocator merge alone, one frame of port 5 was
  missing from RX_FRAMES after the fill of every egress. It did not show on
  the RTL before the merges, and the current RTL fails earlier in align, so
  it is not settled whether the fill drops a frame at word 0 there.
- The scan check needs a run with ``+scan_ns=8`` and scan_clk's period_ns set
  to 8.0 in design.json. Until both are there it does not run, and top 29
  stays alive. It has not been run at gate level.
- Ports 8 and 108, and tops 96, 102 and 103, stay alive for the reasons
  above.

Survivor at port_in's next_last, after the six mends
----------------------------------------------------

``make mutants`` on the mended RTL (commit 86531b4, *Top layout with the six
RTL mends*) left one survivor that Release 1.0 did not have::

  survivor 4 (all): rtl/top/port_in.sv:347: u_port_in4.queue_head_last stuck at 1 in 'move ? queue_head_last : head_last', in the logic of u_port_in4.next_last

With the mutation, every sixth that moves to the head counts as a frame's
last sixth in that cycle. The write request then stays down while a second
enqueue waits behind the requested one (enq_waiting), as the specification's
Enqueue section asks only of a last sixth or an abort. In the next cycle the
head is held, next_last reads the registered head_last, and the request goes
up. So the mutant delays a sixth that is not the last by one core cycle, and
only while both enqueue entries of the port are taken. The frame is still
written whole and in order, and nothing need change at the pins; the
question is whether that cycle is ever lost.

A run that reaches the case. The bench's run ``head_last`` (outside the
sign-off list; ``make head-last``) has all eight ports at 100G send 24 rounds
to egress 1: one to twelve one-word data frames, each cut by the next after
two idle port cycles, then a whole frame. The cut frames are discarded
through egress 1's one queue engine, so its acknowledges fall behind, both
entries of a port stay taken, and the whole frame's sixths move to the head
meanwhile. The run counts at the pins: every data frame once (RX_FRAMES or
RX_FULL_DROPS), an abort for every cut frame that reached the top, and every
whole frame that reached it leaving egress 1.

A probe for the case. scripts/head_last/head_last_probe.sv is bound into
every port_in (bench only; the design is not changed). It counts the cycles
in which a decided, accepted sixth that is neither the last nor an abort
moves to the head while enq_waiting is high, and fails if its write request
is not up in that cycle. ``make head-last-mutant`` builds the mutant into
u_port_in4 alone, in a scratch copy of port_in and osux_top under
build/head_last, binds the probe to it too, and passes only if the probe's
error names u_port_in4 in the run's log.

.. list-table:: Runs with the bench and scripts of commit b193b00 (RTL of 86531b4)
   :header-rows: 1

   * - run
     - result
   * - ``make head-last-mutant``
     - the run fails at 3,145 ns: ``Assertion failed in
       osux_tb.dut.u_port_in4.u_head_last_probe: ... a sixth that is not the
       last waited for the enqueue entries``; the target passes
   * - the same mutant, the probe bound only to ``port_in`` (first try of
       the script, before the mutant's module got a bind of its own)
     - the run ``head_last`` passed at the pins; the script failed, since
       only 7 of 8 port_in instances printed probe counts. So the pins alone
       do not kill the mutant, even in this run
   * - ``make head-last``
     - passes. The probe's case is reached 555 times, 64 of them in
       u_port_in4, and the request was up each time. Per port, 166 to 170
       of 180 data frames reached the top and 10 to 14 were dropped at word
       0; 1,348 reached the top, 1,214 ended with an abort and 134 whole
       frames left egress 1
   * - ``scripts/head_last/run_head_last.sh`` with no run named: the 12
       runs of the sign-off list and head_last, each with the probe
     - 13 of 13 pass. Only head_last reaches the case. Of the list's runs,
       only mixed (47 cycles) and ingress_rate (11 cycles) take both
       enqueue entries of a port, with 4 and 1 sixths moving then, none of
       them one that is not the last

So the sign-off list never reaches the case, and sign-off's mutant check,
which runs that list, still lists survivor 4 (in
the top's whole run on the layout of 86531b4, *Whole sign-off of the mended
layouts*). Putting head_last into the list would not change that, since the
mutant passes it at the pins; the kill needs the probe, which looks inside
port_in and so stays in scripts/head_last, outside the bench that sign-off
also runs on the netlists. The run and the probe together show that the
mended RTL asks for such a sixth at once, and that the mutant does not.
