Top layout with the six RTL mends
=================================

The six defects mended after Release 1.0 (*Egress read rate and crossing
depth*, *Queue engine enqueue rate*, *Slot allocator pointer* and *APB
completion and the 10G clock gate at a core reset*) are all in the top's RTL
and in the package. The top was synthesized and laid out again from the
floorplan in one new layout run. The partition keeps its layout.

Build
-----

``make synth`` at commit 86531b4 gave a partition netlist that is the Release
1.0 netlist byte for byte (MD5 af6b2ea2), because the package's only change
is the elaboration check of the crossing depth. The partition's layout was
therefore not run again: its routed DEF file is the one that ``make pnr``
built from main at the start of this work (MD5 e636d78f, the layout of
commit 1ef29cb), and ``make pnr-routed-osux_top PNR_THREADS=8`` was run with
the partition's views and GDS held as they were (make's ``-o``). The top's
flow ran in 19 minutes. Its routed DEF file has MD5
98473004349f7e6d33915c1681c76483.

Two trial layouts came first, in a scratch worktree and not on main: one of
main with the queue engine's mend alone, and one with the read path as it
stood before 41335cc gave the round-robin winner a register of its own.

.. list-table:: Synthesis and layout of the top (flow figures, final stage)
   :header-rows: 1

   * - figure
     - Release 1.0 (b6d11d0, rebuilt)
     - trial, queue engine only
     - trial, read path before 41335cc
     - mends (86531b4)
   * - registers after synthesis
     - 27,655
     - 28,981
     - 28,949
     - 28,981
   * - cells, cell area (final)
     - 201,955, 26,127 um2
     - 211,128, 28,208 um2
     - 209,645, 27,202 um2
     - 207,582, 27,623 um2
   * - global route overflow after repair
     - 21
     - 30
     - 21
     - 29
   * - router violations after detailed routing, after the ECO stage
     - 3, 0
     - 0, 0
     - 599, 0
     - 0, 0
   * - worst setup at SS (flow, extracted)
     - +13.7 ps (core_clk)
     - +34.6 ps
     - +42.1 ps
     - +2.0 ps (otu4_clk_4, tx4_ready into the partition); +2.9 ps on core_clk
   * - worst hold at FF (flow, extracted)
     - +2.3 ps (scan_clk)
     - +3.2 ps
     - +5.7 ps
     - +5.1 ps

The release layout's column is the layout that main built from b6d11d0 at the
start of this work, whose routed DEF file is the release's (MD5 8301910b).

The worst setup paths of the new layout at SS, from the flow's final report:

.. code-block:: text

   2.0 tx4_ready (input port, otu4_clk_4) -> u_port4
   2.9 u_queue_mgr/u_engine1/write_link -> u_queue_mgr/u_engine1/u_queue_state/u_macro
   3.9 u_queue_mgr/init_done -> u_apb_regs/u_bridge/acc_addr[7]
   6.3 tx0_ready (input port, otu4_clk_0) -> u_port0

The second is the queue engine's write-data select on the queue_state pins,
one of the paths that its synthesis estimate had named as thin. The margins
are a few picoseconds, against +13.7 ps on the release layout. The overflow
of 29 tracks is 8 more than the release layout's, still against the
floorplan's target of 0, and detailed routing ended with no violation.

Sign-off and checks on this layout
----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench-top`` (sign-off's lock, design and bench)
     - PASS: design 14 of 14, bench 33 of 33 items, all 12 runs; sign-off
       notes that the runs took 57 s together, over the 40 s it advises, on
       a machine loaded with the layout and other runs
   * - ``make check``
     - floorplan and scan targets of both placed layouts pass (top: 0 of
       199,327 instances unplaced, aspect 1.51:1, 23.3% of the free area)
   * - ``make bad-inputs``
     - 11 caught, 0 missed
   * - ``make flat-timing``
     - met in every mode and corner; setup +2.9 ps at SS inside the top,
       +33.5 ps across the partition edges, +76.1 ps inside the partitions;
       hold +5.1 ps at FF inside the top
   * - ``make -j3 rate-sim-sdf RATE_SIM_CORNERS="ss tt ff"``
     - frames pass at every corner, with four core resets while the ports
       run at 10G; phases fail, see below
   * - ``signoff run --only slack,electrical``
     - PASS: slack 60 of 60 items, electrical 19 of 19; setup +7.2 ps at
       SS, hold +5.1 ps at FF (``setup_slack_ns=0.007242
       hold_slack_ns=0.005061``); 1 h 44 min on a loaded machine
   * - ``make model``
     - PASS (the models describe the queue engine of Release 1.0)
   * - ``make coverage-top``
     - PASS: 99.743% of lines (1,554 of 1,558) and 99.312% of branches (577
       of 581)
   * - ``make mutants``
     - PASS, 2 of 2 items, with three survivors (below)
   * - ``make equiv-top``
     - the synthesized top proved equal to its RTL, 39 of 39 units and the
       shell, and against the netlist with kept units

The rate switch now applies ``+core_resets=4``. Its shortest phases at the
multiplexer outputs (ps; the limit is 572):

.. list-table::
   :header-rows: 1

   * - corner
     - shortest high
     - shortest low
     - ports under 572 ps
   * - SS
     - 570.0 (port 5)
     - 572.6
     - 6 of 8 (high phase)
   * - TT
     - 572.1
     - 571.7 (ports 4 and 6)
     - 5 of 8 (low phase)
   * - FF
     - 572.1
     - 571.7 (ports 4 and 6)
     - 5 of 8 (low phase)

The Release 1.0 layout read 570.2, 571.8 and 571.8 ps. The multiplexer's
clock-path cells are unchanged, and the core resets at 10G added no phase
shorter than those of steady running. The lines of the SS run::

  ratesim mux: port 5: shortest high and low 570.0 and 574.8 ps in 13358 phases of switch windows, 570.0 and 574.8 ps in steady running
  RATESIM sdf_ss: frames PASS, phases FAIL

The mutant check's survivors, from its notes::

  survivor 4 (all): rtl/top/port_in.sv:347: u_port_in4.queue_head_last stuck at 1 in 'move ? queue_head_last : head_last', in the logic of u_port_in4.next_last
  survivor 97 (control): rtl/port/eg_unpack.sv:99: '!buffer_live' stuck at 0, in the logic of u_port3.u_eg_unpack.in_frame_q
  survivor 104 (control): rtl/top/apb_bridge.sv:122: '(p_state == P_IDLE) & psel & ~local_access & ~ack_pclk' stuck at 1 ...

Survivors 97 and 104 are Release 1.0's tops 96 and 102 (*Mutant survivors
and top coverage*), at the lines where the mends moved them. Survivor 4 is
new and has no test yet.

Not run on this layout
----------------------

- The top's whole sign-off, about six hours, and with it drc, lvs, ir,
  mutants, coverage, gate-level simulation and sign-off's own equivalence.
- The partition's whole run on the mended bench (``signoff run
  signoff/osux_port.toml``, 2 h 22 min on a loaded machine) ended with
  ``SIGNOFF FAIL osux_port (not signed off): 27 passed; failed: record``.
  Its record check found bench_core_reset_access_margin_ns missing from
  runs/signoff.csv and power at 6.7586 mW against the recorded 6.9056 mW;
  both come from the changed bench, and a run with ``--record`` was not made.
- The clock trees across the hierarchy (``make flat-clock``) and DR-17's
  SRAM clock criterion, the equivalence checks of the new netlists, scan
  shift on the new netlists, and the hand-off views.
- The partition's layout, whose netlist is unchanged (above).
