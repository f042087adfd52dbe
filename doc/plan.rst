Hutch-OSUX specification
========================

Hutch-OSUX switches OSU payload blocks between eight line ports through one
shared buffer. It is the OSU container switch of an 800G metro OTN switch
chip, built in the ASAP7 kit with a 1.35 GHz core clock. Each line port is a
hardened partition, ``osux_port``, instantiated eight times as ``u_port0`` to
``u_port7`` in the top level, ``osux_top``. The top holds the lookup, the queue
manager, the slot allocator with the write and read arbiters and crossbars,
the calendar schedulers, the APB register block, the port clock multiplexers
and all 92 SRAM macros. Both levels are signed off in three modes: ``otu4``
(every port at 100G, the main mode), ``otu2`` (every port at 10G) and ``scan``
(scan shift). The ports are mutually asynchronous, so a mix of rates is
covered by the two rate modes.

The ports, registers and the outcome of every collision that software or a
line can cause are given in the interface description (see *Hutch-OSUX
interface*). This document gives the structure, the pipelines and the
derived budgets.

The RTL described here is frozen as of commit 13ff110. A later change
to the RTL needs a reason from a report, a review finding or a failing test,
and its run record names it.

Frames
------

A frame is one 192-byte OSU payload block. On the line it is twelve 128-bit
words, word 0 marked by ``sof``. In the shared buffer it is six 256-bit
sixths. Sixth *k* holds word *2k* in bits [127:0] and word *2k+1* in bits
[255:128].

Word 0 carries the OSU header in its upper 64 bits.

.. list-table:: OSU header in word 0
   :header-rows: 1

   * - bits
     - field
     - use
   * - [127:124]
     - type
     - 1 is a data OSU, 0 an idle OSU; other values are treated as idle
   * - [123:120]
     - reserved
     - carried unchanged
   * - [119:112]
     - TPN
     - tributary port number; looked up at ingress, rewritten at egress
   * - [111:80]
     - timestamp
     - carried unchanged
   * - [79:72]
     - reserved
     - carried unchanged
   * - [71:64]
     - HCRC
     - header CRC
   * - [63:0]
     - payload
     - first 8 bytes of the payload

The header CRC is CRC-8 with the generator x^8 + x^2 + x + 1 (0x07), initial
value 0, no reflection and no final inversion, computed over bits [127:72]
taken from bit 127 downwards. An idle OSU is word 0 with every header field
zero (its HCRC is then 0x00) followed by eleven zero words.

Rates
-----

.. list-table::
   :header-rows: 1

   * - rate
     - port clock
     - frame time
     - core cycles per frame
   * - 100G
     - otu4_clk, 873.5 MHz (1144.8 ps)
     - 13.74 ns
     - 18.55
   * - 10G
     - otu2_clk, 83.66 MHz (11953 ps)
     - 143.4 ns
     - 193.6

A line may present a valid word in every cycle, so the switch sustains one
frame per 12 port cycles on every port at once. At 8 x 100G the buffer takes
8 x 6 sixths every 18.55 core cycles, 2.59 writes and 2.59 reads per cycle,
which is 0.647 of each bank's write port and of each bank's read port.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - core_clk
     - top port, core PLL
     - 740.7 ps
     - otu4, otu2
   * - otu4_clk_N
     - top port, line synthesizer
     - 1144.8 ps
     - otu4, otu2, scan
   * - otu2_clk_N
     - top port, line synthesizer
     - 11953 ps
     - otu4, otu2, scan
   * - pclk
     - top port
     - 10 ns
     - otu4, otu2
   * - scan_clk
     - top port
     - 8 ns
     - scan

All clocks are asynchronous to each other, and each may be up to 20 ppm
from its nominal frequency. The constraints are in ps and fF.
Setup uncertainty is 3% of each period, hold uncertainty 10 ps, and the
on-chip variation derate 5% early and late on cells and nets, with 10% on
the SRAM macros because their Liberty view is typical only.

Port clock multiplexer
~~~~~~~~~~~~~~~~~~~~~~

Each port clock is built at the top, south, beside the rate-clock pins, by
``u_clkmux<N>`` (module ``port_clk_mux``). The rate select is bit 1 of the
port's control register (0 selects otu4_clk, 1 selects otu2_clk).

The glitch-free part has one clock gate for each rate clock. The two gated
clocks are joined by an OR cell, and the result passes a scan multiplexer
(``scan_mode`` selects ``scan_clk``) whose output drives the partition pin
``port_clk``. Each side works as follows:

1. The side's enable request is "this side selected and the other side
   stopped". It passes a two-flop synchronizer on the side's own clock, and
   the synchronizer output drives the clock gate's enable.
2. The gate's latch is closed while the clock is high, so the gate stops at
   the first falling edge after the enable falls, with its output low.
3. A flop on the falling edge of the side's clock samples the inverted
   enable. Its output is the side's "stopped" status, and it rises exactly
   when the gate output has gone low.
4. The other side synchronizes that status before it may enable its gate.

The gate being opened first sees its enable at a rising edge while its
output is low, and its first output pulse is a full high phase. The gate
being closed ends on a full high phase, and the other gate cannot start until
at least two of its own cycles after the stop. No output phase is therefore
shorter than the shorter half period of the two clocks, 572.4 ps.

The port clock must keep running through a core reset, because the port side
of each partition keeps running then. Only the 10G side's reset synchronizer
and enable synchronizer are reset. The reset synchronizer takes core_rst_n
asynchronously, and the enable synchronizer is cleared from it at the next
rising edge of otu2_clk, so the gate's enable falls just after a rising edge,
while the latch is closed, and the 10G gate ends on a full high phase. At
power-up the enable keeps its unknown state until that edge, while every reset
is still held. The 100G enable synchronizer and both falling-edge status flops
have no reset. A core reset returns the rate select to 0, so the clock hands
over from 10G to 100G by the normal glitch-free path, and at 100G it never
stops. core_regs passes a rate change to the multiplexer at most once every 96
core cycles (71 ns), because a select that toggles faster than both
synchronizers settle can enable both gates; in 4,000 random toggles spaced 1
to 61 ns this happened 549 times, and with 71 ns spacing never. A core reset
returns the select to 100G without the hold-off. That is safe, because the 10G
gate opens only at the rising edge after its status has fallen, and the 100G
side closes again within three otu4 periods of that fall. The multiplexer's
registers stay on the rate clocks in scan mode and are on no scan chain. An
assertion in the multiplexer measures every output phase in simulation and
fails under 572 ps outside scan mode, core resets included. It skips a phase
in a core reset within the first 100 ns of a run, because the multiplexer's
registers may then still hold their unknown state from power-up. It also
skips a phase if, at the phase's first edge, scan_mode was still high or a
gate was passing a pulse that only scan_en had opened. Those are the phases
that leaving scan mode can cut short, at most three:

1. the phase that ends at the fall of scan_mode, if port_clk moves at the
   fall,
2. the phase that starts at the fall, or the phase that spans it if port_clk
   does not move,
3. if scan_en falls with scan_mode, the phase that starts as a gate that
   scan_en held open closes, at the next falling edge of its clock.

Every reset is held when scan_mode falls, so the partition's port side is in
reset and these phases clock nothing that is kept. A second assertion fails
if the 10G enable changes between a falling edge of otu2_clk and the next
rising edge.

In the otu4 and otu2 modes, case analysis holds the deselected gate's output
at 0 and scan_mode at 0. The selected gate's enable is left free, because the
static timer passes no rising edge through an ICG whose enable is held at 1.

Rate switch
~~~~~~~~~~~

A port's rate is changed while the port stays enabled and the other ports
carry traffic. The line of that port stops sending at a frame boundary, and
software writes PORT_CTRL with the enable bit set and the new rate, then reads
PORT_STATUS until bit 2 shows the new rate. The line starts again at the new
rate once the status has changed. Rate writes need not wait for the status:
the register block passes a change at most once every 96 core cycles, and
the last written rate takes effect.

The switch is allowed to disturb only its own port. From the write until 40
cycles of the new clock after PORT_STATUS shows the new rate (46 ns at 100G,
478 ns at 10G), frames of that port in either direction may be lost: frames
that it receives or still holds in its ingress crossing buffer, frames queued
for its egress and frames that arrive for its egress in that time. A lost
frame is dropped, cut (ABORTS) or replaced by an idle OSU (TX_UNDERRUNS).
No frame leaves twice, and the frames of one queue that leave do so in order.
Every frame between two other ports leaves exactly once and in order, as if
no switch had taken place. Ports switched together each have this allowance.

Scan clocking
~~~~~~~~~~~~~

core_clk and pclk each pass a scan multiplexer at their roots (``u_core_clk_mux``,
``u_pclk_mux``), so in scan mode every scan flop is on scan_clk. In the
partition's own constraints, ``port_clk`` carries otu4_clk or otu2_clk by
mode, and in scan mode one clock, scan_clk, is created on both core_clk and
port_clk. The partition's Liberty views are therefore the same at both rates.

The top reaches the two pins by different trees, the core_clk tree and the
port clock multiplexer, so in scan mode the pins do not switch together: on
the routed top of commit d04ce61 core_clk arrived about 47 ps after port_clk
at FF. The partition therefore keeps hold in scan mode with its two clock
pins up to 60 ps apart either way, and with its scan inputs changing up to
20 ps before the mean clock arrival that its own constraints assume. Its
layout flow repairs against a copy of the scan constraints that says so (a
clock on each pin, 60 ps more hold uncertainty between them); sign-off reads
only the constraints above, and the margin is checked by flat timing of both
levels.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - clears
   * - core_rst_n
     - core_clk
     - 40 ns
     - the top's core logic, every partition's core side, both halves of every
       crossing buffer, the traffic configuration registers and the counters.
       Connection tables and calendars keep their contents. Queue state is
       cleared by hardware in the 256 core cycles after release.
   * - presetn
     - pclk
     - 30 ns
     - the APB interface and the pclk half of the register bridge only
   * - line_rst_n_N
     - port N's clock
     - 40 ns
     - partition N's port side and both halves of its crossing buffers. Its
       core side discards the egress frames it holds and ends an ingress frame
       in flight with ig_abort. The top closes egress N and discards every
       frame queued for it.

Each reset asserts asynchronously and is released through a two-flop
synchronizer in each clock that it reaches. Logic behind a synchronizer uses
synchronous reset. The reset synchronizers are the only flops with an
asynchronous reset. In scan mode every synchronized reset is held inactive.

A crossing buffer has one reset, the AND of core_rst_n and its port's
line_rst_n, with a synchronizer on each side. Both sides enter the reset
together, because the assertion is asynchronous, and each leaves two of its
own clock edges after release. A side that leaves first finds the other side's
pointer at zero and so sees an empty buffer (reader) or a free buffer
(writer), which is the true state.

The minimum lengths are set by the slowest clock that each reset must reach
and by the core side that must see it. A line reset or a core reset reaches
the port side of a partition, whose slowest clock is otu2_clk, and the core
side: three otu2 cycles plus three core cycles are 38.1 ns, so 40 ns is
required. presetn reaches pclk only: three pclk cycles are 30 ns. Pulses
shorter than these are not supported.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

core_rst_n alone
   Every buffered frame is lost. The port sides keep running: ingress frames
   arriving while the crossing buffer is in reset are dropped at word 0 and
   counted, and a frame cut by the reset is abandoned. The egress port side
   ends a frame that it is sending with zero words and sends idle OSUs until
   frames flow again. The APB interface waits: an access that is in progress
   or arrives during the reset completes after the reset and the queue
   initialization, with pready held low until then. The bridge's pclk half
   sees the reset through its own synchronizer and gives no pready for an
   acknowledge that reaches it during the reset. It requests the access again,
   so a write lands and a read returns the value after the reset. An access
   whose pready is already high when the reset falls has ended, and ID and
   INFO, which the pclk half answers itself, complete at once. ig_ready stays
   low and no egress position is taken until queue initialization ends. The
   traffic configuration returns to its reset values, so software must enable
   the ports again. The rate selects return to 100G.

presetn alone
   Traffic and its configuration are untouched. An access in progress is
   abandoned, and the bridge refuses a new request until the core side has
   seen the abandoned one finish, so an access in the first pclk cycle after
   release waits a few cycles and then completes normally. A write abandoned
   by presetn may or may not take effect.

line_rst_n_N alone
   While it is held, port N sends nothing (tx_valid low) and ignores rx. Its
   ingress crossing buffer is emptied and the core side ends an ingress frame
   in flight with ig_abort, so the top frees the frame's slot. Its egress
   crossing buffer and staging are emptied, every sixth arriving from the top
   is discarded, and a credit is returned for each discarded sixth, so the
   top's credit count for port N comes back to full. The top sees the reset
   through st_line_reset, closes egress N, frees the slot of every frame that
   completes for egress N, and drops new frames for egress N at lookup. After
   release, egress N stays closed until a sweep of its 256 queues has freed
   every frame queued for it. The sweep ends about 265 core cycles after the
   release with no frame queued, and 3 cycles later for each queued frame and
   for each nonempty queue, so with all 340 slots queued for the egress it
   ends within 2,050 cycles (bench run reopen). Each link read and each free
   of the sweep can wait up to 7 cycles for the other engines, which raises
   the bound to 6,200 cycles if they contend for every access. Only then does
   its scheduler restart, at calendar position 0. Other ports lose nothing.

Partition ``osux_port``
-----------------------

The partition has a port side on ``port_clk`` and a core side on
``core_clk``, joined by two crossing buffers.

Ingress port side: ``ig_frame``
   Registers rx words. Delineates a frame on rx_sof and counts words 0 to 11.
   Valid words outside a frame, and rx_sof without rx_valid, are ignored. At
   word 0 the checks are taken in this order: a failed header CRC drops the
   frame (event ``ev_crc_error``); else a type other than 1 drops it without
   an event; else a disabled port, a crossing buffer in reset or fewer than
   ``CROSSING_DEPTH - 7`` free words seen drop it whole (event
   ``ev_full_drop``); else it is accepted. A word that finds the buffer full
   later in the frame is discarded with the rest of the frame. A new rx_sof
   inside a frame that is being written cuts that frame. A cut frame owes an
   abort, which rides on the next accepted frame's word-0 entry (abort and sof
   both set) or is written alone as soon as there is room. The header CRC is
   computed by a balanced parity tree for each CRC bit (``header_crc_tree``).

Ingress core side: ``ig_pack``
   Reads one word per core cycle from the ingress crossing buffer, pairs words
   into sixths, and drives the ig_ interface. ig_tpn is taken from word 0 and
   is valid with ig_sof. ig_ready is read through a flop, so a sixth is offered
   for one cycle and offered again if it was not taken, and ig_valid is high at
   most every other cycle. An abort entry becomes a transfer with ig_abort and
   no data, after the frame's first sixth. ig_sof and ig_abort are never high
   together. If the crossing buffer enters reset while a frame is partly sent,
   ig_pack ends the frame with ig_abort. A frame lost to a buffer reset before
   its first sixth was sent is not seen by the top.

Egress core side: ``eg_unpack``
   Takes every eg_ transfer into a staging buffer of 12 entries, each with its
   own clock gate. A data frame takes six entries, an idle request one. The
   TPN from eg_tpn replaces header bits [119:112] of word 0 as the sixth is
   written into staging. A frame moves into the egress crossing buffer, one
   word per core cycle, once all six of its sixths are in staging; an idle
   request becomes twelve idle words. eg_unpack keeps two counts: credits held
   (sixths in staging, in transfer or in the crossing buffer) and credits owed.
   One credit is owed for every two words seen read on the synchronized read
   pointer. A buffer reset makes every held credit owed at once, and a sixth
   discarded in reset owes one (an idle request six). Data sixths whose frame
   start was discarded are discarded up to the next eg_sof or idle request.
   eg_credit pulses once a cycle while credits are owed. An assertion fails if
   a transfer arrives while staging is full.

Egress port side: ``eg_frame``
   At each frame boundary with tx_ready high, starts the frame at the head of
   the crossing buffer if its word 0 is at the head and at least four words are
   visible, else builds an idle OSU itself (event ``ev_underrun``). The four
   words are needed because word 0's pointer can cross up to two port cycles
   before word 1's, and the line must never run dry inside a frame. The check
   costs about three core cycles of the stall cover. eg_frame recomputes the
   header CRC of word 0 and sends twelve words, one in each cycle with
   tx_ready high. If the buffer runs dry or enters reset inside a frame, the
   rest of the frame is sent as zero words. Words at the head without sof are
   discarded. tx_valid is high in every cycle outside line reset. tx_sof marks
   word 0.

Crossing buffers: ``cdc_fifo``
   One for each direction, ``CROSSING_DEPTH`` words of 128 bits plus sideband
   (ingress: sof and abort; egress: sof). The pointers run over 2 x
   CROSSING_DEPTH values, offset so that their Gray code changes one bit at
   the wrap for every depth from 7 to 13, and cross through two-flop
   synchronizers. Full is an equality test against a precomputed code, and the
   word-0 room test is looked up directly from the synchronized code, so no
   subtraction follows a synchronizer. Each storage word is written through
   its own clock gate. The reader takes a word through a one-hot AND-OR
   multiplexer on its read pointer, from storage that the writer's clock
   wrote, into its output register.

Events and status
   ev_crc_error and ev_full_drop can occur in every port cycle, so they cross
   as a 3-bit Gray count and each cycle in which an ev_ output is high is one
   event. ev_underrun crosses by a toggle. cfg_enable is registered and
   synchronized into port_clk; disabling drops frames at word 0 and never cuts
   one in progress. st_line_reset is the line reset synchronized into core_clk.
   It rises about two core cycles after line_rst_n falls and falls about four
   after release. Event counting stops while a crossing buffer is in reset.

Crossing depth
~~~~~~~~~~~~~~

The requirements accept 4 to 13 words, and only 12 and 13 are used. A slot is
free for the writer again only after the pointer round trip: the reader sees
the write after its two-flop synchronizer and reads it in the next core cycle,
and the writer sees that read after its own synchronizer. At 100G this is 4.3
to 6.6 words, so a buffer under 7 words stalls a 100G line with no bank
contention at all. The egress credits set a higher floor. A frame holds its
six credits from its take until its words leave the crossing buffer, and with
all eight ports loaded a 100G egress needs the 18 credits that depths 12 and
13 give (see Egress credits and staging). With 17 credits (depths 10 and 11)
and 16 (depth 8), 100G egress ports of the bench's read_rate run underran and
their queues filled (*Egress read rate and crossing depth*, Crossing depth).
``osux_pkg`` therefore stops elaboration at any other depth. The stall cover
of the core side is (CROSSING_DEPTH - 6.6) x 1.545 core cycles, 8.3 cycles at
12. The word-0 threshold follows from the same round trip: up to 7 words of
seen fill are the round trip itself, so a frame is dropped only when the free
words seen at word 0 are fewer than CROSSING_DEPTH - 7. The depth is the
parameter ``CROSSING_DEPTH`` in ``osux_pkg``. It was planned at 12 and set to
13 at the first synthesis, the depth that comes nearest the planned partition
size (see Size). At 13 the stall cover is 9.9 core cycles and a frame is
dropped at word 0 when fewer than 6 free words are seen.

Egress credits and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds ``12 + CROSSING_DEPTH / 2`` credits per port (18 at a depth of
13), one credit per sixth, and takes six for every frame, data or idle. The
credits cover the 12 staging entries and the crossing buffer. Because credits
come back only as words leave the crossing buffer, staging can never overflow.
A frame enters the crossing buffer only when complete, so the rest of a frame
always follows word 0 faster than the line drains it, and eg_frame never runs
dry inside a frame. With a whole next frame required in staging, a bank read
may run about 17 core cycles late at depth 13 before the line sees an idle OSU
(about 20, less the three that eg_frame's four-word start rule takes).

Top ``osux_top``
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - job
   * - ``port_in``
     - 8
     - registers every ig_ output as it arrives, takes the sixths into a
       four-entry buffer near the crossbar, issues the lookup at ig_sof, waits
       for the frame's decision, and presents each sixth of an accepted frame
       as a write request to address 6s + i. Discards the sixths of a dropped
       frame. Issues the enqueue at frame end
   * - ``lookup``
     - 8
     - reads ``conn_table[p]`` by TPN; no valid entry drops the frame. Requests
       a slot for the entry's egress
   * - ``slot_alloc``
     - 1
     - the free-slot bitmap and the per-egress frame counts; grants at most one
       slot each cycle and refuses a frame whose egress is closed or holds its
       slot limit
   * - ``write_arb``
     - 1
     - grants each bank's write port to one port each cycle, round robin, and
       registers the grant as a one-hot select
   * - ``write_xbar``
     - 1
     - 8-to-4 crossbar of address and sixth
   * - ``buffer_bank``
     - 4
     - sixteen two-port macros as 512 rows x 256 bits, row-group decode and
       read multiplexer, read data registered once for each side of the die
   * - ``read_arb``
     - 1
     - grants each bank's read port each cycle to one requesting egress port,
       round robin
   * - ``read_xbar``
     - 1
     - 4-to-8 crossbar of sixths
   * - ``port_out``
     - 8
     - registers eg_ transfers toward the partition
   * - ``queue_mgr``
     - 1
     - eight queue engines (one per egress port, each owning ``queue_state[e]``)
       and the four ``slot_link`` macros with their arbiters
   * - ``cal_sched``
     - 8
     - per egress port: calendar, credits, dequeue, read requests in order,
       idle requests, slot free
   * - ``apb_regs``
     - 1
     - APB4 slave on pclk and a four-phase request and acknowledge bridge to
       the core-side registers, counters and table windows. A register read
       takes two core cycles, and table read data passes one register
   * - ``port_clk_mux``
     - 8
     - glitch-free and scan clock multiplexer of each port clock

Shared buffer and slots
~~~~~~~~~~~~~~~~~~~~~~~

The buffer is 2,040 addresses of one sixth. A slot is six consecutive
addresses, and sixth *i* of slot *s* (0 to 339) is at address a = 6s + i. The
address is striped over the banks: bank a mod 4, row a div 4 (0 to 509). Each
frame therefore uses every bank once or twice, and no traffic pattern can tie
a busy pair of ports to one bank, or fill one bank while others are free.
Rows 510 and 511 are unused.

A bank is four row groups of 128 rows (row bits [8:7]) by four column slices
of 64 bits. Each macro is a ``fakeregfile_128x64`` behind the wrapper
``sram_2p_128x64``. A write request presented to a bank in cycle t (registered
by the write crossbar) is written at the end of cycle t+1. A read request
presented in cycle t is captured by the macros at the end of t, and the bank's
registered rd_data is valid in cycle t+2. rd_data is registered twice, one
copy for egress ports 0 to 3 on the west side and one for ports 4 to 7 on the
east side, because the wire from the farthest bank to a port_out does not fit
in one cycle after a single register at the bank.

Allocation
~~~~~~~~~~

The free slots are a 340-bit flop bitmap in four groups of 85 (group s mod 4).
Balanced trees find the lowest and the highest free slot of each group and
whether it has two or more, and these are registered as the group's
candidates. ``slot_alloc`` serves at most one request each cycle, round robin
over the ports, and refuses it when the egress is closed or its frame count
has reached its slot limit (APB, 42 by default, so that the eight defaults
fit in 340). A refused frame is dropped whole at the
top and counted (``LIMIT_DROPS`` of its ingress port). Each frame count rises
with an allocation and falls when the frame's slot is freed. ig_ready falls
only for write-port contention or a full port_in buffer, never for lack of a
slot.

Each lookup drives its request and a one-hot egress from flops. A request
stays up in the cycle of its answer, in which the allocator ignores it.
Everything else that the decision needs is registered in the allocator: the
group candidates, the limit flag of each egress, and copies of each egress
open flag and slot limit, which therefore act one cycle late. The grant is an
AND-OR of the one-hot round-robin winner with each port's own refusal. A
granted slot is cleared from the bitmap in the cycle after its grant, from
registers, and the candidate search leaves it out in that cycle, so the slots
are chosen as if it had been cleared at once. Without competing lookups,
dec_valid reaches port_in four cycles after lk_req.

The slot comes from the lowest usable group other than the one served in the
last cycle. Slot s starts at address 6s, in bank 2s mod 4, which is bank 0
for groups 0 and 2 and bank 2 for groups 1 and 3, so frames granted in
consecutive cycles start on different banks while groups 0 and 1 both have
free slots. The group served in the last cycle is taken again only when no
other group is usable. Its registered candidates still include the slot just
given, so it then offers its highest free slot if its lowest is that slot,
and it is usable only with two or more free slots. Some group can therefore
serve in every cycle while two or more slots are free.

Every choice is answered in its cycle, with a grant or a refusal, and the
round-robin pointer then moves past the winner. A waiting request therefore
sees each other port answered at most once before its own answer, so a lookup
is answered at most seven cycles later than it would be alone, whichever
groups hold the free slots, and dec_valid reaches port_in at most 11 cycles
after lk_req. Even if all seven cycles stall ig_pack, they fit the
partition's stall cover of 9.9 cycles (see Crossing depth). An assertion in
``slot_alloc`` fails if a request is not answered within eight cycles.

The limit flag follows every grant and free at once. The distance between
frame count and limit is kept in a register, its tests are formed for every
outcome of the frees and the grant, and the grant of the cycle only selects
between two of them. The frame count itself takes a grant one cycle late, so
QUEUED can read one frame low for a cycle.

Frees are served one from the schedulers and one from the engines each cycle,
round robin. The winner is acknowledged in the next cycle, and its slot is
read in that acknowledge cycle, so a requester must hold its slot unchanged
until the acknowledge cycle has ended. The bitmap and the frame count show
the free three cycles after the request.

Write arbitration
~~~~~~~~~~~~~~~~~

Each port_in presents at most one write request, for bank a mod 4, and holds
it until it is granted. Each bank grants one request per cycle, round robin,
and the grant is registered, together with a one-hot select of the granted
port for the write crossbar (one copy for each 64-bit quarter of the sixth).
In the cycle that its grant is high, port_in's head sixth and address are
selected by the write crossbar and registered at the bank, and the arbiter
ignores that port's request, which still shows the sixth just taken. A port
can therefore write in consecutive grant cycles after a collision, and needs
one write every 3.09 cycles at 100G. Withdrawing the request in the grant
cycle instead would cost two cycles for every bank collision, and in unit
runs at 8 x 100G the ports then fell 150 to 300 cycles behind the line. With the arbiter masking, the worst lag was 6.5 cycles,
inside the partition's stall cover.

Read arbitration
~~~~~~~~~~~~~~~~

Each bank's read port is granted each cycle to one of the egress ports that
request it, round robin, and each bank's pointer moves past every winner. The
requests are not ranked by unused credit, because an egress whose line has
just sent an underrun idle holds its credits in the frames behind that idle
and would rank lowest exactly when it is behind. A scheduler asks for its next
sixth in the grant cycle of the one before, so a granted egress port is not
masked. Every request's row is registered in its request cycle, and in the
grant cycle the bank's read address is selected from those registers by the
registered grant, so that the macros see no logic but a one-hot select.

Enqueue
~~~~~~~

When the last sixth of a frame has been granted, port_in requests an enqueue
of (egress, queue, slot, new TPN) from the queue engine of the egress port.
The engine registers the requests, chooses at most one in each cycle, round
robin over the ports, for a four-entry stage, and acknowledges it in the cycle
after it is chosen, two cycles after the request; a port holds its request
until acknowledged and does not start its next frame's enqueue before. The
stage takes the request's data in the acknowledge cycle, through a registered
one-hot select, and the enqueue can read queue_state from the next cycle. The
stage is served in order. An ig_abort after allocation sends the slot to the
engine as a discard, which frees it.

port_in has two enqueue entries: the one it requests and one waiting behind
it. A frame that ends before the previous enqueue was acknowledged goes into
the waiting entry, and it is requested in the second cycle after the
acknowledge. Only a last sixth or an abort that finds both entries taken
waits. With a single entry, the last sixth of a port's next frame waited for
the acknowledge whenever eight ports ended frames together at one egress
port, and in the bench's align run that wait reached 28 cycles and the
ingress crossing buffers overflowed.

Queue engines
~~~~~~~~~~~~~

Each egress port e has one engine that owns ``queue_state[e]`` (256 queues,
one ``fakeram7_256x32`` behind ``sram_1p_256x32``). An entry is nonempty,
head[8:0], head_tpn[7:0], tail[8:0] and base_high[4:0], which is bits [10:6]
of the head's base address 6 x head. The four ``slot_link`` macros hold one
entry per slot (slot s in macro s mod 4 at index s div 4): next[8:0],
next_tpn[7:0], the TPN of the frame that the link points to, and
base_high[4:0] of next. The upper base bits are computed once, when a frame is
enqueued, so that the dequeue answer needs only a 4-bit add after the macro.

The engine overlaps enqueues and dequeues on queue_state and runs the sweep
and the initialization alone. The operations are:

.. list-table::
   :header-rows: 1

   * - operation
     - from
     - steps
   * - dequeue (priority)
     - cal_sched
     - read queue_state; if empty, answer empty; else answer (head,
       head_tpn); if head = tail, write the entry empty; else read
       slot_link[head] and write head and head_tpn from it. Then signal done.
   * - enqueue
     - port_in
     - read queue_state; if empty, write (nonempty, s, tpn, s); else write
       slot_link[tail] = (s, tpn) and queue_state tail = s
   * - discard
     - port_in, or an enqueue while egress e is closed
     - free the slot
   * - sweep
     - after a line reset of port e
     - one operation per queue, for each of the 256 queues: read the entry;
       while nonempty read the head's link, then free the head, up to the
       tail; write the entry empty
   * - initialize
     - after core reset
     - write all 256 entries empty

A dequeue answers in the third cycle after its request (queue_state read,
register), so the calendar path has a fixed latency when the engine is idle.
The answer is loaded straight from the macro's read data. Every other
decision on the read data is taken a cycle later from a registered copy, and
the queue_state pins and the slot_link request leave the engine from flops.

An enqueue reads its entry and writes it two cycles later, and the next
enqueue may read in the cycle between, so queue_state takes an enqueue every
two cycles (read, read, write, write). When both enqueues name one queue, the
second takes the first's write data in place of the macro's read data. In each
cycle queue_state goes, in this order, to a dequeue's read, an enqueue's
write, a dequeue's write and an enqueue's read. A dequeue reads at once,
whatever enqueues are in flight. If its read displaces an enqueue's write,
that enqueue's address and data stay on the pins and it writes in the next
cycle, and the enqueue read after it writes a cycle later from the registered
read data. No enqueue is ever read twice.

From its read to its write a dequeue holds its queue, and enqueues of other
queues go on meanwhile. The engine keeps the held queue's tail in a register
until the dequeue writes, and every change to the queue in that time goes to
that register:

- An enqueue of the held queue that read before the dequeue and writes after
  its read writes as usual, and its slot becomes the tail. The dequeue's
  write, which comes later, carries it. If the dequeue took the queue's only
  frame, the dequeue reads the link that the enqueue wrote and writes the
  enqueue's frame as the head.
- An enqueue of the held queue that has not yet read waits at the head of the
  stage until the dequeue has registered its entry. It then writes only the
  link at the tail and becomes the tail, with no queue_state access of its
  own. If the dequeue empties the queue, the enqueue becomes its only frame,
  with no link write, and the dequeue writes it as head and tail.
- A dequeue that finds its queue empty writes nothing, and an enqueue of that
  queue reads from the cycle in which the dequeue has registered the entry.

A dequeue signals done with its write, or with its answer when the queue is
empty.

A slot_link access waits for its macro's arbiter, which grants one of the
eight engines each cycle, round robin; read data returns in the cycle after
the grant. Each engine has one request register toward the arbiters, which
is loaded again in the cycle of its grant, so an engine can have an access
granted in every cycle. Link writes that find the register taken wait in
order in a pending queue of four. An enqueue reads its entry only while the
pending queue has room for its own link write and those of the enqueues in
flight, so no enqueue waits at its write. A dequeue's link read goes once the
link writes that were pending when it registered its entry have gone, since
one of them may be the link that it reads, and ahead of any written later.
The scheduler frees a dequeued slot only after both its last read grant and
the engine's done signal, so no engine can still hold a slot that is freed.
Because links are written only at the tail and read only at the head, and a
slot is linked only while it is in a queue, no other forwarding is needed.
The ordering rules are model-checked (see Model checking).

The engine's load is counted in queue_state cycles: an enqueue 2, a dequeue
2 (1 when it finds its queue empty), and an enqueue that a dequeue takes at
its tail none. A 100G frame time is 18.55 cycles. Eight 100G ingress ports
that send to one egress port use 16 of them, and 18 while that port also
sends at 100G. Each dequeue can add one wait. An enqueue of the held queue
stops the stage's reads for up to three cycles (the dequeue's read, answer
and check) and then costs nothing, or up to two cycles when the queue is
empty and the dequeue costs 1, so the wait adds at most one cycle to the
count. The only other wait that leaves queue_state idle while an enqueue
waits is for room in the pending link queue, which needs four link writes
held at their macro; the arbiter's load below keeps that short, and no
bench run has met it:

.. list-table::
   :header-rows: 1

   * - load on one engine in a 100G frame time
     - queue_state cycles
     - slot_link accesses
   * - eight 100G enqueues
     - 16
     - 8 writes at most
   * - one 100G dequeue
     - 2
     - 1 read at most
   * - wait for a held queue, at most
     - 1
     - none
   * - total, at most
     - 19 of 18.55
     - 9

With every dequeue meeting the wait, the engine falls behind by at most 0.45
cycles a frame time. It does so only while frames build up at the egress
port, seven a frame time for eight senders, which lasts at most 340 / 7 =
48.6 frame times before the slot limit or the free slots stop further
frames. That is 22 cycles or 11 enqueues, which the four stage entries and
the two enqueue entries of each port_in hold without ig_ready falling. The
slot_link accesses of all engines together are at most 16 a frame time, one
write for each of the eight ingress ports and one read for each of the eight
egress ports, so even with every slot in one macro the arbiter is busy at
most 16 of 18.55 cycles, and an engine's nine accesses wait at most for the
other engines' seven. With fewer senders or without the dequeue the count is
at most 17 of 18.55.

Calendar scheduler
~~~~~~~~~~~~~~~~~~

Each ``cal_sched[e]`` owns ``calendar[e]`` (256 positions; an entry is
valid and queue[7:0]). Positions 0 to CAL_LAST are used in turn and then wrap.
A position is taken when the egress is open, the port is enabled, the previous
frame's read requests have all been granted, and at least six credits are
held. Taking it costs six credits. An invalid position, or a dequeue that
finds its queue empty, sends one idle request (eg_sof and eg_idle). A
dequeued frame's six sixths are requested from read_arb in order, one request
at a time, each after the first in the grant cycle of the one before. Every
grant reaches port_out after the same latency, so the sixths return in order.
The first carries eg_sof and the frame's new TPN. Without bank waits a frame
takes 10 core cycles from one take to the next, which leaves 8.55 of the
18.55 cycles of a 100G frame for bank waits.

A take is decided from the grant of the last read, the open and enable
inputs and a few local flops: the credit test, a one-hot copy of the state
and a flag for the last sixth. The position with the CAL_LAST wrap applied is
kept in a register that drives the calendar address, so a write of CAL_LAST
acts one core cycle later. The table window uses the calendar only in cycles
in which the registered state allows no take, which keeps the address select
off the take. In the first cycle after the egress opens or the port is
enabled, a waiting table access wins and the take follows a cycle later. The
slot free request leaves from a flop of its own.

First-word latency
~~~~~~~~~~~~~~~~~~

Without contention, the first sixth of a position's frame is valid at the
partition's eg_ pins within 11 core cycles of the cycle P in which the
calendar address is driven:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - P, P+1
     - calendar read, entry registered
   * - P+2, P+3
     - dequeue: queue_state read, head and its base address 6s registered
   * - P+4
     - read request, grant registered
   * - P+5
     - bank read address to the macros
   * - P+6
     - macro output and row-group multiplexer, registered
   * - P+7
     - read crossbar, port_out registered
   * - P+8
     - eg_ valid at the partition pins

That is nine cycles to the pins, two under the limit. The engine registers
6s with its answer so that the first read request goes out in the answer
cycle; without that, eight 100G ports lost one idle OSU now and then on two
seeds of eight. An assertion in ``cal_sched`` checks the bound for every
position whose engine and read requests met no wait, and was seen to fail
with the pins four cycles late.

The engine reads a dequeue's entry in the cycle after its request whatever
enqueues are in flight, and those enqueues write later (see Queue engines).
Without this, dequeues waited behind enqueues and 100G egress ports sent idle
OSUs.

Model checking
--------------

Two Murphi models check the slot and queue protocol. The slot protocol model
was checked before the queue manager's RTL was written, and the engine model
follows the mended engine cycle by cycle. ``make model`` runs both, the engine
model at two more sizes, and 17 deliberately broken variants, each of which
must be caught.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - checks
   * - slot_protocol.m
     - 2 ports, 2 queues, 3 slots, slot limit 3
     - 256,488
     - the messages between allocator, writer, queue engine, scheduler and
       free list; a message that a state does not expect is an error
   * - queue_engine.m
     - 1 port, 2 queues, 4 slots, 2 TPNs, a stage of 4, 2 pending link
       writes, line resets and one competing engine
     - 2,422,604
     - one engine cycle by cycle, with its stage, the queue_state and
       slot_link tables and their registered pins, and nondeterministic
       link-grant and free-acknowledge waits
   * - queue_engine.m, second size
     - 1 port, 1 queue, 5 slots, 2 TPNs, a stage of 4, 2 pending link
       writes, no line reset and no competing engine
     - 168,979
     - the same, with enough frames in one queue for the pending link writes
       to fill their queue
   * - queue_engine.m, third size
     - 1 port, 1 queue, 4 slots, 2 TPNs, a stage of 4, 2 pending link
       writes, line resets and one competing engine
     - 179,660
     - the same, and the variant that never reopens the egress

In the engine model one firing of the clock rule is one core cycle. The
queue_state macro is a table behind registered pins whose read data returns
in the next cycle, so an enqueue's read and its write two cycles later are
separate steps, and a dequeue's read or another enqueue's read can fall
between them. The model holds the request stage with its in-flight entries,
the two overlapping enqueues with the bypass, the deferred and late writes,
the dequeue's states with the moved tail and both kinds of absorb, the release
of a queue that a dequeue finds empty, the slot_link request register, the
pending link writes with their order and the reservation, and the sweep. A
link grant can come in any cycle in which the engine asks, and a free
acknowledge in any cycle from the one after the request, as the allocator
gives it. The sweep relies on that gap, since it takes the next slot from the
link register in the acknowledge cycle. With an acknowledge allowed in the
request cycle, the model finds the sweep following a link that has not yet
been registered. Ports, the scheduler, line resets and the competing engine
act between cycles.

Both models check in every state that each slot has exactly one owner (the
free list, a writer, a request in flight, one queue position, the scheduler
or an engine), that frames leave a queue in enqueue order, that the sweep
frees only frames queued when the line reset began, and that every state can
drain to all slots free with the egress open. The engine model keeps a
reference copy of the queues and checks against it every value that the
engine reads or writes: a dequeue's queue_state read, the entry from which an
enqueue writes (read or bypassed), every queue_state write, every link write
(only at the tail of the queue that it extends) and every link read. Between
operations it checks the tables as a whole, counting link writes that still
wait. It also checks that a dequeue's link read never finds a write to that
link still pending, that the pending link writes never overflow their queue,
and that no slot is freed while a link write to it waits. A decision taken on
a register that holds no value is an error. Slots are a symmetric type.

The pending link queue has two entries in the model, not four, because two
is the least depth at which the reservation lets two enqueues be in flight.
A link is written only at a slot that has a successor, so with four slots
the two entries cannot fill. The second size has five slots and fills them,
and it leaves out line resets and the competing engine to stay small. With
two queues at five slots the check took 359 s, over the run's limit of
300 s. At the first size the check takes about three minutes with two
threads, most of it in the liveness pass. A variant that never reopens the
egress leaves most states unable to drain, and that pass did not end within
the limit at the first size, so this variant runs at the third.

The models settled these rules:

- A slot is freed only after its link has been read. This binds the
  scheduler (it frees after the engine's done, not at its last read grant)
  and the sweep (it reads the head's link before freeing the head).
- The sweep is one operation per queue. While the egress is closed, the
  engine takes dequeues first, then port requests (which are then discards),
  then the next queue's sweep step, so a port waits for at most one queue.
- An enqueue accepted before the close completes, and the sweep frees it. A
  frame whose enqueue arrives after the reopen is queued normally.
- A closed egress takes no new calendar position. A dequeue already waiting
  at the close is served and freed by the normal rule.
- A second line reset during a sweep keeps the egress closed, and each
  release starts the sweep again at queue 0.
- The allocator also refuses a request when no slot is free, which only
  slot limits adding up to more than 340 can cause (counted in LIMIT_DROPS).
- The engine signals done after every dequeue, an empty one included, and
  answers a scheduler's next dequeue only after that done.

The engine model shows that the mended engine's rules in Queue engines hold
at its sizes, and that each of the following is needed, since its variant
is caught:

- The second of two overlapping enqueues of one queue takes the first's write
  data. From the macro's data it writes a stale head and tail.
- A dequeue takes the moved tail at its check. Without it, a dequeue that
  took the only frame takes the queue for empty, and the enqueue's frame is
  lost.
- A dequeue's link read waits for the link writes pending at its check,
  one of which can be the link that it reads.
- An enqueue absorbed into a queue that the dequeue empties writes no link
  and is written as head and tail. Its link write would land at the dequeued
  slot, and without the head write the queue is written empty.
- An enqueue reads only while the pending link queue has room for its own
  write and those of the enqueues in flight. Without that the queue
  overflows.

The models leave out core reset and queue initialization, the upper base
bits, the mapping of slots to link macros, the calendar, the credits, the
frame counts against the slot limits of other egress ports and the cycle
counts given in Queue engines. Requests enter the stage between cycles, any
number in one cycle, which covers every order that the port round robin can
give. Arbiter waits are unbounded and the link round robin is not modelled,
so any grant order is covered but no latency bound is checked. The scheduler
takes the answer and the done signal in the cycle in which they are set, a
cycle early, which only frees slots sooner. The model's sweep goes back to
the run state after every queue, as the engine does whenever a request
waits, and it reads no entry ahead of its check. No counterexample was found
on the correct models.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - entry
   * - fakeregfile_128x64 (two-port)
     - 64
     - buffer, 4 banks of 4 row groups x 4 column slices
     - 64 bits of a sixth
   * - fakeram7_256x32
     - 8
     - conn_table[p], indexed by TPN
     - valid [31], egress [18:16], queue [15:8], new_tpn [7:0]
   * - fakeram7_256x32
     - 8
     - calendar[e], indexed by position
     - valid [8], queue [7:0]
   * - fakeram7_256x32
     - 8
     - queue_state[e]
     - base_high [31:27], nonempty [26], head [25:17], head_tpn [16:9],
       tail [8:0]
   * - fakeram7_256x32
     - 4
     - slot_link, 85 entries used in each
     - base_high [21:17], next [16:8], next_tpn [7:0]

The fakeram7_256x32 has no write mask, so every write replaces a whole entry.
The wrappers have their own models, since the kit's fakeregfile model has
other ports and ORs its writes. The macros have one Liberty view, timed as
typical with a 10% derate, so every figure that rests on them is an estimate.
For static IR drop a 128x64 is taken at 2 mW and a 256x32 at 1 mW.

The kit's macro Liberty charges 1.345 pJ for every edge on a clock pin,
enabled or not, which is 7.3 mW for a free-running 128x64 at 1.35 GHz. Each
wrapper therefore clocks its macro through one clock gate per clock pin
(``u_rd_gate`` and ``u_wr_gate`` in ``sram_2p_128x64``, ``u_gate`` in
``sram_1p_256x32``), enabled by that port's read, write or chip enable, so a
port sees an edge only in a cycle that uses it. The macros ignore an edge with
the enable low, so the gates do not change what the wrappers store or
return. The gates' test enables are tied low, because no scan register sits
behind them. The layout resizes each gate to drive the 25 fF clock pin and
places it at the pin, fed from the clock net one level above the nearest
register leaf.

Interfaces between the levels
-----------------------------

Every fabric signal is registered on both sides of the boundary: ig_ outputs
and eg_credit, st_ and ev_ outputs leave the partition from flops, and the top
drives ig_ready, eg_ and cfg_ from flops beside the partition's inner edge.
A transfer on ig_ happens in a cycle with ig_valid and ig_ready both high, and
port_in keeps room for a transfer in every cycle in which it drives ig_ready
high. eg_ has no ready; the credits bound it.

port_in registers ig_valid, ig_sof, ig_abort, ig_tpn and ig_data in every
cycle, with no logic before the flops, and handles a transfer in the next
cycle, from a copy of the ig_ready that it drove. A sixth therefore enters
its buffer one cycle after the transfer, and ig_ready is computed from the
buffer count alone. Room is still kept because ig_pack offers a sixth at most
every other cycle, so no two transfers are in consecutive cycles, and an
assertion in port_in checks this. The ingress write path, the lookup request
and the RX_FRAMES and ABORTS events are one core cycle later than the
partition's transfer.

Fabric budgets. Of the 740.7 ps core period, a partition's fabric path gets
the flop and 40% of the period inside the partition, and the top gets 60%
for its wire across the channel and into its flop. The partition's
constraints therefore set an input and output delay of 60% of the period
(444 ps) on its fabric ports.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - from
     - insertion
     - skew
   * - port_clk
     - partition pin
     - at most 380 ps at both rates and in scan
     - 60 ps
   * - core_clk inside a partition
     - partition pin
     - 200 ps
     - 40 ps
   * - core_clk
     - top port, across both levels
     - at most 650 ps
     - 120 ps

The partition's core_clk budget is what is left of the 650 ps after the top's
trunk from the die edge to the partition pins (about 400 ps across up to
450 um) and the scan multiplexer. The top balances each partition's core_clk
pin to arrive the partition's measured insertion earlier than its own
registers and SRAM clock pins.

Scan
----

Each partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``), two on
the port_clk tree and two on the core_clk tree. The top has eight chains of
its own. At the top, ``scan_in[7:0]`` and ``scan_out[7:0]`` are the top's
chains and ``scan_in[8+4N+k]`` and ``scan_out[8+4N+k]`` are chain k of
partition N, so K is 40. Flops are swapped for scan flops after the floorplan
and stitched by location after the first global placement. No chain crosses
between trees without a lockup latch, and none ends on a synchronizer's first
stage. scan_en drives the test enable of every clock gate with scan registers
behind it and gets its own buffer tree. The SRAM wrappers' gates have no
scan register behind them and keep their test enables tied low. The scan ports stand in the RTL with the outputs tied low.

Size
----

The plan estimated about 33,000 cells for a partition, half of them in its
crossing buffers, and about 38,000 for the top's own logic. The first
synthesis at the slow corner gave far fewer for the partition and more for
the top:

.. list-table::
   :header-rows: 1

   * - level
     - crossing depth
     - cells
     - cell area (um2)
   * - osux_port
     - 7
     - 12,216
     - 2,525
   * - osux_port
     - 12
     - 14,126
     - 3,003
   * - osux_port
     - 13
     - 14,872
     - 3,126
   * - osux_top (own cells, macros aside)
     - 12
     - 87,470
     - 13,004

The partition is about 45% of its estimate. Its crossing buffers are 43% of
its cells, close to the planned half, but each buffer is 13 words of 130 flops
with a one-hot read multiplexer, about 3,200 cells, where the estimate
assumed about 8,000. The staging buffer is 5,500 cells. No function was left
out and none was added, so the planned partition size is corrected to about
15,000 cells. The top is 2.3 times its estimate, mostly because each port_in
holds four 256-bit sixths (4,800 cells each, 38,000 in all) and the two
crossbars take about 6,900 cells each. The locked cell ceilings (66,000 and
76,000) are set on twice the old estimates; the top's synthesized netlist
stays within the 1.5 times that sign-off allows.

Floorplan
---------

The top is about 3:2. Ports 0 to 3 are stacked north to south along the west
edge and ports 4 to 7 along the east edge, mirrored (MY), so that port N+4
faces port N. Each partition is about 2:1 with its line pins on the outer
edge and its fabric and scan pins on the inner edge. Channels between
partitions and between a partition and the die edge are at most 12 um. The
line synthesizer's keep-out (a sixth of the die width by a fifth of its
height) sits on the south edge, east of center. The sixteen rate-clock pins
enter beside it and the port clock multiplexers sit next to them. core_clk,
APB and scan enter on the north edge, where apb_regs sits.

The four banks sit in a row mid-die, directly above the keep-out, each a
block of sixteen macros in four columns, pin edges toward the channels that
carry the row-group decode and the read multiplexers. The crossbars and the
arbiters sit in the band north of the banks, where the sixteen 256-bit buses
from the partitions meet them. port_in and port_out sit beside each
partition's inner edge. Connection table, calendar and queue state macros sit
north of the crossbar band with the scheduler and queue manager logic, and
the slot links beside the banks.

Partition area is sized for 68% at the final layout: synthesized cell area x
1.12 for scan x 1.16 for repair and the tree, divided by 0.68. The first
synthesis sets the figures in the flow. Partitions route on M1 to M6, the
top on M1 to M7, and M8 and M9 carry only power. The static IR drop limit of
3% per rail is shared as 0.6% inside a partition and 2.4% at the top, because
the banks draw 32 mW each in about 7,700 um2.
