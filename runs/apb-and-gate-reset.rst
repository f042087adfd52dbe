APB completion and the 10G clock gate at a core reset
=====================================================

Two defects of Release 1.0 showed at a fall of core_rst_n: an APB access in
progress completed during the reset, and the enable of a port's 10G clock
gate could fall inside the gate latch's window and leave a runt pulse on the
port clock. Both are mended in the top alone, so the partition is unchanged.
The runs below are RTL bench runs in Verilator, a synthesis of the top and
the multiplexer's netlist simulation at zero delay on the synthesized top.
The layout and the runs that need it are still to come.

APB access across a core reset
------------------------------

The core half of ``apb_bridge`` cleared ``ack`` on the core reset, but an
acknowledge already raised, or already in the pclk synchronizer, still
reached the pclk half. That half had no view of the core reset, so it raised
pready during the reset. A write had then landed before the reset and was
cleared by it, and a read returned the value from before the reset.

The core reset now reaches pclk through a reset synchronizer of its own
(``u_apb_core_rst_sync``, two flops). In ``P_WAIT`` an acknowledge seen while
that reset is asserted ends the handshake without pready. The master still
holds the access, so ``P_IDLE`` requests it again once the stale acknowledge
has dropped, and the core carries it out after the queue initialization,
since it starts only with ``core_ready``. Only the pready flop samples the
asynchronously asserted reset, so no other flop of the pclk half can resolve
differently from it. ID and INFO still answer at once from the pclk half.
An access caught after its ack is carried out twice, once before the reset
and once after. The reset clears what the first did to the registers, and a
repeated table write writes the same entry.

An access whose pready is already set when the reset falls has ended, and
the reset then undoes a write. With these clocks that is the last half pclk
cycle of an access (falls from 35.0 ns after the setup edge). This cannot be
closed without moving pready asynchronously.

10G clock gate enable at a core reset
-------------------------------------

Nothing clocked lay between core_rst_n and ENA of ``u_gate_otu2``.
``u_otu2_rst_sync`` cleared at once, and its output cleared
``mux_enable_sync`` asynchronously. A fall of ENA inside the latch's setup
and hold window at a rising edge of otu2_clk could leave the latch unsettled
as the AND opened. ``mux_enable_sync`` now clears synchronously from the
asserted 10G reset, so ENA moves just after a rising edge, while the latch
is closed. The 16 enable flops lose their asynchronous clear, and no flop is
added. The ICG, the OR and the scan multiplexer on the clock path are the
same cells as before, so the change does not touch what the duty-cycle
record (*Duty cycle of the port clocks at the top*) measures. Only the flops behind ENA changed, from ``DFFASRHQNx1`` to
``DFFHQNx1``.

Zero-delay simulation cannot show the runt, because the RTL latch model
never sees a setup window. A new assertion, ``otu2_enable_held``, therefore
checks the rule itself: the 10G enable must hold from each falling edge of
otu2_clk to the next rising edge. ``phase_min`` now stays on during core
resets. Only a core reset within the first 100 ns of a run is exempt, because
there the multiplexer's registers can still hold their power-up state. From
random starts without that exemption, ``core_reset`` failed ``phase_min`` at
1 to 7 ns. A ``$past`` of rst_n 128 edges deep would also have kept power-up
out, but it cost about 1.5 s of simulation in the workload run alone.

Handover review
---------------

10G to 100G at a core reset, the port at 10G (rate_sel 1, 10G gate running,
``otu4_stopped`` 1, ``otu2_stopped`` 0):

1. core_rst_n falls at t0. ``otu2_rst_n`` falls at once. core_regs clears
   rate_sel at the next core_clk edge, so ``otu2_request`` falls.
   ``otu4_request`` stays low, because ``otu2_stopped`` is still low.
2. At the first rising edge R1 of otu2_clk after t0, both enable flops clear
   and ENA falls just after R1. The latch kept the high enable at R1, so the
   gate passes the full high phase from R1 to F1. If t0 falls in the flops'
   setup window at R1, they settle within the half period before F1 while the
   latch is closed, and the clear may come at R2 instead.
3. At F1 the latch takes the low enable and the gate output stays low.
   ``otu2_stopped`` rises at F1.
4. ``u_otu4_sync`` passes the request in two rising edges of otu4_clk, and
   the 100G gate's first pulse is a full high phase from the third. The low
   phase from F1 is at least two otu4 periods (2.29 ns).
5. After the release rate_sel stays 0, so the 10G side stays cleared.

A core reset shortly after a write to 10G returns rate_sel to 0 without the
96-cycle hold-off. For that handover, let R_a be the rising edge of otu2_clk
where the request enters the synchronizer, R_b the edge where ENA rises and
R_c the edge where the 10G gate would pass its first pulse:

1. A reset before R_b clears both flops at R_b, ahead of the request. ENA
   never rises, ``otu2_stopped`` stays 1, and the 100G side restarts two
   otu4 edges after rate_sel falls.
2. A reset between R_b and F_b leaves ENA high until R_c. ``otu2_stopped``
   is still 1 until F_b, so the 100G gate may start again and pass full
   pulses for up to half a 10G period. It falls at F_b, and the 100G gate
   closes on a full high phase within 2.86 ns. The 10G gate opens only at
   R_c, 5.98 ns after F_b, and passes one full high phase before its cleared
   enable closes it at F_c. At least 3.1 ns of low lie between the gates.
   The 100G side restarts two otu4 edges after ``otu2_stopped`` rises at F_c.
3. A reset after R_c finds the 10G gate running, which is the case above.

The two gates are never open together, and every pulse is a full phase of
its clock. A first build also held the 10G stop status low while the first
flop of the synchronizer held a request. A sweep without it showed no short
phase, and the review above shows it is not needed, so it was dropped. The
switches by a write, 100G to 10G and back, are as before, because they keep
to the hold-off and the enable flops take the request at rising edges as
they did. At power-up the 10G enable keeps its power-up state until the first
rising edge of otu2_clk in the reset, while every reset is held.

Runs
----

The list run is ``core_reset`` (tb/osux_tb.sv). Every port goes to 10G, and
then a read of SLOT_LIMIT 3 is made with a core reset of 40 ns falling
27 ns after its setup edge. Then comes a write of SLOT_LIMIT 1 caught the
same way, and then six rate writes to 10G with the reset 12 to 32 ns into
them. Each reset meets the ports at 10G at other phases of their clocks.
``+trials``, ``+first_ns`` and ``+step_ns`` give longer sweeps, and the rate
switch run takes ``+core_resets=N``, with N core resets while all eight
ports run at 10G under traffic. ``make rate-sim`` now passes
``+core_resets=4``. ``mux_top_tb`` has four more core resets with every
port at 10G.

On the RTL of commit 701f050, with the new checks added to its multiplexer::

  BENCH FAIL APB at 1323.700 ns: read of 01c4 ended 13.0 ns after core_rst_n fell, before the queue initialization
  BENCH FAIL APB at 1323.700 ns: SLOT_LIMIT 3 reads 00000009, expected 42
  BENCH FAIL APB at 2286.700 ns: SLOT_LIMIT 1 reads 0000002a, expected 17
  FIGURE core_reset_access_margin_ns -221.6
  [1285000] %Error: port_clk_mux.sv:106: Assertion failed in osux_tb.dut.u_clkmux3.otu2_enable_held: 'assert' failed.

After the mend::

  bench: read of 01c4, core reset 27.0 ns into it, ended 33.4 ns after the initialization
  FIGURE core_reset_access_margin_ns 30.4
  BENCH PASS

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - RTL of 701f050
     - mended
   * - ``core_reset``, APB
     - 7 of 8 accesses end 8 to 24 ns after the fall, -221.6 ns before the
       initialization ends; reads 9 and 42 for 42 and 17; 5 rate writes lost
     - 8 of 8 end 30.4 to 38.4 ns after the initialization; every write lands
   * - ``core_reset``, 10G enable
     - ``otu2_enable_held`` fails at the first reset on ports 3 to 6
     - passes
   * - ``core_reset`` sweep of rate writes from 5 ns (``+first_ns=5``)
     - 40 writes at 1.2 ns steps: every fall from 14.6 to 33.8 ns ends
       during the reset
     - 120 writes at 0.4 ns steps: falls up to 34.6 ns are held, 29.0 ns
       margin or more; from 35.0 ns the access had ended
   * - ``reset_alone``
     - ``otu2_enable_held`` fails at 10850 ns (``u_clkmux5``)
     - passes
   * - ``rate_switch +together_ns=2000 +core_resets=8``
     - fails at 15392 ns (``u_clkmux5``); without the new checks it passes
     - passes, frames and phases
   * - ``core_reset`` from random starts (seeds 3 to 8)
     - \-
     - 6 of 6 pass
   * - mux-sim, zero delay, synthesized top
     - passes (zero delay hides the runt)
     - passes, 13 rate changes a port, shortest phase 572.4 ps; bad inputs:
       ``force_enable`` caught (415 short phases)
   * - synthesis of the top
     - 27,655 registers, worst slack -386.7 ps (estimate)
     - 27,657 registers, worst slack -386.7 ps; new paths: 9,526 ps of slack
       into pready (pclk) and 11,389 ps into the 10G enable flops

The eleven runs of the list pass in the sign-off build (``signoff run -j 2
signoff/osux_top.toml --only lock,design,bench``, 32 of 32 items) in 46.6 s
of RTL simulation, over the 40 s that gatesim and mutants allow. The machine
was busier than for the 32.3 s of the ten runs at the start of the work. Run
one after the other at the same time, the ten runs of the old build took
39.4 s and the eleven of the new build 37.9 s, and callgrind counts 1.4%
more instructions for the same rate switch run with the new checks.
``core_reset`` itself takes 1.2 s, for 5 us of simulated time. At the load of
the first measurement the list should come to about 34 s, but that was not
measured again.

What was not run
----------------

No layout was made, so the sign-off checks that read a netlist or a layout
were not run: crossings (the crossing list names the new synchronizer),
structure, rtl, gatesim, equivalence and timing. mux-sim-sdf, rate-sim and
rate-sim-sdf need the routed layouts and were not run. The runt pulse was
never shown in a simulation, at zero delay or otherwise, because that needs
the latch's own timing, so the mend is judged by ``otu2_enable_held`` and the
review above. Coverage and mutants were not run. Each lost asynchronous
clear in ``mux_enable_sync`` may leave a mutant that no short run reaches,
because rate_sel also clears the request two edges later. The synthesis
figures come from an estimate before repair, and the worst path is
elsewhere in the core.

Phase check at the exit from scan mode
--------------------------------------

scan_mode changes only while every reset is asserted (*Hutch-OSUX
interface*, section Top ports). When it falls, ``u_scan_mux`` hands port_clk
from scan_clk to the rate clock at whatever phase the two have, so the phases
around the fall can be short. Release 1.0 switched ``phase_min`` off in every
core reset, which covered them. The mend above keeps the check on in core
resets after the first 100 ns, as it must stay, and so it measured these
phases too (issue 24, item 2).

Leaving scan mode cuts more than the scan multiplexer's phases. scan_en holds
both clock gates open through their test enables, so the OR passes otu4_clk
and otu2_clk together. If scan_en falls while a disabled gate's clock is high,
that gate closes only at the clock's next falling edge, up to 5.98 ns later
for otu2_clk. The OR output falls there if the other gate's output is low,
and the other clock can rise again at once. Up to three phases can therefore
be short, as the specification now lists them (*Hutch-OSUX specification*,
section Port clock multiplexer). A check keyed to the fall of scan_mode alone
misses the third.

``phase_min`` now skips a phase if, at its first edge, scan_mode was still
high or a gate was passing a pulse that only scan_en had opened. The second
case shows as the gate's output high with its stop status set. That never
happens with scan_en low, because both enables change only just after rising
edges and the status follows at the next falling edge. The check reads
sampled values, so a phase that starts at the fall itself is skipped as well.
No synthesizable line changed, and the synthesized top is the same file as
that of main (MD5 d4b598c357c44aeb93c5436d87b9dd75). ``otu2_enable_held``
holds on this input. The 10G reset synchronizer clears at the fall of
scan_mode, which no longer holds it off, and the enable flops clear at the
next rising edge of otu2_clk, as in any core reset. The other assertions of
the design are disabled by the synchronized resets, which assert at the fall
as well.

The list run ``queue +scan_ns=8`` now leaves scan mode after its scan capture
check. With scan_clk running at 8 ns it asserts core_rst_n, presetn and every
line reset and raises scan_en. 20 ns later, 188 ps after a rise of scan_clk,
scan_mode and scan_en fall. The resets are released 60 ns after that, and ID
and INFO are read 200 ns later. The run still enters scan mode with the
resets released, as before, so only the exit keeps to the interface.

On the multiplexer of commit 30311bf::

  bench: scan_mode and scan_en fall at 10004.888 ns, 0.188 ns after the last rise of scan_clk
  [10005000] %Error: port_clk_mux.sv:102: Assertion failed in osux_tb.dut.u_clkmux1.phase_min: 'assert' failed.

The run stops there and never reaches its verdict. With
``+verilator+error+limit+100`` it goes on and fails ``phase_min`` on ports 1,
2 and 3 at 10005 ns and on ports 6 and 7 at 10009 and 10010 ns. otu2_clk of
ports 6 and 7 was high at the fall, and their 10G gates closed at 10008.68
and 10010.16 ns. After the mend::

  bench: scan_mode and scan_en fall at 10004.888 ns, 0.188 ns after the last rise of scan_clk
  bench: INFO 0000120d, crossing depth 13, 18 credits per port
  BENCH PASS

``make mux-exit`` runs the multiplexer alone through 1,000 exits. Each
enters scan mode in reset, runs a scan test at 100G or, every third time, at
10G, and leaves with the reset held and scan_en falling with scan_mode, 61.3
ps later against the clocks each time. Rate switches and a core reset follow.
It fails if ``phase_min`` fails, if its copy of the rule skips a phase outside
an exit or more than three in one, or if no phase of either kind was cut::

  mux exit: 1000 exits, 461 phases under 572 ps (182 of them start after the fall of scan_mode), 1741 phases skipped in exits, at most 3 in one, 0 skipped elsewhere
  MUX EXIT PASS

In the four-state simulator the same testbench counts 462 and 1742 and
passes. ``make bad-inputs`` runs it on three bad inputs, and each fails as it
must.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - check of 30311bf
     - mended
   * - ``queue +scan_ns=8``
     - ``phase_min`` fails at the exit on ports 1, 2, 3, 6 and 7
     - passes
   * - the other 11 runs of the list
     - pass (CI of 5085aea, the same RTL and bench)
     - pass
   * - ``make mux-exit``
     - fails at 2259 ns, the first cut phase
     - passes, 461 short phases skipped, at most 3 an exit, none elsewhere
   * - ``make mux-exit`` with the scan_mode term alone
     - \-
     - fails at 5195 ns, where a 10G gate held open by scan_en closed
   * - ``make mux-exit``, both gates held open in a core reset (``+force_in_reset``)
     - \-
     - ``phase_min`` fails at 904 ns
   * - synthesis of the top
     - MD5 d4b598c357c44aeb93c5436d87b9dd75
     - the same

The queue run takes 4.00 to 4.07 s against 3.73 to 3.81 s before, three
times each, back to back on the bench's own build with the kit's cell
models. The exit adds about 0.4 us to the 10 us of simulated time. All 12
runs of the list took 84.7 s together in that build on the shared machine.
In sign-off's own build (``--only lock,design,bench``) the bench check passes
33 of 33 items with 37.8 s of RTL simulation for the 12 runs, of which the
queue run takes 1.9 s. Sign-off's build was not timed without the exit.

The netlist simulations never leave scan mode, and the netlists carry no
assertion, so the exit was checked on the RTL alone. The RTL has no scan
chains, and scan_en only opens clock gates there. The other assertions of the
design stay on in scan mode, because scan_mode holds the synchronized resets
released. They held in the run's 20 ns with scan_en high, but a longer shift
from a busy state was not tried. The core clock also changes source at the
fall of scan_mode while its resets assert, and nothing measures its phases.
The counts of ``make mux-exit`` come from the testbench's own copy of the
rule, so a drift between that copy and ``phase_min`` would show only through
the bad inputs. The rest of ``make bad-inputs`` needs a placed top and was
not run; its four new items add about 35 s, four builds of the testbench.
