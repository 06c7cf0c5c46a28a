Final database with the ECO stage
=================================

Databases: ``build/place``, ``build/cts``, ``build/route`` and ``build/final`` of one
``make final`` from synthesis, on the RTL of commit f733462 and the flow of commit ee6e819.
The RTL had changed since run 06, so synthesis and placement ran again (61,696 cells before
scan). The whole run took 10 minutes at 8 threads: synthesis to placement 1.7, clock tree 2.0,
routing 2.4, ECO 1.5 and GDS 2.4.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - routed
     - ECO, final
   * - worst setup slack at SS
     - -272.2 ps
     - +29.2 ps
     - -113.7, then +15.5 ps
     - +16.1 ps
     - +16.1 ps
   * - TNS
     - -8.35 ns
     - 0
     - -0.34 ns, then 0
     - 0
     - 0
   * - worst hold slack at FF
     - not timed
     - +15.0 ps
     - -2.7, then +10.2 ps
     - +10.8 ps
     - +14.4 ps
   * - worst hold slack in shift, SS / FF
     - 
     - 
     - 
     - -10.8 / -6.3 ps
     - +37.7 / +14.4 ps
   * - clock latency at SS, derated
     - 
     - 305.3 to 326.2 ps
     - 
     - 289.8 to 332.0 ps
     - 289.8 to 332.0 ps
   * - skew / largest clock-pin slew at SS
     - 
     - 20.9 / 33.2 ps
     - 
     - 42.3 / 34.9 ps
     - 42.2 / 34.9 ps
   * - design area with macros
     - 19,195 um2
     - 19,683 um2
     - 
     - 19,775 um2
     - 19,837 um2

- The register port's clock took 15 BUFx6f at its root, which brought its mean arrival at SS
  to 313.0 ps against 319.0 ps for the compute clock.
- 48 ports still met logic before routing and got a buffer each.
- Global routing ended 2,409 tracks over the adjusted capacity on 2,149 gcell edges, every one
  with free tracks. Detailed routing left the two markers of run 06 at the stacked ring banks.
- After routing, the shift mode missed hold by 10.8 ps on the scan input into the register
  port's chain register, and 18 nets broke their slew limit. The ECO stage repaired both with
  6 slew buffers and 789 hold buffers, moved or added 933 instances, routed 1,842 nets again and
  left the same two markers.

Sign-off
--------

The sign-off command checked ``build/final`` with ``--only slack, clocks, electrical, routing,
drc, lvs, placement, antenna, grid, macros``, extracting the layout afresh and timing each mode
and corner in a session of its own. A second ``make final`` from the placed database at commit
913763d gave a DEF and netlist identical to these, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - the flow
   * - worst setup slack, functional, SS
     - +15.4 ps
     - +16.1 ps
   * - worst hold slack, functional and shift, FF
     - +14.1 ps
     - +14.4 ps
   * - worst hold slack, functional and shift, SS
     - +36.4 ps
     - +37.7 ps
   * - clk arrival at the registers, SS (midway between early and late)
     - 276.1 to 318.5 ps
     - 289.8 to 332.0 ps, late
   * - skew at SS, clk / tester clock with the lockup latch
     - 42.4 / 43.5 ps
     - 42.2 ps
   * - clock-pin slew at TT
     - 24.5 ps (limit 60 ps)
     - 34.9 ps at SS
   * - port registers off their clock's mean
     - 19.6 ps at most (limit 30 ps)
     - 
   * - DRC markers beyond the stock ones, 80 of 400 windows
     - 0
     - 
   * - placed cells, cell area, utilization
     - 73,266, 11,258 um2, 57.5%
     - 
   * - router markers
     - 2
     - 2

Placement, macros, grid, LVS (metal traced to the cells' pins, the SRAMs as black boxes),
DRC, electrical, slack and clocks passed. The kit has no antenna rules. The only failing items of
these checks are the two markers below and the pending rows that no longer fail.

Open
----

The two M4 spacing markers remain. They lie between the lowest pin of each upper ring bank and
the bank below, which abuts it. A trial of the whole flow from the floorplan on, with the upper
banks placed 0.48 um higher (a scratch copy of the repository with that one change, on the RTL of run 06),
routed with no marker and closed at +24.0 ps setup and +15.2 ps hold, so the fix belongs in the
floorplan script.
