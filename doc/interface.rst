Hutch-OSUX interface
====================

This is what is seen at the ports and registers of ``osux_top`` and of the
partition ``osux_port``. The frame and header format, the rates and the
resets are given in the specification (see *Hutch-OSUX specification*,
sections Frames, Rates and Resets).

Top ports
---------

N is 0 to 7. Every port is synchronous to the clock named in its row.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - core_clk
     - in
     -
     - core clock, 1.35 GHz
   * - core_rst_n
     - in
     - async
     - core reset, low active, at least 40 ns
   * - pclk
     - in
     -
     - APB clock, 100 MHz
   * - presetn
     - in
     - async
     - APB reset, low active, at least 30 ns
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - pclk
     - APB4 control
   * - apb_paddr[15:0]
     - in
     - pclk
     - byte address; bits [1:0] are ignored
   * - apb_pprot[2:0]
     - in
     - pclk
     - accepted and ignored
   * - apb_pstrb[3:0]
     - in
     - pclk
     - byte strobes of a write
   * - apb_pwdata[31:0]
     - in
     - pclk
     - write data
   * - apb_prdata[31:0]
     - out
     - pclk
     - read data, valid with apb_pready
   * - apb_pready
     - out
     - pclk
     - completes the access phase
   * - apb_pslverr
     - out
     - pclk
     - error response, valid with apb_pready
   * - otu4_clk_N
     - in
     -
     - port N 100G clock, 873.5 MHz
   * - otu2_clk_N
     - in
     -
     - port N 10G clock, 83.66 MHz
   * - line_rst_n_N
     - in
     - async
     - port N line reset, low active, at least 40 ns
   * - rxN_data[127:0]
     - in
     - port N
     - ingress word
   * - rxN_valid
     - in
     - port N
     - rxN_data holds a word
   * - rxN_sof
     - in
     - port N
     - the word is word 0 of a frame
   * - txN_data[127:0]
     - out
     - port N
     - egress word
   * - txN_valid
     - out
     - port N
     - high in every cycle outside line reset
   * - txN_sof
     - out
     - port N
     - the word is word 0 of a frame
   * - txN_ready
     - in
     - port N
     - the framer takes txN_data in this cycle
   * - scan_clk
     - in
     -
     - scan shift clock, 125 MHz
   * - scan_mode
     - in
     - static
     - 1 puts every scan flop on scan_clk and holds resets inactive; changes
       only while every reset is asserted
   * - scan_en
     - in
     - scan_clk
     - shift enable
   * - scan_in[39:0], scan_out[39:0]
     - in, out
     - scan_clk
     - chains 0 to 7 are the top's; chain 8+4N+k is chain k of partition N

"Port N" is the clock that port N's rate select chooses: otu4_clk_N after a
reset, otu2_clk_N when bit 1 of PORT_CTRL is set.

Line side
---------

A word is taken from rxN_data in each port cycle with rxN_valid high. Gaps
(rxN_valid low) may fall anywhere, inside a frame too. A frame is the word
with rxN_sof and the eleven valid words after it.

.. list-table:: Ingress outcomes
   :header-rows: 1

   * - case
     - outcome
   * - data OSU with a good HCRC, valid connection entry, egress open and
       under its slot limit
     - switched; counted in RX_FRAMES of the ingress port and TX_FRAMES of
       the egress port
   * - idle OSU (type not 1) with a good HCRC
     - discarded, not counted
   * - HCRC failed
     - discarded, RX_CRC_ERRORS
   * - port disabled, or too few free crossing-buffer words at word 0
     - discarded whole, RX_FULL_DROPS
   * - crossing buffer full after word 0, or a new rxN_sof before word 11
     - the frame is cut and ends with an abort; ABORTS
   * - no valid connection entry for (port, TPN)
     - discarded, LOOKUP_MISSES
   * - egress closed or at its slot limit
     - discarded, LIMIT_DROPS
   * - valid word outside a frame
     - discarded, not counted

A frame cut after a lookup miss or a refused slot counts in ABORTS as well.

On egress each port sends one 12-word OSU after another, advancing one word
in each cycle with txN_ready high. At a frame boundary it sends the next
frame that the calendar has delivered, or else an idle OSU, counted in
TX_UNDERRUNS. A switched frame leaves with its TPN replaced by the entry's new
TPN and its HCRC recomputed; every other bit is unchanged. Frames of one
queue leave in the order in which they arrived, a frame arriving when its
last word is taken at rx. Frames of different queues, or of one queue from
different ingress ports that arrive within one frame time of each other,
leave in an order that is free. Where the two ingress ports run at different
rates, the frame time is that of the slower port.

Calendar
~~~~~~~~

Each egress port walks its calendar positions 0 to CAL_LAST in turn, one
position for each frame it sends. A position that names a queue with a frame
sends that queue's oldest frame. A position that is invalid or names an empty
queue sends an idle OSU, counted in TX_IDLES. When CAL_LAST is written, the
walk continues from its current position and wraps at the new last position;
a current position above it wraps at once. After a core reset every walk
starts at position 0, and a disabled port keeps its position. A write to a calendar entry takes
effect the next time the position is read, which is at most 11 core cycles
before its frame starts toward the partition.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - APB write to a connection entry while frames with that TPN arrive
     - each frame uses the whole entry as it was either before or after the
       write; every frame whose word 0 reaches the top after the APB access
       completes uses the new entry
   * - APB write to a calendar entry while its position is being served
     - the frame being served keeps the old entry; the next visit uses the new
       one
   * - two ingress ports enqueue to one queue in one cycle
     - both frames are queued, in an order that is free
   * - dequeue and enqueue on one queue at once
     - the engine takes the dequeue first; an empty queue gives an idle OSU
       even if a frame is being enqueued in the same cycle
   * - APB read of a counter while it increments
     - the value before or after the increment, never a mix of the two
   * - rate switch while frames are in flight on the port
     - from the PORT_CTRL write until 40 cycles of the new clock after
       PORT_STATUS bit 2 shows the new rate, frames of that port in either
       direction may be lost, cut (counted as ABORTS), or sent as idle OSUs
       (TX_UNDERRUNS); none leaves twice or out of order, and every frame
       between two other ports leaves exactly once and in order
   * - frames for an egress port in line reset
     - dropped at lookup (LIMIT_DROPS); a frame already allocated or queued
       is discarded and counted in no register

APB
---

The slave is APB4 on pclk. Every access except to ID and INFO crosses to the
core clock through a request and acknowledge handshake, so an access takes
about five pclk cycles and pready is low until it is done. An access to an
unmapped address, a write to a read-only register and a table write whose
pstrb is not 4'hF end with pslverr and change nothing. A register write
applies the byte strobes.

Register map
~~~~~~~~~~~~

Per-port registers are at 0x0100 + 0x40 x N. Register bits not listed read
as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ID
     - RO
     - 0x4F535558
     - identifies the block
   * - 0x0004
     - INFO
     - RO
     - see bits
     - [7:0] CROSSING_DEPTH, [15:8] credits per port
   * - +0x00
     - PORT_CTRL
     - RW
     - 0
     - [0] enable, [1] rate (0 100G, 1 10G)
   * - +0x04
     - SLOT_LIMIT
     - RW
     - 42
     - [8:0] most frames held for this egress port
   * - +0x08
     - CAL_LAST
     - RW
     - 255
     - [7:0] last calendar position used
   * - +0x0C
     - PORT_STATUS
     - RO
     - see bits
     - [0] line reset held, [1] egress open, [2] 10G clock running
   * - +0x10
     - RX_FRAMES
     - RO
     - 0
     - frames whose word 0 reached the top
   * - +0x14
     - RX_CRC_ERRORS
     - RO
     - 0
     - ingress frames with a failed HCRC
   * - +0x18
     - RX_FULL_DROPS
     - RO
     - 0
     - ingress frames dropped at word 0
   * - +0x1C
     - LOOKUP_MISSES
     - RO
     - 0
     - ingress frames with no valid connection entry
   * - +0x20
     - LIMIT_DROPS
     - RO
     - 0
     - ingress frames refused a slot
   * - +0x24
     - ABORTS
     - RO
     - 0
     - ingress frames ended by an abort
   * - +0x28
     - TX_FRAMES
     - RO
     - 0
     - data frames sent toward egress port N
   * - +0x2C
     - TX_IDLES
     - RO
     - 0
     - idle OSUs requested by the calendar
   * - +0x30
     - TX_UNDERRUNS
     - RO
     - 0
     - idle OSUs that egress port N built for lack of a frame
   * - +0x34
     - QUEUED
     - RO
     - 0
     - [8:0] frames held for egress port N

To change a port's rate, the line stops at a frame boundary, software writes
PORT_CTRL with bit 0 set and the new bit 1, and reads PORT_STATUS until bit 2
shows the new rate; the line then starts at the new rate. Rate writes need
not wait for PORT_STATUS, and the last written rate takes effect. What the
port may lose meanwhile is given under Collisions.

The counters are 32 bits, wrap, and are cleared by core_rst_n only.
PORT_CTRL, SLOT_LIMIT and CAL_LAST are the traffic configuration, reset by
core_rst_n and not by presetn. TX_UNDERRUNS also counts the idle OSUs sent
while the port is disabled or its egress is closed.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - table
     - entry
   * - 0x4000 + 0x400 x p + 4 x tpn
     - conn_table[p]
     - [31] valid, [18:16] egress, [15:8] queue, [7:0] new TPN
   * - 0x6000 + 0x400 x e + 4 x position
     - calendar[e]
     - [8] valid, [7:0] queue

Table entries hold all 32 bits as written. The tables keep their contents
through core_rst_n and are undefined after power-up, so software writes every
connection entry that a line may use and every calendar position up to
CAL_LAST before it enables a port. A table access waits for a free cycle of
the macro, which the traffic leaves within a few core cycles.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - core_clk, core_rst_n
     - in
     -
     - core clock and core reset
   * - port_clk, line_rst_n
     - in
     -
     - port clock from the top's multiplexer and the line reset
   * - rx_data[127:0], rx_valid, rx_sof
     - in
     - port_clk
     - ingress words
   * - tx_data[127:0], tx_valid, tx_sof
     - out
     - port_clk
     - egress words
   * - tx_ready
     - in
     - port_clk
     - egress advance
   * - ig_valid, ig_sof, ig_abort
     - out
     - core_clk
     - ingress transfer, word 0 sixth, abort (no data)
   * - ig_tpn[7:0]
     - out
     - core_clk
     - TPN of the frame, valid with ig_sof
   * - ig_data[255:0]
     - out
     - core_clk
     - sixth
   * - ig_ready
     - in
     - core_clk
     - the top takes a transfer in this cycle
   * - eg_valid, eg_sof, eg_idle
     - in
     - core_clk
     - egress transfer, first sixth, idle request (no data)
   * - eg_tpn[7:0]
     - in
     - core_clk
     - new TPN, valid with eg_sof
   * - eg_data[255:0]
     - in
     - core_clk
     - sixth
   * - eg_credit
     - out
     - core_clk
     - one credit (one sixth) returned
   * - cfg_enable
     - in
     - core_clk
     - port enable
   * - st_line_reset
     - out
     - core_clk
     - line reset held, as seen by the core side
   * - ev_crc_error, ev_full_drop, ev_underrun
     - out
     - core_clk
     - one-cycle event pulses
   * - scan_mode, scan_en
     - in
     - static, scan_clk
     - scan controls
   * - scan_in[3:0], scan_out[3:0]
     - in, out
     - scan_clk
     - partition chains
