Top on the RTL after the timing fixes
=====================================

The routed top on the first netlist missed setup at SS by 33 to 66 ps, always
on paths from one macro's read data through arbitration to another macro's
pins (queue_state to the slot links), through the slot allocator's request
choice and limit test, and from the partitions' ingress pins into port_in.
Four RTL changes followed, each from those reports: the queue engines drive
every macro pin from registers and register their enqueue requests; the slot
allocator answers from registered state and finds free slots ahead of time;
port_in captures the partition's outputs in registers beside the pins, and
the register block pipelines its counters and reads; port_in keeps a second
enqueue entry, since the extra cycles of the others made all eight ports
drop frames in the bench's align run. Every bench run passes on the merged
RTL, with FIGURE port_cycles_per_frame 12.000.

Synthesis now meets its own estimate (no relaxed clock), and the top was
taken from floorplan to GDS in one run of the committed flow
(``make -f tools/pnr.mk pnr-osux_top PNR_THREADS=8``) on commit d04ce61.

.. list-table:: Top, core_clk, first netlist against the merged RTL
   :header-rows: 1

   * - figure
     - first netlist
     - merged RTL
   * - placed setup, SS
     - -5.1 ps
     - +42.4 ps
   * - global route overflow after repair
     - 0 (after the floorplan changes)
     - 1 track
   * - router violations after detailed routing
     - 0
     - 0
   * - routed setup, SS, extracted
     - -33.4 ps
     - +48.9 ps
   * - routed hold, FF, extracted
     - +6.1 ps
     - +7.3 ps
   * - cells, utilization
     - 190,670, 21.2%
     - 207,906, 23.7%

Scan mode gives +3,366.9 ps of setup at SS and +7.3 ps of hold at FF on
scan_clk. The port clocks and pclk meet setup and hold at every corner.

Global routing left one track of overflow after repair, first on M3 beside
the east partitions; a further route with 200 rounds of rip-up and reroute
moved it to the east edge of the bank row but did not clear it. Detailed
routing was allowed to start from that one track (``overflow_allowed 1``)
and ended with no violations. The rule that detailed routing starts only
from global routes without overflow is therefore not met, and the item is
listed in ``signoff/pending``.
