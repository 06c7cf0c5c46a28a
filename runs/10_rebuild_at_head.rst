Rebuild after the placement change
==================================

Databases: ``build/place`` to ``build/final`` of one ``make final`` at commit 8502d1d, whose
placement stage now repairs setup as well (commit b2224cf). Only placement and the stages
after it ran again. The whole run took 6 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - routed
     - ECO, final
     - sign-off
   * - worst setup slack at SS
     - +19.1 ps
     - -8.9, then +27.4 ps
     - +32.5 ps
     - +32.5 ps
     - +34.9 ps
   * - TNS
     - 0
     - -8.9 ps, then 0
     - 0
     - 0
     - 0
   * - worst hold slack at FF, functional and shift
     - +15.0 ps
     - -2.1, then +10.5 ps
     - +11.0 ps, shift -9.4 ps
     - +14.9 ps
     - +14.8 ps
   * - clock latency at SS
     - 287.6 to 310.6 ps
     - 293.3 to 331.7 ps
     - 269.1 to 300.7 ps
     - 269.0 to 300.7 ps
     - 254.0 to 281.3 ps
   * - skew / clock-pin slew at SS
     - 22.9 / 33.5 ps
     - 38.4 / 37.2 ps
     - 31.6 / 35.4 ps
     - 31.6 / 35.4 ps
     - 27.2 ps, 48.4 ps with the tester clock
   * - design area with macros
     - 
     - 
     - 
     - 19,712 um2
     - 

The flow's latencies are late arrivals with the derate, sign-off's are midway between early
and late. The register port's clock took 14 BUFx6f (296.7 ps against 302.1 ps). After routing
the shift mode missed hold by 17.8 ps at SS and two nets broke their slew limit; the ECO stage
repaired both. Global routing ended 2,335 tracks over the adjusted capacity on 2,104 gcell
edges, all with free tracks, and the router left the same two markers at the stacked ring
banks.

Sign-off ran ``slack``, ``clocks`` and ``electrical`` on this database. Slack and electrical
passed apart from their pending rows.
