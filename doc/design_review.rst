Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a concrete failing case, and the specification was changed before the
RTL was written. A second round of cases against the same plan (rows DR-12
to DR-16) was worked into the specification in the same way. Rows DR-17 and
DR-18 are cases found against the SRAM wrappers' clock gates, which were added
after the RTL freeze for the static IR drop. The last column names the test or
run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Credits were returned as sixths left staging, although the credit
       count also covered the crossing buffer. With a depth of 12 and 12
       credits, staging drains at line rate once the crossing buffer is full
       and would have to hold 8 or 9 sixths in 6 entries. ``eg_`` has no ready,
       so sixths are overwritten.
     - serious
     - Credits are returned for words that leave the crossing buffer, counted
       on its synchronized read pointer, and for sixths discarded in a reset.
       The top holds 12 + depth/2 credits.
     - bench runs ``workload`` and ``throttle`` with the scoreboard, and the
       staging overflow assertion in eg_unpack
   * - DR-2
     - With one frame of staging, the next frame's last sixth is visible only
       about two cycles before the frame boundary, while bank read waits over
       5.5 cycles are common at 65% load. Idles are inserted and the queues
       grow at full load.
     - serious
     - Staging holds two frames (12 sixths) and a frame enters the crossing
       buffer only when complete, which covers about 20 core cycles of read
       delay at depth 12.
     - bench run ``workload``: FIGURE port_cycles_per_frame at most 12.0 and
       no data-frame idle after warm-up
   * - DR-3
     - One stalled or slower egress port takes the whole shared buffer. With
       ports 0 and 1 sending 100G to egress 2, or egress 3 held in line reset,
       the 340 slots are gone in 4.5 to 6 us, ig_ready falls everywhere and
       healthy ports lose frames.
     - serious
     - Each egress port may hold at most its slot limit (APB, 42 by default).
       Frames over the limit are dropped whole at the top, ig_ready never
       falls for lack of a slot, and frames for an egress port in line reset
       are discarded.
     - bench run ``oversub``: the other ports lose nothing
   * - DR-4
     - At a crossing depth of 4 the port side meets a full buffer on
       back-to-back words with no bank stall at all, because the Gray-pointer
       round trip is 4.3 to 6.6 words at 100G. The stall cover at 12 was
       overstated as 18 cycles.
     - moderate
     - Depths under 7 are not used. The cover is (depth - 6.6) x 1.545 core
       cycles, and the word-0 drop threshold follows from the round trip.
     - specification, section Crossing depth; bench run ``workload`` at the
       chosen depth with all eight ports writing
   * - DR-5
     - A core reset alone moved the ingress read pointer from 10 to 0 in one
       edge while the write pointer stood at 14. The port side saw a wrong
       fill, overwrote unread words, and stale words with an old sof reached
       the buffer after release. Egress sent stale words.
     - serious
     - Each crossing buffer has one reset from either reset, asserted on both
       sides at once and released by each side's synchronizer. Ingress drops
       and egress sends idles meanwhile, credits are restored, and the
       minimum reset length is 40 ns.
     - bench runs ``reset_alone`` and ``reset_min`` at both rates, in each
       cycle offset of a crossing transfer
   * - DR-6
     - presetn cleared the rate selects of ports running at 10G. The
       multiplexers moved to otu4_clk while the framers still sent OTU2
       words, and ig_frame sampled each word about ten times.
     - serious
     - presetn resets the APB interface and the bridge's pclk half only. The
       traffic configuration is in the core clock domain and is reset by
       core_rst_n.
     - bench run ``reset_alone``: presetn alone in mid-traffic at each rate,
       with an APB access in the first cycle after release
   * - DR-7
     - The queue-state read-modify-write had no forwarding. With one frame A
       in a queue, a dequeue and an enqueue of B overlapping in the two-cycle
       read either send A again after its slot was freed or lose B and leak
       its slot. Two enqueues within three cycles overwrite one link.
     - serious
     - Each queue engine overlaps at most two enqueues, and the second takes
       the first's write data when both name one queue. From its read to its
       write a dequeue keeps its queue's tail in a register. An enqueue of
       that queue that read before the dequeue writes as usual and becomes
       that tail, and one that has not read writes only the link at the tail
       and becomes the tail, or the only frame if the dequeue empties the
       queue. The dequeue writes the tail with the next head. A dequeue's
       link read goes after the link writes pending at its check, and the
       scheduler frees a slot only after the engine has finished its
       dequeue.
     - Murphi models of the protocol and of the mended engine cycle by
       cycle; bench runs ``queue`` and ``enqueue_rate``
   * - DR-8
     - Case analysis that held the selected clock gate's enable at 1 left
       port_clk unclocked in the static timer, so about 2,090 line-side
       endpoints at the top went unchecked and unrepaired.
     - moderate
     - Case analysis holds the deselected gate's output at 0 and leaves the
       selected gate's enable free.
     - sign-off early run at the top in otu4 and otu2: no unclocked register
       and no unconstrained endpoint
   * - DR-9
     - The four banks did not fit between the partition columns of a 480 x
       320 um die. A bank with its pin channels is 57.4 x 134.4 um, and four in
       a row need 230 um against a 190 um band.
     - serious
     - The banks sit in a row above the keep-out in a band about 250 um wide,
       with the crossbar band north of them and the control macros further
       north.
     - the top's floorplan script and picture; the floorplan check
   * - DR-10
     - Partitions were sized at 68% before scan and repair growth. At 33,000
       cells, scan adds 11 to 13% and repair 8 to 24%, so the final
       utilization would have been 82 to 94%.
     - serious
     - The partition area is the synthesized cell area x 1.12 x 1.16 / 0.68.
     - the project's utilization check on the final partition layout
   * - DR-11
     - An IR-drop split of 1.5% and 1.5% starves the top. A bank draws 32 mW in
       about 7,700 um2, which scales to about 3.4% of drop at a 50 um feed
       pitch, while a partition's own drop was about 0.2%.
     - moderate
     - The split is 2.4% at the top and 0.6% in a partition, with feed points
       over the banks at 40 um or less, or wider M8 and M9 straps there.
     - sign-off IR-drop check at both levels
   * - DR-12
     - With whole frames on one bank, eight 100G ports spreading frames evenly
       keep ending frames on the same bank. If every calendar names ingress
       0's queue at position 0, ingress 1's at position 1 and so on, eight
       egress ports need 48 sixths from one read port in 18.55 cycles. The
       last is 29 cycles late against about 20 of staging cover, and serving
       the port with the most unused credit keeps the ports in step. Lines
       send idles and frames are lost with no port oversubscribed.
     - serious
     - Each frame is striped over the banks: sixth i of slot s is at address
       6s + i, bank address mod 4. Eight frames then need at most 16 accesses
       of a bank in 18.55 cycles.
     - bench run ``align``
   * - DR-13
     - The port clock multiplexer switching from 10G to 100G can leave a
       short phase. The otu2 gate stays high until otu2_clk falls at 5.98 ns,
       while the otu4 gate may have opened by 3.4 ns. If otu2_clk falls 50 ps
       before otu4_clk rises, port_clk has a 50 ps low phase, against the
       572 ps limit.
     - serious
     - A side reports itself stopped only from a flop on the falling edge of
       its own clock, sampled after its gate has closed, and the other side
       enables only after synchronizing that status.
     - the multiplexer's phase assertion in every bench run; bench run
       ``rate_switch`` over a spread of clock phases
   * - DR-14
     - Slot limits did not protect single banks. With two port pairs each on
       one bank overloading four 10G egress ports, banks 0 and 1 fill, and
       frames for lightly loaded ports are dropped at banks 2 and 3 with over
       150 slots free.
     - serious
     - Striping (DR-12) makes every slot use all four banks, so no bank can
       fill alone, and the three-writer rule is gone.
     - bench run ``oversub`` with four slow egress ports at their limits
   * - DR-15
     - A line reset of minimum length (51 core cycles) cannot discard the
       frames queued for its egress port while it is held. queue_state[N] is
       single-port and each dequeue needs a read and a write, so at most 25
       frames go, and finding them can take 256 reads. At least 17 old frames
       are sent after the reset.
     - serious
     - After release the egress port stays closed, dropping new frames and
       sending idles, until a sweep of all 256 queues has freed every frame
       queued for it.
     - bench run ``reset_alone`` with 42 frames queued and a reset of minimum
       length
   * - DR-16
     - Asynchronous clock groups take every crossing-buffer data path out of
       timing. An ingress word and its write pointer change on one port_clk
       edge, and ig_pack can capture the word 1,481 ps later. A bit that takes
       1.6 ns at SS is read old, and the header CRC does not cover the
       payload, so the frame is forwarded as good.
     - serious
     - No clock groups. Every crossing has a set_max_delay of the smaller of
       the two periods, without clock latency, and no hold check.
     - sign-off timing and crossings checks
   * - DR-17
     - The SRAM wrappers' clock gates (ICGx1 in the RTL) drive the 25 fF
       macro clock pin. Replayed on the core_clk tree of commit e1648f9, a
       gate placed 30 to 85 um from its macro takes 193.7 ps at SS where the
       leaf buffer took 35.4 ps. The macros would be clocked up to 160 ps
       late, breaking the 120 ps core_clk skew, setup from the macros and
       the clock slew limit.
     - serious
     - The tree stage takes each gate's clock pin off before the tree is
       built, then resizes the gate to ICGx8DC, places it at its macro's
       clock pin and feeds it from the net one level above the nearest
       register leaf. The flow stops on an SRAM clocked through a buffer.
     - clock tree report of the top (``srams_min_ps`` and ``srams_max_ps``
       within the register range), sign-off clocks and timing checks
   * - DR-18
     - The specification said that scan_en drives every clock gate's test
       enable, which the SRAM wrappers' gates do not follow, so a scan
       insertion that reads the specification would tie them to scan_en and
       clock every macro in every shift cycle.
     - minor
     - The specification limits the rule to gates with scan registers behind
       them and says that the SRAM wrappers' gates keep their test enables
       tied low.
     - sign-off structure check and scan shift through every chain (``make
       scan-sim``)

Results at Release 1.0
----------------------

Each finding's test was run on the layouts of Release 1.0 (partition of
commit 1ef29cb, top of commit b6d11d0) and the release sources. Where a row
names an earlier run, that run used the same layout and sources. The bench
runs are those of the release runs' bench check (``signoff run
--release``), which ran every bench run named above with the scoreboard and
the assertions.

.. list-table::
   :header-rows: 1
   :widths: 8 62 12

   * - id
     - run
     - result
   * - DR-1 to DR-6, DR-12 to DR-15
     - bench runs ``workload``, ``align``, ``mixed``, ``oversub``,
       ``throttle``, ``queue``, ``reset_alone``, ``reset_min`` (two seeds)
       and ``rate_switch``, 31 of 31 items of the top's release run,
       and the 10 of 10 items of the partition's release run, which runs the
       same bench through the top
     - pass
   * - DR-7
     - ``make model`` (Rumur 2025.02.02): both models pass, and all 12
       models with a planted fault are caught
     - pass
   * - DR-8
     - CI step ``early-top`` on clean clones of commits 5a4623c and 2858c1e
       (the design, constraints and flow of the release), and the
       constrained check of the top's release run
     - pass
   * - DR-9, DR-10
     - ``make check`` on the release layouts: 14 of 14, the partition at
       63.3% placed and 67.4% routed against 68%
     - pass
   * - DR-11, DR-16
     - ir, slack, crossings and the audits of both release runs
     - pass
   * - DR-17
     - ``make flat-clock`` and the layout flow's final clock report: the
       SRAM clock pins arrive at 327.0 to 385.4 ps against the registers'
       316.2 to 383.6 ps at SS, and 256.4 to 309.0 ps against 248.5 to
       308.2 ps at TT, so the latest SRAM pin is 1.8 ps (SS) and 0.8 ps (TT)
       after the latest register; at FF it is within. Skew across the
       hierarchy is 69.2 ps against 120 ps, and the clocks and slack checks
       of both release runs pass
     - missed by 1.8 ps
   * - DR-18
     - structure check of both release runs;
       ``make scan-sim``: 4 of 4 chains in the partition and 40 of 40 at the
       top shift as expected
     - pass

DR-13's case, a partial pulse at a rate switch, was not seen in the bench
at zero delay or in the netlist rate switch at SS, TT and FF, where no phase
at a multiplexer output was shorter than 570.2 ps. Those phases are still
0.2 to 1.8 ps short of 572 ps, in steady running as well as at a switch,
because the modelled driver of the rate-clock inputs shortens the high phase
before the multiplexer. That miss is open in the README and in
``signoff/pending`` under ``mux_netlist_sim``.

Results on the layouts of the six mends
---------------------------------------

Each finding's test was run again after the six RTL mends, on the layouts
that main builds at commit 3570088: the partition of commit 1ef29cb and the
top of commit 86531b4 (*Whole sign-off of the mended layouts*). The bench
runs are those of the whole runs' bench checks, which ran every bench run of
the sign-off list with the scoreboard and the assertions.

.. list-table::
   :header-rows: 1
   :widths: 8 62 12

   * - id
     - run
     - result
   * - DR-1 to DR-6, DR-12 to DR-15
     - the bench runs of the sign-off list, 33 of 33 items of the top's
       whole run and 10 of 10 of the partition's, which runs the same bench
       through the top
     - pass
   * - DR-7
     - ``make model`` with the engine model of the mended engine
       (*Engine model of the mended queue engine*): both models pass, the
       engine model at all three sizes (2,422,604 states at the largest),
       and all 17 variants with a planted fault are caught
     - pass
   * - DR-8
     - CI step ``early-top`` on a clean clone of commit 6615329, and the
       constrained check of the top's whole run
     - pass
   * - DR-9, DR-10
     - ``make check``: 14 of 14, the partition at 63.3% placed and 67.4%
       routed against 68%
     - pass
   * - DR-11, DR-16
     - ir, slack, crossings and the audits of both whole runs
     - pass
   * - DR-17
     - ``make flat-clock`` and the layout flow's final clock report: the
       SRAM clock pins arrive at 348.3 to 394.5 ps against the registers'
       338.8 to 397.1 ps at SS, 275.7 to 313.1 ps against 267.2 to
       318.3 ps at TT, and 236.9 to 274.8 ps against 230.1 to 279.2 ps at
       FF, all within. Skew across the hierarchy is 61.2 ps against 120 ps
     - pass
   * - DR-18
     - structure check of both whole runs; ``make scan-sim``: 4 of 4 chains
       in the partition and 40 of 40 at the top shift as expected
     - pass

DR-13's case was again not seen in the netlist rate switch at SS, TT and FF
on the layout of 86531b4, now with four core resets while the ports run at
10G; the shortest phase at a multiplexer output was 570.0 ps, short of
572 ps as before (``mux_netlist_sim`` in ``signoff/pending``).
