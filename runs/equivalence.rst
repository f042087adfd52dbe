Equivalence of the top by units and of the routed netlists
==========================================================

The flat netlist of ``osux_top`` had given no answer as a single job against
its RTL. With 87,920 cells, 21,812 registers, 92 memories and eight partitions
in one search, the checker had found no relation between the registers
within 42 minutes. The same search on one unit at a time ends in seconds. The top is
therefore proved through a second netlist of the same RTL whose units keep
their borders, and both routed netlists are proved as well. The runs were
made on the RTL of commit 7f08018, from which a fresh synthesis gave the same
cell counts as the netlist in ``build/synth``. The commands and the tools behind them are
given in ``tools/README.rst``, and log excerpts are kept in ``tools/logs/``.

Method
------

The top is synthesized a second time with the same script, libraries,
constraints and options, except that the twelve units below keep their
borders and the ports of their RTL (each is built where it stands). Every
unit module of that netlist is proved against the RTL of its unit. The shell
that is left is proved against the RTL of ``osux_top`` with the units and
``osux_port`` as black boxes, compared at their pins. Last, the flat netlist
that the layout uses is proved against the netlist with kept units, gate by
gate, and so is the routed top. The routed partition is proved against its
RTL directly.

.. list-table:: Units of the top
   :header-rows: 1

   * - unit
     - instances
     - modules in the netlist
   * - ``port_in``
     - 8
     - 8
   * - ``lookup``
     - 8
     - 8
   * - ``cal_sched``
     - 8
     - 8
   * - ``port_out``
     - 8
     - 6 (one serves three instances)
   * - ``buffer_bank``
     - 4
     - 4
   * - ``queue_mgr`` with its engines and link arbiters
     - 1
     - 1
   * - ``slot_alloc``, ``write_arb``, ``write_xbar``, ``read_arb``,
       ``read_xbar``, ``apb_regs``
     - 1 each
     - 1 each

The shell holds the clock multiplexers, reset synchronizers, the
``otu2_running`` synchronizer and the glue logic of ``osux_top``.

The netlist with kept units has 91,761 cells against the flat run's 87,920,
and its estimate misses the clock by 111 ps against 146 ps. It serves only as
the middle step of the proof and is not laid out.

Results
-------

Each command ran with at most three threads (unit jobs three at a time on one
thread each), on a machine shared with layout and simulation runs, so the
times of the two runs of each command differ. The longer time of
``make equiv-top`` includes a synthesis of kept units, which takes about
25 s.

.. list-table::
   :header-rows: 1

   * - command
     - what is proved
     - jobs
     - result
     - time
   * - ``make equiv-top``
     - each unit module against its RTL
     - 41
     - 41 proved
     - 2 to 4 s each
   * - \
     - shell against the top RTL, 51 boxes
     - 1
     - proved
     - 2 s
   * - \
     - ``build/synth/osux_top/osux_top.v`` against the netlist with kept units,
       100 boxes
     - 1
     - proved
     - 6 s
   * - \
     - whole command, with the synthesis of kept units
     - 43
     - exit 0
     - 2 min 20 s to 3 min 13 s
   * - ``make equiv-port``
     - ``build/synth/osux_port/osux_port.v`` against its RTL
     - 1
     - proved
     - 3 s
   * - ``make equiv-routed-port EQ_PORT_ROUTED=build/snap/osux_port/final.v``
     - routed, scan-stitched partition against its RTL
     - 1
     - proved
     - 5 s
   * - ``make equiv-routed-top EQ_TOP_ROUTED=build/snap/osux_top/final.v``
     - routed, scan-stitched top against the netlist with kept units
     - 1
     - proved
     - 84 to 111 s

The eight ``port_in`` modules gave no answer at first, after 33 to 39 s each.
The RTL of ``port_in`` reads its three-entry queue arrays with a two-bit
index, and the reference gives x for the fourth value. Once such an x was
allowed to take any value, each module was proved in 2 s. This looser rule is
used only where the reference reports an x and only after the strict job has
failed. The partition's jobs pass under the strict rule.

.. list-table:: The top against its RTL
   :header-rows: 1

   * - job
     - before
     - after
   * - the whole top in one job
     - no answer after 42 min, 102,550 points open
     - \-
   * - units, shell and flat netlist
     - \-
     - proved in 2 min 20 s
   * - routed top
     - not run
     - proved in 84 to 111 s

What the proofs assume
----------------------

* ``scan_en`` is held low. Shift and capture in scan mode are not checked,
  and ``scan_mode`` is left free.
* ``scan_out`` is taken off both sides in the routed jobs. At the top this
  drops all 40 bits, so the 32 bits that only pass the partitions' chains out
  are not checked there either.
* Glitches on clocks and resets and the clock-domain crossings are not
  checked, because the designs have several clocks. The checks of the
  crossings belong to sign-off.
* The netlist may start from any power-up state, and it must then act as the
  RTL does from some state of its own. No reset sequence is checked.
* Memories and the partitions are compared at their pins only. The
  partition's own netlist is proved in its own jobs.
* An x of the RTL may take any value in ``port_in`` and nowhere else.
* Fill and tap cells are dropped from the routed copies. A dropped cell must
  have no connection, or the copy fails.
* Proving each unit alone and the shell with the units as black boxes proves
  the whole only if the parts compose. Each proof shows that every behaviour
  of the netlist part is one of its RTL part, and that composes where no
  combinational loop runs through the unit borders. The gate-level job read
  the netlist with kept units flat and skipped no point for a combinational
  loop, but the argument itself is made here, not by the checker.

Bad inputs
----------

Each command was run once more on a copy of its netlist with one AND2 gate
turned into an OR2, and each failed.

.. list-table::
   :header-rows: 1

   * - command
     - netlist changed
     - result
   * - ``make equiv-top-units``
     - the netlist with kept units, one gate in ``slot_alloc``
     - exit 2, ``slot_alloc`` differs at ``alloc_slot[2]``, 41 of 42 proved
   * - ``make equiv-top``
     - the flat synthesized top
     - exit 2, no answer after 206 to 230 s
   * - ``make equiv-port``
     - the synthesized partition
     - exit 2, differs at ``tx_sof``
   * - ``make equiv-routed-port``
     - the routed partition
     - exit 2, differs at ``ig_sof``
   * - ``make equiv-routed-top``
     - the routed top
     - exit 2, no answer after 207 to 225 s
   * - ``make equiv-routed-top``
     - a path with no file
     - exit 2 at once

The two gate-by-gate jobs of the top ended without an answer on the bad
netlists rather than with a difference. They still fail, because only a
proof passes, but a failure there is slower to diagnose than in the unit
jobs.

Open
----

* Only the frozen copies in ``build/snap`` were proved. The live netlists
  in ``build/pnr`` are proved by the same commands once they are final.
* The shift and capture paths of scan mode, and the pass-through ``scan_out``
  bits of the top, are not proved.
* ``make equiv`` still leaves the top out while ``signoff/pending`` lists
  ``equiv_osux_top``, and it does not run the routed netlists.
