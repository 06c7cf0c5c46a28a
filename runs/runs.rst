Runs
====

Runs of the layout flow from the placed database on, at 8 threads. Setup is at SS and hold at
FF, in ps, from the flow's own timing on the database named in each record. Area is the
design area with the eight macros (8,640 um2 of it). Overflow is global routing's, over the
capacity left after a quarter of each layer is held back for detailed routing. DRC counts the
router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
   * - placement, for reference
     - placement
     - -9
     - -84
     - not timed
     - 
     - 
     - 19,092
   * - `01 <01_first_tree.rst>`__ first tree
     - clock tree, trial
     - -117.5
     - -12,944
     - -327.2
     - 
     - 
     - not kept
   * - `02 <02_fenced_leaf_gates.rst>`__ fenced leaf gates
     - clock tree, trial
     - not timed
     - 
     - 
     - 
     - 
     - 
   * - `03 <03_leaf_gates_at_registers.rst>`__ leaf gates at registers
     - clock tree, trial
     - not timed
     - 
     - 
     - 
     - 
     - 
   * - `04 <04_macro_clock_pins.rst>`__ macro pins after the tree
     - clock tree, stopped in repair
     - -901.4
     - 
     - -63.9
     - 
     - 
     - 
   * - `05 <05_scan_enable_paths.rst>`__ scan enable paths
     - clock tree with repair
     - +15.2
     - 0
     - +15.0
     - 
     - 
     - 19,489
   * - `06 <06_first_route.rst>`__ first route
     - routed, GDS
     - +21.8
     - 0
     - +2.5
     - 2,375
     - 2
     - 19,527
   * - `07 <07_shift_hold_and_port_buffers.rst>`__ shift hold, port buffers
     - sign-off of run 06
     - +31.1
     - 0
     - -0.05, shift -123
     - 
     - 2
     - 19,527
   * - `08 <08_final.rst>`__ final, new RTL
     - ECO, GDS
     - +16.1
     - 0
     - +14.4
     - 2,409
     - 2
     - 19,837
   * - `08 <08_final.rst>`__ sign-off of run 08
     - sign-off
     - +15.4
     - 0
     - +14.1
     - 
     - 2
     - 19,837
   * - `09 <09_narrow_power.rst>`__ narrow power, RTL of 7440cd3
     - placement and final
     - -61.9 placed, +9.3 final
     - -1,534 placed, 0 final
     - +14.9
     - 
     - 
     - not measured
   * - `10 <10_rebuild_at_head.rst>`__ rebuild after the placement change
     - ECO, GDS, sign-off of timing
     - +32.5
     - 0
     - +14.9
     - 2,335
     - 2
     - 19,712
   * - `11 <11_release_signoff.rst>`__ whole sign-off from a clean checkout
     - whole sign-off
     - +14.9 (sign-off +18.0)
     - 0
     - +14.95 (sign-off +14.3)
     - 2,366
     - 0
     - 19,721
   * - `12 <12_strap_pitch.rst>`__ strap pitch 5.4 um, whole sign-off of 41172d6
     - whole sign-off
     - +22.6 (sign-off +29.0)
     - 0
     - +15.9 (sign-off +15.3)
     - 
     - 0
     - 19,712
   * - `13 <13_pair_gates_signoff.rst>`__ pair gates, whole sign-off of 509690a
     - whole sign-off, SIGNOFF PASS
     - +22.0 (sign-off +23.4)
     - 0
     - +15.0 (sign-off +14.2)
     - 
     - 0
     - 19,614
