Scan shift on the routed netlists
=================================

Every scan chain of the partition and of the top was flushed in the simulator
on the frozen routed netlists (``build/snap/osux_port/final.v`` and
``build/snap/osux_top/final.v``, the top with eight copies of the partition
netlist and the macro models from ``rtl/macros``). Fill, tap and decap cells,
which have no pins, were left out of the simulated copies. The cell models are
the kit's RVT models, with LVT and SLVT copies renamed at run time.

scan_mode and scan_en were held high and scan_clk ran at 8 ns. At the partition
the testbench drives core_clk and port_clk from scan_clk, as the top does in
scan. At the top, core_clk and pclk were held low, the rate clocks were held
low and every reset was held inactive. Each chain got its own pseudo-random
sequence, applied a quarter period before each rising edge, and scan_out was
read three quarters of a period after it. A run shifts the longest expected
chain plus 432 bits.

The expected length and polarity of each chain come from the netlist itself.
``scripts/scan_sim/trace_chains.py`` follows each scan_in port through
buffers, inverters and lockup latches to the SI pin of the next scan flop, and
on to the scan_out port, and fails on a chain that stops, forks, loops or
ends on another port. At the top it enters a partition at its scan_in pin and
adds that partition's own trace. Each scan flop counts one stage, a lockup
latch none. Because SDFHx1 drives the chain from QN, a chain must invert once
per flop, so the expected polarity is the parity of its flop count, and other
inverting cells on a chain must come in pairs. The flop counts were also
compared with the flow's chain report (``scan_chains.tsv``) wherever it lists
the chain.

``scripts/scan_sim/check_shift.py`` then searches every length from 1 to the
number of shifted bits, at both polarities, for the one at which every known
bit of scan_out equals the scan_in bit that many edges earlier. At least 300
bits must be compared. A chain fails if it never follows, or follows at
another length or polarity than expected.

Commands
--------

::

  scripts/scan_sim/run_scan_sim.sh port port build/snap/osux_port/final.v "" build/snap/osux_port/scan_chains.tsv
  scripts/scan_sim/run_scan_sim.sh top top build/snap/osux_port/final.v build/snap/osux_top/final.v build/snap/osux_top/scan_chains.tsv
  scripts/scan_sim/run_bad_inputs.sh build/snap/osux_port/final.v build/snap/osux_top/final.v

With delays, the SDF of each level is written first and given as sixth
argument::

  PNR_DESIGN=osux_port PNR_OUT=build/scan_sim/sdf SDF_MODE=scan SDF_ODB=build/snap/osux_port/final.odb \
    SDF_SPEF=build/snap/osux_port/final.spef tools/netlist_sim.sh sdf scripts/mux_sim/write_sdf.tcl build/scan_sim/sdf/port.log
  PNR_DESIGN=osux_top PNR_OUT=build/scan_sim/sdf SDF_MODE=scan SDF_ODB=build/snap/osux_top/final.odb \
    tools/netlist_sim.sh sdf scripts/mux_sim/write_sdf.tcl build/scan_sim/sdf/top.log
  scripts/scan_sim/run_scan_sim.sh port port_sdf build/snap/osux_port/final.v "" build/snap/osux_port/scan_chains.tsv \
    build/scan_sim/sdf/osux_port_scan_tt.sdf
  scripts/scan_sim/run_scan_sim.sh top top_sdf build/snap/osux_port/final.v build/snap/osux_top/final.v \
    build/snap/osux_top/scan_chains.tsv build/scan_sim/sdf/osux_top_scan_tt.sdf

Results
-------

Both levels passed. The static trace found every scan flop on a chain
(8,073 in the partition, 21,744 in the top's own logic) and no lockup latch,
which matches the flow's report.

.. list-table:: Chains, zero-delay netlist
   :header-rows: 1

   * - chains
     - flops
     - other inverting cells
     - expected polarity
     - measured length and polarity
     - bits compared
   * - partition 0
     - 1,169
     - 16
     - inverting
     - 1,169, inverting
     - 2,131
   * - partition 1
     - 1,170
     - 0
     - non-inverting
     - 1,170, non-inverting
     - 2,130
   * - partition 2 and 3
     - 2,867
     - 6 and 10
     - inverting
     - 2,867, inverting
     - 433
   * - top 0 to 5
     - 3,093
     - 0
     - inverting
     - 3,093, inverting
     - 434
   * - top 6
     - 3,094
     - 0
     - non-inverting
     - 3,094, non-inverting
     - 433
   * - top 7 (pclk)
     - 92
     - 0
     - non-inverting
     - 92, non-inverting
     - 3,435
   * - top 8+4N (partition N, chain 0)
     - 1,169
     - 16
     - inverting
     - 1,169, inverting
     - 2,358
   * - top 9+4N (chain 1)
     - 1,170
     - 0
     - non-inverting
     - 1,170, non-inverting
     - 2,357
   * - top 10+4N and 11+4N (chains 2 and 3)
     - 2,867
     - 6 and 10
     - inverting
     - 2,867, inverting
     - 660

The rows for N = 0 to 7 are alike. ``build/scan_sim/<run>/chains.tsv`` holds
one row per chain. The other inverting cells are repair's inverter pairs and
leave the polarity unchanged.

Both levels were also run with delays. The static timer wrote an SDF in mode
scan at TT, the partition's from its own routed SPEF and the top's from wires
estimated on placement (extraction of the routed top stops on its shorts). The
maximum values were annotated. In the top run only the top's cells carry
delays, and the partitions' insides stay at zero delay.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - shift cycles
     - delays
     - chains following as expected
     - time (s)
   * - partition
     - 3,299
     - none
     - 4 of 4
     - 4
   * - top
     - 3,526
     - none
     - 40 of 40
     - 34 to 38
   * - partition
     - 3,299
     - TT, partition SPEF
     - 4 of 4
     - 37
   * - top
     - 3,526
     - TT, estimated wires, top cells only
     - 40 of 40
     - 746

Times are wall clock for the whole script, with one simulation thread and two
build threads, while other layouts and simulations ran on the machine. The
four bad copies took 76 to 104 s together.

Bad inputs
----------

``scripts/scan_sim/make_bad_chain.py`` writes a copy of a netlist under
``build/scan_sim/bad/`` with the SI pin of one scan flop either tied low or
fed through an added INVx1. The flops were taken from the good netlist's trace.
Every copy was caught, on its own chain alone:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - chain
     - check's verdict
   * - partition
     - SI of ``u_full_drop_sync/pulse_q`` (last flop) tied low
     - 2
     - never follows (best partial match 0.547)
   * - partition
     - inverter ahead of ``u_ig_fifo/g_word[1].word_q[28]`` (first flop)
     - 1
     - other polarity (1,170, inverting)
   * - top
     - SI of ``u_apb_regs/u_bridge/resp_rdata[28]`` (last flop) tied low
     - 4
     - never follows (best partial match 0.547)
   * - top
     - inverter ahead of ``u_apb_regs/u_bridge/u_ack_sync/stage1_q`` (first flop)
     - 7
     - other polarity (92, inverting)

The static trace failed the same chains on its own (``chain stops at net
_08078_ after 2866 flops`` and ``1 inverting cells besides the flops``).

A delayed partition run that selected the typical values, which the SDF does
not hold, ended with simulation status 4 (``netlist_sim: delays not applied``)
and ``SCANSIM typ_selection: FAIL``.

Not checked
-----------

- Capture is not simulated: scan_en stays high throughout, so the functional
  paths into the scan flops and the test enables' effect on capture are
  untested here.
- A chain of wrong length was not among the bad inputs.
- The delayed runs use TT alone, with the maximum of each SDF triple. The top's
  wires are estimates, and the partition netlists inside the top run at zero
  delay. The timing checks of the cell models were off in those runs, so a
  setup or hold violation shows only if it changes a shifted bit.
- The rate clocks were held low at the top. They run the multiplexers'
  synchronizers in scan mode, which are on no chain.

Routed netlists after the last RTL changes
------------------------------------------

``make scan-sim`` on the routed top of commit d04ce61 and the partition: the
partition's 4 chains and the top's 40 follow at their traced lengths and
polarities (top chains 0 to 6 of 3,927 or 3,928 flops, chain 7 of 92, and
chains 8 to 39 through the partitions), 4,360 shift cycles in 27 s at zero
delay. ``make mux-sim`` on the same top passes on all eight ports at zero
delay (shortest phase 572.4 ps, no rate check wrong).
