Coastline-NPU design review
===========================

Before design work, the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through it and
reported only faults they could show. The table keeps each fault, the fix
that is now in the Coastline-NPU specification and the test or run that covers it.
Tests named ``+test=...`` are runs of the top-level testbench. The status
column is updated as the runs are made. The RTL runs were made in two-state
simulation and in four-state simulation, which also checks the RTL
assertions.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 22 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A recurrent step takes at least 24 passes at 8 lanes, and updating
       the INT8 hidden copy after each entry let later passes of the step
       read h(t+1) instead of h(t).
     - high
     - The INT8 copy is constant for the whole step and is loaded from the
       16-bit state in one cycle after the step's last combine.
     - ``+test=recurrent`` against the model, and an RTL assertion that the
       INT8 hidden copy is constant between loads
     - Passes on the RTL in two and four states
   * - 2
     - With W_n x = 0.5, U_n h = 1.0 and r = 0, one accumulator for both
       parts gave tanh(1.5) = 0.91 instead of tanh(0.5) = 0.46.
     - medium
     - W_n x and U_n h come from separate entries (CAND_W, CAND_U), and a
       stage forms w + r x u with saturation before the tanh.
     - ``+test=recurrent`` with entries whose r is near 0 and near 1
     - Passes on the RTL in two and four states
   * - 3
     - A 64-output layer feeding a K = 1, Cin = 64 layer with no gap had its
       last row reach bank 3 four edges after the second layer read that
       window, so the second layer used step t-1.
     - high
     - A window read of a row still in the write queue waits and the lanes
       stall. A reader of an earlier entry's output waits for all its rows.
     - ``+test=chain``, and an RTL assertion that no window read hits a
       queued row
     - Passes on the RTL in two and four states
   * - 4
     - With K = 3 and d = 1 the slot of step t+1 was the slot of t-2, which
       step t still reads, so 56 of 64 outputs were wrong while features
       streamed during compute.
     - high
     - Each region is (K-1)d + 2 slots deep, and the spare slot takes the
       next step's features.
     - ``+test=workload``, with the feature stream active during compute
     - Passes on the RTL in two and four states
   * - 5
     - With K = 3 and d = 4, steps 0 to 7 read rows that nothing wrote, so
       results depended on power-up contents and on the kit model ORing
       writes into old data.
     - high
     - The ring is zero-filled after reset, and every simulation uses an
       overwrite model of the macros.
     - ``+test=dilated`` from a cleared ring, and sign-off gate-level
       simulation from random and all-ones starts
     - RTL run passes in two and four states. Sign-off gate-level
       simulation passes on the synthesized and final netlists (whole
       sign-off run of commit b2224cf)
   * - 6
     - With the port registers behind stopped gates, ``feat_ready`` frozen
       high dropped beats, frozen low deadlocked, and ``res_valid`` frozen
       high repeated a beat.
     - high
     - Clocks stop only with the result stream empty and the decoder between
       packets. Readies fall the cycle before the gates close, and ungated
       flops sample the valids to wake the ports.
     - ``+test=stopped``
     - Passes on the RTL in two and four states
   * - 7
     - After a register write between frames the acknowledge level stayed
       high because nothing woke for the falling request, so the next write
       waited forever.
     - high
     - The acknowledge-level flop is ungated, and the register-file gate
       opens whenever the synchronized request differs from it.
     - ``+test=stopped``, with two back-to-back writes and a write then a
       read while stopped
     - Passes on the RTL in two and four states
   * - 8
     - With the gates closed between frames a synchronous reset reached no
       gated flop, and the readies stayed high for three edges after reset
       was asserted.
     - high
     - Reset synchronizers assert asynchronously. The synchronized reset
       clears the readies and ``cfg_ack`` directly, forces every gate open
       and lasts at least two edges.
     - ``+test=reset_compute`` and ``+test=reset_config``, and gate-level
       simulation from random starts
     - RTL runs pass in two and four states. Sign-off gate-level
       simulation passes on the synthesized and final netlists (whole
       sign-off run of commit b2224cf)
   * - 9
     - At Cin = 16 every position needs a new window, so window reads took
       every cycle and pass 1's result row overwrote pass 0's in the single
       gather row.
     - medium
     - A write queue of two rows, and the sequencer holds the next window
       read while the queue is full.
     - ``+test=cin16`` with sparse groups
     - Passes on the RTL in two and four states
   * - 10
     - Flops on the ungated root branch were clocked about 300 ps before the
       leaves, against the 80 ps skew cap, and their paths into the leaves
       needed about 200 ps of hold padding.
     - high
     - Every flop is a balanced sink. The late enables of the gates near the
       root are budgeted at about 380 ps, with the sequencer in the
       south-west.
     - ``clock_skew`` script after the clock tree, and gating setup slack at
       SS
     - ``clock_skew`` gives 38.2 ps at SS on the final layout with
       extracted parasitics, and sign-off's setup slack, gating checks
       included, is +27.9 ps at SS (commit b2224cf)
   * - 11
     - Four 42 um ring banks in one column are 168 um tall against a 169 um
       core.
     - high
     - A 2 x 2 block, 84 um tall, with the inner column mirrored and the pins
       facing a channel that holds the window register.
     - ``floorplan_rules`` script in CI
     - Passes in CI on the placed design
   * - 12
     - Port driver, root gate, trunk, unit gate and leaf gate add up to
       about 353 ps at SS in RVT, and one more buffer level to 397 ps,
       against the 350 ps cap.
     - medium
     - No engine-wide gate in series, unit gates near the root, LVT clock
       buffers and the clock wire estimate on M6.
     - ``insertion_delay`` script after the clock tree
     - ``insertion_delay`` gives 317.7 ps at SS with the derate, on the
       final layout with extracted parasitics (commit b2224cf)
   * - 13
     - Any two-stage requantizer leaves about 1,040 ps of RVT logic in one
       stage against 941 ps.
     - medium
     - Three stages (multiply to carry-save, rounding and add, shift and
       saturate).
     - Placed timing at SS
     - Placed worst slack -11.0 ps at SS, and +27.9 ps at SS in
       sign-off on the final layout (commit b2224cf)
   * - 14
     - Power straps on M5 took a signal layer, against signals on M1 to M7
       and power on M8 and M9.
     - medium
     - Straps on M9 only, above via stacks through M3 to M8, which reach
       the rails and each macro's M4 stripes.
     - Sign-off IR-drop and routing checks
     - Signals on M2 to M7 only. IR drop 2.055% on VDD in the run of
       commit e93a7e7, where rows that started under a strap lost its
       stacks. With the straps every 2.7 um, 0.75% in the run of commit
       41172d6 (run 12), 0.89% on VSS in the run of commit 509690a
       (run 13) and 1.13% on VDD in the run of commit 5cf2861 (run 14),
       beside the root clock buffers at the clock pin
   * - 15
     - A group position with a zero mask in every lane took no value row,
       so the clear or requantize marked on it was lost, and the next pass
       added to the last one's total.
     - high
     - Every position takes max(1, ceil(nz / 4)) value rows, so an empty
       position has one all-zero row that carries its first and last marks.
     - ``+test=empty``, with empty first, middle and last positions after
       heavy passes, on eight and on two lanes
     - Passes on the RTL in two and four states
   * - 16
     - A K = 1, Cin = 16 entry could read the row that the entry before it
       was still computing, before that row reached the write queue, and so
       read the previous contents.
     - high
     - An entry that reads the region of an earlier entry in the same step
       waits until every row of that writer is in the banks (finding 3).
     - ``+test=pointwise``, whose first window is the row written last
     - Passes on the RTL in two and four states
   * - 17
     - With layers as the outer loop, layer 1's step t+2 overwrote the slot
       of step t-2, which layer 2 still needed.
     - high
     - The time step is the outer loop. All entries run in order in every
       step, and an entry without ``keep_weights`` is sent again each step.
     - ``+test=reload``, three entries over four steps with a dilated
       consumer at the least depth
     - Passes on the RTL in two and four states
   * - 18
     - The clocks could stop with a complete time step in the ring and
       nothing left to wake them.
     - medium
     - The sequencer's clock runs for the whole frame, and a step starts
       from the stored spare slot without a feature beat. Between frames a
       stored step waits for ``START`` by design.
     - ``+test=waiting``, with no input moving after each step's features,
       and the next frame's first step stored while the engine is stopped
     - Passes on the RTL in two and four states
   * - 19
     - The reset synchronizer's asynchronous output cleared port flops that
       a running neighbour samples, so ``wt_tready`` could change in the
       middle of a cycle.
     - high
     - The synchronizer output passes two more plain flops, and only their
       output reaches port flops, gate enables and synchronous clears.
     - ``reset_assertion`` script on the netlist, and
       ``+test=reset_compute`` and ``+test=reset_config`` for the edge at
       which each reset takes effect
     - Script fails on the netlist before the change (32 loads) and passes
       after it. Runs pass in two and four states

   * - 20
     - With two of eight lanes busy, standard-cell power was 42.36% of full
       load against 40%. The trees behind the sequencer, ring and decoder
       gates ran through the whole frame in both windows, and reached the
       leaf gates of the idle lanes' issue registers, the idle pairs' window
       copies and the whole weight decoder.
     - medium
     - Four pair gates clock each lane pair's issue registers and window
       copy, and open only in the cycles in which one of them loads. The
       weight store has a gate of its own, so the decoder's gate opens only
       for the decoder's work.
     - ``narrow_power_ratio`` on the final layout, every bench run, and an
       RTL assertion that every access of the weight store comes with its
       clock
     - Bench passes in two and four states. 37.19% on the final layout of
       the whole sign-off run of commit 509690a (run 13), 36.48% in that of
       commit 5cf2861 (run 14)
   * - 21
     - Nothing checked the ring read path from the banks to the operands.
       A copy of the RTL with one more register stage at the lane inputs,
       and the descriptors one edge longer, passed every run and every
       earlier assertion with the ring bytes reaching the operands at E5.
     - medium
     - An RTL assertion that the bytes the banks return for an address
       sampled at E1 are in every busy lane's operand registers at E4.
     - The assertion, in every bench run (164 ring reads in
       ``+test=empty,odd`` to 8,267 in ``+test=dilated``)
     - Passes on the RTL in two and four states. Fails in all 12 runs on
       the copy with the extra stage
   * - 22
     - Nothing checked the recurrent path from the last CAND_W accumulate
       (R0). A copy with the INT8 hidden copy loaded one edge later, and
       the hold on hidden reads one edge longer, passed every run and
       every earlier assertion with the path at 15 edges instead of 14.
     - medium
     - An RTL assertion that after R0 the hold on hidden reads ends at
       R10 and h8 is loaded at R11, so a waiting hidden read loads its
       operands at R14.
     - The assertion, in ``+test=recurrent,resident`` (18 steps) and
       ``+test=reload,gated`` (3 steps)
     - Passes on the RTL in two and four states. Fails in those two runs
       on the copy with the extra stage, and on a copy with mutant 106 of
       the sign-off mutation check, which keeps ``h8_timing`` from
       holding. The ``resident`` case, made by the reference model's case
       generator, keeps the GATE_R weights (``keep_weights``) and has each
       step's features in early, so the first hidden read of steps 2 to 6
       waits for h8 and issues at R10. In ``+test=recurrent,resident`` that
       happens 5 times (counted in a copy with counters added), and the
       results match the model in two and four states. A copy with one
       more register between h8 and the hidden window, so that h8 reaches
       the operands at R15, passes every earlier run and fails the new
       case on the result check from its step 2, with no assertion firing.
       A copy that also holds hidden reads one edge longer fails the
       assertion that a read waiting at R10 issues
   * - 23
     - A lane that starts its requantizer on every issue of a pass (mutant
       104 of the sign-off mutation check) changes no port, because a
       requantize does not clear the accumulator and only the pass's last
       result is taken.
     - low
     - None in the design. An RTL assertion in the lane that only a pass's
       last issue starts the requantizer, three edges after its mark
       reaches the lane.
     - The assertion, on every issue of every bench run
     - Passes on the RTL in two and four states. Fails in all 12 runs on
       a copy with the mutant. The sign-off mutation check simulates the
       RTL without its assertions, so the mutant survives there

Findings 15 to 19 come from a second reading of the plan. One more case of
that reading, a gated recurrent layer of 64 inputs too large for one buffer
half, does not hold: every gate is an entry with its own packet, and a
64-input gate entry at full density takes exactly the 256 value rows of a
half (``+test=gated`` passes in two and four states).

A further reading found findings 4, 8, 10 and 11 again. It added that
``feat_ready`` must stay low while the spare slot is full, and that designs
of this size synthesize to about 0.12 to 0.13 um2 a cell, so the core may be
near 165 um. Both are in the specification.

Findings 21 to 23 come from checking the two fixed latencies and the
surviving mutants against the RTL, not from a reading of the plan. The
copies of the RTL named in them were simulated outside the repository and
are not kept.

Release 1.1 review
------------------

Release 1.1 adds ``IRQ_ENABLE`` and the error interrupt, and keeps each
register request to one acknowledge across a compute reset. The interface
change and the plan for making it as a change of the release 1.0 layout were
reviewed before the RTL was written, and the acknowledge fix and the
rewritten reset text in a second round. Findings B1 to B14 are from the first
round, C1 to C8 from the second. D1 was found by the release 1.1 testbench on
the release 1.0 RTL. Run 16 is the sign-off of the release 1.1 database.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 22 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - rst_n falling 15 to 20 ns after a register request: the request was
       served, the reset cleared the acknowledge level, the request was
       served again and the port took the second acknowledge as the answer
       to the host's next request (early ``cfg_ack``, the previous read's
       data). At 25 ns a write was acknowledged and undone.
     - high
     - The acknowledge level is never raised in reset and stays high until
       the request falls. The interface states one ``cfg_ack`` per request
       and which writes a reset undoes.
     - ``+test=reset_compute`` sweep of rst_n from -4.7 to 35.3 ns, which
       fails on a copy with the release 1.0 acknowledge
     - Passes on the RTL in two and four states
   * - B1
     - The stated delay to ``cfg_irq`` was one ``cfg_clk`` edge short.
     - medium
     - Third or fourth ``cfg_clk`` edge after the level flop changes.
     - ``+test=errors,irq`` checks the bound against ``cfg_ack``; the earliest
       edge is not checked
     - Passes
   * - B2, C4
     - The delay after a write was counted from an internal ``clk`` edge.
       Nothing bounds when a rejected packet sets ``stream_error``.
     - medium
     - Rows bound ``cfg_irq`` within two ``cfg_clk`` cycles after the
       ``cfg_ack`` of an ``IRQ_ENABLE`` write, a W1C or a dropped table write.
       The weight stream's rules bound ``stream_error`` to the 32nd ``clk``
       edge after the beat that decides the rejection (the second for a
       header with ``wt_tlast``), and ``cfg_irq`` follows by the Interrupt
       path.
     - ``+test=errors,irq,irq_timing``: five rejections (``wt_tlast`` early,
       late, early behind three row writes at the 31-edge worst case, past
       256 value rows, a header with ``wt_tlast``) timed from the deciding
       beat, ``cfg_irq`` low before it and high by the bound. The waits of
       the errors and irq tests follow the bound.
     - Passes in two and four states at 0.941 and 0.833 ns. The bound rests
       on a count of the decoder's cycles and a random search, not a proof.
       The count covers the path from the deciding beat through the word
       buffer and the parser, one lane group a cycle, with the row writes
       still ahead of it. Its worst case, 31 edges with the buffer full and
       three row writes ahead, is one of the test's five rejections. It does
       not cover states that neither the count's reading of the RTL nor the
       random search reached, and a header with ``wt_tlast`` behind a packet
       that is still being written is bounded only by that packet's end.
       ``make formal-stream-error`` (SymbiYosys on the decoder, weight
       store, register file and clock control, with a monitor of the stream
       written from the Weight stream rules, the sequencer side and register
       port free, and the weight macros' read data free) proves that every
       decoder error pulse sets ``STATUS.stream_error`` at the next edge,
       that a header with ``wt_tlast`` after a finished packet sets it by
       the second edge, that the decoder never fills a half for a packet the
       rules reject, and that every error pulse belongs to a rejected
       packet. The 32-edge bound of the other rejections is not proven: PDR,
       k-induction of 34 steps and a 34-step check from every lemma state
       gave no result in an hour each, and the target fails on that task at
       its 20-minute limit. A bound of 31 gives the same time-out, so that
       task has not been seen failing. The check
       resolves one ``cfg_clk`` period, so a delay of up to about 10 ns more
       is not seen.
   * - B3, C6
     - A level shorter than 10 ns (a mask right after a set, a bit set again
       right after its W1C, a W1C right after a set) may give no ``cfg_irq``
       or a one-cycle pulse. A set that comes after the W1C is performed must
       stay.
     - medium
     - The Interrupt section states both, and that a W1C clears only a bit
       that is set at the ``clk`` edge at which the write is performed,
       within 4 ns after ``cfg_clk`` edge n+1. The host takes ``STATUS`` as
       the record. A header with ``wt_tlast`` sets ``stream_error`` at a
       stated edge, so the bench can place a set against a write.
     - ``+test=reset_power_on,errors,irq,irq_timing,irq_clear``.
       ``irq_timing`` sweeps the set in ``clk`` steps across an
       ``IRQ_ENABLE`` mask and across a W1C. ``irq_clear`` sweeps the set
       from 13 ns before to 6 ns after edge n+1 of a W1C of that bit, twice,
       and fails if no level was certainly shorter than 10 ns or no set was
       kept.
     - Passes at both periods in two and four states. ``irq_clear`` at
       0.941 ns: 10 kept, 6 short and unseen, 12 short with a one-cycle
       pulse, 14 longer (0.833 ns: 10, 7, 12, 17). A copy whose set lands
       three ``clk`` cycles late passes every other run and fails
       ``irq_clear``. A W1C that wins over a set in the same cycle passes
       every run, since the W1C's edge is known only within 4 ns.
   * - B4
     - The first text let a compute reset win over an ``IRQ_ENABLE`` write in
       flight, against the release 1.0 rule for such writes.
     - medium
     - Settled with D1 by the rewritten Resets text.
     - ``+test=reset_compute`` sweep
     - Passes
   * - B5, C7
     - "Firmware for release 1.0 runs unchanged" was too wide: 0x006 reads
       0x1 now and accepts writes.
     - low
     - Narrowed to firmware that never accesses 0x006. A driver tells the
       releases apart by writing 0x3 and reading it back.
     - ``+test=errors,irq``; the unmapped-address probe moved to 0x007
     - Passes
   * - B6
     - Six passages still tied ``cfg_irq`` to ``done``.
     - low
     - Each is rewritten.
     - Reading of the interface
     - Done
   * - B7
     - ``IRQ_ENABLE`` might sit behind a gate whose enable the change alters,
       or the nearest flop might belong to another gate.
     - medium
     - The resynthesized netlist clocks ``IRQ_ENABLE`` from the register-file
       unit gate. An added flop joins the leaf net of a flop on the same
       clock net of that netlist, and the change stops if there is none.
     - Sign-off ``equiv`` (gate enables) and ``frozen`` in run 16
     - See run 16
   * - B8
     - Copying whole cones duplicates the read multiplexer and reroutes about
       70 start nets, where an OR of about ten cells at the two data pins
       would do. The cones tap the compute reset at its root.
     - high
     - Not taken: the copied cones are the resynthesized logic, which
       ``equiv`` and ``rtl`` prove. The cost is measured and bounded by
       goals. Cone inputs on a buffer tree move to its nearest branch.
     - Sign-off ``frozen`` goals and ``timing`` in run 16
     - See run 16
   * - B9
     - The chain and clock leaf were chosen before the new cells had a place.
     - medium
     - New cells start at the mean place of their connections, then the
       chain and leaf are chosen, then they are legalized.
     - The change's log (largest legalization move)
     - Done
   * - B10
     - A new ``clk`` flop after a ``cfg_clk`` flop would miss hold in shift.
     - medium
     - Added flops enter only between ``clk`` flops. Hops longer than 20 um
       get a buffer at each end.
     - Shift hold at FF in run 16; ``scan_chains`` shift simulation
     - See run 16
   * - B11
     - The clock leaf nets that gain a flop are routed again and shift the
       arrival at their other flops.
     - medium
     - Not avoided, since the router routes a net whose pins changed. Skew,
       insertion and hold are measured again.
     - ``clock_tree`` script and hold in run 16
     - See run 16
   * - B12
     - The new crossing might have no constraint if the release exception
       named the ``done`` flop.
     - medium
     - Holds: the constraints bound every path between ``clk`` and
       ``cfg_clk`` by clock, so the level flop's path is bounded too.
     - Sign-off ``crossings`` and ``timing`` in run 16
     - See run 16
   * - B13
     - The project's own scripts were not planned on the changed database.
     - low
     - Every own check and the floorplan rules run on it.
     - ``make signoff-irq_enable``
     - See run 16
   * - B14
     - The dead-gate sweep had no start, and could remove taps or diodes.
     - low
     - The sweep starts at the old drivers of the moved data pins and removes
       only cells with an output.
     - The cells removed are listed under ``[frozen]``
     - Done
   * - C1, C2
     - The acknowledge fix fails if the request synchronizer or the held read
       data is reset.
     - high
     - Holds: neither has a reset. The specification says so, and the
       interface states what a read served before the reset returns.
     - ``+test=reset_config,reset_both,reset_edges``: reads performed before
       a compute reset that falls around edges n+2 and n+4. The
       ``reset_compute`` sweep writes only.
     - Passes. A copy whose compute reset clears the held read data passed
       every run of the release 1.2 bench and fails ``reset_edges`` at both
       periods
   * - C3
     - Both resets together, and power-on with ``rst_n`` released before the
       port reset takes effect, are not specified. At power-on the request
       flop, which has only a synchronous reset, can be taken by the compute
       domain as an access with any address and data.
     - medium
     - The interface's Resets section has a part on both resets. Each
       domain resets as for its own reset, in any order. A request in
       progress when both pins fall is never kept and gets one ``cfg_ack``
       only if they fall after edge n+2. ``rst_n`` must stay low until the
       port reset has taken effect, and is asserted again if it rose
       earlier. The RTL is unchanged.
     - ``+test=reset_config,reset_both``: both resets in mid-traffic
       (released port first) and between frames (compute first), each with
       an access at the release and a replay; the first power-on of the
       reset_config run releases ``rst_n`` early and asserts it again, that
       of the reset_compute run releases ``cfg_rst_n`` late. Test
       ``reset_power_on``, first in
       ``+test=reset_power_on,errors,irq,irq_timing,irq_clear``, asserts
       ``cfg_rst_n`` four ``cfg_clk`` cycles after ``rst_n`` and releases
       ``rst_n`` just after the third ``cfg_clk`` edge after that, the
       earliest the rule allows.
     - Passes in two and four states at both periods. A copy with a
       request planted at power-on fails when ``rst_n`` is not asserted
       again, and fails ``reset_power_on`` once its port reset takes effect
       one edge late. ``cfg_rst_n`` asserted only after ``rst_n`` rose is
       not simulated, since the port's outputs are then undefined until
       ``rst_n`` is asserted again.
   * - C5
     - A gated clock on the level flop could miss ``done`` while the engine
       is stopped.
     - medium
     - Holds: the level flop is on the ungated ``clk``.
     - ``+test=errors,irq`` (frame end with the engine stopped)
     - Passes
   * - C8
     - The sweep does not cover a port reset or both resets in a request.
     - low
     - An ``IRQ_ENABLE`` write meets ``cfg_rst_n`` alone, and both resets, at
       eight offsets from -25.3 to 35.3 ns around edge n+1, checked for the
       number of ``cfg_ack``, the value read after, ``cfg_irq`` and the next
       access.
     - ``+test=reset_config,reset_both,reset_edges``. ``reset_edges`` moves
       each pin's fall and rise to ten offsets from -1 to +1 ns around the
       deciding ``cfg_clk`` edges with an access in flight. The interface
       states that a fall within the setup and hold window of an edge counts
       as coming before or after it.
     - Passes in two and four states at both periods (the sweep: 1 request
       not taken, 4 taken without ``cfg_ack``, 3 acknowledged;
       ``reset_edges`` with ``cfg_rst_n``: 5 not taken, 10 taken without
       ack, 5 acknowledged). Copies with the port reset one edge early or
       late, the ack one cycle late, or the release 1.0 acknowledge fail it.
       Simulation has no metastability, so only the side of the edge is
       checked.

Release 1.2 review
------------------

Release 1.2 takes full-load standard-cell power down by changes in the RTL, the synthesis
settings and the clock tree script. A first round read the requantizer's operand copy and a
trial that moved the 19 unit gates to their units. The copy was already committed when that
round read it, since it adds no stage and no enable. A second round read the pair-copy change
and the leaf gates of up to 16 registers, after they were committed and before the release
build. Findings E1 to E10 are from the first round, F1 to F10 from the second. Run 19 holds
the trials, run 20 the release build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 22 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The 192 flops of the operand copy add about 70 um2 and could push
       utilization over its 54.5% ceiling.
     - high
     - None needed at 54.49%. The leaf gates of F5 then took utilization
       down.
     - ``utilization`` on each synthesized netlist
     - 54.49% with the copy alone, 53.52% in run 20
   * - E2
     - Nothing showed that the changes reach the 2.08 mW that the goal needs.
     - high
     - Each change was measured alone at placement, and the carried ones on
       a final database, before the release build.
     - Run 19, then sign-off's ``goals``
     - Run 20: 18.21 mW by sign-off, goal 18.70 mW, passes
   * - E3
     - The narrow ratio has little room, and unit gates at their units let
       the root tree run to closed units.
     - high
     - The unit gates stay at the clock pin (E4 to E7 not carried).
     - ``narrow_power_ratio`` on every final database of run 19 and run 20
     - Run 20: 37.68% (6.95 of 18.45 mW by the power script)
   * - E4
     - A unit gate at its sinks' centroid lands between two clusters for the
       sequencer, pair and split lane units, so those trees gain little.
     - medium
     - Trial not carried.
     - Run 19 (0.34 mW saved, nothing in the narrow window)
     - Closed
   * - E5
     - The centroid took macros by their origin, not their clock pin.
     - medium
     - Clock pin positions in the trial script.
     - Run 19 trial
     - Closed, trial not carried
   * - E6
     - Insertion delay and skew have little margin under the new topology.
     - medium
     - Trial not carried.
     - ``insertion_delay`` in run 19 (333.2 ps with the trial)
     - Closed
   * - E7
     - Unit gates moved after placement leave their enables to repair.
     - medium
     - Trial not carried.
     - Run 19
     - Closed
   * - E8
     - Nothing checks that the copy loads only once a pass, and mutants of
       its enable may survive the locked bench. A copy loaded with every
       issue passed all 12 runs, since it still equals the accumulator when
       the requantizer starts.
     - low
     - An assertion in the lane (``pass_sum_once``) lets ``pass_sum_e6``
       change only at the edge that starts the requantizer. The sign-off
       mutation check does not simulate it.
     - ``pass_sum_once`` in all 12 runs, two and four states, both periods
     - Passes on the RTL; a copy loaded with every issue fails all 12 runs
       at both periods. A load that rewrites the same value is not seen.
   * - E9
     - Equivalence, scan and the name-based checks must see the new
       registers.
     - low
     - None needed.
     - Sign-off ``equiv``, ``rtl``; ``scan_chains``, ``clock_gated_flops``
     - Run 20: equiv and rtl pass; 8 chains of 1,578 to 1,579 flops shift clean; 99.56% of flops gated
   * - E10
     - The specification described the old design.
     - low
     - Pipeline, Flop counts, Clocks and gating and Budgets rewritten.
     - Document
     - Closed
   * - F1
     - A leaf gate that drives 16 flops directly could break the 60 ps
       clock slew limit at TT.
     - high
     - None needed. Sign-off's ``clocks`` check measures the slew at every
       register clock pin at TT.
     - Sign-off ``clocks``
     - 27.4 ps at worst in run 20
   * - F2
     - Larger leaf gates add delay to every flop behind them and widen skew
       against ungated flops and macros.
     - high
     - None needed.
     - ``insertion_delay``, ``clock_skew``
     - Run 20: insertion 317.8 ps, skew 41.3 ps
   * - F3
     - The leaf gates' gain was a placement figure, without the tree and
       the real slews.
     - high
     - Measured on a final database before the release build.
     - Run 19, then sign-off's power
     - Run 19: 1.34 mW off the clock classes on the final database, against 2.80 mW at placement; run 20: 18.21 mW by sign-off
   * - F4
     - The narrow ratio can exceed 40% while every figure falls.
     - high
     - None needed.
     - ``narrow_power_ratio`` on the same database as the full-load figure
     - Run 20: 37.68% (6.95 of 18.45 mW by the power script)
   * - F5
     - Removing 1,267 leaf gates can take utilization under its 53.5% floor.
     - high
     - None. A smaller bound is the fallback.
     - ``utilization``
     - 53.52% in run 20, 0.02 points above the floor
   * - F6
     - Wider arrival spread hurts hold at FF and setup at SS, also on gate
       enables and in shift.
     - medium
     - None needed.
     - Sign-off ``slack`` in both modes; ``scan_chains``
     - Run 20: setup +37.9 ps at SS, hold +13.7 ps at FF, both modes; chains shift clean
   * - F7
     - Equivalence, scan and the gated-flops figure should not change.
     - low
     - None needed.
     - Sign-off ``equiv``, ``gatesim``; ``scan_chains``, ``clock_gated_flops``
     - Run 20: equiv and gatesim pass, 8 chains shift clean, 99.56% of flops gated
   * - F8
     - The pair-copy change: no case was found in which a later issue of a
       position needs a reload.
     - low
     - None needed. Cover properties mark the four cases named: a later
       issue of a hidden-source position, back-to-back positions on
       different halves, a compute reset with ``issue_e1`` or ``issue_e2``
       set, and a result stall before a last issue. The test
       ``reset_issue`` resets the engine while it issues and checks the
       replay.
     - ``g_pair_copy`` assertion in all 12 runs; ``make cover-points``
       (recurrent,resident, reset_compute,reset_issue,reset_reserved and
       errors,irq,irq_timing in four states at both periods)
     - Passes, and all four cases are reached at both periods
       (``reset_with_issue`` once a period, by the timing of one reset).
       A copy whose ``results_reserved`` kept its count through a reset
       passed every run, so the test ``reset_reserved`` now resets the
       engine with a result row reserved, and that copy fails it.
   * - F9
     - The pair-copy change leaves the pair gate's enable as it was, since
       the lanes' loads already open it. Its gain is the copies' own leaf
       gates and flops.
     - low
     - The run records say so.
     - Run 19
     - Closed
   * - F10
     - The specification's pipeline table, insertion sum and gating text
       were out of date.
     - low
     - Rewritten.
     - Document
     - Closed

Bench at both clock periods
---------------------------

Before the 1.2 GHz grade the bench was run at its period of 0.833 ns as well as at
0.941 ns, and the items that stayed open while the bench was locked got their tests.
Findings G1 to G6 come from those runs and from reading the bench for waits counted in
``clk`` cycles. The mutant rows give the numbers of run 20's draw. Run 21 holds the
record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 22 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - At 0.833 ns ``+test=reset_compute`` failed: the bench wrote ``ENTRY_CFG``
       0 and then ``ENTRY_RING`` 0 after a reset with features offered, and
       the four accesses took 274 ``clk`` cycles, past the ring clear, so beats
       landed between the two words. At 0.941 ns they took 243 cycles and
       the run passed by timing alone. The RTL kept ``feat_ready`` low while
       ``ENTRY_CFG`` 0 had no ring groups, as the interface states.
     - medium
     - The bench writes ``ENTRY_RING`` 0 first, and checks ``feat_ready`` low
       whenever ``ENTRY_CFG`` 0 has no ring groups.
     - ``+test=reset_compute`` at both periods; the new check fails on a copy
       whose feature port takes beats with no ring groups
     - Passes in two and four states at both periods
   * - G2
     - With ``ENTRY_RING`` 0 written first, the replay after a reset gave
       wrong results from the first beat at both periods. ``spare_row`` is a
       register of the sequencer's gated clock, and a write of ``ENTRY_CFG`` 0
       while the engine was stopped did not wake it, so beats landed at the
       old width's row. Changing entry 0's ring groups between frames did the
       same.
     - high
     - A write of ``ENTRY_CFG`` 0 opens the sequencer gate for one edge. The
       interface states that the table's words may be written in any order.
     - ``+test=reset_compute``, which fails without the change
     - Passes at both periods. Release 1.2's layout does not hold the
       change, so the next build carries it.
   * - G3
     - After ``CTRL.CLEAR`` the bench checked ``feat_ready`` for 200 ``clk``
       cycles from the ``cfg_ack``, a count that stands for register-port
       time, and no run offered a feature beat during a clear, so the check
       could not fail.
     - low
     - ``feat_ready`` is checked low from the ``cfg_ack`` until 256 cycles
       after the ``cfg_clk`` edge that samples the request. The errors test
       offers a step of beats from the ``cfg_ack`` of a clear.
     - ``+test=errors,irq,irq_timing``; fails on a copy whose clear fills 201
       rows
     - Passes at both periods
   * - G4
     - After ``rst_n`` rose the bench checked ``feat_ready`` for 256 edges,
       although the ring clear starts only when the reset ends seven edges
       later. A clear up to seven cycles short passed.
     - low
     - The check covers the seven edges and the 256-cycle clear.
     - Every run with a compute reset; fails on a copy whose clear fills 248
       rows
     - Passes at both periods
   * - G5
     - The result-stability check judged ``res_valid`` at the first ``clk`` edge,
       before reset. From a fully random start every run failed.
     - low
     - The check starts once the compute reset has acted.
     - Every run; still fails on a copy whose held ``res_data`` changes
     - Passes from fully random starts (two seeds, every run at 0.941 ns)
   * - G6
     - The Throughput section says that a held layer with a multiple of four
       nonzeros per group issues with no bubble. With exactly four, one value
       row per position, positions issue in only four of every six cycles,
       because the position queue of four slots refills in about six (a
       scratch simulation of a held CONV entry gave 768 issue cycles and 400
       idle).
     - medium
     - The position generator has five credits against the four queue
       slots, M2 holds a position while the queue is full, and a credit
       comes back in the cycle of the last issue (release 1.3, see the
       Position queue section of the specification and rows H1 to H9).
     - Test ``one_row`` prints ``weights_per_lane_cycle_one_row`` (goal
       3.8). Test ``value_rows`` holds three rows, four rows and a mix of one
       to four rows per position to 3.8, and the one-ring-group case to at
       most four idle issue cycles per step. All in
       ``+test=chain,pointwise,one_row,value_rows``
     - Closed. ``one_row`` gives 3.938 on release 1.3 and 2.657 on release
       1.2's RTL at 0.941 ns. A copy that idles only when the row count changes
       passes every other run and fails ``row_mix`` alone
   * - Mutant 16
     - The clock into the ring unit's gate inverted. The window register
       then loads half a cycle early, and a read in the next cycle
       overwrites it before the pair copies take it, but no case read two
       different rows in consecutive cycles.
     - low
     - The generated case ``window16`` (four taps at 16 inputs, at most four
       nonzeros per group), whose window reads of different rows fall in
       consecutive cycles 60 times.
     - ``+test=cin16,window16``
     - Fails on the copy from result beat 0; passes on the RTL at both
       periods in two and four states
   * - Mutant 96
     - ``ring_share`` without its write-queue term.
     - low
     - None possible. Rows enter the write queue only from a pass or an h8
       row while a frame is busy, ``busy`` falls only once the queue is empty,
       ``CTRL.CLEAR`` is taken only while not busy, and a reset empties the
       queue with the gates forced open, so ``busy`` covers the term.
     - Port traces of all 24 runs equal the RTL's; a scratch check found no
       cycle with the queue occupied and ``busy`` low (1,592 occupied cycles)
     - Redundant term, no test over the ports can see it
   * - Mutant 106
     - Lane 2 requantizes every issue of a pass, not only the last.
     - low
     - None possible at the ports. The last issue's value still passes E6 to
       E9 on its own data, the row gather samples a lane's result only when
       that issue is at E9, and the lane pipeline never stalls, so only power
       changes.
     - Port traces of all 24 runs equal the RTL's; the lane's RTL assertion
       (only a pass's last issue starts the requantizer) fails on it
     - No test over the ports can see it
   * - Mutant 108
     - The hidden-copy timing stuck off: a hidden read held until h8 is
       loaded issues at R13, so the new h8 reaches the operand at R17, past
       the limit of 15 cycles. In every earlier case the next packet's
       decode hid the delay.
     - medium
     - Test ``hidden_timing`` with the generated cases ``hidden_wait`` and
       ``hidden_late``: the CONV row after the h8 rows must allow a first
       hidden issue by R11.
     - ``+test=empty,odd,hidden_timing``
     - Fails on the copy (25 cycles against 23); the RTL gives 22 at both
       periods in two and four states. A hold ending at R11 in place of R10
       would pass.

Position queue change
---------------------

Finding G6 was fixed in release 1.3. Before the RTL changed, the loop measurement and
two plans in turn were read against the specification's sequencer and Throughput
sections and the RTL, with scratch copies simulated, synthesized and, for the second
plan, placed. The first plan took the issue count from the mask macro's output and
removed stage M2. The second read the mask macro in the emit cycle and removed M2.
The change that was made keeps M2 and gives the generator a fifth credit (row H1).
Run 22 holds the record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 22 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - First plan: the count of value rows starts at the mask macro's read
       data. A synthesized copy timed unplaced at SS reached
       ``queue_count_m1`` at 770 ps (+111 ps before any wire), against +607 ps
       from the M2 mask register today, and that class had 48 ps of setup
       slack in run 21's sign-off. The macros stand 100 to 150 um from the
       queue.
     - high
     - Not taken. M2 and its registered count stay. The generator gets five
       credits against four slots, M2 holds its position while the queue is
       full, and the credit comes back in the cycle of the last issue, so the
       loop is 4 + V cycles against five credits.
     - Sign-off ``slack`` of run 22 (class ``m2_mask`` to ``queue_count_m1``)
     - Closed
   * - H2
     - Both plans take the frozen core's utilization under the 53.5% floor:
       53.10% (first plan, 179 flops fewer) and 53.47% (second plan, 53
       fewer), from synthesized copies.
     - high
     - The change that was made removes one flop. The ring change of H3 then
       took about 0.2 points off at every synthesis seed (53.36% at seed 0,
       53.26% to 53.29% at seeds 1 to 3; the RTL before it gives 53.46% to
       53.54% at seeds 0 to 3), and nothing is added to reach a size. The
       band of the ``utilization`` check and of the floorplan rule now starts
       at 53.0%.
     - ``utilization`` and the floorplan rules, run 22
     - Open. Release 1.3 reads 53.36% on the frozen outline
   * - H3
     - With one-row positions back to back, a layer of one ring group reads a
       window in every issue cycle, and feature beats were written only in
       cycles without a read. The next step's beats then waited for the
       step's reads to end: ``window16`` grew from 137 to 152 busy cycles
       with six idle issue cycles between steps.
     - medium
     - Once the generator has emitted the step's last position, a waiting
       feature beat takes the ring cycle from the next window read. The beats
       go to the spare slot, which the step in flight never reads.
     - Case ``one_group`` of test ``value_rows`` (at most four idle issue
       cycles per step); the runs' cycle counts (no run grows)
     - Closed. ``one_group`` loses 3.00 cycles per step at 0.941 ns, and
       5.90 on a copy without the change
   * - H4
     - No bench test sees G6. The workload layer has two value rows per
       position and was never affected.
     - low
     - Tests ``one_row`` and ``value_rows``.
     - ``+test=chain,pointwise,one_row,value_rows``
     - Closed. Both fail on release 1.2's RTL
   * - H5
     - The specification's clocks and gating, Throughput and write-queue
       text describe the old loop. The Throughput section measured its
       figure from the first value-row read, while the bench counts from the
       START request.
     - low
     - Position queue section. Throughput, Write queue and ordering, Clocks
       and gating and the interface's ``feat_ready`` rule rewritten. The
       figure's window is the bench's.
     - Document
     - Closed
   * - H6
     - With the credit back in the pop cycle, a reader expects a freed slot
       to be written before the picker takes its mask at E0. A holding M2 can
       write the popped slot at the edge at which the picker samples it,
       which is safe only because the push takes the registered queue count.
     - none
     - No fault. The comment at the push says why the registered count is
       used.
     - RTL assertions ``slot_read_before_write``, ``m2_hold_alone`` and
       ``credits_bound``
     - Closed
   * - H7
     - Second plan: the emit decision drives the mask macros' enable and
       address in the same cycle. The path had +183 ps at placement, against
       +346 ps for the registered read.
     - none
     - Not taken with the second plan.
     - Placement of the second plan's copy
     - Closed
   * - H8
     - Pair gate, drain, resets, back-pressure, entry changes, the weight
       store's half select, and the fixed latencies (ring read to operand in
       4, last CAND_W accumulate to operand in 15, one accumulate a cycle).
     - none
     - No fault. The pair request's M2 term follows the queue write, so a
       holding M2 opens no gate. Positions reach the head no later than
       before.
     - Every run at both periods in two and four states; the latency
       assertions, unchanged
     - Closed
   * - H9
     - After the streams are reloaded for the next case, the beat counts of
       the case before can pass the bench's preload wait at once. The new
       tests wait for the drivers' restart. The workload run's narrow case
       still raises START with 4 of its 19 weight beats taken (12 or 13 by
       the START acknowledge, the count given here before run 25).
     - low
     - The new tests only. The locked bench keeps the narrow case.
       ``make power-ratios-narrow-late`` measures the ratios again with a
       patched copy whose narrow case waits for the drivers' restart, so
       that START follows the 19th beat (90 ns later at 0.833 ns).
     - Results of every case are checked against the model. Both narrow
       ratios in run 25
     - Open for the locked bench; measured both ways
   * - Mutant 25
     - One lane's M1 and queue-write terms of the pair clock request
       inverted (run 22's draw). For an even lane the pair's mask loads are
       lost when that lane is the pair's only active lane and the pair is
       otherwise idle. In ``odd`` such a lane has one position per pass, so
       the lost load left the right mask in place, and every run passed.
     - low
     - Case ``lone_lanes`` in test ``odd``: single-pass entries with 1, 3, 5
       and 7 outputs, four positions each with different masks, each after an
       entry that leaves the lone lane's pair idle.
     - ``+test=empty,odd,hidden_timing``
     - No test over the ports can see the drawn mutant. Copies that invert
       lanes 0, 2, 4 or 6 fail ``lone_lanes`` at both periods (lane 4 passed
       every earlier run), copies for lanes 1, 3, 5 and 7 pass every run, and
       the mutant survived run 22's second sign-off, so the drawn bit is an
       odd lane's. Active lanes are always lanes 0 to k-1, so an odd lane is
       active only with its even partner, whose own term opens the same gate,
       and the inversion only adds pair-clock cycles while the lane is idle
   * - Mutants 96 and 105
     - Run 21's survivors 96 and 106 under run 22's numbering.
     - low
     - As rows Mutant 96 and Mutant 106 above.
     - As above
     - No test over the ports can see them

1.2 GHz grade
-------------

Release 2.0 closes the block at 833 ps. Before the RTL changed, the plan in the
specification's section "1.2 GHz grade" was read against the requirements,
with the proposed RTL change, the constraints at 833 ps and the first routed
layout at 833 ps (run 23). The reading checked the recurrent change over every
reachable input (1.21 x 10^9 cases of gate, tanh and h16 against the old RTL
and the specification's formula), the ready change over all 131,072 cases of
its inputs, and the cycle counts of six runs against the base. It found no
fault there. The rows below are what it did find. Run 25 holds the record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 22 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - J1
     - The weight and result ports were not in the plan. At 833 ps the room
       inside the block is 333 ps behind the weight stream's 470 ps and
       383 ps behind the results' 420 ps. On run 23's final database
       ``wt_tvalid`` to ``wt_tready`` had +20.0 ps, 1.8 ps above the worst
       path, with three hold buffers (about 101 ps at SS) although its hold
       slack at FF was +37.1 ps. ``res_ready`` to ``buffer_count`` had
       +23.2 ps, through the count's full adder and two hold buffers.
     - medium
     - Both classes are in the plan. The result port forms its next count,
       valid and free slots for a free and a held output register, and
       ``res_ready`` picks one in the last gate, as the feature port does.
       The weight port is left to the stage repairs.
     - The port classes after the tree and on the final database (runs 24
       and 25), and sign-off's port budgets
     - Closed. In run 25 the result and feature port classes are above
       +42.7 ps and the weight port's +39.8 ps, with its three hold
       buffers kept
   * - J2
     - Port paths are not seen at placement, where clocks are ideal, so the
       aim of +15 ps there does not bound them. The feature class was the
       worst after the tree in run 23 (+17.2 ps), with its capture clock
       44.9 ps before the mean arrival.
     - medium
     - Remedies are also judged after the tree's repair, where the port
       budgets count from the tree's mean arrival.
     - Run 24's trials after the tree
     - Closed. Trials B and C of run 24 were judged after the tree, and
       the result port's class was the worst there before its change
   * - J3
     - The plan cited a sign-off at 833 ps that had not finished, and runs
       23 and 24 had no record.
     - medium
     - The whole sign-off of run 23 and the records of runs 23 to 25.
     - Runs 23 to 25
     - Closed. Run 23's whole sign-off passed every check but the record
       (+17.4 ps), and runs 23 to 25 have records
   * - J4
     - Figures still at 941 ps. The late-enable budget at 833 ps leaves
       273 ps for the enable logic and wire, not about 380. The port skew
       window is 41.65 ps (5% of 833), not 47 ps. The Scan section and the
       integration notes still give clk and the reset bound at 941 ps.
     - low
     - The specification and the integration notes give the 833 ps figures.
     - Documents; the measured enables (+80.2 ps and up) fit the 273 ps
     - Closed
   * - J5
     - The reason given for not using useful skew was wrong. Delaying all
       128 ``next_state_r8`` flops by 20 ps moves the mean arrival over
       12,562 sinks by 0.2 ps, and port registers can be left out. The
       limits are the skew and insertion caps, with about 42 ps of room on
       each in run 23.
     - low
     - The plan states the caps as the reason.
     - Document
     - Closed

Compact outline
---------------

Release 3.0 lays the same block out in a square outline at 70% starting
utilization. Before the full build, the specification's section "Compact
outline" was read against the requirements with placement trial A4 and its
whole-flow build (run 26), and the flow's and checks' scripts were read
against the plan. The rows below are what the reading found. Runs 26 and 27
hold the records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 22 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - The spare flops had their clock pins tied low, which makes 146
       unclocked registers. Timing sign-off refuses a register without a
       clock, and the ``structure`` check of the trial's sign-off failed on
       their undriven clock pins.
     - high
     - After placement each spare flop takes the gated clock of its nearest
       leaf gate, with D still tied low. A floorplan rule checks that each
       spare flop's clock is a leaf gate's output.
     - Sign-off of release 3.0 (``structure`` and ``timing``); floorplan
       rules in CI
     - Closed
   * - K2
     - The pins' order was not kept. The plan placed each interface's pins
       anywhere along its span, so the order along each edge differed from
       release 2.0's, which the requirement of release 3.0 keeps.
     - high
     - Release 2.0's order of each interface is written from its final DEF
       (``flow/pin_order_release_2_0.tcl``, 366 pins), and the floorplan
       places each interface as one ordered group. A floorplan rule compares
       the order along each edge.
     - Floorplan rules in CI
     - Closed
   * - K3
     - The floorplan rules and the ``utilization`` check still held the
       189.00 um die, release 2.0's macro places and pin spans, and 53.0% to
       54.5%, so they fail on every compact layout.
     - high
     - Both read the outline file that the flow reads, with the compact
       outline's 69.0% to 71.0%.
     - Floorplan rules in CI; ``utilization`` in the release run
     - Closed
   * - K4
     - The plan did not say how every check counts the spare cells. Tied
       spare flops would count as ungated flops, spare RVT cells would lower
       the SLVT share, and nothing kept a spare flop off the scan chains.
     - medium
     - The specification gives a rule for each check, and the checks follow
       it.
     - The project's checks in the release run
     - Closed
   * - K5
     - The plan said trial A4 routes without overflow. Its global route had
       one edge over the reserved capacity, its route stage two, in the ring
       channel where the lower banks' pins meet the window buffer's inputs,
       and the demand estimate put the peak at the channel's mouth.
     - medium
     - Trials A5 to A8 capped the cells there in global placement. A7, with
       both the channel and the band under the ring block capped, left no
       edge over at placement, and is the release arrangement.
     - Run 26 (trials A5 to A8); run 27 (route stage)
     - Closed, with one M4 edge a track over in the route stage's global
       route, which detailed routing cleared
   * - K6
     - The plan said release 2.0's arrangement does not fit. Its order of
       groups, value pair, mask pair and ring block, fits the 160.92 um core
       exactly with 6.0 um gaps.
     - low
     - The order was placed as trial C and judged, and the text is
       corrected.
     - Run 26 (trial C)
     - Closed
   * - K7
     - The late-enable budget was not recomputed, and the plan still said the
       sequencer stands at the southwest for its enables, while the compact
       layout puts it in the middle. On trial A4's final database the gate of
       pair 3 had +131 ps from ``u_sequencer.issue_e2``, 128 um away.
     - low
     - The budget is stated for release 3.0 and the unit gates' enables are
       measured on its final database.
     - Run 27 (unit gate enables)
     - Closed
   * - K8
     - The plan gave release 2.0's farthest sink as an outer ring bank at
       311 um. It was a register of lane 5 at (156.0, 186.7) um, 338.6 um
       from the clock pin.
     - low
     - The text is corrected.
     - Release 2.0's final database, rebuilt from commit a020f24
     - Closed

Items settled in the specification
----------------------------------

These were suspected but not shown. The specification settles each.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Settled by
   * - Rounding term at a shift of 0
     - No term is added at a shift of 0.
   * - Depth of a picker built from cascaded encoders
     - The four encoders work in parallel from prefix counts of the mask.
   * - Gating of each pair's window copy
     - A pair's copy is clocked only while one of its two lanes is busy.
   * - When ``cfg_irq`` falls against the clearing ``cfg_ack``
     - Within two ``cfg_clk`` cycles after that ``cfg_ack``.
   * - Idle leakage if the SLVT share nears its 28% limit
     - Measured by the ``slvt_share`` script and the idle power figure. On
       the placed netlist they give 4.72% SLVT cells and 0.54% of full load
       between frames at TT. The final netlist is not measured yet.
