First clock tree on the placed design
=====================================

The first tree was built on the placed database with the tree builder's defaults, LVT
buffers from BUFx4 to BUFx12f and clock wires estimated on M6. It was a trial outside the
flow, and its database was not kept in the build.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock arrival at the sinks
     - 222 to 370 ps
   * - skew
     - 147 ps
   * - latest sink
     - ``u_weight_store.u_value1.u_macro/clk``
   * - worst setup slack
     - -117.5 ps
   * - worst hold slack
     - -327.2 ps
   * - TNS
     - -12.9 ns

The arrivals came from ``report_clock_latency`` with both corners loaded, so the earliest
figure is an FF arrival and the latest an SS one. The constraints were not read again after
the tree, so the port paths were timed against the ideal clock. Both make the slack figures
worse than the tree itself. What the run did show, and what the next runs took up:

- a macro clock pin was the latest sink by about 50 ps,
- clock pins at registers reached a slew of 292 ps.

Nothing of this run went into the flow.
