Kolinsky-CAL interface specification
====================================

This is what the block shows at its ports and registers. A testbench can be built
from it alone. Times are in core cycles unless a clock is named.

Ports
-----

The module header lists the ports in the order of this table. The parameter
``SOLVER_CELLS`` (9 or 3, default 3) selects the solver build and is readable in
the ``SOLVER_CELLS`` register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_lane0_clk`` to ``s_lane3_clk``
     - in
     - 1 each
     -
     - lane clocks, 531.25 MHz, one per bank
   * - ``s_lane0_rst_n`` to ``s_lane3_rst_n``
     - in
     - 1 each
     - async
     - lane resets, active low
   * - ``s_lane0_data`` to ``s_lane3_data``
     - in
     - 48 each
     - laneN
     - four 12-bit samples per lane word
   * - ``s_lane0_frame`` to ``s_lane3_frame``
     - in
     - 1 each
     - laneN
     - frame marker, high with the first word of a frame
   * - ``s_lane0_trim`` to ``s_lane3_trim``
     - out
     - 10 each
     - core
     - delay trim to the bank, signed
   * - ``s_tone_en``
     - out
     - 1
     - core
     - calibration tone enable
   * - ``n_data``
     - out
     - 128
     - core
     - eight corrected samples per cycle
   * - ``n_valid``
     - out
     - 1
     - core
     - ``n_data`` holds aligned, corrected samples
   * - ``n_frame``
     - out
     - 1
     - core
     - ``n_data`` holds the first sample of a frame
   * - ``w_clk``
     - in
     - 1
     -
     - register port clock, 125 MHz
   * - ``w_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``w_req``
     - in
     - 1
     - cfg
     - request
   * - ``w_write``
     - in
     - 1
     - cfg
     - 1 write, 0 read
   * - ``w_addr``
     - in
     - 16
     - cfg
     - word address
   * - ``w_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``w_ack``
     - out
     - 1
     - cfg
     - acknowledge
   * - ``w_err``
     - out
     - 1
     - cfg
     - error, valid while ``w_ack`` is high
   * - ``w_rdata``
     - out
     - 32
     - cfg
     - read data, valid while ``w_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - chain k's
     - chain inputs (chains 0 to 3 lanes 0 to 3, chain 4 cfg, 5 to 15 core)
   * - ``scan_out``
     - out
     - 16
     - chain k's
     - chain outputs (tied low in RTL, connected when chains are stitched)

``scan_en`` and ``test_mode`` are 0 in functional operation. Port timing by mode is
given in the integration notes (Clocks, Port budgets).

Number formats
--------------

Samples and words
~~~~~~~~~~~~~~~~~

* Lane word bits [12j+11:12j] hold lane sample j, with j = 0 the oldest. Samples
  are signed 12-bit two's complement.
* ADC sample n comes from lane n mod 4.
* ``n_data[16k+15:16k]`` holds corrected ADC sample 8c + k of core cycle c. Lane N
  feeds slots N and N + 4: in core cycle c it supplies its lane samples 2c (slot N)
  and 2c + 1 (slot N + 4). The first half of a lane word (j = 0, 1) goes out in the
  even cycle and the second half (j = 2, 3) in the odd cycle.
* ``s_laneN_frame`` is high with the lane word whose sample 0 is the first sample of
  a frame. Marked words repeat every F = 2^``frame_log2`` words.
* ``n_frame`` is high with the output word that holds a frame's first sample,
  which is always the even cycle of a lane word.
* While ``n_valid`` is low, ``n_data`` and ``n_frame`` carry no meaning.

Correction
~~~~~~~~~~

For each slot, with x the signed 12-bit sample:

* a = 16x - offset (offset signed 16-bit, in 1/16 LSB)
* p = (a * gain) >>> 14 (gain unsigned 16-bit, Q2.14, 16384 is 1.0), where >>> is
  an arithmetic shift, that is floor
* code = x + 2048 (offset binary, 0 to 4095), segment = code[11:5],
  fraction = code[4:0]
* the table word at address ``segment`` holds half 0 in bits [31:0] and half 1 in
  bits [63:32], and in a half, base = bits [15:0] and slope = bits [31:16], both
  signed
* inl = base + ((slope * fraction) >>> 5) if ``inl_enable`` was 1 when the sample
  entered ``slot_correct``, else 0, read from the active half
* y = sat16(p + inl), saturated to -32768 .. 32767

A sample takes exactly 7 core cycles through ``slot_correct`` and one more through
the output register.

After a core reset: offset 0, gain 16384, trims 0, table half 0 active (so table
writes go to half 1), ``inl_enable`` 0. The table macros are not reset.

Trims
~~~~~

``s_laneN_trim`` is signed 10-bit two's complement, driven straight from the
lane's active trim register (``ACTIVE_TRIM``). It changes on the edge that ends the
boundary cycle of a coefficient commit.

Calibration results
~~~~~~~~~~~~~~~~~~~

For lane L the fit is x_L(m) = c_L + A_L cos(2 pi ``PHASE_INC`` (4m + L) / 2^24 +
phi_L) over the 512 samples m = 0 to 511 of one capture.

.. list-table::
   :header-rows: 1

   * - Result
     - Format
     - Value
   * - ``CAL_OFFSET``
     - signed 16, 1/16 LSB
     - round(16 c_L), also written to the shadow offset
   * - ``CAL_AMPLITUDE``
     - unsigned 16, LSB
     - round(A_L)
   * - ``CAL_GAIN``
     - unsigned 16, Q2.14
     - round(16384 mean(A) / A_L), also written to the shadow gain
   * - ``CAL_PHASE``
     - signed 16, 2^-16 turns
     - round(65536 (phi_L - mean(phi)) / 2 pi), phases wrapped into -0.5 .. 0.5
       turn relative to lane 0 before the mean
   * - shadow trim
     - signed 10
     - sat10((``CAL_PHASE`` * ``TRIM_SCALE``) >>> 12)

Here round() adds one half and takes the floor, and every result saturates to its
field. For a tone of 1000 to 1900 LSB, offsets below 64 LSB, gain errors below 5%,
skews below 0.05 sample and a ``PHASE_INC`` whose lane phase step, 4 ``PHASE_INC``
modulo 2^24, lies at least 2^15 (one tone period over the capture) from 0 and from
2^23, the results must be within 4 (offset), 32 (gain), 24 (phase) and 2
(amplitude) of the exact fit. The trim is computed from the rounded ``CAL_PHASE``
exactly.

The four lanes' results are written to the shadow set in one cycle, which also
makes one coefficient swap request. The write waits while ``STATUS[3]`` is 1 (see
Where requests meet).

Estimators
~~~~~~~~~~

Each lane L is estimated from the output words (as on ``n_data``), over blocks of
2^B lane samples (both slots of the lane, B = ``block_log2``):

* A block is 2^(B-1) consecutive words. A word is used only if it and both
  neighbouring words are valid. The first block starts at a word with
  ``n_frame``, later blocks follow with no gap, and a word that cannot be used
  drops the block. The next block then starts at the next usable frame word.
* B is read as a block starts.
* mean_L = (sum of y) >>> B and mag_L = (sum of abs(y)) >>> B, each the low 16
  bits of the shifted sum.
* corr_L = (sum of sign(y[n]) (y[n+1] - y[n-1])) >>> B, kept to 17 bits signed,
  where y[n-1] and y[n+1] are the neighbouring ADC samples and sign(0) = 0. Slot 0
  takes slot 7 of the previous word, and slot 7 takes slot 0 of the next word.
* ``EST_MEAN`` and ``EST_MAG`` read mean_L and mag_L. ``EST_CORR`` reads corr_L
  saturated to signed 16. All three reset to 0 and update at every block end,
  whatever ``bg_enable`` is.

At each block end with ``bg_enable`` set, every lane writes its shadow set as the
active set plus a step for each coefficient, saturated (offset to signed 16, gain
to 0 .. 65535, trim to signed 10). One coefficient swap is requested if any lane
has a step that is not zero. Lane 0 is the reference for gain and trim, so its gain
and trim steps are always 0, and lanes 1 to 3 are compared with it. Its offset
steps like the others. Steps for lane L, with dead = ``BG_DEAD`` taken as unsigned
and the differences formed without overflow:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Step +
     - Step -
   * - offset (``BG_STEP[7:0]``)
     - mean_L > dead
     - mean_L < -dead
   * - gain (``BG_STEP[15:8]``), lanes 1 to 3
     - mag_L - mag_0 < -dead
     - mag_L - mag_0 > dead
   * - trim (``BG_STEP[23:16]``), lanes 1 to 3
     - corr_L - corr_0 < -dead
     - corr_L - corr_0 > dead

Otherwise the step is 0. With ``bg_enable`` clear nothing is written. A block end
that meets a pending coefficient swap writes nothing and requests nothing (see
Where requests meet), and ``EST_*`` still update.

Register map
------------

Addresses are 16-bit word addresses and data is 32 bits. Bits not listed read 0 and
ignore writes. 16-bit fields read zero-extended in bits [31:16], the signed ones
too. Registers marked "param" reset to the build's value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B430101
     - constant, [7:0] the minor release number
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x00000A40
     - [0] ``bg_enable``, [1] ``inl_enable``, [2] ``auto_realign``,
       [7:4] ``frame_log2`` (reset 4, a written value below 4 stores 4, above 10
       stores 10), [11:8] ``block_log2`` (reset 10, below 6 stores 6, above 14
       stores 14)
   * - 0x0002
     - ``COMMAND``
     - WO
     - n/a
     - write 1 to pulse: [0] ``cal_start``, [1] ``realign``, [2] ``coef_swap``,
       [3] ``table_swap``
   * - 0x0003
     - ``STATUS``
     - RO
     - n/a
     - [0] aligned (deskew presents valid samples, eight cycles ahead of
       ``n_valid``), [1] ``cal_busy``, [2] ``cal_done``, [3] coefficient swap
       pending and shadow set locked, [4] table swap pending or its write hold,
       [5] active table half, [11:8] lane N reset seen by core now
   * - 0x0004
     - ``EVENTS``
     - W1C
     - 0
     - sticky: [3:0] lane N was reset, [7:4] lane N failed a marker, fill or
       underflow check, [8] search restarted by the hold timeout, [9]
       ``cal_start`` ignored while a calibration ran, [13:10] a clipped trim
       was written into lane N's shadow set
   * - 0x0005
     - ``SETTLE``
     - RW
     - 256
     - [15:0] core cycles from tone on to capture start
   * - 0x0006
     - ``PHASE_INC``
     - RW
     - 0
     - [23:0] tone phase step per ADC sample, 2^-24 turns
   * - 0x0007
     - ``TRIM_SCALE``
     - RW
     - 0
     - [15:0] signed
   * - 0x0008
     - ``BG_STEP``
     - RW
     - 0x00010101
     - [7:0] offset step, [15:8] gain step, [23:16] trim step, unsigned
   * - 0x0009
     - ``BG_DEAD``
     - RW
     - 16
     - [15:0] dead band
   * - 0x000A
     - ``FILL``
     - RO
     - 0
     - [4N+3:4N] lane N fill recorded at release
   * - 0x000B
     - ``SOLVE_CYCLES``
     - RO
     - 0
     - [31:0] solve cycles (block specification, Calibration), cleared when the
       solver starts on lane 0's first row, counting until the calibration write
       is raised, then held
   * - 0x000C
     - ``SOLVER_CELLS``
     - RO
     - param
     - [7:0] ``SOLVER_CELLS``
   * - 0x0010 + 4N
     - ``SHADOW_OFFSET`` lane N
     - RW
     - 0
     - [15:0]
   * - 0x0011 + 4N
     - ``SHADOW_GAIN`` lane N
     - RW
     - 16384
     - [15:0]
   * - 0x0012 + 4N
     - ``SHADOW_TRIM`` lane N
     - RW
     - 0
     - [9:0], read zero-extended
   * - 0x0020 + 4N
     - ``ACTIVE_OFFSET`` lane N
     - RO
     - 0
     - [15:0]
   * - 0x0021 + 4N
     - ``ACTIVE_GAIN`` lane N
     - RO
     - 16384
     - [15:0]
   * - 0x0022 + 4N
     - ``ACTIVE_TRIM`` lane N
     - RO
     - 0
     - [9:0]
   * - 0x0030 + 4N
     - ``CAL_OFFSET`` lane N
     - RO
     - 0
     - [15:0]
   * - 0x0031 + 4N
     - ``CAL_GAIN`` lane N
     - RO
     - 0
     - [15:0]
   * - 0x0032 + 4N
     - ``CAL_PHASE`` lane N
     - RO
     - 0
     - [15:0]
   * - 0x0033 + 4N
     - ``CAL_AMPLITUDE`` lane N
     - RO
     - 0
     - [15:0]
   * - 0x0040 + 4N
     - ``EST_MEAN`` lane N
     - RO
     - 0
     - [15:0] last block's mean
   * - 0x0041 + 4N
     - ``EST_MAG`` lane N
     - RO
     - 0
     - [15:0] last block's magnitude
   * - 0x0042 + 4N
     - ``EST_CORR`` lane N
     - RO
     - 0
     - [15:0] last block's phase correlation
   * - 0x1000 to 0x13FF
     - INL table
     - WO
     - n/a
     - address [9:7] slot and [6:0] segment, data [15:0] base and [31:16] slope,
       written to the shadow half of that slot's table

``STATUS`` and ``FILL`` have no reset value of their own. They show state that
reset clears, and ``FILL`` reads 0 until the first release.

``EVENTS[N]`` is set on the core edge after core first sees lane N's reset. A lane
that is already in reset when core leaves its own reset sets no event, so a common
power-up leaves ``EVENTS[3:0]`` at 0. ``EVENTS[7:4]`` and ``EVENTS[8]`` are set by
the checks and the hold timeout described in the block specification (Elastic
buffers and deskew), and ``EVENTS[8]`` can already be set by the first search after
power-up. ``EVENTS[9]`` is set by a ``cal_start`` that lands while ``STATUS[1]`` is 1.

``EVENTS[10+N]`` is set on the core edge that writes a clipped trim into lane N's
shadow set. A trim is clipped when the saturation to signed 10 bits changed it.
For a calibration trim, (``CAL_PHASE`` * ``TRIM_SCALE``) >>> 12 then lies outside
-512 to 511, and for an estimator trim the active trim plus its step lies outside
that range. The bit is set even when the clipped value equals the one already in the
shadow set. A host write to ``SHADOW_TRIM`` never sets it, whatever the value.
Firmware reads these bits to find a bank at the end of its delay range. Which
write reaches the shadow set when several meet is given under Shadow writes.

``CAL_OFFSET`` and ``CAL_AMPLITUDE`` of a lane are written as that lane's fit ends,
and ``CAL_GAIN`` and ``CAL_PHASE`` of all lanes in the final step, so during a
calibration these registers hold a mix of the old and the new results. They are
complete once ``STATUS[2]`` is 1. ``EST_CORR`` of a block end is written one core
cycle after ``EST_MEAN`` and ``EST_MAG``.

Access results
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - ``w_err``
     - ``w_rdata``
     - Effect
   * - read of a mapped register
     - 0
     - register value
     - none (a read never clears ``EVENTS``)
   * - write of a RW register, ``COMMAND`` or ``EVENTS``
     - 0
     - 0
     - as the map says
   * - ``COMMAND`` write with [0] set while ``STATUS[1]`` is 1
     - 0
     - 0
     - ``cal_start`` ignored, ``EVENTS[9]`` set, the other bits act
   * - write to an INL table address
     - 0
     - 0
     - acknowledged once the write port takes it (see Where requests meet)
   * - read or write of an unmapped address
     - 1
     - 0
     - none
   * - write to a read-only register
     - 1
     - 0
     - none
   * - write to a ``SHADOW_*`` register that lands while ``STATUS[3]`` is 1
     - 1
     - 0
     - none
   * - read of ``COMMAND``
     - 0
     - 0
     - none
   * - read of an INL table address
     - 1
     - 0
     - none (the correction path owns the read port)

Handshake
~~~~~~~~~

The master drives ``w_addr``, ``w_write`` and ``w_wdata`` and raises ``w_req`` in
the same ``w_clk`` cycle, and holds all four until it sees ``w_ack``. The block
raises ``w_ack`` with ``w_rdata`` and ``w_err`` valid, and holds them until the
master drops ``w_req``. ``w_ack`` falls on the first ``w_clk`` edge that samples
``w_req`` low, and the master may raise the next request once it has seen
``w_ack`` low. The block takes that request only once it sees the core side of
the last one finished, so it can wait a cycle or two. ``w_ack`` never rises
without a request, and the data with it always belongs to that request. A master
that drops ``w_req`` before ``w_ack`` breaks the handshake: the access is still
performed, and ``w_ack`` then pulses for one ``w_clk`` cycle.

The ``w_clk`` edge that first samples ``w_req`` high, with the cfg half idle, takes
the request. Core sees it two core edges later (edge e). The access starts on edge
e + 1, a read samples its register in the cycle after that edge, and a register
write or ``COMMAND`` pulse takes effect on edge e + 3, on which the core
acknowledge rises. The write port takes a table write on edge e + 3, and its core
acknowledge rises on the next edge, one later than for a register write. ``w_ack`` rises on the third ``w_clk`` edge after the take (one
more when a synchronizer resolves late). Back-to-back accesses therefore take about six
``w_clk`` cycles each. A table write that meets a pending table swap, and any
access during a core reset, take longer, as below. ``w_err`` resets to 0, and
``w_rdata`` is unknown until the first access completes.

Where requests meet
-------------------

These are the outcomes wherever two requests can meet on one address or resource.
Where the order is free, both results are correct and the testbench must accept
either.

Swaps and table writes
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - coefficient swap requests (host, sequencer, estimators) before one frame
       boundary
     - They merge into one commit at that boundary, which copies the shadow set
       as it stood before the boundary cycle. A request in the boundary cycle
       itself belongs to the next commit. The boundary is the cycle in which the
       frame's first samples enter ``slot_correct``, eight cycles before the
       output word with ``n_frame``.
   * - a shadow write and a pending coefficient swap
     - The shadow set is locked while ``STATUS[3]`` is 1. ``STATUS[3]`` rises on
       the edge that ends the request cycle (for a host ``coef_swap``, edge e + 4
       of its access) and falls on the edge that ends the cycle after the
       boundary cycle, when the commit token has passed the last stage that
       copies a coefficient. A host write
       to a ``SHADOW_*`` register that lands in it completes with ``w_err`` = 1
       and no effect. An estimator block end in it is dropped whole, for all
       lanes, and makes no swap request. The calibration write waits until the
       lock ends, then writes all four lanes and requests the swap in the same
       cycle, so the lock never costs a calibration result. A shadow write in the
       cycle of a request, before the lock, belongs to the commit of that
       request.
   * - a coefficient swap and INL table writes
     - Independent. A coefficient commit never changes the table half select,
       and a table write never changes a coefficient.
   * - a coefficient swap and a table swap
     - Independent. Each takes effect at its own frame boundary, which may be the
       same one, and then both change on the same sample index.
   * - a table swap and table writes already queued
     - The queue is one entry deep. The flip happens at a frame boundary in which
       the write port is idle, and otherwise waits for the next one.
   * - a table write while a table swap is pending
     - The write is held (its ``w_ack`` is delayed) until two cycles after the
       flip, and then lands in the new shadow half. ``STATUS[5]`` changes on the
       edge that ends the boundary cycle, and ``STATUS[4]`` stays 1 for the two
       cycles after it. The write port takes the write on the edge that ends the
       third cycle after the boundary cycle, and the core acknowledge rises on the
       next edge.
   * - a second table swap while one is pending
     - Before the boundary cycle of the first, it merges: the half select flips
       once. In the boundary cycle or in the two cycles after it (``STATUS[4]``
       still 1), it is a new swap and flips the half again at the next boundary.
   * - a swap pending while no frame boundary comes (a lane in reset, a search
       after ``realign``, a timeout or a flag)
     - The swap waits for the first boundary after the lanes flow again. Until
       then a coefficient swap keeps the shadow set locked, and a table swap
       holds every table write and its ``w_ack``. A core reset clears both
       swaps, and a held table write is then performed again after the reset
       (see Resets and accesses).
   * - ``COMMAND`` with several bits set
     - All the pulses leave in the same cycle, and each acts as it would alone.

Every slot and every table read mux switches on the same sample index: the first
output word after a commit or flip has all eight samples under the new set, and the
word before has all eight under the old one.

Shadow writes
~~~~~~~~~~~~~

Writes to one lane's shadow set that land in one cycle are resolved per lane.
When the host writes any field of lane L, a calibration or estimator write to lane
L in that cycle is dropped whole, all three fields, and a calibration write drops
an estimator write in the same way. The dropped calibration values of lane L stay
readable in ``CAL_*``, and the calibration's swap request is still made. Writes in different cycles leave the last
one. An estimator writes its lane's whole set at each block end with
``bg_enable`` set, so a host that loads shadow values should clear ``bg_enable``
first, wait for ``STATUS[3]`` to read 0, and then check ``w_err`` of each write.
A host shadow write lands in the third core cycle after core sees the request,
and the lock is tested in that cycle.

``EVENTS[10+N]`` follows the trim that is actually written into lane N on an
edge, so the same resolution decides it:

.. list-table::
   :header-rows: 1

   * - Writes to lane N on one edge
     - ``EVENTS[10+N]`` on that edge
   * - host write of any field, not refused
     - not set, even when the calibration or estimator trim that it drops was
       clipped
   * - calibration write (no host write to lane N)
     - set if the calibration trim of lane N is clipped. An estimator write in
       the same cycle is dropped and does not count.
   * - estimator write alone
     - set if the estimator trim of lane N is clipped
   * - any write while ``STATUS[3]`` is 1
     - not set. The host write is refused and the estimator block end is
       dropped. The calibration write waits, and its bits are set on the edge
       that finally writes it, lane by lane as in the rows above.

The calibration writes the shadow set on the edge before ``cal_done`` rises (see
Calibration). An estimator block end writes it on the fourth core edge after the
edge that writes its ``EST_CORR``. Lane 0's trim never steps, so only a
calibration sets ``EVENTS[10]``. A calibration trim dropped by a host write can
still be computed from that lane's ``CAL_PHASE``.

Calibration
~~~~~~~~~~~

``cal_start`` while a calibration runs is ignored and sets ``EVENTS[9]``. The
running calibration is not disturbed. ``cal_done`` stays high from the end of a
calibration until the next accepted ``cal_start`` or a core reset. It rises on the
edge after the one that writes the shadow set, which is two edges after
``SOLVE_CYCLES`` stops when the lock does not hold the write. The calibration ends
with that write and its coefficient swap request, which merges with any other
request before the same boundary.

A cycle without valid samples during a capture (``realign``, a lane reset, an
underflow, or a flag with ``auto_realign`` set) restarts the capture. It begins
again, from record word 0, at the first frame word after the lanes are released
again.

Control bits
~~~~~~~~~~~~

A write of ``inl_enable`` reaches every slot in the same cycle and is sampled with
the samples entering ``slot_correct``, so the output word where the INL term starts
or stops is the same for all eight slots. It is not tied to a frame boundary.
``frame_log2`` should be written only while the lanes are reset or followed by
``realign``, because the marker checks use it at once.

A W1C write to ``EVENTS`` and an event on the same bit in the same cycle leave the
bit set. This holds for ``EVENTS[13:10]`` too, so a W1C write of bit 10+N that
takes effect on the edge that writes a clipped trim into lane N leaves the bit set.

Register writes that meet a running unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Write
     - Taken by the unit
     - Outcome of a write while the unit runs
   * - ``CTRL.block_log2``
     - as each estimator block starts
     - applies from the next block
   * - ``CTRL.bg_enable``, ``BG_STEP``, ``BG_DEAD``
     - at each block end's decision, within three cycles after ``EST_CORR`` is
       written
     - each decision uses the values it meets there
   * - ``SETTLE``
     - at the accepted ``cal_start``
     - applies from the next calibration
   * - ``PHASE_INC``
     - on every row of the solve
     - changes the rows of the running calibration, whose results are then
       wrong. Write it only while ``STATUS[1]`` is 0.
   * - ``TRIM_SCALE``
     - in the final step of the fit
     - the running calibration uses the value it meets there. Write it only
       while ``STATUS[1]`` is 0.

Reads of registers being updated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read samples every field of one register in one core cycle, the cycle after edge
e + 1 of its access (see Handshake). An update on that edge or before shows, and a
later one does not. The host cannot place its request on a core edge, so for it the
order of a read and an update in the same few cycles is free, and the testbench
must accept the old or the new value.

* ``STATUS``, ``CTRL`` and ``FILL`` are read whole, so their fields always belong to
  one cycle.
* ``EST_MEAN``, ``EST_MAG`` and ``EST_CORR`` of a lane are three accesses, so a block
  end can fall between them and the three can come from two blocks.
* ``ACTIVE_*`` of a lane change together on the commit edge, but three reads can
  straddle a commit in the same way.
* ``CAL_*`` are complete only once ``STATUS[2]`` is 1 (see Register map), and
  ``SOLVE_CYCLES`` read while counting gives the count of its sample cycle.
* A register write takes effect before its ``w_ack``, so a read issued after it
  always returns the written value (with the clamping of ``CTRL``).
* An event that sets a bit of ``EVENTS`` after the read that returned it 0 stays
  set, because a W1C write clears only the bits written 1.

Resets and accesses
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Register access while it is asserted
     - Access in the first cycle after it ends
   * - ``core_rst_n``
     - The request is taken by the cfg half and waits, with ``w_ack`` low. No
       register changes. An access that core finished just before the reset
       can still raise ``w_ack`` in the first three ``w_clk`` cycles of the
       reset.
     - Core starts an access on the 32nd core edge after its reset synchronizer
       releases (two core edges after the port). The access then completes
       normally against the reset values.
   * - ``w_rst_n``
     - ``w_ack`` is low and requests are ignored. An access that core has
       already taken completes in core, and its acknowledge is discarded. A write
       that the reset cuts takes effect if a ``w_clk`` edge took it before the
       reset and core was free to start it, and otherwise not, so the testbench
       accepts the old or the new value.
     - The request is forwarded once the cfg half's reset synchronizer has
       released (two ``w_clk`` edges) and the old acknowledge has dropped, and
       completes normally.
   * - ``s_laneN_rst_n``
     - Normal. ``STATUS[8+N]`` reads 1 from the second core edge after the port
       falls. ``EVENTS[N]`` is set and ``STATUS[0]`` falls on the next core edge,
       and ``n_valid`` falls eight core edges after ``STATUS[0]``, once the words
       already in the correction pipeline have left.
     - Normal. ``STATUS[8+N]`` reads 0 from the second core edge after the
       lane's synchronizer releases, which is on the second lane edge after the
       port rises. ``STATUS[0]`` stays 0 until the lanes are aligned again,
       after an 8-cycle flush and the search.

A core reset that arrives while a handshake is open (after ``w_req`` rises and
before ``w_ack`` falls) can leave that access performed once before the reset and
once after it. The data returned is from one of the two. A write therefore holds
after the reset although the reset cleared it once. ``w_rst_n`` is taken as a reset
of the master's side of the handshake too: a request still held high after it is a
new request.

``core_rst_n`` and ``w_rst_n`` must each be held at the port for at least four
cycles of the slowest clock they reach, with that clock running. A lane reset has
no minimum width. Core's copy comes from the lane's own synchronizer, which holds
the lane in reset until two lane edges after the port rises, so a pulse of any
length is seen by core for at least one cycle and released only after the lane has
cleared its write pointer. While the lane clock is stopped, core sees the lane in
reset until the clock runs again.

Lane reset and alignment
~~~~~~~~~~~~~~~~~~~~~~~~

While core sees a lane reset, ``n_valid`` is low and the other lanes are not
read. After the release, every lane searches again from its synchronized write
pointer. ``n_valid`` rises with the first output word of the frame on which the
lanes are released, and the first valid word always has ``n_frame`` high.

After a marker or fill flag with ``auto_realign`` clear, the lanes keep reading
and ``n_valid`` stays high. The host decides whether to write ``realign``. With
``auto_realign`` clear, ``n_frame`` stays on the grid of the release, every F
words, whatever markers arrive. An underflow restarts the search whatever
``auto_realign`` says. With ``auto_realign`` set, the word that fails a marker or
fill check is not output, and an underflow ends the output before the second half
of the word being read.
