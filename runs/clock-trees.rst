Clock trees across both levels
==============================

The trees were measured on the flat timing graph of the run in *Flat timing
of both levels*, with propagated clocks, one corner a session, at SS and FF.
The top had no SPEF, so **the top's nets carried pin loads only, and no wire
resistance or capacitance**. The partitions read their extracted SPEF. The
top's figures below are therefore low and are not a measurement of the
routed top. The partition's figures come from its own wires and are
representative.

Each arrival is the midway of the early and late arrival at a clock pin,
with the 5% derates of the constraints. Falling-edge registers count from
the falling edge. A partition's trees count from the top cell that drives
the partition's clock pin, which includes the boundary net from that cell to
the pin. The limits are those of the specification (section Clock trees),
200 ps and 40 ps for core_clk inside a partition among them.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - limit
     - where judged
   * - core_clk from the core_clk port to every register and SRAM clock pin,
       partitions included
     - 67,666
     - 650 ps insertion, 120 ps skew
     - otu4, otu2
   * - port_clk of each partition, from the driver of its pin
     - 2,343 each
     - 380 ps, 60 ps
     - otu4, otu2, scan
   * - core_clk of each partition, from the driver of its pin
     - 5,740 each
     - 200 ps, 40 ps
     - otu4, otu2 (scan printed, not judged)

In scan mode both partition trees carry scan_clk, so each register is put
on the tree that clocks it in the otu4 session of the same inputs.

::

   make flat-clock FLAT_TOP_DIR=build/snap/osux_top FLAT_PORT_DIR=build/snap/osux_port \
     FLAT_DIR=build/flat/snap FLAT_NO_TOP_SPEF=1 \
     FLAT_TOP_REFERENCE=build/flat/reference/osux_top FLAT_PORT_REFERENCE=build/flat/reference/osux_port

Results
-------

The otu4 and otu2 figures are equal, and the eight partitions agree within
0.3 ps, because each reads the same SPEF and is fed by a top cell without
wires.

.. list-table::
   :header-rows: 1

   * - tree
     - corner
     - insertion (ps)
     - skew (ps)
     - limit (ps)
     - state
   * - core_clk, whole hierarchy
     - SS
     - 176.5 to 242.8
     - 66.3
     - 650, 120
     - met, top wires absent
   * - core_clk, whole hierarchy
     - FF
     - 114.4 to 157.3
     - 42.9
     - 650, 120
     - met, top wires absent
   * - port_clk, worst partition
     - SS
     - 116.7 to 123.8
     - 7.1
     - 380, 60
     - met
   * - port_clk, worst partition
     - FF
     - 68.8 to 82.0
     - 13.2
     - 380, 60
     - met
   * - core_clk, worst partition
     - SS
     - 129.7 to 141.5
     - 11.6
     - 200, 40
     - met
   * - core_clk, worst partition
     - FF
     - 78.7 to 92.9
     - 13.9
     - 200, 40
     - met

Of the whole core_clk tree at SS, the top's registers lie at 176.5 to
207.9 ps, the SRAM clock pins at 181.6 to 215.9 ps and the partitions'
registers at 222.0 to 242.8 ps. The partitions' registers are the latest,
about 35 ps behind the top's, so they set the skew.

The partition's own report (``clock_tree_final_otu4_ss.tsv``) gives 145.2 to
152.0 ps for port_clk and 157.6 to 169.2 ps for core_clk. The flat figures
are about 28 ps lower on both trees. The partition's constraints drive each
clock pin through a BUFx4 driving cell, where the flat run starts at the
top's own leaf buffer, which is the likely cause. The two paths were not
compared cell by cell. Skews agree within 1 ps.

The flow's estimate of the hierarchy (``clock_flat_final_otu4_ss.tsv``,
the partition pins' arrival plus the partition's own insertion, on the top's
estimated wires) gives 308.3 to 361.7 ps and 53.4 ps of skew. The flat run
is 119 to 132 ps lower and 13 ps wider, the first from the missing top wires, the
second from where the partitions' registers sit against the top's. Neither
difference can be divided further until the top is extracted.

In scan mode the top delivers scan_clk to a partition's core_clk pin up to
39 ps (SS) and 26 ps (FF) after its port_clk pin (``u_port0``). The gap falls
from ``u_port0`` to ``u_port3`` and from ``u_port4`` to ``u_port7``, where the
core_clk pin comes 7 ps (SS) first. That skew between the two trees appears
in no per-level report and shows as hold misses on the crossings
inside the partition (see *Flat timing of both levels*).

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the same tables with ``--limit top_core_skew=50 --limit port_clock_insertion=100``
     - exit 1; core_clk across the hierarchy misses with 66.3 ps at SS, and
       every port_clk tree with 123.8 ps at SS
   * - the top netlist without ``clkbuf_leaf_0__028986_``, the leaf buffer
       that drives ``u_port3/port_clk``
     - exit 1; no arrival at the driver of port_clk in u_port3 (with the
       current flat timing script, that session already stops)
   * - tables made from ``build/snap/osux_top`` checked against
       ``build/pnr/osux_top``
     - exit 1; each table is refused as made from another folder

Open
----

- The top's insertion and skew across the hierarchy are not measured yet.
  The check must be run again on the extracted top.
- A partition's trees include the boundary net from the top's leaf buffer to
  the pin, which carries only the partition's part of its wire until the
  top's SPEF is read.
- The scan-mode skew between the partition pins is not judged by any limit.
