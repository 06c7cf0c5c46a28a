Shift-mode hold and port buffers
================================

Database: ``build/final/coastline_npu.def`` of run 06, checked by the sign-off command with
``--only slack,clocks,electrical,routing,placement,antenna,parasitics,corners,drc``. Sign-off
extracts the layout afresh and times each mode and corner in a session of its own.

.. code-block:: text

    fail hold/shift/SS: -0.12329 ns, u_register_port.req_level$_SDFF_PP0_/QN to
         u_register_file.u_request_synchronizer.stage1$_DFF_P_/D; 474 of 27364 endpoints miss
    fail output_hold/shift/SS: -0.098792 ns, u_register_port.cfg_rdata[28]$_SDFF_PP0_/QN to cfg_rdata[28]
    fail hold/func/FF: -4.6e-05 ns, scan_in[5] to u_recurrent_unit.g_function[2].u_sigmoid.span_first[7]$_DFFE_PP_/SI
    fail port_buffers: 45 ports meet logic with no buffer or pad between: cfg_addr[0], ...

Diagnosis
---------

- The shift mode drives clk and cfg_clk with one tester clock. The register port's own tree
  reached its registers at about 70 ps, the compute tree at about 300 ps, so every path from
  the register port into the compute domain, which the functional mode excludes from hold as a
  crossing, failed hold by up to 123 ps. The register port's outputs failed output hold for the
  same reason, against budgets counted from the tester clock's mean arrival.
- The functional hold at FF came out 2.5 ps lower in sign-off than in the flow (+2.5 ps), on a
  scan input path.
- Hold repair had put a buffer behind most input ports, but the register port's inputs, whose
  hold was met, still met an AO32 gate, and two scan outputs came straight from a flop.
- Setup at SS read 9 ps better in sign-off (+31.1 ps) than in the flow (+21.8 ps).

Fix
---

- The clock tree stage puts LVT buffers at the root of the cfg_clk tree until its registers'
  mean arrival is within 10 ps of the compute tree's (9 to 10 buffers).
- The route stage buffers every port that still meets logic, 43 of them, before global routing.
- The ECO stage counts FF hold under 5 ps as a violation and repairs it to 10 ps.

After
-----

A second sign-off run (``slack``, ``clocks``, ``electrical``, ``routing``, ``drc``) on the
final database of the flow at commit 835bea9, which had the delayed register port clock and the
port buffers but not yet the ECO's shift-mode timing:

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - after
   * - ports meeting logic
     - 45
     - 0
   * - shift hold at SS
     - -123.3 ps, 474 endpoints
     - -26.1 ps, 1 endpoint
   * - functional hold at FF
     - -0.05 ps
     - +3.3 ps
   * - functional setup at SS
     - +31.1 ps
     - +29.2 ps
   * - clock-pin slew at TT
     - not run
     - 25.1 ps
   * - port registers off their mean, SS
     - not run
     - 7.2 ps
   * - DRC markers beyond the stock ones
     - not run
     - 0

The one endpoint left was the scan input into the register port's first chain register
(``scan_in[0]`` to ``u_register_port.req_wdata[20]$_DFFE_PP_/SI``), whose budget counts from
the tester clock's mean arrival. Moving the register port's registers 45 ps early fixed it but
broke output hold on ``cfg_rdata`` by 2 ps at FF (scratch run), so the ECO stage now times the
shift mode and repairs it there. The run's clock skew figure, 79.6 ps, came from the lockup
latch, which takes the falling edge: ten BUFx4 in the register port's clock delayed the falling
edge 47 ps more than the rising one. The flow now uses BUFx6f there.
