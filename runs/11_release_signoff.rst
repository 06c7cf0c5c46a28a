Whole sign-off from a clean checkout
====================================

Database: ``build/final`` of one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit efc9a4d, brought to commit e93a7e7 during the run (later commits changed only documents
and open items, no flow input). The run built every stage from synthesis, ran the whole
sign-off in both modes and at SS, TT and FF, then the project's own checks. This is the first
run with the upper ring banks 0.48 um above the lower ones (commit ceece3f).

The flow
--------

Synthesis gave 61,696 cells here, where the CI clone of the same RTL and script gave 61,890,
so two syntheses of one commit do not repeat. The placement stage then read -524.4 ps
(TNS -40.7 ns) at SS with setup repair, against +1.5 ps in the CI clone. The worst paths
ended on the lanes' scale and shift registers, which the sequencer loads with a pass's last
issue. The clock tree stage repaired it to +27.6 ps, routing ended with 0 router violations,
and the ECO stage found only shift-mode hold to mend.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - final
   * - worst setup slack at SS
     - -524.4 ps
     - +27.6 ps
     - -47.7, then +10.6 ps
     - +14.9 ps
   * - worst hold slack at FF
     - not timed
     - +15.0 ps
     - +0.3 ps
     - +14.95 ps
   * - clock latency and skew at SS, flow's figure
     - 
     - 275.6 to 303.2 ps, 27.6 ps
     - 278.0 to 329.2 ps, 51.2 ps
     - 
   * - global route overflow (tracks on edges)
     - 
     - 
     - 2,366 on 2,067 edges, none short
     - 
   * - router markers
     - 
     - 
     - 
     - 0
   * - design area with macros
     - 
     - 
     - 
     - 19,721 um2

Sign-off
--------

::

    SIGNOFF FAIL coastline_npu (not signed off): 27 passed; failed: ir;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  ir    fail drop/VDD: 2.055 % (at most 2), 14.4 mV at
                g_lane[5].u_lane.operand_e4[1][2]$_DFFE_PP_ (119.097, 159.57)
    PASS  routing      6 of 6 items passed
    PASS  slack        42 of 42 items passed

Setup slack +18.0 ps at SS and hold +14.3 ps at FF, total power 61.39 mW in the full-load
window. The two router markers of the earlier runs are gone. The run wrote
``runs/signoff.csv``.

The static drop on VDD rose from 1.43% in the run of commit b2224cf to 2.055% here. The worst
point lies in the lane field between the weight buffers and the ring block, where the M8
straps run only over the macros and the rails are fed from M9 alone. The cause of the rise
between the two runs has not been diagnosed, and the grid was not changed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - ``slvt_share``
     - 11.44% of 72,694 cells
     - 28%
   * - ``clock_gated_flops``
     - 99.28% of 12,430 flops
     - 90%
   * - ``utilization``
     - 53.91%
     - 53.5 to 54.5%
   * - ``scan_chains``
     - 8 chains of 1,553 to 1,554 flops, all shift clean
     - 
   * - ``reset_x_check``
     - 0 unknown outputs
     - 
   * - ``clock_skew``
     - 34.9 ps
     - 80 ps
   * - ``insertion_delay``
     - 298.1 ps
     - 350 ps
   * - ``idle_power_ratio``
     - 1.94%
     - 15%
   * - ``narrow_power_ratio``
     - 43.80%
     - 40%
