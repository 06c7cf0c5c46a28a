Coastline-NPU specification
===========================

Coastline-NPU is the sparse inference engine of our hearable audio SoC. It
runs dilated temporal convolutions and gated recurrent cells on INT8
activations with ternary or INT4 weights. It is one flat ASAP7 block, top
module and sign-off level ``coastline_npu``, with about 62,000 standard cells
and eight SRAM macros. The compute clock ``clk`` runs at 941 ps (1.0625 GHz)
at SS, 0.63 V, 100 C, and at 833 ps (1.2 GHz) in the speed grade of release
2.0 (section "1.2 GHz grade"). Releases 3.0 and 3.1 are the same block at 941 ps in
a smaller outline with spare cells (section "Compact outline"), and release 3.1
is built from the RTL that this document describes. The engine wakes once per 8 ms audio frame, runs the
enhancement and wake-word models layer by layer, and stops its clocks until
the next frame.

The ports, the streams and the register map are specified in
the Coastline-NPU interface document. This document covers the design behind them.

Data flow
---------

The host loads the layer table through the register port, streams the weight
image of each table entry into the weight buffers, sets the start bit and
streams the features. For each time step the sequencer runs the table entries
in order. An entry is computed in passes of eight output channels. A pass
walks the entry's input group positions (16 input channels of one tap) and
the lanes accumulate in place across all of them. The accumulator is cleared
on the first group position of a pass and requantized after the last, so no
partial sums are stored.

We take two ideas from "SYNTzulu-Conv: Enabling Spiking 2D Convolutions for
Sensor Data Analysis on Low-Power FPGAs", section 3.3.2 (Convolutional
operation): the mask picker, which walks the set bits of an occupancy mask so
that only nonzero weights are multiplied, and the in-place accumulation across
input groups. We use neither its spiking neurons nor its instruction memory.
The layer table takes the place of the latter.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``weight_decoder``
     - Parses the 128-bit weight stream into mask rows and value rows,
       expands ternary to INT4 and writes the free half of each buffer pair.
   * - ``weight_store``
     - Holds the two ping-pong pairs of 256x128 buffers (mask ``Wm0``,
       ``Wm1`` and value ``Wv0``, ``Wv1``) and the full flag of each half.
   * - ``mask_picker``
     - Holds each lane's current 16-bit mask and hands the lane up to four
       nonzero channel indices per cycle, clearing the picked bits.
   * - ``ring_controller``
     - Keeps each entry's dilated input history in four 256x64 banks, with
       the write queue of two rows and the zero fill after reset.
   * - ``window_buffer``
     - Loads the 32-byte window, selects the 16-byte half of the current
       group position and keeps one registered copy of it per lane pair.
   * - ``lane`` (8 copies)
     - Four INT8 x INT4 products per cycle into a 24-bit accumulator, then
       a three-stage requantizer and optional ReLU.
   * - ``recurrent_unit``
     - The 64-entry hidden state, the piecewise-linear sigmoid and tanh
       (two ``pwl_function`` copies) and the gate combine.
   * - ``sequencer``
     - Walks the layer table, counts steps, passes, taps and groups, hands
       buffer halves between decoder and lanes and requests the unit clocks.
   * - ``feature_input``, ``result_output``
     - Connect the 64-bit valid/ready streams to the ring and to the results.
   * - ``register_port``, ``register_file``
     - The register port in the ``cfg_clk`` domain and the registers and
       layer table in the ``clk`` domain.
   * - ``clock_control``
     - Reset synchronization and stretching, wake sampling and the 19 unit
       clock gates.
   * - ``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``synchronizer``,
       ``reset_synchronizer``
     - Wrappers. Kit cells and macros are instantiated only inside these.

Number of lanes
~~~~~~~~~~~~~~~

``LANES`` is 8. A mask row holds one 16-bit mask per lane and a value row
holds four 4-bit values per lane, so a row is 16 x ``LANES`` bits wide. The
128-bit weight macros therefore allow 6, 7 or 8 lanes. The values 9 and 10,
which the requirements also accept, would need rows of 144 and 160 bits that
the fixed macros do not give. The weight stream format also carries eight lane
groups per mask row.

The first synthesis of the full RTL gave 62,626 cells at 8 lanes, and the RTL
at freeze gives 61,890 cells (12,430 flops, 1,728 clock gates). One lane
synthesized alone is 2,511 cells, so 7 lanes would give about 59,400 cells and
6 lanes about 56,900. All three lie above 50,000, and 6 would be the nearest.
We keep 8 lanes for these reasons:

- The excess does not come from the lanes. The recurrent unit alone is about
  20,500 cells, because its 64-entry state, its stored gate inputs and its
  eight-wide combine are fixed by the 15-cycle recurrent latency, whatever the
  number of lanes.
- A pass of 8 lanes fills exactly one 64-bit ring row and one result beat. At
  6 or 7 lanes the result rows would need gathering across passes, and every
  64-entry recurrent pass set would end on a partial pass.
- The narrow-load power target is stated for two of eight lanes busy.

The planned size is therefore corrected to about 62,000 cells. Nothing was
added to reach a size. Synthesis at eight threads, with ``scan_en`` held low
as in the functional mode, gives 59,930 cells for the RTL of commit 10cb024
(run 14). The whole sign-off runs up to run 13 synthesized with ``scan_en``
left free and got 59,244 cells from the same RTL. Release 1.2, with leaf
clock gates of up to 16 registers, synthesizes to 58,955 cells (run 20), and
release 1.3 to 58,141 (run 22).

Number formats and arithmetic
-----------------------------

The model and the RTL agree bit for bit on the following.

- Activations are INT8 two's complement. Weights are INT4 (-8 to 7) or
  ternary (-1, 0, +1), and ternary is expanded to INT4 by the decoder.
- Each lane forms four INT8 x INT4 products per cycle, sums them and adds the
  sum into a 24-bit signed accumulator. The accumulator wraps and never
  saturates.
- The first pick cycle of a pass loads the accumulator with that cycle's sum.
  The last pick cycle's sum is the last one added before requantization.
- The requantizer forms the exact 40-bit product ``p = acc * scale`` with
  ``acc`` signed 24-bit and ``scale`` unsigned 16-bit. If ``shift`` is greater
  than zero it adds ``2^(shift-1)``. At a shift of 0 no rounding term is
  added. It then shifts right arithmetically by ``shift`` and saturates to
  [-128, 127]. For a CONV entry with ``relu`` set, negative results become 0.

Layer table
-----------

The table has eight entries, of which ``LAYER_COUNT`` are used, run in order
once per time step. The fields and their register bits are listed in
the Coastline-NPU interface document. Their meaning is as follows.

- ``kind`` selects CONV or one of the four recurrent kinds (GATE_R, GATE_Z,
  CAND_U, CAND_W). The recurrent kinds need 64 output channels.
- An entry runs ceil(Cout / 8) passes. Pass p computes output channels 8p to
  8p+7 on lanes 0 to 7. Lanes at or beyond Cout - 8p are idle in that pass
  and their clocks stay stopped.
- The group positions of a pass are taken tap by tap, k = 0 to K-1, with
  ring groups 0 to ``ring_groups`` - 1 within each tap. If ``hidden_input``
  is set, four hidden groups that read the INT8 hidden state follow. Group g
  covers input channels 16g to 16g+15.
- ``to_results`` sends the entry's result rows to the result stream and
  ``to_ring`` writes them into the input region of entry ``dest``.
- ``weight_half`` names the buffer half that holds the entry's weights, and
  ``keep_weights`` keeps that half full after the entry has run (for a layer
  whose weights stay resident across time steps).

The host keeps these rules, which the hardware does not check: GATE_R and
GATE_Z read the hidden groups, CAND_U has no ring groups and reads the hidden
groups, CAND_W reads no hidden groups, the four recurrent entries run in the
order GATE_R, GATE_Z, CAND_U, CAND_W within a step, every region depth is at
least (K-1)d + 2, and regions of different writers do not overlap.

Ring regions and slots
----------------------

The ring holds the input history of every entry in four 256x64 banks. A ring
row address reads the same row of all four banks, which gives a 32-byte
window. Bank b of window j holds channels 32j+8b to 32j+8b+7, with byte i of
the 64-bit word holding channel 32j+8b+i. Group g reads window g/2 and its
half g mod 2, where half 0 is banks 0 and 1 and half 1 is banks 2 and 3.

Each entry owns a region of ring rows given by ``base`` and ``depth``. A slot
holds one time step and takes W = ceil(``ring_groups`` / 2) rows, so a region
takes depth x W rows. Window j of slot s is at row base + sW + j.

- Each entry has a slot counter, cleared by reset, by ``CTRL.CLEAR`` and by a
  write to the entry's ``ENTRY_RING`` word. At the start of every time step
  all counters advance by one, modulo their depth.
- During a step, tap k of entry e reads slot (cur - k x d) mod depth.
- The feature input writes the next step's inputs into the slot after the
  current one of entry 0 (the spare slot).
- Result rows of an entry for the current step go to the current slot of
  entry ``dest``. Pass p's row carries channels 8p to 8p+7, with 0 in the
  bytes of lanes idle in the pass, and goes to window p/4, bank p mod 4. A
  CAND_W entry writes the eight rows of the INT8 hidden state instead, row m
  to window m/4, bank m mod 4.

The depth must be at least (K-1)d + 2. The oldest tap of the current step
reads slot cur - (K-1)d, and the spare slot is one further on, so the next
step's features never land on a slot still being read. With K = 3 and d = 4
a region needs 10 slots, and at Cin = 64 (W = 2) it takes 20 rows.

Ring capacity is 256 rows, so the sum of depth x W over all regions must not
exceed 256, and every region must end at or below row 255. Entries can share
a region by giving the same ``base`` and ``depth``. The host writes the
``ENTRY_RING`` words of all entries that share a region between the same two
frames, so that their counters agree.

A new step starts when a frame is running, every entry of the previous step
has issued its last pass, and the spare slot is complete (2 x
``ring_groups`` of entry 0 feature beats). The spare slot then becomes the
current slot. ``feat_ready`` is low while the spare slot is complete and not
yet taken. At the minimum depth the new spare slot is the slot that the
oldest tap of the previous step read, so it is opened to the feature input
only once every read of the older steps has been issued.

Write queue and ordering
~~~~~~~~~~~~~~~~~~~~~~~~

The banks have no byte enables, so result bytes are gathered into whole
64-bit rows before they are written. Rows wait in a write queue of two. The
following rules keep reads and writes in order.

- A window read whose row is still in the write queue waits, and the lanes
  stall with it. An assertion checks that no window read ever matches a
  queued row.
- An entry whose region is the ``dest`` of an earlier entry in the same step
  issues its first window read only after every row of that writer has
  reached the banks.
- When the queue is full, the sequencer holds the next window read and the
  write takes that cycle. A window can serve only one group position at Cin
  of 16, so a window read can fall in every cycle and free cycles are never
  assumed.
- A feature beat is written in a cycle with no window read and an empty
  write queue. Once the generator has emitted the step's last position, a
  waiting beat takes the cycle from the next window read, so that a layer of
  one ring group, which reads a window with every position, still fills the
  next step's slot before its own reads end. The beats go to the spare slot,
  which no read of the step in flight addresses.

After ``rst_n`` is released, and after ``CTRL.CLEAR``, the ring controller
writes zeros to all 256 rows of the four banks. This takes 256 cycles with
``feat_ready`` low, so the first time steps read zero history rather than
power-up contents. Every simulation uses an overwrite model of the macros
with the kit's pin names, because the kit's behavioural model ORs each write
into the old word.

Weight buffers and ping-pong
----------------------------

Each half of the weight store is one mask macro and one value macro (half 0
is ``Wm0`` and ``Wv0``, half 1 is ``Wm1`` and ``Wv1``). A full half belongs to
the sequencer, which reads it. An empty half belongs to the decoder, which
writes it. While the lanes compute from one half, the decoder fills the other
with the next entry's weights.

- Mask row r holds lane l's 16-bit mask at bits 16l+15 to 16l. There is one
  mask row per group position of every pass, so a half holds at most 256
  group positions. An entry with P passes of G positions needs P x G <= 256.
- A value row is read once per lockstep cycle and holds four INT4 values per
  lane. Position r takes V = max(1, ceil(nz / 4)) value rows, where nz is the
  largest nonzero count among the lanes at that position. Lanes with fewer
  nonzeros are padded with zero values.
- The value rows of all positions must fit in 256 rows. A packet that needs
  more is rejected with a stream error.

As an example, a CONV entry with Cout = 64, K = 3 and Cin = 64 has 8 passes
of 12 positions, so 96 mask rows. At 50% INT4 density every lane has 8
nonzeros per group, so each position takes 2 value rows and the entry takes
192 value rows. It fits one half.

The sequencer waits for the entry's half to be full, with a packet written
since the half was last released, before its first pass. It releases the
half after the entry's last pass in the step has issued, unless
``keep_weights`` is set, in which case the half stays full until the next
compute reset. Mask and value reads select their halves separately, so the
mask rows of the next entry can be read ahead while the value rows of the
current entry are still being read.

Mask picker
~~~~~~~~~~~

The picker holds each lane's mask and picks the four lowest set bits per
cycle. The four picks are made in parallel from prefix counts of the mask
(pick n is the bit whose count of set bits below it equals n), not by four
encoders in cascade, so no pick waits for the one before it. The values
come in channel order from the value row, so value n of the row pairs with
pick n. Unused picks carry a zero weight.

Pipeline
--------

Edges are ``clk`` rising edges, counted from the issue. The table gives the
operand path of one issue and the path of its result.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered at this edge
   * - E0
     - Sequencer issue with the value-row address, the control and, when
       the position needs a new window, the ring read address.
   * - E1
     - Banks and value macro sample their addresses. Read data follows
       about 240 ps later at SS, with the 10% derate on the typical-only
       macro view.
   * - E2
     - Window register loads the four bank outputs with no logic between
       macro and flop, or the INT8 hidden window for a hidden group.
       Value-row register loads. Pick indices are formed from the mask.
   * - E3
     - Each pair copy loads the selected 16-byte half with the first issue
       of a position. The later issues of the position read the same half,
       which the copy already holds. Pick indices and the lane's 16 weight
       bits are registered.
   * - E4
     - Lane operand registers load the selected bytes through a 16:1 byte
       multiplexer per operand.
   * - E5
     - Sum of the four products.
   * - E6
     - Accumulator (R0). With a pass's last issue, the same sum also loads
       the requantizer's operand copy, so that the E7 multipliers stay still
       while a pass accumulates.
   * - E7 to E9
     - Requantizer R1 (two partial products of acc x scale, the rounding
       term joining the low one), R2 (combine), R3 (shift, saturate, ReLU).
       Result valid at E9.

A ring read reaches the multiplier operand at E4, three edges after the banks
sample the address at E1. The limit is four.

The recurrent path starts at the last CAND_W accumulate of a step.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step
   * - R0
     - Accumulate (E6)
   * - R1 to R3
     - Requantize
   * - R4
     - Candidate sum w + r x u with saturation
   * - R5, R6
     - Piecewise-linear tanh
   * - R7, R8
     - Gate combine
   * - R9
     - 16-bit hidden state written
   * - R10
     - Load of the INT8 copy flagged
   * - R11
     - INT8 hidden copy loaded
   * - R12
     - Window register loads the hidden window (E2 of an issue made at R10)
   * - R13
     - Pair copy
   * - R14
     - Operand register

That is 14 edges against the limit of 15, so the recurrent unit has no spare
stage and its stages are fixed. The accumulator is a single 24-bit add per
cycle and is never split. Both latencies are checked by RTL assertions.

Position queue
--------------

The sequencer's position generator walks the layer table and emits at most one
group position per cycle. Three stages lie between the emit and the issue, and a
position queue of four slots decouples them from the issue, which can stall on a
window read, a result credit or the hidden-state hold. Cycles in the table are
counted from the emit of a position that finds the queue empty.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - Emit
     - The generator advances and registers the position's mask row for the
       mask macro.
   * - 1
     - G
     - The mask macro samples the row. Slot products and the pass's active
       lanes are formed.
   * - 2
     - M1
     - Each active lane's mask is registered from the macro output (pair
       clocks), with the ring and destination offsets.
   * - 3
     - M2
     - Value rows of the position (the busiest active lane's nonzeros, rounded
       up to four), ring row and destination row. The position is written into
       its queue slot at the end of the cycle, or held in M2 while the queue is
       full.
   * - 4
     - Head
     - First issue (E0). A position of V value rows issues in cycles 4 to 3 + V.

The generator takes a credit at the emit and gets it back at the end of the
position's last issue. There are five credits, one for each queue slot and one
for M2, which can hold a position. Whenever M2 holds, the queue is full and the
five credits are all in use, so no position can arrive in M1 behind it. A
position that issues as soon as it reaches the head holds its credit for 4 + V
cycles. Back-to-back issue needs a new position every V cycles, so five credits
keep up when 5V >= 4 + V. That holds for every V from one to four, exactly at
one value row per position, where the loop is as long as the five credits.

The loop is set by the mask macro and the count. The macro samples the row one
cycle after the emit, because the row and half come from the generator's
registers. The count (a 16-bit population count per lane, compared with 4, 8 and
12 and combined over the lanes) is the slowest logic in the loop and starts from
the M1 mask register. In run 21's sign-off that class had 48 ps of setup slack
at SS, and starting it at the macro output would add the macro's clock-to-output
(about 240 ps with the derate) less a flop's.

Release 1.2 had four credits, one for each queue slot, and returned a credit one
cycle after the last issue. A credit was held 5 + V cycles, so four credits
covered two or more value rows per position but not one. With four nonzeros in
every group, positions issued in four of every six cycles and the held layer of
the ``one_row`` bench test measured 2.657 weights per lane-cycle (review finding
G6). We weighed these remedies against that loop.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Remedy
     - Flops
     - Power
     - Queue read path
   * - Six queue slots
     - About 360 more (two entries of 128 mask bits and 51 others)
     - Same writes per position. Between frames, leakage of 2.8% more flops
     - 6:1 multiplexers on the 128-bit masks at E0 and on every head field of
       the issue decision, whose timing class had 50 ps of slack in run 21
   * - Credit returned in the last issue's cycle, alone
     - One fewer
     - Unchanged
     - Unchanged, but the loop is 4 + V against four credits, so one row per
       position issues in four of every five cycles (3.2 weights per lane-cycle)
   * - Mask read in the emit cycle, stage M2 removed, credit returned in the
       last issue's cycle
     - 53 fewer
     - Lower, the pair clocks run the same cycles per position
     - Unchanged, but a new path from the generator's registers to the macro
       enable, and utilization of the frozen core falls to 53.47%, under the
       53.5% floor
   * - Count from the macro output, stage M2 removed
     - 179 fewer
     - Lower
     - The count starts about 190 ps later, against 48 ps of slack, and
       utilization falls to 53.10%
   * - Five credits with M2 holding, credit returned in the last issue's
       cycle (chosen)
     - One fewer
     - Unchanged. M2's hold adds no load, because the pair request follows the
       queue write
     - Unchanged. The write enable of the queue slots takes the registered queue
       count

With back-to-back issue of one-row positions, the next step's feature beats
would find no free ring cycle in a layer of one ring group, which reads a window
with every position. Window reads therefore give way to a waiting feature beat
once the generator has emitted the step's last position (see Write queue and
ordering).

Throughput
----------

All lanes take one value row per issue cycle. A held layer whose groups carry
a multiple of four nonzeros in every lane keeps every multiplier busy, whether
its positions take one, two, three or four value rows, or a mix of them. The
sequencer issues back to back with no bubble between positions, passes or
entries of such a layer, and with at most two idle issue cycles between time
steps when the next step's features are already in. The position queue above
gives the reason this holds at one value row per position. A layer of one ring
group is the exception at one value row per position, because it reads a window
with every position. Its feature beats wait for the step's last emit, so it
loses about three issue cycles per step, and a pass of three or four issues can
also wait for a slot of the four-row result buffer.

With N issue cycles per step and b idle cycles, the rate is 4N / (N + b)
nonzero weights per lane per cycle. The goal of 3.8 (95% of four) with b = 2
holds for N >= 38. The sustained workload run holds a CONV entry of INT4
weights at 50% density (8 nonzeros in every group, 2 value rows per position)
and runs it over many steps with the feature stream active during compute.
It prints ``FIGURE weights_per_lane_cycle X``, the nonzero weights multiplied
divided by lanes times cycles, from the cycle that raises the START request to
the last result beat.

The ``one_row`` test holds the same CONV entry with exactly four nonzeros in
every group of every lane, one value row per position, and prints ``FIGURE
weights_per_lane_cycle_one_row X``, measured the same way. Its goal is also
3.8. The ``value_rows`` test holds the rate of 3.8 for layers of three and four
value rows per position and for one whose positions mix one to four rows. Its
``one_group`` case, a layer of one ring group with eight taps and 64 one-row
positions per step, must lose at most four issue cycles per step.

Recurrent cell
--------------

A gated recurrent step over the 64 hidden entries runs on the lanes as four
table entries. Each produces requantized INT8 pre-activations.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Kind
     - Result
     - Inputs
   * - GATE_R
     - r_pre
     - W_r x + U_r h8
   * - GATE_Z
     - z_pre
     - W_z x + U_z h8
   * - CAND_U
     - u
     - U_n h8
   * - CAND_W
     - w
     - W_n x

The candidate's input and recurrent parts come from separate passes, so that
r can scale the recurrent part alone. The unit computes the following for
every entry, with r and z in Q1.14 (16384 stands for 1.0).

- r = sig(r_pre) and z = sig(z_pre)
- c = sat8(w + ((r x u + 8192) >>> 14))
- n = tanh(c) in Q1.14
- h16 = ((16384 - z) x n + z x h16 + 8192) >>> 14, which fits 16 bits

The unit keeps r_pre and z_pre for all 64 entries as INT8. When the CAND_U
pass arrives, it forms the gated term (r x u + 8192) >>> 14, which fits INT8,
and keeps it in place of r_pre. Each CAND_W pass then needs only the add, the
tanh and the combine. This relies on the host's entry order within a step.
The combine is computed as (z x (h16 - n) + 16384 x n + 8192) >>> 14, which
is the same value with one product instead of two.

After the step's last combine, the INT8 copy h8 = sat8((h16 + 64) >>> 7) is
loaded from all 64 entries in one cycle. It is constant at every other time,
because every pass of step t up to CAND_W must read h(t). An entry after
CAND_W in the same step reads the h8 loaded in that step. A hidden-group
window read waits while an h8 load is pending. h16 and h8 are zero after
reset and after ``CTRL.CLEAR``, and persist across frames.

Piecewise-linear functions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sigmoid and tanh take an INT8 pre-activation a that stands for a/16, in 16
segments over [-8, 8).

- seg = (a + 128) >> 4 and off = (a + 128) & 15
- x0 = (16 seg - 128) / 16
- base[s] = floor(16384 f(x0) + 0.5) and end[s] = floor(16384 f(x0 + 1) + 0.5)
- y = base[seg] + floor(((end[seg] - base[seg]) x off + 8) / 16)

The 17 table points of each function are computed by the reference model and
entered in the RTL as constants.

Flop counts
~~~~~~~~~~~

The largest flop groups follow from the formats above.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Group
     - Flops
     - Derivation
   * - Hidden state h16
     - 1,024
     - 64 x 16
   * - INT8 hidden copy h8
     - 512
     - 64 x 8
   * - Stored r_pre (then the gated term) and z_pre
     - 1,024
     - 2 x 64 x 8
   * - Layer table
     - 568
     - 8 x (26 + 24 + 21)
   * - Ring window, hidden window and four pair copies
     - 1,024
     - 2 x 256 + 4 x 128
   * - Requantizer operand copies
     - 192
     - 8 x 24

Clocks and gating
-----------------

``clk`` enters at the southwest corner. ``cfg_clk`` (10 ns, asynchronous to
``clk``, always on) clocks only ``register_port``, placed at the west edge
beside its pins.

There are 19 unit clock gates, all driven directly by the root clock and
placed near the pin.

- Eight lane gates, one per lane.
- Four pair gates, one per lane pair. They clock the pair's share of the
  issue registers (the M2 mask, the position queue's masks, the picker's
  masks, remaining masks and picks, the E2 value row and the E3 weights) and
  the pair's window copy.
- Sequencer (sequencer and mask picker, except the pairs' registers).
- Ring (ring controller, window buffer and ring banks, except the pairs'
  copies).
- Weight store (the four weight macros and their ownership and read-select
  flops).
- Decoder (weight decoder).
- Recurrent unit.
- Register file.
- Ports (feature input and result output).

Each enable is the unit's request, taken from registered state, or the
forced opening during reset. There is no engine-wide gate above them,
because a third gate level in series does not fit the insertion cap.
Synthesis infers enable gates at the leaves, each for up to 16 registers of
one enable, so a register sees at most two gates. Left to the gate's drive,
synthesis split the sets into gates of five or six registers, and each
leaf gate draws power on every edge while its unit runs.

A pair gate opens in exactly the cycles in which one of the pair's registers
loads, which are those in which one of its two lanes is active at M1, at the queue write, E0
(a new position), E1 or E2. With two lanes busy, the other three pairs'
registers and the trees that lead to their leaf gates are therefore
stopped. The weight store's gate opens while the decoder asks for its own
clock, through the whole frame for the sequencer's reads, and in the cycle
of a release. The decoder's own gate opens only while it has work, so its
tree, which reaches about 230 leaf gates, no longer runs through the frame.
A header that waits for a full half asks for no clock. The release clears
the half's full bit, and the decoder's request rises in the same cycle.

Only the reset synchronizers and stretcher, the two wake flops that sample
``feat_valid`` and ``wt_tvalid``, the request synchronizer, acknowledge flop
and interrupt-level flop of the register file, and the ``cfg_clk`` register
port are ungated.
These are about a hundred flops, mostly the register port's address, data
and read-data holding flops, against several thousand gated flops, so the
target of 90% of flops behind a gate holds with wide margin. In the whole
sign-off run of commit 596d684 (run 20), 99.56% of the final netlist's 12,629
flops are behind a gate.

Late-enable budget
~~~~~~~~~~~~~~~~~~

Every flop, the wake logic included, is an ordinary sink balanced with the
leaves. The unit gates near the root therefore see their clock early and
their enable late. The enable budget at SS is as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - 941 ps
     - 833 ps
   * - Gate clock edge in the next cycle (period + about 50 of root delay)
     - 991
     - 883
   * - Enable launch (leaf arrival up to 350 plus clock-to-output)
     - -460
     - -460
   * - Setup uncertainty
     - -30
     - -30
   * - Gate enable setup at SS (kit Liberty, slow slews)
     - about -100
     - about -100
   * - 5% derate on the launching clock path
     - about -20
     - about -20
   * - Left for enable logic and the wire to the southwest corner
     - about 380
     - about 273

In releases 1.0 to 2.0 the sequencer, which drives most enables, is placed
in the south-west for this reason. Release 3.0 leaves it to the placer, and
its enables still fit (section Compact outline, Clock tree).

Insertion delay
~~~~~~~~~~~~~~~

The cap is 350 ps to every register and macro clock pin at SS, with skew at
most 80 ps. A path of port driver, root gate, trunk, unit gate and leaf gate
counts to about 353 ps at SS in RVT, and one more buffer level to about
397 ps. We therefore keep two gate levels, use LVT clock buffers and set the
clock wire estimate to M6. The trunk runs on M6 and M7 from the southwest
corner to the north and east macros and fans out locally there. The port
registers of each interface share one balanced branch, because sign-off holds
them within 5% of the period (47 ps, and 41.65 ps at 833 ps) of the mean arrival. The 19 unit gates stand in two rows
beside the clock pin, and each leaf gate that synthesis inferred is placed in
the middle of its registers. The unit gates are held FIRM in their rows,
because the tree builder otherwise moves each one to its registers and the
trunk to the unit runs ungated. Gates placed at their units saved 0.34 mW
at full load but took 14 ps of the insertion margin (run 19), so they stay
in their rows. In the whole sign-off run of commit 596d684 (run 20), on the
final layout with extracted parasitics, we measure 317.8 ps of insertion
delay at SS with the 5% derate and 41.3 ps of skew, so the insertion cap has
32.2 ps of margin. With leaf gates of up to 16 registers, repair sizes 790
of the 805 leaf gates up from ``ICGx1`` (340 of them to ``ICGx8DC``), and the
tree holds 702 buffers against 562 in run 18.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low. Each passes a two-stage reset
synchronizer in its own domain that asserts asynchronously and releases
synchronously. These four flops have asynchronous resets and stay out of the
scan chains. The rest of the logic resets synchronously, because the kit's
scan flops have no asynchronous reset.

The reset synchronizer's output changes in the middle of a cycle when the
reset asserts, so it would break setup at a port flop that a running
neighbour samples. Its output therefore feeds only a plain two-flop
synchronizer, and everything else, gate enables included, uses that second
output, on which assertion and release both fall on clock edges. The reset
then takes effect at the third edge after the pin falls. The
``reset_assertion`` script checks in the netlist that each reset
synchronizer drives nothing but that first flop.

The synchronized compute reset is stretched by a two-bit ungated counter, so
that it stays active for three more ``clk`` edges after the synchronizer
releases it. While it is active it forces every unit gate open (unless
``scan_en`` is high), so every gated flop sees at least two edges in reset,
and it clears
``wt_tready``, ``feat_ready`` and ``res_valid`` directly. The synchronized
``cfg_rst_n`` clears ``cfg_ack``, ``cfg_irq`` and the request level directly. What each
reset alone and both together do at the ports is specified in the Coastline-NPU interface document.
The request level has only this synchronous reset, so at power-on it holds
its power-up state until the port reset takes effect, and the register file
would take a 1 there as a request. The compute reset must therefore last
until the port reset has taken effect, which the interface states as a rule
for the host.

Register handshake
~~~~~~~~~~~~~~~~~~

A register request crosses from ``cfg_clk`` to ``clk`` as a four-phase level
handshake. The request level and the acknowledge level each pass a two-flop
synchronizer, while address, data and direction are held in ``cfg_clk``
flops and the read data in ``clk`` flops. We use levels, not toggles, so that
a reset of either domain brings the handshake back to idle and the other
side finishes it cleanly. The acknowledge level simply follows the
synchronized request, and the access is made in the one cycle where they
differ. A compute reset never raises the acknowledge level and keeps it high
until the request falls, so a request served just before the reset is not
served and acknowledged a second time after it. The request synchronizer
and the held read data have no reset, so a request in flight and the data of
a read already served survive the compute reset. Release 1.0 cleared the
acknowledge level in reset, which could give a second ``cfg_ack`` that the
port took as the answer to the host's next request. The held request and read-data flops have no reset, so a reset of
one side never changes them while the other side may be sampling them.

Interrupt
~~~~~~~~~

``cfg_irq`` follows a level that the register file computes from
``STATUS.done``, ``table_error``, ``stream_error`` and ``IRQ_ENABLE`` (release
1.1). The level is registered on the ungated ``clk``, so that a flop, not a
gate, drives the first stage of its synchronizer in the ``cfg_clk`` domain
and no glitch of the enable logic can be sampled there. On the register
file's gated clock the level would need that gate held open for a cycle after
every status change. The flop adds one ``clk`` cycle to the path from a status bit to
``cfg_irq``. The synchronizer instance keeps its release 1.0 name
(``u_done_synchronizer``), because release 1.1 is made as a change of the
release 1.0 layout, in which every register keeps its name.

Stopping and waking
-------------------

Each unit requests its clock only while it has work, so after a frame the
gates close one by one and, with no traffic, all 14 are closed.

- The sequencer runs while a frame is busy or a start or clear is pending.
- A lane runs for seven cycles after its last issue, which covers its
  pipeline to the requantized result.
- The ring runs while a frame is busy, during a clear, and while a result
  row or feature beat waits to be written.
- The decoder runs while a packet is in progress, while beats are offered
  and while a frame is busy (the sequencer reads the weight macros).
- The recurrent unit runs while its pipeline holds a pass.
- The register file runs while a request or a status event is pending.
- The ports run while a frame is busy, while a feature beat is held and
  while the result FIFO holds a row.

A frame is done only once the result FIFO and the write queue are empty.
``wt_tready`` and ``feat_ready`` are registered from the sampled valids, so
they are already low when a port's gate closes and rise only after it has
opened again. A stopped port therefore never holds a stale ready or valid.

The wake logic runs on the ungated root clock.

- A sampled ``feat_valid`` opens the ports and ring gates.
- A sampled ``wt_tvalid`` opens the decoder gate.
- The synchronized register request differing from the acknowledge level
  opens the register-file gate, so both phases of every handshake are served
  while the engine is stopped.
- A pending start or clear in the register file opens the sequencer gate.
- A write of any ``ENTRY_RING`` word or of ``ENTRY_CFG`` 0 opens the sequencer gate for one
  edge. The sequencer holds the ring row of the spare slot, which the feature input writes
  while the engine is stopped, so it must see entry 0's new base, depth or width at once.

Scan
----

The design has two modes. ``func`` times ``clk`` at 941 ps and ``cfg_clk`` at
10 ns as asynchronous clocks. ``shift`` times both at 10 ns as one tester
clock with ``scan_en`` held at 1, and every port gets 2.0 ns each way.

- The scan ports stand in the RTL with ``scan_out`` tied low. Flops are
  swapped to scan flops after the floorplan, and the chains are stitched
  after the first global placement.
- Eight chains of equal length, within one flop, ordered by location.
- The ``cfg_clk`` flops form the head of one chain, followed by a lockup
  latch before the ``clk`` flops.
- The four reset-synchronizer flops stay out of the chains, and no chain
  ends on a synchronizer's first stage.
- Clock gates take ``scan_en`` on their test input, and the reset
  stretcher's forced opening is held off while ``scan_en`` is high.

Floorplan
---------

The outline is square at 54% starting utilization. Utilization is the
standard-cell area of the synthesized netlist with scan flops plus the macro
area, over the core area.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - Size (um)
     - Area (um2)
   * - Four ``fakeram_256x128`` (weight buffers)
     - 16.72 x 84.0
     - 4 x 1,404.48 = 5,617.92
   * - Four ``fakeram_256x64`` (ring banks)
     - 16.72 x 42.0
     - 4 x 702.24 = 2,808.96
   * - Total
     -
     - 8,426.88

The core side follows from the cell area A_cells as

  side = sqrt((A_cells + 8,427 um2) / 0.54)

The first synthesis fixed A_cells, and the outline was first given as a
185.76 um core from the RTL of commit 7440cd3, which synthesized to
10,197 um2 of cells with scan flops. The RTL then gained the pair and
weight-store clock gates and the reset-assertion synchronizers, and
synthesis was pinned at eight threads, which maps the same RTL to fewer
cells. The RTL of commit 10cb024 gave about 10,030 um2 (54.11% of the core in
the whole sign-off run of commit 509690a), so the formula gave a 184.68 um
core, rounded to the 0.54 um row pair. That outline is frozen as numbers in
the floorplan script and no longer follows the netlist. Later netlists are
measured against it, and the ``utilization`` check holds them between 53.0%
and 54.5%. The floor was 53.5% up to release 1.2. Release 1.3's sequencer and
ring change synthesizes about 0.2 points smaller at every seed we tried (53.36%
at seed 0, the flow's, and 53.26% to 53.29% at seeds 1 to 3, where the RTL
before it gives 53.46% to 53.54% at seeds 0 to 3, run 22). The outline is
frozen for integration and no logic is added to reach a size, so the floor was
lowered. The netlist of the same RTL synthesized with ``scan_en`` held low
has 10,076 um2 of cells and reads 54.25% (run 14). Release 1.2's netlist
reads 53.52% (run 20), with fewer, larger leaf gates and the lanes' 192
operand-copy flops.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cell area
     - Core area (um2)
     - Core side (um)
   * - 7,000 um2 (plan, 50,000 cells at 0.14 um2 a cell)
     - 28,568
     - 169
   * - 6,250 um2 (plan, 50,000 cells at 0.125 um2 a cell)
     - 27,179
     - 165
   * - 10,197 um2 (61,890 cells, RTL of commit 7440cd3)
     - 34,507
     - 185.76
   * - about 10,030 um2 (59,244 cells, RTL of commit 10cb024, ``scan_en`` free)
     - 34,107
     - 184.68

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Frozen outline
     - Size (um)
     - Area (um2)
   * - Die
     - 189.00 x 189.00
     - 35,721
   * - Core, inset 2.16 um on every side
     - 184.68 x 184.68
     - 34,107

::

     north +---------------------------------------------------------------+
           |         | Wv0 |    | Wv1 | Wm0 |    | Wm1 |  lanes 4 to 7     |
           | decoder | MY  | ch | R0  | MY  | ch | R0  |                   |
           |         |     |    |     |     |    |     |  +--------------+ |
     west  |         |     |    |     |     |    |     |  | B0 | ch | B1 | |
     wt_*  |         +-----+----+-----+-----+----+-----+  | MY |    | R0 | |
           |                          |         | window ||    |    |    | |
           |                          |  lanes  | buffer || B2 |    | B3 | | east
     cfg_* |    lanes 0 to 3          |  4 to 7 | copies || MY |    | R0 | |
           |                          |         |        |+--------------+ |
           +-------------+                                                 |
           |  control    |      feature in | result out                    |
     south +-------------+-------------------------------------------------+
            clk  scan_*     feat_*             res_*

- The four weight buffers stand along the north edge, flush with it, as two
  pairs placed back to back east of the decoder strip. The value pair comes
  first, because its write data leaves the decoder later than the mask data.
  In each pair the left macro is mirrored (MY) and the right one is not, so
  both pin edges face a shared channel. The channel is 16.2 um wide, 14.04 um
  of rows between two 1.08 um halos, because row pieces under 14 um beside a
  macro get no tap cell. It holds the macros' interface cells and the hold
  buffers that the macros' 50 ps hold time needs. A pair is 2 x 16.72 + 16.2
  = 49.64 um wide, so the row of both pairs is 99.28 um wide and 84.0 um
  tall.
- The decoder fills the strip between the west edge and the value pair. The
  strip is sized from the decoder's area over the 84.0 um height, and is at
  least 14.04 + 1.08 = 15.12 um wide for the same tap rule.
- The four ring banks form a 2 x 2 block against the east edge, 49.64 um wide
  and 2 x 42.0 = 84.0 um tall, with its centre 5% of the core side north of
  the core's centre. The inner column is mirrored (MY), so all pin edges face
  the channel between the columns, which holds the banks' interface cells
  and the window register. A single column of four banks would be 168 um
  tall and would not fit a 165 to 169 um core with any halo.
- The ring block reaches higher than the bottom of the weight buffers, so the
  two groups must stand apart sideways by at least one 16.2 um channel. With
  a decoder strip of width w, this needs a core side of at least
  w + 99.28 + 16.2 + 49.64 = w + 165.12 um, and at least 180.24 um with the
  narrowest strip. The estimated sides of 165 to 169 um are too small for
  this arrangement, so the measured cell area decides whether it fits. The
  floorplan script stops with an error when it does not.
- The rest of the window buffer, with the four pair copies, stands in a strip
  west of the ring block. Lanes 4 to 7 fill the north-east corner above the
  ring block and, if that corner is too small, a strip west of the window
  buffer. Lanes 0 to 3 lie west of them, under the weight buffers. Placement
  regions hold these groups at 60% density, because the lanes are the
  densest logic in the block, and the density is checked at the first
  placement.
- A square region at the southwest corner holds the sequencer, the clock
  gates, the wake logic, the reset synchronizers and the register port. The
  feature input and result output have 10.8 um tall regions on the south
  edge, west and east of the centre.
- The die adds a 2.16 um margin on every side of the core, and the core side
  is rounded to a pair of rows (0.54 um).

The weight stream and the register port have their pins on M4 on the west
edge, the weight stream in the north half and the register port in the south
half. The other pins are on M5 on the south edge, counted from the die's
southwest corner. ``clk`` and ``rst_n`` lie from 2.16 to 4.16 um, the scan
ports from 5.16 to 14.16 um, the features from 16.16 um to 1 um short of the
centre, and the results from 1 um past the centre to 14 um short of the
southeast corner.

Power grid
----------

Standard-cell rails are on M1 and M2 under every row. Straps 1.6 um wide run
north to south on M9, VDD and VSS in turn every 2.7 um, and these straps are
the block's supply pins. Each crossing of an M9 strap and an M2 rail of its
own net is a via stack through M3 to M8, so no rail runs more than 5.4 um to a
stack of its net. The macros' M4 stripes reach the M9 straps by via stacks as
well. No straps stand on M3 to M8, and M3 to M7 carry signals with M1 and M2.

Where a row starts under a strap beside a macro, that strap's stacks cannot
be placed. With the straps first planned at a pitch of 10.8 um, such rows east
of a weight buffer ran 10 um to their next stack, which gave the 2.055% on VDD
of the run of commit e93a7e7. M8 straps over the macros were given up at the
finer pitch, because they reached the M9 straps beside the macro edges, where
their V8 cuts clashed with the stacks of the core grid.

Static IR drop is at most 2% per rail, which is 12.6 mV at 0.63 V. This is
the block's share, because the drop in the chip grid above it adds to it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Count
     - Power (mW)
     - Current at 0.63 V (mA)
   * - 256x64 ring bank
     - 4
     - 1.5
     - 2.4
   * - 256x128 weight buffer
     - 4
     - 2.5
     - 4.0
   * - All macros
     - 8
     - 16.0
     - 25.4

About three M9 straps of each net cross a macro, which is 16.72 um wide,
and reach its M4 stripes through via stacks. The standard-cell current comes
from the workload run's activity. The whole sign-off run of commit 41172d6
measures a static drop of 0.75% (5.25 mV) on VDD (run 12). In that of commit
5cf2861 (run 14) the worst drop is 1.13% (7.89 mV) on VDD, at a root clock
buffer beside the clock pin, 2.9 um from the west edge, where the nearest VDD
strap lies 6.2 um in. Release 1.2 reads 0.55% on VDD and 0.78% (5.49 mV) on
VSS (run 20).

1.2 GHz grade
-------------

Release 2.0 closes the same block at 833 ps, at SS, 0.63 V and 100 C. Pins,
outline, macro placement, power grid, register map and the behaviour at the
ports stay as in release 1.3, and so do the port budgets in ps, the
uncertainties, the clock targets, the SLVT cap and the utilization band of
53.0% to 54.5%. The ring read still reaches the operand at E4, three edges
after E1 against a limit of four, and the recurrent path still takes 14 edges
against 15. The spare edge of each is kept, and no remedy below takes it.

Starting point
~~~~~~~~~~~~~~

Release 1.3's netlist, synthesized for 941 ps and placed with clk at 833 ps,
missed by 11.6 ps with ideal clocks (run 22). The same RTL synthesized for
833 ps and taken to a routed layout (run 23) gives the following worst setup
slack at each stage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - 941 ps, run 22
     - 833 ps, run 23
     - Worst class at 833 ps
   * - Placement, ideal clocks
     - +26.8 ps
     - +15.2 ps
     - ``update_r7`` to ``next_state_r8``
   * - Clock tree, repaired
     - +28.9 ps
     - +17.2 ps
     - ``feat_valid`` to ``feat_ready``
   * - Global route, repaired
     - +17.7 ps
     - +16.6 ps
     - ``next_state_r8``
   * - Final database
     - +24.7 ps
     - +18.2 ps
     - ``next_state_r8``
   * - Sign-off
     - +32.0 ps
     - +17.4 ps
     - ``res_ready`` to ``buffer_count``

From placement to the final database the worst class lost 2.1 ps at 941 ps
and gained 3.0 ps at 833 ps, and sign-off read +32.0 and +17.4 ps, so the
path to sign-off costs little margin once each stage is repaired. Before
repair it costs a great deal. After the tree the unrepaired design read
-210 ps, and at global route -81.7 ps on nets whose slew the repair had not
yet fixed. We therefore aim for at least +15 ps at placement and leave the
stage repairs as they are. At 833 ps the worst path at sign-off was a port's,
which placement does not time, so port classes are judged after the tree.

The unit gates' enables were measured after the tree. In run 23 they have
+80.2 ps (weight store gate) to +177.8 ps (lane gates) after repair, against
the +17 to +53 ps that the 941 ps figures less 108 ps would suggest, because
the repair sizes the enable logic for the shorter period.

Path classes and remedies
~~~~~~~~~~~~~~~~~~~~~~~~~

The classes are those of the trial at 833 ps (run 22), with those that the
shorter period adds at the ports and in the sequencer. Slacks at placement
are with ideal clocks, so the port classes, whose budgets count from the
tree's mean arrival, are judged after the tree.

.. list-table::
   :header-rows: 1
   :widths: 20 8 20 22 18 12

   * - Class (unit, depth)
     - Trial
     - Cause
     - Remedy
     - Cost
     - Latency
   * - ``difference_r7`` and ``update_r7`` to ``next_state_r8``
       (recurrent, 17 and 22)
     - -11.7, -6.1
     - Logic depth. A 17 x 14 product and three more terms (-64 z,
       16384 n + 8192 and 2^20) in one carry-propagate sum.
     - Synthesis for 833 ps. The -64 z term goes into the R7 difference,
       since z (h16 + 64 - n - 64) is the same product, so the product is
       the only term that depends on z.
     - Synthesis shared, below. The move: no flop, 2,007 fewer cells at
       synthesis with the feature change.
     - None. The R7 subtract takes a constant.
   * - ``pass_sum_e6``, ``scale_e6`` to ``partial_low_e7`` and
       ``partial_high_e7`` (lane, 16 to 18)
     - -5.9, -3.7, -2.9
     - Logic depth. A 24 x 8 product with the rounding row.
     - Synthesis for 833 ps.
     - Shared, below.
     - None.
   * - ``operand_e4`` to ``sum_e5`` (lane, 16)
     - -4.5
     - Logic depth. Four 8 x 4 products and their sum.
     - Synthesis for 833 ps.
     - Shared, below.
     - None.
   * - ``spare_slot`` to ``spare_row`` (sequencer, 20)
     - -2.5
     - Logic depth of the spare slot's row address.
     - Synthesis for 833 ps.
     - Shared, below.
     - None.
   * - tanh ``span_first`` to ``value`` (recurrent, 20)
     - -2.2
     - Logic depth. A 14 x 4 product and a 16-bit add.
     - Synthesis for 833 ps.
     - Shared, below.
     - None.
   * - ``feat_valid`` to ``feat_ready`` (ports)
     - not seen
     - The input budget is fixed at 375 ps, so the path loses the whole
       108 ps. The valid reached the ready through the transfer term, the
       occupancy and the beat count compare.
     - With the valid high, a beat is taken exactly when the ready is, so
       the next ready is formed from the ready alone and the valid enters
       only the last gate.
     - No flop.
     - None.
   * - ``res_ready`` to ``buffer_count`` (ports)
     - not seen
     - The same loss behind the 420 ps budget. The ready reached the count
       through its full adder, and two hold buffers sit on the path.
     - The next count, valid and free slots are formed for a free and for a
       held output register, and the ready picks one in the last gate.
     - No flop.
     - None.
   * - ``wt_tvalid`` to ``wt_tready`` (ports)
     - not seen
     - The same loss behind the 470 ps budget, which leaves 333 ps inside
       the block. The ready's logic is one gate deep, and three hold buffers
       (about 101 ps at SS) sit on the path with +37.1 ps of hold slack at
       FF (run 23).
     - Left to the stage repairs. Sign-off's port budgets judge it.
     - None.
     - None.
   * - ``m2_mask`` to ``queue_count_m1`` (sequencer)
     - not seen
     - Logic depth of the population count.
     - Synthesis for 833 ps.
     - Shared, below.
     - None.

Synthesis for 833 ps is the remedy of every class but the ports'. On release
1.3's RTL it cost 2,883 cells (58,141 to 61,024), 0.72 points of
utilization (54.08%) and SLVT from 9.0% to 15.3% of cells at synthesis, and
no flop (run 23). Its standard cells drew 21.79 mW at full load by sign-off,
167,733 pJ in the window against release 1.3's 159,130 pJ. The port changes
cost no flop and no measurable cells or power.

The remedies were judged at placement and, where ports are concerned, after
the tree (run 24), each on the release 1.3 RTL with clk at 833 ps and the
changes named.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Trial
     - Placement
     - After the tree
     - Recurrent class at placement
     - Cells
     - Utilization
   * - Synthesis for 833 ps alone (run 23)
     - +15.2 ps
     - +17.2 ps
     - +15.2 ps
     - 61,024
     - 54.08%
   * - R8 in carry-save form, the add moved into the R9 state write
     - +10.5 ps
     - not run
     - +10.5 ps
     - 61,285
     - 54.48%
   * - -64 z in the R7 difference, and the feature ready change
     - +25.0 ps
     - +17.0 ps
     - +25.4 ps
     - 59,017
     - 53.57%
   * - The same with the result ready change
     - -129.1 ps
     - +11.8 ps
     - -100.3 ps
     - 58,876
     - 53.57%
   * - The same with cells joined to the region they stand in
     - +18.3 ps
     - +24.7 ps
     - +20.5 ps
     - 58,876
     - 53.57%

The last row is taken. The carry-save R8 kept the product's rows in an
explicit tree of 3:2 adders, which synthesis mapped slower than its own
multiplier, and it added 136 flops, so it is not carried. After the tree the
third row's worst path was ``res_ready`` to ``buffer_count`` (+17.0 ps),
which the result ready change removes. With that change the first
legalization left a lane's ``sum_e5`` at -434 ps, because the repair buffers
that stood inside a region belonged to none and were pushed out of it, and
the second repair ended at -129 ps. Joining those cells to their region
before each legalization left -101 ps there, which the second repair mended.

Remedies weighed and not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Retiming within the fixed latencies. The recurrent path could move the
  state write to R10, whose cycle now only delays the copy flag, but no class
  needed it once the product stood alone.
- Extra pipeline stages. A fourth requantizer stage would take the recurrent
  path's spare edge, because the requantizer is R1 to R3, and would add one
  cycle to every pass's result. A stage between the products and their sum
  takes no fixed latency, but adds about 400 flops and a cycle to every pass.
  Neither was needed.
- Placement regions. The recurrent unit has no region. Its flops stand in
  one band along the south edge, about 130 um wide (run 23), and the worst
  class lies inside one lane's cone of logic. A region was not tried.
- Unit gate enables computed a cycle earlier. The enables have +80 ps or more
  after the tree (run 23), so the earlier request, which opens every unit a
  cycle sooner and costs power in every window, is not needed.
- Upsizing, SLVT and useful skew. The stage repairs size cells and swap Vt
  within the cap, and the SLVT share is measured at sign-off. Useful skew is
  not used. Skew and insertion each had about 42 ps of room in run 23
  (35.7 ps of 80 and 308.2 ps of 350), and the classes met without it.

Result
~~~~~~

Release 2.0 was built from the last row (run 25). Its worst class of ``clk``
at sign-off is the recurrent combine at +33.4 ps, against the result port's
+15.8 ps in run 23, and the port classes have +39.8 ps and more. The shift
mode's hold repair put four buffers on ``scan_in[0]``, whose first flop is a
``cfg_clk`` flop. That path is sign-off's worst setup path (+10.8 ps, under
the crossing's bound of 833 ps in ``func``) and worst hold path (+8.5 ps at FF
in ``shift``). The unit gates' enables have +81.1 ps and more on the final
database.

Power and energy at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the same activity per frame, power rises with the clock and energy per
frame stays. Release 1.3's standard cells used 159,130 pJ in the full-load
window (18.30 mW over 8,696.6 ns, run 22). Its RTL gives 7,699.5 ns at
833 ps, and the remedies above add no cycle. The goals of release 2.0 are at
most 174,000 pJ and at most 7,710 ns, which leave about 9% for the cells that
synthesis adds for the shorter period and for the SLVT share's leakage.
Release 2.0 uses 157,097 pJ (20.40 mW over 7,699.5 ns, run 25).

Compact outline
---------------

Release 3.0 is the same block for a cost-reduced SoC, laid out anew in a
smaller square at 70% starting utilization and closed at 941 ps. The RTL, the
register map, the behaviour at the ports, the pins with their order and edges,
the clocks, the port budgets, the uncertainties and every limit of the
requirements stay as in release 2.0. Only the outline, the places of the macros,
units and pins along their edges, and the spare cells are new. The floorplan
numbers of each outline stand in one file, ``flow/outline_compact.tcl`` for
release 3.0 and ``flow/outline_standard.tcl`` for releases 1.0 to 2.0, and the
flow's scripts are shared.

Outline
~~~~~~~

The core side follows from the formula of section Floorplan with 0.70 in
place of 0.54. The head's netlist, synthesized for 941 ps, has 58,298 cells
and 9,751.8 um2 of them with scan flops (run 26), so

  side = sqrt((9,751.8 + 8,426.9 um2) / 0.70) = 161.15 um

which rounds to 298 row pairs, a 160.92 um core. With release 1.3's margin
of 2.16 um on every side, the die is 165.24 um square. The outline is frozen as
these numbers and no longer follows the netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Compact outline
     - Size (um)
     - Area (um2)
   * - Die
     - 165.24 x 165.24
     - 27,304
   * - Core, inset 2.16 um on every side
     - 160.92 x 160.92
     - 25,895
   * - Starting utilization
     - 70.20% of the core
     - 18,178.7 of cells and macros

The die is 23.6% smaller than the 189.00 um die of releases 1.0 to 2.0. The
``utilization`` check and the floorplan rules hold later netlists between
69.0% and 71.0% of the core. The spare cells are not part of the cell area
(see Spare cells).

Macro arrangement
~~~~~~~~~~~~~~~~~

The four weight buffers form two pairs and the four ring banks a 2 x 2 block,
as before. Each of the three groups is 49.64 um wide (two 16.72 um macros and
a 16.2 um pin channel) and 84.0 or 84.48 um tall, which is more than half of
the 160.92 um core. No group can therefore stand above another, and each
column of the core holds one group at most. Release 2.0's layout, both
weight pairs abutting in one row (99.28 um) with a decoder strip of 15.12 um
west of them and a 16.2 um channel to the ring block (49.64 um), takes
180.24 um and does not fit. Its order from west to east (value pair, mask
pair, ring block) does fit with 6.0 um gaps between the groups, since
3 x 49.64 + 2 x 6.0 um is exactly 160.92 um, and trial C placed it (see
Trials).

We place the three groups side by side along the north edge, flush with it:
the value pair at the west edge, the ring block in the middle and the mask
pair at the east edge. The choice follows the data flow.

- The ring channel opens to the south at the middle of the core. The window
  buffer stands at its mouth, and from there its four pair windows of 128 bits
  reach the lanes in the south band, which lie around it. The recurrent unit's
  512-bit hidden state also enters the window buffer there.
- The value pair is next to the weight pins and the decoder, which writes
  both pairs and sends the value data later than the masks. The value read
  data go down the value channel to the lanes' weight registers.
- The mask pair feeds only the mask picker, which stands in and under the
  mask channel, and the picks go west to the lanes.
- Every channel opens to the south band, which holds all the logic, so no
  read path crosses a macro, and the lanes send their results straight south
  to the result port.

With the ring block at the east edge instead (trial C), the window buffer
stands in the southeast corner and its operand selects run west to all eight
lanes. That placement had less slack on the global routes and overflow on M6.

::

     north +----------------------------------------------------------------+
           | Wv0 |    | Wv1 |  | B0 |    | B1 |  | Wm0 |    | Wm1 |
           | MY  | ch | R0  |  | MY | ch | R0 |  | MY  | ch | R0  |
     west  |     |    |     |  |----|    |----|  |     |    |     |
           |     |    |     |  | B2 |    | B3 |  |     |    |     |
           |     |    |     |  | MY |    | R0 |  |     |    |     |
     wt_*  +-----+----+-----+--+----+----+----+--+-----+----+-----+   east
           |      lanes        window buffer       recurrent unit |
     cfg_* |      sequencer and register file                     |
           | control          feature in          result out      |
     south +----------------------------------------------------------------+
            clk  scan_*        feat_*               res_*

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Macro
     - Orientation
     - x (um)
     - y (um)
     - Pin edge faces
   * - ``u_value0``
     - MY
     - 2.160
     - 79.056
     - value channel
   * - ``u_value1``
     - R0
     - 35.080
     - 79.056
     - value channel
   * - ``g_bank[0]``, ``g_bank[2]``
     - MY
     - 57.800
     - 121.056, 78.576
     - ring channel
   * - ``g_bank[1]``, ``g_bank[3]``
     - R0
     - 90.720
     - 121.056, 78.576
     - ring channel
   * - ``u_mask0``
     - MY
     - 113.440
     - 79.056
     - mask channel
   * - ``u_mask1``
     - R0
     - 146.360
     - 79.056
     - mask channel

The places are lower-left corners on the die. The weight buffers end 0.024 um
below the core's north edge, on the M4 pitch, and the upper ring banks end
there too. The lower banks stand 0.48 um below the upper ones, as in release
2.0, because the router's wire to a bank's lowest pin broke M4 spacing
against an abutting bank.

Halos and channels
~~~~~~~~~~~~~~~~~~

Every macro has a 1.08 um halo. The three pin channels are 16.2 um wide, with
14.04 um of rows between two halos, the narrowest row that still gets a tap
cell. Between the groups the 6.0 um gaps leave rows of 3.84 um, which get no
tap, so the flow removes every row piece under 10 um. The south band under
the macros is 75.3 um tall (y from 2.16 to 77.50 um, the lower ring banks'
halo) and holds all logic but what the channels take.

Unit regions
~~~~~~~~~~~~

The placer keeps every cell that is not a member out of a region, and in a
flat netlist only the registers and clock gates keep their module's name, so
a region holds a unit's registers and pushes its logic outside. In the first
trials of this outline (run 26) the regions of release 2.0, redrawn for the
south band and sized for their registers, gave 981 mm of wire and overflow at
the regions' edges, where each unit's logic crowded. The same macros without
unit regions gave 538 mm and almost no overflow. Release 3.0 therefore keeps
only three small regions:

- ``control``, 19.84 um square at the southwest corner, for the clock control
  (unit gates, reset synchronizers and wake flops) and the register port,
  beside the clock pin and the register-port pins.
- ``feature_input`` and ``result_output``, 5.84 um tall on the south edge,
  beside their pins, so that the port registers of each interface stay
  together for the port skew.

The placer puts the other units by their connections (runs 26 and 27, and
release 3.0's unit picture):

- The decoder stands mostly in the value channel, between the weight pins
  and both pairs.
- The mask picker stands in and under the mask channel, at the masks it
  reads, and the sequencer spreads over the middle of the south band between
  the picker, the lanes and the ring controller. In release 2.0 both stood at
  the southwest corner by the clock pin, about 120 um from lanes 4 to 7.
- All eight lanes take the west and middle of the south band (their
  registers centred at (46, 52) um), between the value channel and the window
  buffer's mouth.
- The recurrent unit takes the east half of the south band, between the lanes
  whose sums it takes and the window buffer that it feeds. In release 2.0 its
  registers spread over the whole south half.
- The register file stands by the register port at the southwest corner.

Two partial blockages keep room for the wires where the demand is highest
(see Routing demand). In global placement, cells may take at most 50% of the
ring channel (x from 75.6 to 89.64 um, y from 78.576 um to the north edge)
and at most 60% of the band under the ring block (x from 57.8 to 107.36 um,
y from 55.0 to 77.5 um). The legalizer treats a partial blockage as a full
one and refuses the tap and spare cells under it, so placement removes both
once global placement is done, and repair and legalization work without them.

Pins
~~~~

The value pair covers the west edge from y 78 um to the north corner, so both
west interfaces move into the band below it. Spans are along the edge from
the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Pins
     - Edge
     - Release 3.0 (um)
     - Release 2.0 (um)
   * - ``wt_*``
     - west, M4
     - 44.0 to 77.0
     - 96.5 to 185.0
   * - ``cfg_*``
     - west, M4
     - 6.0 to 40.0
     - 4.0 to 92.5
   * - ``clk``, ``rst_n``
     - south, M5
     - 2.16 to 4.16
     - 2.16 to 4.16
   * - ``scan_*``
     - south, M5
     - 5.16 to 14.16
     - 5.16 to 14.16
   * - ``feat_*``
     - south, M5
     - 30.0 to 56.0
     - 16.16 to 93.5
   * - ``res_*``
     - south, M5
     - 86.0 to 118.0
     - 95.5 to 175.0

The weight stream keeps its input budget of 470 ps. Its 131 pins at the
minimum pin spacing of 0.192 um take 25.2 um of the 33 um span.

Power grid
~~~~~~~~~~

The grid is release 2.0's: M9 straps 1.6 um wide, VDD and VSS in turn every
2.7 um (a 5.4 um pitch per net), stacks to every M2 rail crossing, and the
macros' M4 stripes reached by stacks. The pitch keeps every rail within
5.4 um of a stack of its net, which the drop was most sensitive to (section
Power grid). We estimate the drop from release 2.0's 0.71% on VDD (run 25):
release 3.0's standard cells draw about 18 mW at 941 ps against 20.4 mW at
833 ps, over 76% of the area, so the current density rises by about 16%, and
the drop is estimated at about 0.8%, against the 2% limit. Sign-off of
release 3.0 measured 0.85% on VDD and 0.76% on VSS, worst in the ring channel
(run 27).

Clock tree
~~~~~~~~~~

``clk`` enters at the southwest corner, and the 19 unit gates stand in two
rows beside the pin, as in release 2.0, so that each unit's tree stops whole
when the unit is idle. The farthest sinks are on the north edge at the east:
the clock pin of ``u_mask1`` at (146.4, 162.6) um, 304.9 um from the pin
along x and y, and the mask picker's registers in the mask channel just
below it, about 302 um. In release 2.0 the farthest sink was a register of
lane 5 at (156.0, 186.7) um, 338.6 um from the pin (its final database, as
rebuilt from commit a020f24). The insertion at SS should therefore stay at
or under release 2.0's 319.3 ps, against the cap of 350 ps.

The late-enable budget of section Late-enable budget holds at 941 ps, about
380 ps for the enable logic and the wire to the unit gates. In release 2.0
the sequencer, which drives most enables, stood beside the unit gates. Here
it spreads over the middle of the south band, so its enables travel about
100 um further (``issue_e2`` to the gate of pair 3 is about 128 um). The
worst unit gate enable is still far inside the budget (see run 27 for the
release figures).

Routing demand
~~~~~~~~~~~~~~

The demand is highest where the window buffer meets the lanes. The banks
send 256 bits into the ring channel, the window buffer sends four pair
windows of 128 bits to the lanes, and the recurrent unit sends its 512-bit
hidden state into the window buffer, so about 1,024 signals cross the ring
channel's mouth. The vertical layers give 28 (M3), 21 (M5) and 16 (M7)
tracks per um, 48 per um after the global router's 25% reserve. The 14 um
channel alone holds about 670 tracks, but M5 to M7 also run over the ring
banks, which block only M1 to M4, so the 49.64 um ring block gives about
1,350 tracks on M5 and M7 and its channel about 290 more on M3. Each lane's operand inputs take
a 128-bit pair window, 16 pick-index and 16 weight bits, which the lanes
around the mouth take within a few tens of um. The trials bore this out
(run 26). With no cap on the cells, the global route of trial A4 had its
tightest gcell in the ring channel, where the lower banks' pins meet the
window buffer's inputs, at 105% of what detailed routing can fill. With the
channel capped, the crowding moved to the band under the ring block, where
the operand selects leave the window buffer. With both capped, no gcell edge
was over the reserved capacity.

Spare cells
~~~~~~~~~~~

Release 3.0 is the first layout that a later change can mend in metal alone,
so spare cells are placed before the clock tree and stay FIRM. A group is one
row of 17 cells, one site apart.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Use
   * - ``INVx2``, ``BUFx2``
     - 2 each
     - inversion, buffering, a delay for hold
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small gate function
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or functions
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with one of the group's inverters, because the
       kit has no MUX2 cell
   * - ``DFFHQNx1``
     - 2
     - a register or a retimed bit
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's inputs are tied low by the TIELO, and the TIEHI is there to
       tie a reused input high

A group takes 1.94 um2 and is about 8 um wide. The groups stand on a
15 um grid over the core, starting half a pitch in, at the nearest free span
of a row at or beside each grid point. Grid points under a macro or its halo,
and those in the gaps between the groups of macros, get none, which leaves
73 groups, 1,241 cells and 141.6 um2, 1.45% of the synthesized cell area
(run 26). Every spare input but the flops' clock pins is on its group's tie
net, and every output is open. A flop with a tied clock is an unclocked
register, which timing sign-off refuses, so after placement each spare flop
takes the gated clock of the nearest leaf gate and becomes a sink of its
tree. Its D stays tied low, so it holds 0 and only its clock pin switches,
while that gate's unit runs. The other spare cells draw only leakage. A
metal change that uses a spare flop moves its clock pin to the clock it
needs. The positions are written to ``spare_cells.txt`` in the floorplan's
build folder and handed over with the views.

The project's checks count the spare cells as follows.

- Scan chains: the spare flops are plain flops and stay out of the chains,
  which hold only the function's flops. ``scan_chains`` reports them and
  fails if one is on a chain.
- Flops behind clock gates: the spare flops serve no function until a metal
  change uses them, so they are left out of the ratio and reported on a line
  of their own. They are behind gates, so leaving them out can only lower
  the ratio. The check fails if a spare flop's clock is not a leaf gate's
  output.
- SLVT share: the spare cells are RVT and are left out of both counts,
  because counting them would lower the share.
- Utilization: the figure is the synthesized netlist's, so the spare cells
  are not in it. The check reports them on a line of their own.
- Power: every spare cell is in the layout and in every power figure, as a
  unit of its own in the breakdown by unit.
- Floorplan rules: every spare cell FIRM, every input but the flops' clock
  on its group's tie net driven by the group's TIELO, each flop's clock on a
  leaf gate's output, no output connected, and the spare area between 1% and
  2% of the synthesized cells.

Trials
~~~~~~

Each trial was placed with the flow's settings and global-routed by ``make
congestion`` with the routing stage's layers and 25% reserve, ideal clocks,
at SS with scan flops, clock gates, the 5% derate and the setup uncertainty
(run 26). Overflow is the global router's count of gcell edges over capacity.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Trial
     - Placed slack (ps)
     - Routed slack (ps)
     - Wire (mm)
     - Overflow
     - Die over 100%
   * - A: groups on the north edge, release 2.0's regions redrawn for their registers
     - +18.8
     - -7.4
     - 981
     - 4,569
     - 1.0%
   * - B: weight row north-west, ring block south-east, same regions
     - +30.0
     - -877.6
     - 1,208
     - 47,229
     - 17.1%
   * - A2: A with the picker and sequencer regions moved off the mask channel
     - +19.6
     - -23.1
     - 1,009
     - 7,272
     - 2.3%
   * - A3: A without unit regions
     - +10.4
     - +7.0
     - 556
     - 435
     - 0.2%
   * - A4: A3 with the register file out of the control region
     - +12.5
     - +7.9
     - 538
     - 1
     - 0.0%
   * - B4: B with A4's regions
     - +13.5
     - +12.1
     - 547
     - 146
     - 0.0%
   * - C: value pair, mask pair and ring block from west to east, A4's regions, release 2.0's pin order
     - +10.0
     - +6.7
     - 541
     - 7 (M6)
     - not kept
   * - A4P: A4 with release 2.0's pin order
     - +12.5
     - +11.8
     - 537
     - 3 (M5 1, M6 2)
     - not kept
   * - A5: A4P with cells capped at 50% of the ring channel in global placement
     - +12.9
     - +5.6
     - 538
     - 2 (M6)
     - 0.0%
   * - A6: A5 with routability-driven global placement
     - +12.9
     - +5.6
     - 538
     - 2 (M6)
     - 0.0%
   * - A7: A5 with cells capped at 60% of the band under the ring block as well
     - +10.0
     - +0.3
     - 538
     - 0
     - 0.0%
   * - A8: A7 with one site of padding right of each cell in global placement
     - +12.4
     - +9.7
     - 536
     - 2
     - 0.0%

B sends every lane-bound signal past one corner, where the weight row meets
the ring block, and that gcell was at 147%. A's overflow stood at the edges
of the sequencer region, and moving the region (A2) moved the overflow with
it. The cause was the regions themselves, which A3 showed. The control
region's register file made the last hot spot at the southwest corner, and
A4 took it out. Without regions B's arrangement routes as well, with 4 ps
more slack and 146 overflowing edges on M6, against A4's one edge and 9 mm
less wire. Trial A4 went through the whole flow: +23.9 ps of setup and
+14.6 ps of hold on the final database, and 297 ps of insertion at the flops.
Its one edge over the reserved capacity stood in the ring channel, where the
lower banks' pins meet the window buffer's inputs.

Release 2.0's order of groups (C) routed worse than A4 with the same regions
and pins, with 7 edges over on M6 and 5 ps less slack on the global routes,
because the window buffer then sends its operand selects from the east edge.
Keeping release 2.0's pin order (A4P) left the edges near the ring channel.
Capping cells at half of the channel (A5) moved the crowding south, into the
band under the ring block where the operand selects leave for the lanes.
Routability-driven placement (A6) changed nothing, because the placer's own
estimate put the worst 1% of the die at 0.895 of its target. Capping the band
at 60% as well (A7) left no edge over the reserved capacity and 538 mm of
wire, for 5 ps less slack on the global routes than A5. Padding every cell by
one site (A8) brought the slack back but again left two edges over. We take
A7. After the clock tree, the route stage's global route of A7 still left one
M4 edge one track over the reserved capacity, in the sequencer's area, with
nothing above what detailed routing can fill, and the router cleared it.

Budgets
-------

The measured figures are those of the whole sign-offs of release 1.3's
database at 941 ps (run 22), release 2.0's at 833 ps (run 25) and release
3.1's in the compact outline at 941 ps (run 28), and of the project's own
checks on them.

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 15 15 14

   * - Budget
     - Target
     - Checked by
     - Release 1.3, run 22
     - Release 2.0, run 25
     - Release 3.1, run 28
   * - Standard cells at ``LANES`` = 8
     - about 50,000, corrected to about 62,000 (see Number of lanes)
     - synthesis report
     - 58,141
     - 58,876
     - 58,333
   * - SLVT share of cells
     - at most 28%
     - ``slvt_share``
     - 10.85% of 72,223
     - 18.80% of 73,156
     - 7.38% of 69,251
   * - Flops behind clock gates
     - at least 90%
     - ``clock_gated_flops``
     - 99.56% of 12,629
     - 99.56% of 12,629
     - 99.56% of 12,629
   * - Standard-cell power at full load, by sign-off
     - at most 18.70 mW (from release 1.2)
     - sign-off ``goals``
     - 18.30 mW
     - 20.40 mW, 157,097 pJ (at most 174,000 pJ)
     - 14.91 mW, 129,640 pJ (at most 160,000 pJ)
   * - Standard-cell power between frames
     - at most 15% of full load
     - ``idle_power_ratio``
     - 2.10%
     - 2.44%
     - 2.43%
   * - Standard-cell power with two of eight lanes busy
     - at most 40% of full load
     - ``narrow_power_ratio``
     - 37.20%
     - 37.90% (39.56% with START after the weights)
     - 41.34% (43.04% with START after the weights), over the target
   * - Nonzero weights per lane and cycle
     - at least 3.8
     - workload run
     - 3.989
     - 3.988
     - 3.989
   * - The same at one value row per position
     - at least 3.8 (from release 1.3)
     - ``one_row`` test
     - 3.938
     - 3.936
     - 3.938
   * - Insertion delay at SS
     - at most 350 ps
     - ``insertion_delay``
     - 324.8 ps
     - 319.3 ps
     - 294.6 ps
   * - Skew at SS
     - at most 80 ps
     - ``clock_skew``
     - 47.4 ps
     - 38.1 ps
     - 32.9 ps
   * - Utilization
     - 54% at the start
     - ``utilization``
     - 53.36% of the frozen core
     - 53.57%
     - 70.23% of the compact core (69.0% to 71.0%)

The three power figures come from the activity of the workload run on the
gate-level netlist at TT, in three windows that the run marks with FIGURE
lines. The SRAM Liberty is typical-only, so every figure that includes the
macros is an estimate. In the full-load window of run 22 the block draws
58.36 mW, of which 40.06 mW are the macros' (estimate, split in the
integration notes) and 18.30 mW the standard cells', 0.13 mW of it leakage at
TT. Release 1.2 drew 18.21 mW in its standard cells (run 20) and release 1.0
20.78 mW (run 14). Release 1.3's tree holds 183 more clock buffers than run
21's, and they take 0.28 mW of its 0.46 mW over run 21 (run 22).

With two lanes busy, the six idle lanes, their window copies and their
requantizers are stopped, so the shared units must carry at most about 20%
of full load. Before the pair gates they carried more, because the clock
trees behind the sequencer, ring and decoder gates ran through the whole
frame in both windows and reached the idle lanes' issue registers, the idle
pairs' window copies and the whole weight decoder. With the pair and weight
store gates, the standard cells draw 20.70 mW at full load, 0.51 mW between
frames and 7.70 mW with two lanes busy, of which 2.80 mW is clock power
(4.06 mW before, in run 12). With the unit gates held in their rows at the
clock pin, so that each gated trunk stops with its unit, the project's power
script measures 21.04 mW, 0.35 mW and 7.68 mW (run 14).

Release 1.2 takes full-load power down where run 18's split puts it. The
requantizer's multipliers read a copy of the pass's sum instead of the
accumulator, each pair copy loads once a position, and leaf gates hold up to
16 registers. The power script measures 18.45 mW, 0.40 mW and
6.95 mW (run 20). The narrow window falls less, because its shared
part (the sequencer and ring trees, the root and the sequencer's flops) does
not change.

The compact layout carries this further. Its shorter wires take full load
down to 15.03 mW in the power script (release 3.1, run 28), 3.5 mW under
release 1.3, most of it in the lanes, while the narrow window's shared part
falls by only 0.68 mW, to 6.21 mW. The ratio is therefore 41.34%, over the
target, and changes of the clock tree alone did not bring it back under 40%
(run 27, on release 3.0's layout).

The scripts listed also include ``scan_chains``, ``reset_x_check``,
``reset_assertion`` and ``floorplan_rules``. On the final netlist of run 22,
``scan_chains`` finds eight chains of 1,578 or 1,579 flops that all shift
clean, ``reset_x_check`` finds no unknown output after either reset in a
four-state simulation, and ``reset_assertion`` finds no load of a reset
synchronizer outside its assertion synchronizer.
