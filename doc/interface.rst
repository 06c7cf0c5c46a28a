Coastline-NPU interface
=======================

This document specifies what is seen at the ports and registers of
``coastline_npu``. The host configures the engine through the register port,
sends the weight image of each layer-table entry on the weight stream, sets
the start bit and sends features. Results leave on the result stream, and
``cfg_irq`` rises on the events that ``IRQ_ENABLE`` selects, by default
when a frame is done. Everything here can be checked at the
ports. How the engine works inside is described in the Coastline-NPU specification.

Ports
-----

Every output comes straight from a flop, and no input reaches an output
without passing a flop. A stream beat is transferred at a rising ``clk``
edge where valid and ready are both high, and a sender keeps its data stable
and its valid high until then. ``wt_tready`` and ``feat_ready`` are
registered from the sampled valid, so each rises at the earliest one cycle
after its valid and is low while no beat is offered. A sender must therefore
raise valid without waiting for ready, as AXI4-Stream requires anyway.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Compute-domain reset, active low, asserted asynchronously
   * - ``wt_tdata``
     - in
     - 128
     - ``clk``
     - Weight stream data
   * - ``wt_tvalid``
     - in
     - 1
     - ``clk``
     - Weight stream valid
   * - ``wt_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a weight packet
   * - ``wt_tready``
     - out
     - 1
     - ``clk``
     - Weight stream ready
   * - ``feat_data``
     - in
     - 64
     - ``clk``
     - Feature beat, eight INT8 channels
   * - ``feat_valid``
     - in
     - 1
     - ``clk``
     - Feature valid
   * - ``feat_ready``
     - out
     - 1
     - ``clk``
     - Feature ready
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - Result row, eight INT8 channels
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result ready
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register-port clock, 100 MHz, asynchronous to ``clk``, always on
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low, asserted asynchronously
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Register request, held until acknowledged
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - One-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``cfg_ack`` is high (0 after a write)
   * - ``cfg_irq``
     - out
     - 1
     - ``cfg_clk``
     - Level, the interrupt level of ``IRQ_ENABLE``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, 0 until the chains are stitched

Normal operation
----------------

A frame is run as follows.

1. The host writes the layer table, ``LAYER_COUNT`` and ``FRAME_STEPS``, in any order.
2. It sends one weight packet per entry, in the order the entries use the
   buffer halves. An entry without ``keep_weights`` needs its packet again
   in every time step.
3. It writes ``CTRL.START``. ``STATUS.busy`` rises.
4. It sends 2 x ``ring_groups`` (of entry 0) feature beats per time step.
   A step starts once its features are complete. The features of one step
   can be sent before ``START``.
5. Result rows leave on the result stream during the frame.
6. When the last step has finished and every result row has been taken,
   ``STATUS.done`` is set and ``busy`` falls. With ``IRQ_ENABLE.done``
   set, as after reset, ``cfg_irq`` rises. The host clears ``done`` by
   writing 1 to it.

Ring history and the hidden state persist from one frame to the next.
``CTRL.CLEAR`` zeroes them.

Weight stream
-------------

One packet, ending with the beat that has ``wt_tlast`` high, carries the
weights of one table entry into one buffer half.

Beat 0 is the header.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 0
     - Half (0 or 1) that the packet fills
   * - 1
     - Format: 0 INT4, 1 ternary
   * - 15:8
     - Number of mask rows R, minus 1 (R is 1 to 256)
   * - all others
     - Reserved, sent as 0 and ignored

The following beats carry 16-bit words, word k of a beat at
``wt_tdata[16k+15:16k]``, k = 0 to 7 in order. The words describe R mask
rows. Mask rows come pass by pass, and within a pass position by position in
the order of the specification (taps, then ring groups, then hidden groups).
Each mask row has eight lane groups, lane 0 first. A lane group is:

- one mask word, in which bit i set means input channel 16g+i of the
  position's group g has a nonzero weight for this lane's output channel,
- then the lane's nonzero values, in increasing channel order.

Values are packed as follows, where nz is the number of set mask bits.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Format
     - Words
     - Packing
   * - INT4
     - ceil(nz / 4)
     - Value n of the word at bits 4n+3:4n, two's complement
   * - Ternary
     - ceil(nz / 8)
     - Code n of the word at bits 2n+1:2n: 01 is +1, 11 is -1, 00 and 10
       are 0

Unused value slots in a lane's last word are ignored. A lane with a zero
mask has no value words. Idle lanes are sent with zero masks, so every mask
row has all eight lane groups. The packet's last word is followed only by
padding in the same beat, and that beat has ``wt_tlast`` high.

Rules and errors:

- The packet needs at most 256 value rows, where mask row r takes
  max(1, ceil(nz_max / 4)) of them and nz_max is the largest nz among its
  eight lanes.
- A packet whose ``wt_tlast`` comes with the header, before its last word,
  or on a later beat than the one holding it, or that needs more than 256
  value rows, sets ``STATUS.stream_error``. Its half is not marked full, the
  decoder drops the beats up to the one with ``wt_tlast``, and the beat after
  that is taken as the next header.
- ``stream_error`` is set at the latest at the 32nd ``clk`` edge after the
  transfer of the beat that decides the rejection. For a ``wt_tlast`` that
  comes early this is the beat with ``wt_tlast``, for one that comes late the
  beat holding the last word, and for a packet past 256 value rows the beat
  holding the last word of the mask row that goes past. A header with
  ``wt_tlast`` sets the bit at the second ``clk`` edge after its transfer,
  unless the packet before it is still being written. With
  ``IRQ_ENABLE.error`` set, ``cfg_irq`` follows as described under Interrupt.
- R must equal the entry's number of passes times its positions per pass.
  The decoder does not check this.
- If the header's half is full, ``wt_tready`` stays low, at the latest from
  the beat after the header, until that half is empty. The half is
  marked full (``STATUS.half0_full`` or ``half1_full``) after the packet's
  last row is written.
- A full half is emptied when the entry that uses it has issued its last
  pass in a time step, unless the entry has ``keep_weights`` set. An entry
  without ``keep_weights`` therefore needs a new packet for every step. A
  half filled for an entry with ``keep_weights`` stays full until the next
  compute reset.

The decoder takes at most one beat every two cycles and parses one lane group
per cycle, so ``wt_tready`` is also low while it works through a beat. It is
low during compute reset and while the decoder waits for a half. The sender
must not rely on a fixed beat rate.

Feature stream
--------------

Beat m of a time step (m = 0 to 2 x ``ring_groups`` - 1 of entry 0) carries
input channels 8m to 8m+7, with byte i (``feat_data[8i+7:8i]``) holding
channel 8m+i as INT8. Beats run on from one step to the next and from one
frame to the next, with no marker. ``CTRL.CLEAR`` and a write to
``ENTRY_RING`` 0 discard the beats received for the next step, complete or
not, and a write of ``ENTRY_CFG`` 0 keeps them. The host therefore writes the
table before it sends features.

``feat_ready`` is low:

- while ``ENTRY_CFG`` 0 has no ring groups,
- during compute reset and the 256-cycle ring clear after it,
- during the ring clear after ``CTRL.CLEAR``,
- while the next step's features are complete and that step has not
  started, and after a step start until the older steps' reads have been
  issued,
- while the ring is busy with result rows, which go first, and with window
  reads, which go first until the step's last group position has been
  emitted.

Result stream
-------------

Each pass of a CONV entry with ``to_results`` set gives one 64-bit row. Byte i
(``res_data[8i+7:8i]``) holds output channel 8p+i of pass p as INT8, and the
bytes of lanes that were idle in that pass are 0. A CAND_W entry with
``to_results`` set gives, after the step's hidden state is updated, eight rows
of the INT8 hidden state, row m holding entries 8m to 8m+7.

Rows leave in entry order within a step, and within an entry in pass order.
The rows of a CAND_W entry are only the eight hidden-state rows, which leave
in that entry's place once the hidden state is loaded. ``res_valid`` stays
high with ``res_data`` stable until ``res_ready`` is high. The engine holds
up to four rows. When they are not taken, computing stalls, and no row is
lost.

Register port
-------------

A register access is a request held by the host and a one-cycle acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - ``cfg_clk`` cycle
     - Host
     - Engine
   * - n
     - Raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
       ``cfg_wdata`` set
     - ``cfg_ack`` low
   * - n+1 to a-1
     - Holds all four unchanged
     - ``cfg_ack`` low
   * - a = n+4
     - Holds all four unchanged
     - ``cfg_ack`` high, ``cfg_rdata`` valid
   * - a+1
     - Drops ``cfg_req``
     - ``cfg_ack`` low
   * - a+2 or later
     - May raise the next request
     -

The request is sampled at the end of cycle n, crosses to the compute domain
and is answered there within about 3 ns, whether or not the engine is
stopped. The answer crosses back through two ``cfg_clk`` flops and sets
``cfg_ack`` in cycle n+4. While the compute domain is in reset the request
waits, and ``cfg_ack`` comes later. If ``cfg_req`` is still high in cycle
a+1, it is taken as a new request once the port is idle again. A write is
performed in the compute domain before its acknowledge. ``cfg_rdata`` is 0
outside the acknowledge cycle and in the acknowledge cycle of a write.

Register map
------------

Addresses are word addresses. Unimplemented bits read 0, and addresses not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x434E5031
     - Identification
   * - 0x001
     - CTRL
     - WO, reads 0
     - 0
     - Bit 0 START, bit 1 CLEAR
   * - 0x002
     - STATUS
     - RO and W1C
     - 0
     - See below
   * - 0x003
     - FRAME_STEPS
     - RW
     - 1
     - Bits 15:0, steps per frame (0 acts as 1)
   * - 0x004
     - LAYER_COUNT
     - RW
     - 1
     - Bits 3:0, entries used, 1 to 8 (other bits ignored)
   * - 0x005
     - STEP_COUNT
     - RO
     - 0
     - Bits 15:0, steps of the current or last frame whose issue is
       complete
   * - 0x006
     - IRQ_ENABLE
     - RW
     - 0x1
     - Bit 0 done, bit 1 error. See Interrupt.
   * - 0x100 + 4e
     - ENTRY_CFG e
     - RW
     - 0
     - Entry e = 0 to 7, see below
   * - 0x101 + 4e
     - ENTRY_RING e
     - RW
     - 0
     - See below
   * - 0x102 + 4e
     - ENTRY_QUANT e
     - RW
     - 0
     - See below
   * - 0x103 + 4e
     - reserved
     - RO
     - 0
     - Ignores writes, also while ``busy``, and sets no error

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 15 55

   * - Bit
     - Name
     - Access
     - Set by
   * - 0
     - busy
     - RO
     - A START write, until the frame ends
   * - 1
     - done
     - W1C
     - Frame end
   * - 2
     - table_error
     - W1C
     - A dropped write to the table, ``FRAME_STEPS`` or ``LAYER_COUNT``
   * - 3
     - stream_error
     - W1C
     - A rejected weight packet
   * - 4
     - clearing
     - RO
     - Ring clear in progress, after reset or ``CLEAR``
   * - 5
     - half0_full
     - RO
     - Weight half 0 holds a complete packet
   * - 6
     - half1_full
     - RO
     - Weight half 1 holds a complete packet

``CTRL.START`` starts a frame of ``FRAME_STEPS`` steps over entries 0 to
``LAYER_COUNT`` - 1. ``busy`` reads 1 from the acknowledge of the START write.
START leaves ``done`` as it is.
``CTRL.CLEAR`` zeroes the ring (256 cycles, with ``clearing`` high and
``feat_ready`` low), the hidden state and every slot counter, and discards the
beats received for the next feature step, complete or not. Both are ignored
while ``busy`` or ``clearing`` is high, and neither sets an error. A write with
both bits set runs only the clear. A write of ``LAYER_COUNT`` whose bits 3:0
are 0 or above 8 is dropped and sets ``table_error``. ``FRAME_STEPS`` reads
back bits 15:0 as written, and 0 runs one step.

Interrupt
~~~~~~~~~

``cfg_irq`` is a level. The engine computes

    level = (``done`` and ``IRQ_ENABLE.done``) or
    ((``table_error`` or ``stream_error``) and ``IRQ_ENABLE.error``)

from the ``STATUS`` bits and registers it on a ``clk`` edge. The registered
level reaches ``cfg_irq`` through two synchronizer flops and an output flop
on ``cfg_clk``. A change of a ``STATUS`` bit or of ``IRQ_ENABLE`` therefore
shows on ``cfg_irq`` at the third or fourth ``cfg_clk`` edge after the
``clk`` edge that registers the new level, which is one ``clk`` cycle after
the change. For a register write this means that ``cfg_irq`` has the new
level within two ``cfg_clk`` cycles after the write's ``cfg_ack``, and
usually in the acknowledge cycle itself.

A level that lasts less than one ``cfg_clk`` period (10 ns) may not reach
``cfg_irq`` at all, or may reach it for exactly one ``cfg_clk`` cycle. This
happens when a bit is set again within 10 ns of its W1C, when a W1C comes
within 10 ns after the bit was set, or when ``IRQ_ENABLE`` masks a source
within 10 ns of its set. The host treats ``cfg_irq`` as a level and reads
``STATUS`` to find the cause. The level is computed and registered also
while the engine's clocks are stopped between frames.

A W1C clears a bit only if it is set at the ``clk`` edge at which the write
is performed, which comes within 4 ns after ``cfg_clk`` edge n+1 of the
write's handshake. A set at a later edge stays, also one that comes before
the write's ``cfg_ack``, and ``cfg_irq`` then rises as for any other set.

A write to ``IRQ_ENABLE`` is never dropped, also while ``busy`` is high,
and sets no error. Bits 31:2 are ignored and read 0. The reset value 0x1
gives the behaviour of release 1.0, where ``cfg_irq`` followed ``done``
alone. Firmware that never accesses address 0x006 therefore sees no change
in ``cfg_irq``. Release 1.0 read 0 at 0x006 and ignored writes there, so a
driver can tell the releases apart by writing 0x3 and reading it back.

Layer table
~~~~~~~~~~~

.. list-table:: ENTRY_CFG
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - kind
     - 0 CONV, 1 GATE_R, 2 GATE_Z, 3 CAND_U, 4 CAND_W. A write with 5 to 7
       is dropped and sets ``table_error``.
   * - 3
     - relu
     - Negative results become 0 (CONV only)
   * - 4
     - to_results
     - Result rows go to the result stream (CONV and CAND_W, ignored for the
       other kinds)
   * - 5
     - to_ring
     - Result rows go to the ring region of entry ``dest`` (CONV and CAND_W,
       ignored for the other kinds)
   * - 6
     - weight_half
     - Buffer half holding this entry's weights
   * - 7
     - keep_weights
     - The half stays full after the entry has run
   * - 8
     - hidden_input
     - Four group positions reading the INT8 hidden state follow the ring
       positions
   * - 11:9
     - taps_m1
     - Taps K - 1 (K = 1 to 8)
   * - 15:12
     - ring_groups
     - Input channels from the ring, Cin / 16 (0 only with
       ``hidden_input``)
   * - 22:16
     - out_channels_m1
     - Output channels Cout - 1 (Cout = 1 to 128, 64 for recurrent kinds)
   * - 26:24
     - dest
     - Entry whose input region receives the rows

.. list-table:: ENTRY_RING
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - base
     - First ring row of this entry's input region
   * - 15:8
     - depth
     - Region depth in time steps, at least (K-1)d + 2
   * - 23:16
     - dilation
     - d, 1 to 255

A write to ``ENTRY_RING`` also resets the slot counter of that entry alone,
so the host writes the ``ENTRY_RING`` words of all entries that share a ring
region between the same two frames.

.. list-table:: ENTRY_QUANT
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - scale
     - Requantizer scale, unsigned
   * - 20:16
     - shift
     - Requantizer shift

The arithmetic, the ring layout and the rules the host keeps for the table
are given in the Coastline-NPU specification.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

``rst_n`` alone:

- The compute reset takes effect at the third ``clk`` edge after ``rst_n``
  falls, because the assertion passes two synchronizer flops after the
  asynchronous reset synchronizer. ``wt_tready``, ``feat_ready`` and
  ``res_valid`` are low from that edge on. A transfer at either of the two
  edges before it is taken by logic not yet in reset, and is then lost in the
  reset like any other. The compute reset ends about seven ``clk`` edges after
  ``rst_n`` rises (four synchronizer edges and three of stretch).
- Every register returns to its reset value. A running frame stops without
  ``done``, both weight halves become empty, the hidden state and slot
  counters become zero, and a partly received weight packet or feature step
  is discarded. Result rows not yet taken are lost.
- ``IRQ_ENABLE`` returns to 0x1 and ``done``, ``table_error`` and
  ``stream_error`` are cleared, so the registered level is 0 from the edge at
  which the reset takes effect. A high ``cfg_irq`` falls at the latest at the
  fourth ``cfg_clk`` edge after that ``clk`` edge. Firmware that uses error
  interrupts writes ``IRQ_ENABLE`` again after a compute reset.
- A register request made during the reset waits and completes after the
  compute domain leaves reset, against the reset values.
- Every request gets exactly one ``cfg_ack``. The compute domain performs a
  request about 3 ns after ``cfg_clk`` edge n+1 (see Register port). A write
  that it performed before the reset took effect is undone by the reset,
  although its ``cfg_ack`` may come after ``rst_n`` falls, at the usual time.
  A write not yet performed when the reset takes effect is performed after
  the reset. A read performed before the reset takes effect returns the
  value read then. Release 1.0 promised to perform again every write whose
  ``cfg_ack`` had not been given when ``rst_n`` fell, and could instead give
  a second ``cfg_ack``, which release 1.1 removes. If ``rst_n`` falls more than 4 ns after edge n+1, the write
  has been performed and is undone. If it falls more than 4 ns before edge
  n+1, or the request is raised while ``rst_n`` is low, the write is
  performed after the reset. Within 4 ns of edge n+1 either can happen. The
  host writes the configuration again after a compute reset.
- After release, ``wt_tready`` can rise at once. The ring is cleared for 256
  cycles (``STATUS.clearing`` high), and ``feat_ready`` rises after that.
  A register access in the first cycle after release is served normally.

``cfg_rst_n`` alone:

- The port reset takes effect at the third ``cfg_clk`` edge after
  ``cfg_rst_n`` falls, for the same reason. From that edge ``cfg_ack``,
  ``cfg_rdata`` and ``cfg_irq`` are low and ``cfg_req`` is ignored while the
  reset lasts. The port reset clears the output flop of ``cfg_irq`` only, not
  its two synchronizer flops. It ends about four ``cfg_clk`` edges after ``cfg_rst_n``
  rises.
- A request in progress when ``cfg_rst_n`` falls is taken by the port at
  ``cfg_clk`` edge n+1 unless the port reset has taken effect by that edge.
  A request taken is performed in the compute domain, so a write keeps its
  value. Its ``cfg_ack`` is given only if it falls on one of the two
  ``cfg_clk`` edges before the reset takes effect. With the compute domain
  running, the ``cfg_ack`` is due at edge n+4, so it is given if
  ``cfg_rst_n`` falls after edge n+2 and not if it falls before. The host
  may drop ``cfg_req`` once ``cfg_rst_n`` is low, and the ``cfg_ack`` still
  comes as stated. A fall within the setup and hold window of a ``cfg_clk``
  edge counts as coming before or after that edge, so near the edge two
  before n+1 and near edge n+2 either outcome can occur.
- The compute domain is not affected. The frame, the streams and the
  registers, ``IRQ_ENABLE`` and the interrupt level included, carry on.
- After release, ``cfg_irq`` follows the interrupt level again from the
  first ``cfg_clk`` edge at which the port reset has ended, and a request
  made in the first cycle after release completes, later if the compute side
  is still finishing the interrupted handshake.

Both resets:

- Each domain is reset as stated above for its own reset, and neither reset
  waits for the other. The two can be asserted and released in any order,
  provided that the compute reset lasts until the port reset has taken
  effect (see power-on below).
- A request in progress when both pins fall is never kept. The write is
  either not performed or undone by the compute reset, so every register
  reads its reset value afterwards. Its ``cfg_ack`` follows the rule for
  ``cfg_rst_n`` alone: exactly one if the pins fall after edge n+2, none if
  they fall before.
- If ``cfg_rst_n`` is released first, a request made after the port reset
  has ended is taken by the port and waits. It completes after the compute
  domain leaves reset, against the reset values, with one ``cfg_ack``.
- If ``rst_n`` is released first, the compute domain starts at once
  (``wt_tready`` can rise and the ring clear runs) while ``cfg_req`` is still
  ignored. A request made in the first cycle after ``cfg_rst_n`` rises is
  served normally.
- At power-on the port's request flop holds its power-up state until the port
  reset has taken effect, and the compute domain can take that state as a
  register request with an arbitrary address and data. ``rst_n`` must
  therefore stay low until the third ``cfg_clk`` edge after ``cfg_rst_n``
  falls, also when ``cfg_rst_n`` is asserted after ``rst_n``. ``clk`` must run
  three edges with ``rst_n`` low before the first register request, because
  until then the compute domain holds its power-up state and can perform a
  waiting request, which the reset then undoes after its ``cfg_ack``.
  ``cfg_ack``, ``cfg_rdata`` and ``cfg_irq`` are undefined until the port
  reset has first taken effect. If ``rst_n`` rises earlier, or ``cfg_rst_n``
  is asserted only after ``rst_n`` has risen, any register may hold a written
  value and ``table_error`` may be set. ``START`` and ``CLEAR`` are not taken,
  because such an access comes during the ring clear after the compute reset.
  The host then asserts ``rst_n`` again once the port reset has taken effect,
  which leaves the engine as after a normal power-on.

Stopping and waking
-------------------

Between frames the engine stops its clocks. This happens once the frame is
done, the result stream is empty and the decoder is between packets. Seen at
the ports:

- ``wt_tready`` and ``feat_ready`` go low and ``res_valid`` is low.
- A rising ``feat_valid`` wakes the feature port, and ``feat_ready`` rises
  one ``clk`` edge later than it would while the port runs. A rising
  ``wt_tvalid`` wakes the decoder in the same way.
- Register accesses are served while the engine is stopped, with the usual
  latency, and ``START`` wakes the sequencer.

No beat is lost or repeated across a stop, and the sender needs to do nothing
beyond holding its valid until ready.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A W1C write and a hardware set of the same ``STATUS`` bit in one
       cycle
     - The set wins and the bit stays 1.
   * - ``START`` or ``CLEAR`` while ``busy`` or ``clearing``
     - Ignored, no error.
   * - A write to ``ENTRY_CFG``, ``ENTRY_RING``, ``ENTRY_QUANT``,
       ``FRAME_STEPS`` or ``LAYER_COUNT`` while ``busy``
     - Dropped, ``table_error`` set.
   * - A register request while ``rst_n`` is asserted
     - Completes after the compute domain leaves reset.
   * - A feature beat while the next step's features are complete
     - Held by ``feat_ready`` low until the step starts.
   * - A weight packet for a full half
     - Held by ``wt_tready`` low until the half is empty. Later packets wait
       behind it, also those for the other half.
   * - Two packets for the same half
     - The second waits until the entry using the first has released the
       half. If that entry has ``keep_weights`` set, the second waits until
       the next compute reset.
   * - ``START`` and ``CLEAR`` in one write
     - Only the clear runs.
   * - A feature beat taken in the cycles right after a ``CLEAR`` write is
       performed
     - The outcome is free. The beat is either discarded or kept as the first
       beat of the next step, and the host cannot tell which. The host
       therefore offers no feature beat from the ``CLEAR`` request until
       ``STATUS.clearing`` has fallen.
   * - ``cfg_irq`` against the write that clears ``done``
     - ``cfg_irq`` falls within two ``cfg_clk`` cycles after that write's
       ``cfg_ack``, unless another enabled source holds the level high, or
       ``done`` is set again within 10 ns (see Interrupt).
   * - A write of ``IRQ_ENABLE``, or a table write that is dropped while
       ``IRQ_ENABLE.error`` is set
     - ``cfg_irq`` has the new level within two ``cfg_clk`` cycles after that
       write's ``cfg_ack``.
   * - A W1C of ``table_error`` or ``stream_error`` while
       ``IRQ_ENABLE.error`` is set
     - The bit clears, and ``cfg_irq`` falls within two ``cfg_clk`` cycles
       after the write's ``cfg_ack``, unless the other error bit, or
       ``done`` with ``IRQ_ENABLE.done``, holds the level high, or the bit is
       set again within 10 ns (see Interrupt).
   * - A write of ``IRQ_ENABLE`` in the ``clk`` cycle in which a rejected
       packet sets ``stream_error``
     - Both take effect at the same edge, and the level registered one cycle
       later uses both. ``cfg_irq`` shows no pulse from the old enable. An
       error bit is cleared only by a W1C write or a compute reset, and two
       register writes never meet, so no write of ``IRQ_ENABLE`` meets a
       clear.
   * - A compute reset while ``cfg_irq`` is high
     - ``cfg_irq`` falls (see Resets). ``IRQ_ENABLE`` reads 0x1 afterwards,
       unless a write of it is performed after the reset, as Resets
       describes for a write in progress when ``rst_n`` falls.
   * - A window read of a ring row still waiting to be written
     - The read waits. Only the latency is visible at the ports.
   * - Several entries sending rows to the result stream
     - Entry order, then pass order. The eight hidden-state rows take the
       place of the CAND_W entry, once the hidden state is loaded.
   * - Frame end while result rows are still held
     - ``done`` is set only after the last row has been taken.
   * - Feature beats, result rows and window reads on the ring in the same
       cycle
     - Window reads and result rows go first and the feature beat waits.
       Only the latency is visible at the ports.
