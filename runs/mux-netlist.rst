Port clock multiplexers on the routed top
=========================================

The eight port clock multiplexers were simulated in the routed top netlist
(``build/snap/osux_top/final.v``) through rate switches and a core reset, and
every high and low phase at each partition's ``port_clk`` pin was measured.
The partitions were stubs (``scripts/mux_sim/osux_port_stub.sv``) that tie
their outputs low, since nothing inside a partition feeds the multiplexers.
The monitor in the testbench reads the pin by its hierarchical name, so a run
with the routed partition netlists in place of the stubs is the same command
with the partition netlist as third argument. That was done once at zero delay
and gave the same phases.

Stimulus
--------

core_clk ran at 740.7 ps and pclk at 10 ns. Each otu4_clk_N ran at 1144.8 ps
from an offset of 41 + 137.3 N ps and each otu2_clk_N at 11953 ps from
2711 + 1493.7 N ps, so that every port met a different alignment of its two
rate clocks. scan_mode and scan_en were low. The rate was switched by APB
writes to PORT_CTRL (bit 1), 60 ns apart from port to port:

.. list-table::
   :header-rows: 1

   * - time (ns)
     - step
     - rate expected at the next check
   * - 0 to 100
     - core reset (100 ns), APB reset (40 ns), line resets
     - 100G
   * - 560 to 980
     - ports 0 to 7 to 10G
     - 10G
   * - 1440 to 1860
     - ports 7 to 0 back to 100G
     - 100G
   * - 2320 to 2740
     - ports 0 to 7 to 10G
     - 10G
   * - 3140 to 3200
     - core reset of 60 ns, at 10G
     - 100G
   * - 3660 to 3840
     - even ports to 10G
     - 10G on even ports, 100G on odd

Measurement starts at the release of the first core reset. From then on each
change of the pin ends a phase, so a glitch of zero width counts as a phase of
0 ps, and a change to x or z fails the port. A phase shorter than 572 ps fails.
At each check, 400 ns after the last write of a step, the last four phases must
lie within 10% of the expected half period (572.4 or 5976.5 ps) and the last
edge must be less than one expected period old. The final check is the rate
that each port must end on. Phases that end within 300 ns of a port's own write,
or of the core reset, are also reported apart from the others as switch
windows.

Commands
--------

::

  scripts/mux_sim/run_mux_sim.sh zero_delay build/snap/osux_top/final.v stub
  scripts/mux_sim/run_mux_sim.sh zero_delay_partitions build/snap/osux_top/final.v build/snap/osux_port/final.v
  scripts/mux_sim/run_mux_sim.sh sdf_max build/snap/osux_top/final.v stub build/mux_sim/sdf/osux_top_otu4_tt.sdf
  scripts/mux_sim/run_bad_inputs.sh build/snap/osux_top/final.v

The SDF was written by the static timer from the routed top
(``scripts/mux_sim/write_sdf.tcl`` through ``tools/netlist_sim.sh sdf``, with
``SDF_ODB`` set to the frozen database) at TT in mode otu4. Extraction stops
on the routed top's shorts, so the wires were estimated from placement, as in
the flow's final timing. The minimum values were run as well, with
``NETLIST_SIM_SDF_MTM=min``.

Zero delay
----------

Every port passed. No phase was shorter than 572.4 ps, none was unknown, and
every rate check found the expected rate.

.. list-table::
   :header-rows: 1

   * - port
     - phases
     - shortest high (ps)
     - shortest low (ps)
     - longest (ps)
     - rate changes seen
     - final rate
   * - 0
     - 2,775
     - 572.4
     - 572.4
     - 35,134
     - 5
     - 10G
   * - 1
     - 4,036
     - 572.4
     - 572.4
     - 27,239
     - 4
     - 100G
   * - 2
     - 3,427
     - 572.4
     - 572.4
     - 28,831
     - 5
     - 10G
   * - 3
     - 4,612
     - 572.4
     - 572.4
     - 30,423
     - 4
     - 100G
   * - 4
     - 4,119
     - 572.4
     - 572.4
     - 30,870
     - 5
     - 10G
   * - 5
     - 5,190
     - 572.4
     - 572.4
     - 32,462
     - 4
     - 100G
   * - 6
     - 4,771
     - 572.4
     - 572.4
     - 34,054
     - 5
     - 10G
   * - 7
     - 5,750
     - 572.4
     - 572.4
     - 34,501
     - 4
     - 100G

The longest phase of each port is the low gap of a handover. A zero-delay run
shows the function of the gating logic alone.

With delays
-----------

With the SDF annotated (2,046,103 of 2,049,351 cell paths and 406,036 of
407,150 wires), every port fails the 572 ps limit, but not at a switch. At
100G the pin's high phase is stretched and its low phase shortened by 8 to
16 ps in steady running, and the switch windows have exactly the same minima.
No glitch, no unknown value and no wrong rate was seen.

.. list-table:: Shortest phases with delays (ps), maximum values
   :header-rows: 1

   * - port
     - high, switch windows
     - low, switch windows
     - high, steady
     - low, steady
     - phases under 572 ps
   * - 0
     - 588.2
     - 556.6
     - 588.2
     - 556.6
     - 1,158
   * - 1
     - 585.2
     - 559.6
     - 585.2
     - 559.6
     - 1,852
   * - 2
     - 584.3
     - 560.5
     - 584.3
     - 560.5
     - 1,519
   * - 3
     - 583.5
     - 561.3
     - 583.5
     - 561.3
     - 2,172
   * - 4
     - 588.5
     - 556.3
     - 588.5
     - 556.3
     - 1,900
   * - 5
     - 585.7
     - 559.1
     - 585.7
     - 559.1
     - 2,490
   * - 6
     - 584.9
     - 559.9
     - 584.9
     - 559.9
     - 2,262
   * - 7
     - 581.2
     - 563.6
     - 581.2
     - 563.6
     - 2,800

The first delayed run selected the typical values, which the SDF does not
hold, so every value was left empty and the run repeated the zero-delay
figures without a warning. The wrapper now counts the applied and empty
values and fails a run in which the delays were not applied. The figures
above are from the maximum values. The minimum values give 557.4 to 564.4 ps
for the shortest low phase. At 10G
the phases are 5961 and 5992 ps, well clear of the limit.

The distortion comes from the path itself. From otu4_clk_0 to the pin of
``u_port0`` the clock passes nine cells, and each falls slower than it rises:

.. list-table:: Port 0, 100G path, SDF maximum values (ps)
   :header-rows: 1

   * - cell
     - rise
     - fall
   * - ``clkbuf_0_otu4_clk_0`` (BUFx12f)
     - 15.97
     - 18.60
   * - ``u_clkmux0/u_gate_otu4/u_icg`` (ICGx1)
     - 14.12
     - 14.05
   * - ``u_clkmux0/u_or/u_cell`` (OR2x2)
     - 13.09
     - 14.12
   * - ``u_clkmux0/u_scan_mux/u_cell`` (AO22x2)
     - 19.77
     - 21.80
   * - five tree buffers (BUFx12f) to the pin
     - 86.54
     - 101.58
   * - sum
     - 149.49
     - 170.15

The falling edge therefore arrives about 20 ps later than the rising edge
before wire delays, which shortens every low phase. The testbench clocks are
ideal with a 50% duty cycle, so the whole shortfall is the path's. The limit
of 572 ps equals the half period of otu4_clk, so it leaves no room for any
duty-cycle distortion at the pin. Either the limit must carry an allowance for
distortion of the clock path, or the path must be balanced so that rise and
fall match within a fraction of a picosecond. This is open.

Bad inputs
----------

``scripts/mux_sim/make_bad_mux.py`` writes a copy of the top netlist with one
multiplexer changed. Both copies were run at zero delay.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - force_enable
     - ENA of ``u_clkmux3/u_gate_otu2/u_icg`` tied high
     - port 3 failed, the other ports passed: 208 phases under 572 ps (the
       shortest a low phase of 2.3 ps), two rate checks wrong
   * - rising_status
     - ``u_clkmux5/otu4_stopped`` moved to a rising-edge flop (DFFHQNx1)
     - passed

The first lines of the forced copy's log::

  muxsim: port 3 low phase of 96.4 ps ended at 102912.5 ps
  muxsim: port 3 low phase of 88.7 ps ended at 120745.6 ps
  muxsim: port 3 at 4240.0 ns: last phases 572.4 6348.0 520.8 572.4 ps, expected 572 ps: WRONG

The rising-edge status is not caught, and cannot be in this sequence. The
status then rises half a 100G cycle later than the gate has stopped, which only
delays the 10G side's start. The rate select is held for 96 core cycles between
changes, so the two sides are never requested at once, and a late status does
no harm. A status that rises too early is a different fault, which no copy
tried.

Run times
---------

.. list-table::
   :header-rows: 1

   * - run
     - time (s)
   * - SDF of the routed top at TT (two threads)
     - 28
   * - zero delay, stubs
     - 18 to 23
   * - zero delay, routed partitions
     - 19
   * - SDF, maximum values
     - 21
   * - SDF, minimum values
     - 22
   * - both bad copies
     - 35 to 45

Times are wall clock for the whole script, with one simulation thread and two
build threads, while other layouts ran on the machine.

Not checked
-----------

- Delays only at TT, with wires estimated from placement. The SDF was written
  in mode otu4, where scan_mode is held low, so 2,398 arcs from constants hold
  0 in it. SS and FF were not run.
- With delays, the partitions were stubs, so the partition's own port_clk tree
  was not simulated. The phases were measured at the partition pin, not at its
  flops.
- The writes to one port were at least 460 ns apart, so the 96-cycle hold-off
  in core_regs never held back a change.
- Eight fixed alignments of the rate clocks, one run each, with no drift or
  jitter.
- The timing checks of the cell models were off in the delayed runs.
