Macro clock pins on the register tree
=====================================

Database: ``build/cts/coastline_npu.odb`` of a clock tree stage that took the eight SRAM clock
pins off their nets before the build and joined each afterwards to the nearest net of its unit
gate's tree that clocks registers through buffers alone.

.. code-block:: text

    MACRO CLOCK u_ring_controller.g_bank[2].u_bank.u_macro on clknet_leaf_17__013209_, driver 49.5 um away
    MACRO CLOCK u_weight_store.u_mask1.u_macro on clknet_leaf_17__013210_, driver 138.3 um away
    CLOCK after the tree: 12365 sinks, latency 276.2 to 601.5 ps, skew 325.2 ps, slew 623.8 ps at SS

Diagnosis
---------

Nearly every register of the ring and decoder units sits behind a leaf gate. Only about 20
registers of each unit hang on buffers straight from the unit gate, and none stands near the
macros, so every macro pin landed on a net whose driver was 50 to 138 um away. Hanging the
pin one gate level higher would have clocked it about one gate delay early.

With the macro pins left on their unit gates' nets, the tree builder balanced them with the
registers (scratch database, same settings otherwise):

.. list-table::
   :header-rows: 1

   * - figure
     - pins joined after the tree
     - pins kept on the tree
   * - latency at SS, derated
     - 276.2 to 601.5 ps
     - 296.9 to 322.9 ps
   * - macro clock pins
     - up to 601.5 ps
     - 308.4 to 315.5 ps
   * - largest clock-pin slew
     - 623.8 ps
     - 33.1 ps

Fix
---

The flow keeps the macro clock pins on their nets while the tree is built. The macros are
then not clocked apart from their registers, which was the reason for taking them off.
