First routed database
=====================

Databases: ``build/route/coastline_npu.odb`` and ``build/final/coastline_npu.odb`` of the flow
at commit 2cbcdf5 (clock tree of run 05), with the GDS from ``flow/gds.py``. The ECO stage found
nothing to repair and wrote the routed database unchanged.

Global routing on M2 to M7, with a quarter of every layer's tracks held back for detailed
routing, ended over that adjusted capacity on 2,125 gcell edges by 2,375 tracks, all of them
with free tracks left. No edge was over its full capacity, 0.9% of the die was above 100% of
what detailed routing can fill, and the tightest area was at (16.0, 102.6) um, where the value
buffer's corner meets the decoder strip. We took that as routable and went on.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - after repair at global route
     - routed, extracted
   * - worst setup slack at SS
     - -9.3 ps
     - +17.4 ps
     - +21.8 ps
   * - TNS
     - -10.7 ps
     - 0
     - 0
   * - worst hold slack at FF
     - +10.3 ps
     - +11.2 ps
     - +2.5 ps
   * - clock latency at SS, derated
     - 308.8 to 336.7 ps
     - 308.8 to 336.7 ps
     - 287.4 to 315.3 ps
   * - skew / slew at SS
     - 27.9 / 36.8 ps
     - 27.9 / 36.8 ps
     - 27.9 / 35.0 ps

Detailed routing took 17 s at 8 threads and left two markers, both M4 metal spacing at the
lowest pin (``rd_out[0]``) of the upper ring banks. The first lies between net ``_012683_``,
on that pin of ``g_bank[0]``, and ``g_bank[2]`` below it, from (154.436, 104.016) to
(154.460, 104.064) um, the second at the same height beside ``g_bank[3]``.

The pin lies 48 nm above the bank's lower edge, and the bank below abuts it, so the wire that
enters the pin comes too close to the lower bank's M4 obstruction. The router does not count
these two, as they lie at a cell. A gap between the stacked banks in the floorplan would remove
them, and the floorplan is not part of this stage.

The whole route stage took 60 s, the GDS 103 s. The first try stopped at the fill step, which
found no fill cell for the LVT implant: rows with LVT and SLVT cells need fill cells of their
own threshold voltage. The stage now fills with all three.

What else the run showed, from a sign-off run of ``slack``, ``electrical`` and the layout
checks on this database (run 07):

- antenna and placement passed, and the kit has no antenna rules,
- the register port's clock reached its registers 230 ps before the compute clock, which
  the shift mode, with one tester clock, times as hold,
- 45 ports met logic with no buffer.
