Leaf clock gates at their registers
===================================

Database: scratch copies of the clock tree stage from ``build/place/coastline_npu.odb``, with
the regions deleted and every leaf gate moved to the middle of its registers. Macro clock pins
were still taken off the nets for the build (run 04).

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - gates moved
     - gates moved and split
   * - tree builder's latency
     - 263.7 to 324.2 ps
     - 274.1 to 297.2 ps
     - 258.5 to 285.7 ps
   * - latest register at SS, derated
     - 340.4 ps
     - 312.1 ps
     - 300.0 ps
   * - largest slew at a register
     - 112.0 ps
     - 33.1 ps
     - 33.1 ps
   * - clock wire
     - 52,070 um
     - 30,334 um
     - 25,780 um

The split variant copied each leaf gate whose registers spread over more than 24 um, 141 gates
into 256 copies, one for each cluster of registers. It saved 12 ps of insertion and 15% of
the clock wire, but it changes the netlist beyond the tree and leaves an equivalence to prove,
so the flow moves the gates and copies none. The insertion then has 38 ps of room under the
350 ps limit.

The slew at the registers is now set by the builder's own aim (33 ps at SS), and the skew by
its balancing.
