Scan enable paths after the tree
================================

Database: a scratch copy of the clock tree stage (run 04, pins kept on the tree), timed with
``::clock_tree_built`` set and the constraints read again. The layout stages set
``SCAN_EN_FREE``, so that the shift paths into the scan inputs get hold repair.

.. list-table::
   :header-rows: 1

   * - endpoint
     - required
     - arrival
     - slack
   * - ``g_lane[5].u_lane.operand_e4[0][6]$_DFFE_PP_/SE``
     - 1041.2 ps
     - 1923.9 ps
     - -882.8 ps
   * - ``u_register_port.req_wdata[9]$_DFFE_PP_/SE``, from scan_en under the crossing bound
     - 864.4 ps
     - 1251.3 ps
     - -387.0 ps

Diagnosis
---------

With scan_en free, its 375 ps input budget and its buffer tree to about 12,400 scan enable
pins across the die are timed against the 941 ps clock, and against the register port's
clock through the crossing bound. Neither path exists in sign-off: the functional mode holds
scan_en at 0 and the shift mode at 1. The same free input would also have padded every scan
enable pin for hold, by about the tree's insertion delay.

Fix
---

The later stages read the constraints through one procedure, which adds a false path from
scan_en. The shift paths into the scan inputs stay timed, because the multiplexers are no
longer held by case analysis.

.. list-table::
   :header-rows: 1

   * - figure
     - scan_en timed
     - false path from scan_en
     - after repair
   * - worst setup slack at SS
     - -882.8 ps
     - -329.3 ps
     - +15.2 ps
   * - worst hold slack at FF
     - not measured
     - -66.5 ps
     - +15.0 ps
   * - TNS
     - not kept
     - -2.27 ns
     - 0

The -329 ps left were the enables of leaf gates that run 03 moved to their registers, up to
90 um from the enable logic (``clockgate$_1529/ENA``). ``repair_design`` buffered those long
nets, and ``repair_timing`` closed the rest with 2,219 buffers, 1,907 hold buffers and 26,181
resized cells, of which 20,323 changed only their threshold voltage. The last column is
``build/cts/coastline_npu.odb`` of the flow, at 19,489 um2 with the macros and 8.1% SLVT.
