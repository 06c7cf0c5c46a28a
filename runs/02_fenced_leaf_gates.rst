Leaf clock gates fenced away from their registers
=================================================

Database: a scratch copy of the clock tree stage, built from ``build/place/coastline_npu.odb``.
The 14 unit gates were moved beside the clock pin and the placement regions were made soft
(``SUGGESTED``) before the tree was built with ``-max_skew 50 -max_sink_slew 75``.

The tree builder reported 263.7 to 324.2 ps and a largest slew of 112 ps at a register. At SS,
late, with the derates of the constraints, we measured:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock arrival at the registers
     - 276.9 to 340.4 ps
   * - skew
     - 63.5 ps
   * - largest clock-pin slew at SS
     - 111.3 ps
   * - register clock pins above 70 ps
     - 602
   * - clock wire
     - 52,070 um

Diagnosis
---------

All 602 slow clock pins hang on about 110 leaf gates of the weight decoder, each driving five
or six registers. The registers of one gate lie close together, but the gate stood far from
them::

    clockgate$_1523 GCLK   13.6  76.7 um
    u_weight_decoder.stage_values[24..29]   8.0 to 11.9, 162.8 to 165.8 um

The regions of the placement keep out every cell that is not a member, soft or not. The leaf
gates, which keep no module name after synthesis, belong to no region, so they were placed
outside the decoder strip, up to 90 um from their registers. The tree builder then drove each
gated net as it was. Its options do not reach these nets: a smaller sink cluster and diameter
gave 117 ps, copying gates 111 ps, ``-max_slew 60`` 128 ps and a clock-path transition limit
of 60 ps 122 ps.

Fix
---

The clock tree stage deletes the regions and their groups, and moves each leaf gate to the
middle of its registers before legalizing. See run 03.

Unchecked: timing, which was not read again after this tree.
