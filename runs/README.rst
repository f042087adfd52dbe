Runs
====

One row for each run that decided something, oldest first. Slack is the worst
setup slack of core_clk at SS unless the row says otherwise; hold is the worst
at FF after the clock tree. A dash means the figure does not exist at that
stage. The records beside this file give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, depths 7 to 13
     - partition
     - synthesis
     - +1 to +7 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 2,525 to 3,126
     - *First synthesis*
   * - first synthesis
     - top
     - synthesis
     - -146 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 13,014
     - *First synthesis*
   * - first placement, 1.92:1 die
     - top
     - detailed placement
     - -30.5
     - -1,936
     - \-
     - \-
     - \-
     - \-
     - *Top floorplan at 3:2*
   * - queue_state macros moved to mid-row
     - top
     - detailed placement
     - -8.0
     - -27.9
     - \-
     - \-
     - \-
     - \-
     - *Top floorplan at 3:2*
   * - 3:2 die, pclk chain of its own
     - top
     - detailed placement
     - -5.1
     - -5.1
     - \-
     - \-
     - \-
     - \-
     - *Top floorplan at 3:2*, *Top scan chains by clock tree*
   * - first routed partition
     - partition
     - GDS
     - +59
     - 0
     - -2 (scan, FF)
     - 0
     - 0 (router)
     - 4,115
     - *Partition, first routed sign-off groups*
   * - repair over otu4 and scan at SS and FF
     - partition
     - GDS
     - +71
     - 0
     - +5
     - 0
     - 0 (router)
     - 4,116
     - *Partition, first routed sign-off groups*, *Partition clock tree*
   * - whole sign-off, first
     - partition
     - sign-off
     - +71
     - 0
     - +5
     - 0
     - GDS older than the layout
     - 4,116
     - *Partition, first whole sign-off run*
   * - whole sign-off, second
     - partition
     - SIGNOFF PASS
     - +71
     - 0
     - +5
     - 0
     - 0
     - 4,116
     - *Partition, first whole sign-off run*
   * - clock tree built
     - top
     - clock tree
     - -31.2
     - -3,780
     - \-
     - \-
     - \-
     - \-
     - (this table)
   * - first routed top, gaps in the bank row
     - top
     - GDS
     - -65.9 (estimated wires)
     - -17,992
     - +3 (FF)
     - 125
     - 277
     - \-
     - *Top global route*, *Top clock tree and the SRAM clock pins*
   * - top routed clean, first netlist
     - top
     - ECO and GDS
     - -33.4 (extracted)
     - -1,267
     - +6.1 (FF)
     - 0
     - 0
     - \-
     - *Top routed clean*
   * - timing fixes of the queue engine, allocator and port_in merged
     - top
     - detailed placement
     - +42.4
     - 0
     - \-
     - \-
     - \-
     - \-
     - (this table)
   * - first whole sign-off, routed top (stopped at its time-out)
     - top
     - sign-off
     - +48.9 (flow)
     - 0
     - +7.3 (flow)
     - 1
     - 0 (router)
     - \-
     - *Top, first whole sign-off run*
   * - layouts of d258b3b rebuilt on a new machine
     - both
     - GDS
     - +48.9 (flow)
     - 0
     - +7.3 (flow); flat scan -26.0
     - 1
     - 0 (router)
     - 4,140 (partition)
     - *Scan hold between the partition's two clock pins*
   * - partition holds scan hold with its pins 60 ps apart; top repairs otu2 (e1648f9)
     - both
     - GDS
     - +47.4 (flow, top core_clk); +27.7 (top line ports)
     - 0
     - +1.5 (flow, scan); flat met
     - 0
     - 0 (router)
     - 4,218 (partition, 68.5%)
     - *Scan hold between the partition's two clock pins*
   * - whole sign-off, third, on e1648f9
     - partition
     - SIGNOFF PASS
     - +77.2
     - 0
     - +5.4
     - 0
     - 0
     - 4,194
     - *Scan hold between the partition's two clock pins*
   * - top sign-off on e1648f9 (whole run and --only runs on the same layout)
     - top
     - sign-off
     - +47.4 (flow); slack check passed
     - 0
     - +1.5 (flow); slack check passed
     - 0
     - 0 (drc and routing passed)
     - 26,111
     - *Top, second sign-off pass*
   * - whole sign-off of the top on the layout of e1648f9 (commit b552eb1), recorded
     - top
     - SIGNOFF OPEN (ir)
     - slack check passed
     - 0
     - slack check passed
     - 0
     - 0 (drc and routing passed)
     - 26,111
     - *Top, second sign-off pass*
   * - hand-off views of the e1648f9 layouts, read back in a fresh timing session
     - both
     - *Hand-off views and their read-back*
     - +34.2 (top, otu4 at SS), +77.2 (partition); equal to sign-off's within 0.0005 ps
     - 0
     - +5.7 (top, scan), +5.4 (partition); equal to sign-off's
     - \-
     - \-
     - \-
     - *Hand-off views and their read-back*
   * - SRAM clock gates on a side branch (1c6e5be), three grids
     - top
     - detailed route; GDS not written
     - +46.8 (flow, committed grid)
     - 0
     - +0.1 (flow, committed grid)
     - 1 (committed grid); 2 (denser grids)
     - 0 (router, committed grid); 513 and 558 (denser grids)
     - 26,143
     - *SRAM clock gates*
   * - delay cells in the partition's hold repair, chains ordered by clock leaf after the tree
     - partition
     - GDS; sign-off groups placement, routing, layout and timing passed
     - +69.3 (flow); +69.8 (sign-off)
     - 0
     - +9.3 (flow); +4.6 (sign-off)
     - 0
     - 0 (router)
     - 4,156 (67.4%)
     - *Partition utilization after routing*
   * - scan chains ordered by clock leaf after the tree, trial on a copy of the top's placement
     - top
     - global route
     - +30.3 (estimated wires; +35.8 without the reorder)
     - 0
     - +6.4 (estimated wires; +8.4 without)
     - 0 (1 without)
     - \-
     - 25,769 (26,111 without)
     - *Hold buffers of the top by path class*
   * - SRAM clock gates on main, committed grid (f100b15)
     - top
     - GDS; sign-off power and ir
     - +46.8 (flow)
     - 0
     - +0.1 (flow)
     - 1
     - 0 (router)
     - 26,143
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - grid c7 with the rate-clock chains resized (trial)
     - top
     - detailed route
     - \-
     - \-
     - \-
     - 9
     - 0 (router, overflow allowed for the trial)
     - 26,508
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - keep-out obstructed on every layer, grid c8 (1ef29cb)
     - top
     - detailed route (trial)
     - +10.7 (global route)
     - 0
     - \-
     - 46
     - 178 (router)
     - 26,479
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - grid c8 (M7 at 5.4 um), chains ordered by leaf
     - top
     - ECO stage stopped (extraction refuses shorts)
     - \-
     - \-
     - \-
     - 31
     - 65 after detailed routing, 51 after routing the 50 nets again
     - 26,557
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - grid c7, chains resized and ordered by leaf, ECO hold patch at 2 ps (7283d37)
     - top
     - GDS
     - +40.0 (flow)
     - 0
     - +3.7 (flow)
     - 19
     - 0 (router)
     - 26,462
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - SRAM straps 0.408 um (7d49da9)
     - top
     - GDS; sign-off power and ir
     - +41.3 (flow)
     - 0
     - +6.9 (flow)
     - 24
     - 35 after detailed routing, 0 after the ECO stage
     - 26,585 (global route)
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - core M6 straps 0.416 um, scan_mode tree repair in the ECO stage (d6b3cd5)
     - top
     - GDS; sign-off whole run
     - +9.6 (flow), +27.6 (flat)
     - 0
     - +6.2 (flow)
     - 39
     - 0 after detailed routing, 0 after the ECO stage
     - 26,046
     - *Static IR drop at the top: clock gates and a grid sized for the current*, *Slew on the scan_mode tree at the top*, *Third whole sign-off run of the top*
   * - core M5 straps at offset 1.8 um, ECO reroute rounds (trial, 2142b52, not on main)
     - top
     - GDS; sign-off power and ir (2.47% VDD, 2.90% VSS)
     - +2.5 (flow), -20.3 (flat, scan_in into u_port7)
     - 0
     - +6.7 (flow)
     - 27
     - 546 after detailed routing, 0 after two reroute rounds
     - 26,187
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - rebuild of d6b3cd5's layouts at commit 35edd29 on a new machine, and CI on a clean clone
     - both
     - GDS; sign-off of the checks that the third whole run had not reported; partition whole run
     - +9.6 (flow), +15.5 (sign-off)
     - 0
     - +6.2 (flow), +5.1 (sign-off)
     - 39
     - 0 (router), drc passed in the third whole run
     - 26,046
     - *Third whole sign-off run of the top*
   * - rows and core grid kept to 0.54 um on the SRAMs' open sides (trial, ir6, 903a242, not on main)
     - top
     - GDS; sign-off power and ir (2.72% VDD, 2.78% VSS)
     - -34.3 (flow, otu4_clk_7: tx7_ready into u_port7)
     - -34.9
     - +3.9 (flow)
     - 34
     - 6 after detailed routing, 0 after one reroute round
     - 26,535
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - the same with the rate clocks' tree buffers in the multiplexers' fence (trial, ir6b, 78218be, not on main)
     - top
     - GDS; sign-off power and ir (2.36% VDD, 3.21% VSS); flat timing -33.9 across (scan_in[38] into u_port7)
     - +41.8 (flow)
     - 0
     - +5.2 (flow)
     - 21
     - 382 after detailed routing, 0 after one reroute round
     - 26,391
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - the same with the ECO stage's scan-input bound (trial, ir6c, 1c6f5ee, not on main)
     - top
     - GDS (ECO stage only); flat timing +50.8 across
     - +41.8 (flow)
     - 0
     - +5.2 (flow)
     - 21
     - 0 after one reroute round
     - 26,391
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - core clock tree buffers kept two halos from the SRAMs, on the sixth attempt (trial, ir6d, d86e7b7; on main from b6d11d0, the same DEF)
     - top
     - GDS; sign-off power and ir (2.08% VDD, 1.97% VSS: passes), placement, grid, lvs, macros and routing pass; flat timing met (+13.7, +76.3 across)
     - +13.7 (flow)
     - 0
     - +2.3 (flow, scan_clk)
     - 21
     - 3 after detailed routing, 0 after one reroute round
     - 26,127
     - *Static IR drop at the top: clock gates and a grid sized for the current*
   * - fourth whole sign-off run of the top, on the layout that main builds from b6d11d0 (the seventh attempt's, same DEF)
     - top
     - SIGNOFF PASS, 29 checks (5 h 46 min): ir 2.08% VDD, 1.97% VSS at 449.3 mW; views read back 36 of 36
     - +16.8 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 21
     - 0
     - 26,127
     - *Fourth whole sign-off run of the top*
   * - slot allocator answers every request in its cycle, with one egress holding 300 slots under six 100G streams
     - top
     - RTL bench, 11 of 11 runs; synthesis
     - +3.7 (synthesis estimate)
     - \-
     - \-
     - \-
     - \-
     - 15,442 (synthesis)
     - *Slot allocator pointer*
   * - APB access and 10G gate enable at a core reset, bench run core_reset (RTL and synthesis only, not laid out)
     - top
     - synthesis; bench list passes
     - -386.7 (estimate, unchanged)
     - \-
     - \-
     - \-
     - \-
     - 15,415
     - *APB completion and the 10G clock gate at a core reset*
   * - queue engine with overlapped enqueues (enqueue rate), on the Release 1.0 RTL otherwise
     - top
     - synthesis; eleven bench runs pass
     - +0.5 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 16,190
     - *Enqueue rate of the queue engines*
   * - queue engine with writes kept beside dequeues (enqueue rate)
     - top
     - synthesis; eleven bench runs pass
     - +0.7 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 16,309
     - *Enqueue rate of the queue engines*
   * - reopen time after a line reset, 340 frames in 256 queues (bench run reopen)
     - top
     - RTL simulation; 2,050 core cycles from the release
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - *Enqueue rate of the queue engines*
   * - egress read arbitration round robin, next sixth asked in the grant cycle, crossing depth limited to 12 and 13 (RTL only)
     - top
     - RTL simulation (read_rate, 180 sets at depth 13 and loaded sets at depths 7 to 13); synthesis
     - +0.3 (estimate, not in the changed units)
     - \-
     - \-
     - \-
     - \-
     - 15,322 (own cells)
     - *Egress read rate and crossing depth*
   * - top laid out again with the six RTL mends (86531b4); partition netlist and layout unchanged
     - top
     - routed and extracted in the flow; bench, flat timing and rate switch run; whole sign-off not yet run
     - +2.0 (flow, SS; tx4_ready)
     - 0
     - +5.1 (flow, FF)
     - 29
     - 0
     - 27,623
     - *Top layout with the six RTL mends*
   * - rebuild of both layouts at commit 3570088 on a new machine (same routed DEF files), partition's whole sign-off with ``--record``
     - partition
     - SIGNOFF PASS, 27 checks (1 h 48 min); 6.76 mW
     - +69.8 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - \-
     - 0
     - 4,132 (sign-off)
     - *Whole sign-off of the mended layouts*
   * - top's whole sign-off with ``--record`` on the layout of 86531b4, rebuilt at 3570088
     - top
     - SIGNOFF PASS, 29 checks (6 h 11 min); ir 1.96% VDD, 1.71% VSS at 449.4 mW
     - +7.2 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 29
     - 0 (router); drc passed
     - 27,623 (flow)
     - *Whole sign-off of the mended layouts*
   * - clock paths of the rate-clock multiplexers held to one form, and the global route made again kept only where lower (netlist of 86531b4)
     - top
     - routed and extracted in the flow; rate switch at SS, TT and FF
     - +16.3 (flow, SS)
     - 0
     - +5.5 (flow, FF)
     - 17
     - 0
     - 27,405
     - *Port clock phase and route overflow of the mended top*
   * - layout of the mended RTL with the flow above, at 6cbacd4 (3 and 6 threads give the same DEF)
     - top
     - routed and extracted in the flow; rate switch at SS, TT and FF (570.3, 571.8, 571.9 ps)
     - +13.6 (flow, SS)
     - 0
     - +7.7 (flow, FF)
     - 17
     - 0
     - 28,422
     - *Port clock phase and route overflow of the mended top*
   * - partition's whole sign-off with ``--record`` on the bench of 6cbacd4 (layout of 1ef29cb)
     - partition
     - SIGNOFF PASS, 27 checks (1 h 46 min); 6.76 mW
     - +69.8 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - \-
     - 0
     - 4,132 (sign-off)
     - *Whole sign-off of the mended layouts*
   * - top's sign-off slack and electrical checks on the layout of 6cbacd4
     - top
     - slack 60 of 60, electrical 19 of 19 (``--only``, before the whole run below)
     - +19.4 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - 17
     - 0 (router)
     - 28,422 (flow)
     - *Whole sign-off of the mended layouts*
   * - top's whole sign-off with ``--record`` on the layout of 6cbacd4, run at 4d16baf
     - top
     - SIGNOFF PASS, 29 checks (5 h 44 min); ir 2.03% VDD, 1.81% VSS at 454.7 mW; views read back 36 of 36
     - +19.4 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - 17
     - 0 (router); drc passed
     - 27,603 (sign-off)
     - *Whole sign-off of the mended layouts*
