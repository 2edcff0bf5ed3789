Kolinsky-CAL block specification
================================

Kolinsky-CAL (``kcal``) sits between the four sub-ADC banks of one 8.5 GS/s
interleaved ADC and the digital down-converter. Each bank delivers four 12-bit
samples per lane clock (531.25 MHz). The block moves the four lanes into one core
clock (1.0625 GHz), deskews them so that one output word holds eight consecutive
ADC samples, corrects offset, gain and INL per lane and sample slot, and
calibrates the banks at startup and in the background. It is implemented flat in
ASAP7 as one level, ``kcal``, whose top module has the same name.

The ports, number formats and registers are specified in the interface
specification. This document covers the design, its clocking, timing, floorplan
and sizes.

Design
------

Data enters on the south edge and leaves on the north edge. Each lane has its own
column, so the path from pins to output stays short and the four columns are
copies of each other.

1. ``lane_rx`` writes every lane word (48 data bits and the frame marker) straight
   from the pins into an 8-entry flop FIFO, with one clock gate per entry, and
   counts a 4-bit Gray write pointer.
2. The read side of each ``elastic_buffer`` synchronizes the pointer into core
   (``sync_2ff``), computes the fill, and reads the head entry.
3. ``deskew`` searches each lane for its marked word, accepts an alignment only
   when all four marked words arrive together, and then reads the four lanes in
   lockstep: one word every two core cycles, the first half (samples 0 and 1) in
   the even cycle and the second half in the odd one.
4. Eight ``slot_correct`` pipelines (slot k takes lane k mod 4) apply offset, gain
   and the interpolated INL term in seven stages. Each slot owns one
   ``inl_table`` (``fakeregfile_128x64``), addressed in stage 2 and registered at
   the end of stage 3.
5. ``out_stage`` registers ``n_data``, ``n_valid`` and ``n_frame`` on the north
   edge.

The calibration path sits east of the lanes. The ``sequencer`` raises
``s_tone_en``, has ``capture`` store 512 samples per lane in the four record
macros (``fakeram7_128x64``), and runs the QR solver (``row_gen``, ``qr_array`` of
three ``cordic_cell`` units in the build, and ``fit_unit``) lane by lane. Four ``estimator`` units track the
errors in the background. ``swap_ctrl`` holds the shadow and active coefficient
sets and the table half select. ``cfg_port`` and ``regfile`` serve the register
port on the west edge.

``EVENTS[13:10]`` report a clipped trim written into a lane's shadow set, so that
firmware can see a bank at the end of its delay range.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source port
     - Period
     - Contents
   * - ``core_clk``
     - ``core_clk``
     - 941.176 ps (1.0625 GHz)
     - FIFO read sides, deskew, correction, calibration, estimators, registers
   * - ``lane0_clk`` to ``lane3_clk``
     - ``s_lane0_clk`` to ``s_lane3_clk``
     - 1882.352 ps (531.25 MHz)
     - input capture and FIFO write side of that lane
   * - ``cfg_clk``
     - ``w_clk``
     - 8 ns (125 MHz)
     - register port handshake, cfg half
   * - ``scan_clk`` (mode ``shift`` only)
     - all six clock ports
     - 5 ns (200 MHz)
     - every register

``core_clk`` is the top's divide-by-8 of the sampling clock. Each lane clock comes
from its own bank, with a phase that is unknown at power-up and drifts, so in
``func`` the six clocks are treated as mutually asynchronous. We use no clock
groups. Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` and
released for hold with ``set_false_path -hold``.

In ``shift`` the top drives every clock port from its scan clock, ``test_mode`` is
held at 1 by case analysis, and one clock ``scan_clk`` is defined on all six ports.
There is no clock mux inside the block.

``scan_en`` is held at 0 by case analysis in ``func`` and left free in ``shift``.
It reaches the SE pins of all six domains from one port, so in ``func`` its paths
into the lane and cfg registers would be crossings from whatever clock its budget
names, and its late arrival (40% of the period after the mean clock arrival) cannot
meet the 700 ps crossing bound. In ``shift`` one clock reaches every SE pin, so its
changes between shift and capture, the shift paths and the capture paths are all
timed there at 200 MHz. The plan held ``scan_en`` at 1 in ``shift``. We changed
this after the first clock-tree trial, where the ``func`` bound failed by 340 ps.

Setup uncertainty is 3% of each period (28.235, 56.47, 240 and 150 ps) and hold
uncertainty is 8 ps. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF,
with 5% OCV on cells and nets and 10% on the macros, which have a typical view
only.

Resets
------

Each domain has its own asynchronous active-low reset port, synchronized inside by
``reset_sync``. These synchronizers are the only flops with an asynchronous clear.
The rest of the control logic uses a synchronous reset, because the ASAP7 scan
flops have no asynchronous one, and datapath registers are not reset. In
``test_mode`` every reset synchronizer is bypassed so that the tester drives reset
from the port.

Core also needs to know when a lane is in reset. Its copy is not a second reset
synchronizer on the lane's port. It is the output of the lane's own reset
synchronizer, taken into core through a ``sync_2ff`` (``g_lane_reset[N].u_core_sync``),
so both of its edges are synchronous to core and it is crossed like any other lane
signal (see Crossing plan). This fixes the order of events:

* The lane synchronizer asserts as soon as the port falls and stops the lane's
  writes at once. Core sees the reset two core edges later, no later than the
  cleared write pointer has passed the pointer synchronizer and the binary
  pointer register. In RTL it is one edge earlier. In silicon the reset's
  synchronizer can resolve an edge late while the pointer's first stage resolves
  an edge early, and both then arrive on the same core edge. The park while core
  sees the reset, and the 8-cycle flush after it, keep a mixed pointer from ever
  being read.
* The lane synchronizer releases on the second lane edge after the port rises,
  and the lane clears its write pointer on the lane edges before that. Core
  releases two core edges later, and then parks every read pointer for the
  8-cycle flush on a pointer that has already been cleared.

A lane reset therefore needs no minimum width at the port. Its synchronizer stays
asserted for at least one lane period, so core sees every pulse, and with the lane
clock stopped core sees the lane in reset until the clock runs again. In
``test_mode`` the lane synchronizer passes the port through, and core sees it two
core clock edges later through the same ``sync_2ff``. ``core_rst_n`` and
``w_rst_n`` must each be held for at least four cycles of the slowest clock they
reach, with that clock running.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Domain
     - Effect
   * - ``core_rst_n``
     - core
     - Clears alignment, calibration, estimator and register state, the
       coefficient sets, the table half select and ``inl_enable``. ``n_valid``
       is low until the lanes are aligned again. The INL macros keep their
       contents. A register access that arrives meanwhile waits and completes
       after the reset (see the interface specification).
   * - ``s_laneN_rst_n``
     - lane N
     - Stops the lane's writes and clears its write pointer. Core sees the
       lane's synchronized reset two core edges after the lane synchronizer
       changes. From the first core edge that sees it, core shows
       ``STATUS[8+N]``, sets ``EVENTS[N]`` and holds every lane in the flush
       state, with each read pointer parked on its synchronized write pointer.
       ``STATUS[0]`` falls on the next core edge, and ``n_valid`` falls eight
       core edges after that, once the words already in the correction
       pipeline have left. After the release every lane searches again after the 8-cycle
       flush. Register access goes on.
   * - ``w_rst_n``
     - cfg
     - Aborts the handshake and drops ``w_ack``. An access that core has already
       taken completes in core and its acknowledge is discarded. A new request is
       forwarded only while the core acknowledge is seen low, and core starts it
       only after the old access has finished.

Datapath
--------

Elastic buffers and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes every lane cycle into its 8-word FIFO, and the entry and the Gray
write pointer change on the same lane edge. The read side synchronizes the pointer
in two stages and converts it to binary in a third register. It reads only entries
that this pointer covers, so an entry has been stable for at least two core cycles
when it is read.

Frame markers repeat every F words, F = 2^``frame_log2`` from 16 to 1024. Every
search begins with an 8-cycle flush, in which each lane's read pointer is parked on
its synchronized write pointer. A search starts after a core reset, after a lane
reset (the flush runs once no lane is in reset), on ``realign``, after a hold
timeout, after an underflow, and after a marker or fill flag with ``auto_realign``
set. The flush outlasts a cleared write pointer crossing the synchronizer, so no
word written before a lane reset is read. In the search each lane discards visible
words until its marked word is at the head, and then holds.

* A timer starts in the first cycle in which any lane holds (cycle 0). The
  alignment is accepted in a cycle in which every lane holds and the timer is at
  most 4, so the last lane must hold within two words of the first.
* If some lane holds and the timer reaches 6 without an accept, every lane flushes
  and searches again, whatever ``auto_realign`` says, and ``EVENTS[8]`` is set.
* After an accept in cycle a, the lanes wait in cycles a + 1 to a + 3 and read in
  lockstep from cycle a + 4, one word every two core cycles. That first cycle is
  even and takes samples 0 and 1 of the marked words. The wait leaves about one
  word of fill on the latest lane for drift.
* Each lane's fill is recorded in the first read cycle (``FILL``). The fill counts
  the head word, so it is the synchronized write pointer minus the read pointer of
  the word at the head. The fill is registered, so FILL and the fill check use the
  synchronized write pointer of the cycle before (cycle a + 3 for FILL).

While the lanes flow, three checks run on every lane in the same cycle:

* Marker. In every even cycle the head word's marker must equal "word count
  modulo F is 0".
* Fill. At every marked word after the first, the synchronized fill must not
  exceed 6 and must be within one word of the recorded value. The synchronizer
  can lag the writer by two words, so a fill of 7 may already be an overwrite.
* Underflow. In every odd cycle the next word must already be covered by the
  synchronized write pointer.

A failed check pulses the lane's bit of ``EVENTS[7:4]``. A marker or fill flag
restarts the search only with ``auto_realign`` set, and otherwise the lanes keep
reading. An underflow always restarts it, because there is no qualified word to
read.

Lanes may arrive up to 1.5 lane periods (three core cycles) apart. A wrong frame
arrives at least 2F - 4 core cycles after the right one, which is more than the
hold limit for any F above five words. The floor of 16 leaves margin. After the
last reset release the lanes are aligned within about 4F + 40 core cycles.

Correction path
~~~~~~~~~~~~~~~

Each slot computes y = sat16(((16x - offset) * gain) >>> 14 + inl(x)). The exact
arithmetic is given in the interface specification. The seven stages are:

1. input register, offset-binary code, swap tokens
2. table address (top seven bits of the code) to the macro, 16x - offset
3. radix-4 Booth partial products of the 17 x 16 gain multiply, reduced to sum
   and carry, and the table data register
4. product add and shift by 14, half select, INL gate
5. slope times fraction, added to base and product in carry-save form
6. carry-propagate add and shift by 5
7. saturation

The table data is registered straight out of the macro, so the 240 ps derated read
has a stage to itself. ``inl_enable`` is sampled with each sample as it enters
stage 1.

Coefficient and table swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coefficients and tables are swapped by different means, so that a background
update can never flip the INL tables. Both take effect at a frame boundary, which
is a cycle in which deskew presents a frame's first samples to the slots
(``sample_frame`` and ``sample_valid`` both high).

* A coefficient swap (from the sequencer, an estimator or the host) waits for the
  next boundary. In that cycle each slot's commit token enters with the samples,
  and on the edge that ends it the active set is loaded from the shadow set as it
  stood before that cycle's writes. Each slot loads its own copy as the token
  passes, so the new set applies from the frame's first sample on every slot. The
  active trims are the trim output registers, so ``s_laneN_trim`` changes on the
  same edge. A request in the boundary cycle itself belongs to the next boundary.
  Requests before one boundary merge into one commit.
* The shadow set is locked while a commit is pending, so a commit copies exactly
  the set that stood when it was requested. The lock is one register in
  ``swap_ctrl``, read as ``STATUS[3]``. It rises on the edge that ends the request
  cycle and falls on the edge that ends the cycle after the boundary cycle, once
  the slots have loaded their copies.
  While it is set, a host shadow write is refused (``w_err``), an estimator
  block end writes nothing and requests nothing, and the sequencer's write
  waits. The selects of the shadow write mux and the acknowledge to the sequencer
  take the lock straight from its flop, and ``regfile`` adds the refusal to the
  error of the write in the cycle in which it lands.
* The shadow set keeps the latest values, so the estimators always step from the
  set in use. Shadow writes that meet are resolved per lane. In a cycle in which
  the host writes any field of lane L, a calibration or estimator write to lane L
  is dropped whole (all three fields), and a calibration write drops an estimator
  write in the same way.
* Each calibration and estimator trim carries a clip flag, set where the
  saturation to 10 bits changed the trim. The flag is a register under the same
  clock as its trim, in ``fit_unit`` beside each lane's trim result and in each
  ``estimator`` beside its shadow trim output, so it always describes the trim
  that it travels with. ``swap_ctrl`` forms each lane's clipped-trim write from
  the selects that write the shadow trim, and ``regfile`` sets ``EVENTS[10+N]``
  from it on the same edge. A write that the host or the lock drops reports
  nothing, and a calibration write that waits for the lock reports on the edge
  that takes it.
* A table swap comes only from the host, after it has loaded a whole table into
  the shadow half. The table write queue is one entry deep (the write port
  register), because the handshake admits at most one write every two cycles and
  the port writes every cycle. The half select flips at a boundary in which the
  write port is idle, and otherwise at the next one. It travels with the samples
  like the token, and the table half status changes on the edge after the
  boundary cycle. New table writes are held from the swap request until two
  cycles after the flip, when the flipped sample has passed the table read of
  every slot, so they land in the new shadow half. The last sample under the old
  select reads its table on the edge that ends the boundary cycle, and a held
  write reaches the macro four edges later at the earliest, so it never changes
  an entry that a sample under the old select still reads. ``STATUS[4]`` covers
  the whole hold.
* The token and the select are replicated for every slot and stage, with keep
  attributes, so that every slot and every table read mux switches on the same
  sample index.
* The INL term is added only while ``inl_enable`` is set. Reset clears it, because
  neither table half holds data after power-up.

Calibration
~~~~~~~~~~~

The sequencer raises ``s_tone_en`` and arms ``capture`` ``SETTLE`` + 1 core cycles
later. The capture starts at the next frame word and writes 512 samples per lane
(128 record words of four samples) in 256 consecutive valid cycles. A cycle without
``sample_valid`` during the capture (``realign``, a lane reset or a flag) arms it
again, and it starts over from record word 0 at the next frame word. Once the last
word is written the sequencer drops the tone and runs the solver lane by lane.

``row_gen`` is a CORDIC cell in rotation mode. For lane L and record sample m it
produces cos and sin of the tone phase at ADC sample n = 4m + L, that is
``PHASE_INC`` x n modulo 2^24 in 2^-24 turns. The rows [cos, sin, 1 | x] enter a
triangular Givens array of nine operations: boundary operations 11, 22 and 33 in
vectoring mode, and internal operations 12, 13, 14, 23, 24 and 34 in rotation
mode, each holding its R entry. An operation takes 24 micro-rotations, two
gain-compensation steps, one load and one unload, so a cell accepts a row every
28 cycles.

* With ``SOLVER_CELLS`` = 9 every operation has its own ``cordic_cell``, and the
  array takes a row every 28 cycles.
* With ``SOLVER_CELLS`` = 3, the build (see Solver sizing), each cell runs three
  operations ({11, 12, 13}, {14, 22, 23}, {24, 33, 34}) and the array takes a row
  every 84 cycles.

``fit_unit`` back-substitutes R with a CORDIC cell in linear mode for the
divisions, which gives a, b and c in x = c + a cos(theta) + b sin(theta). The
amplitude is A = sqrt(a^2 + b^2) and the phase is atan2(-b, a), both by a CORDIC
cell in vectoring mode. Offset, amplitude and phase are rounded half up (a half is
added before the final shift), the gain comes from a CORDIC division whose start
value does the rounding, and the trim product is exact and floored. A linear cell
that starts at shift 0 converges only for quotients below 2, so the gain division
takes the sum of the four amplitudes over 8 A_L, which is half the gain. Every gain
up to 65535/16384 is then in range, and a larger one drives the quotient to its
limit of just under 2, which saturates to 65535. The other divisions give the fitted
terms over 2048. Where the lane phase step lies at least 2^15 from 0 and from 2^23,
no 12-bit record gives a term above 2,895 LSB, so those quotients stay below 2 as
well. Every result
saturates to its field. The formats are in the interface specification. The
sequencer then raises one write for all four lanes, taken straight from the fit's
result registers, and holds it until ``swap_ctrl`` takes it with the shadow set
unlocked. The take writes the four lanes and registers the swap request in the
same cycle, so no commit can fall between two lanes' results.

The phase of each lane is taken relative to lane 0 before the mean. ``fit_unit``
stores each angle in 24 bits (2^-24 turn), subtracts lane 0's angle and keeps the
low 24 bits, which wraps the difference into -0.5 .. 0.5 turn. The three
differences are summed without truncation, and each error is 4 x difference -
sum + 512, shifted right by 10 and saturated to 16 bits.

``SOLVE_CYCLES`` counts core cycles from the edge at which the array starts on
lane 0's first row to the edge at which the sequencer raises its calibration write,
one edge before the shadow set is written when nothing holds the write. It covers the four solves
and fits, not the settle time or the capture. The count runs during a calibration
and holds from its end until the next one starts.

.. list-table:: Solve time at an even ``TRIM_SCALE``, measured in RTL simulation (``FIGURE solve_cycles``)
   :header-rows: 1

   * - Build
     - Cycles a row
     - Row cycles (4 x 512 rows)
     - Solve cycles
     - Drain and fit
     - Cycles x cells
   * - 9 cells
     - 28
     - 57,344
     - 58,712
     - 1,368
     - 528,408
   * - 3 cells (folded, the build)
     - 84
     - 172,032
     - 173,848
     - 1,816
     - 521,544

An odd ``TRIM_SCALE`` ends 16 cycles sooner with either build, because
``fit_unit`` then skips the correction step of each lane's trim, four steps of four
cycles. The results are exact either way. The locked goal is solve cycles times
solver cells at most 540,000, so both builds meet it. The three-cell figure was measured after the calibration write became a
single write. The nine-cell figure is the earlier measurement less the same four
cycles, and was not simulated again.

Background estimators
~~~~~~~~~~~~~~~~~~~~~

Each ``estimator`` takes the eight corrected samples at the output of
``slot_correct`` (the words that leave on ``n_data`` one cycle later) with slot 0's
valid and frame flags. Over blocks of 2^B samples of its lane (both slots, B =
``block_log2``), it accumulates y, abs(y) and sign(y[n]) x (y[n+1] - y[n-1]) with
the neighbouring ADC samples. Lane 0's first sample takes slot 7 of the previous
word as its neighbour, and lane 3's second sample takes slot 0 of the next word.

* A block is 2^(B-1) consecutive valid words (512 at the reset value B = 10).
* A word is used only when it and both neighbouring words are valid. The first
  block starts at a frame word, and later blocks follow with no gap.
* A word that is not usable ends the block, its partial sums are dropped, and the
  next block starts at the next usable frame word.
* B is read as each block starts, so a change applies from the next block.
* The accumulators are 30 bits for y and abs(y) and 31 bits for the correlation,
  which holds 2^14 samples of a 16-bit term and of a 17-bit difference.

At a block end the mean and magnitude are the 16-bit slices of the sums shifted
by B (a floor), and the correlation keeps 17 bits for the decisions. Lane 0 is
the reference for gain and trim. Lanes 1 to 3 compare their magnitude and
correlation with lane 0's (an exact 17-bit and 18-bit difference against the dead
band), and lane 0's own gain and trim never step. Its offset still steps, because
the offset has an absolute target of zero mean. A comparison against the four-lane
mean would leave the mean itself free: near balance, noise splits the signs three
to one, each such block moves the mean by half a step, and the trims walk to an end
stop. With ``bg_enable`` set at the decision, every lane writes
active + step into the shadow set, saturated to the field, and one coefficient
swap is requested if any lane has a non-zero step. The decision rules are in the
interface specification.

The loop is a bang-bang loop with a dead band, and it settles without toggling only
when one step moves the estimate by less than twice the dead band. With the reset
dead band of 16 (one LSB in the 1/16 LSB scale of y):

* an offset step s moves the lane mean by about s, so s must stay below 32.
* a gain step g moves the lane's magnitude by about mag x g / 16384, which for a
  full-scale tone (mag about 19,400) means g below 27.
* a trim step moves the phase correlation by an amount set by the bank's delay per
  trim LSB, which the chip team measures, and the same rule applies.

The correlation is dominated by gain mismatch until the gains settle, so the trims
first walk away and then return. A tone that is coherent with the block on a
coarse phase grid makes the correlation jump, and a tone with few periods per
block makes mean and correlation noisy at the reset dead band. We use a tone whose
phase step per lane sample is an odd multiple of 2^-B turns.

With ``bg_enable`` clear the estimators only update their status registers.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake. When the cfg half takes a request, it raises
its request register and captures address, write flag and write data, which it
holds until the next take. The request level crosses into core through
``sync_2ff``. The core half copies the held bundle into its own registers when it
starts the access, performs it, holds the response and raises its acknowledge
level. The cfg half synchronizes the acknowledge, and on the edge at which it sees
it high it drops its request register, captures read data and error, and raises
``w_ack``. ``w_ack`` falls on the first ``w_clk`` edge that samples ``w_req`` low.
The core acknowledge falls once core sees the request low.

A register access reaches the registers in the third core cycle after core sees
the request, and its acknowledge rises on the same edge. A table write completes
when the write port takes it.

Three rules come from the handshake model, and the RTL keeps them:

* The core half drops the acknowledge of an access during which it saw the request
  low. This is how an access that a cfg reset has aborted completes in core
  without its acknowledge being taken for the next request.
* After a core reset, the core half starts no access until the 32nd core edge
  after its reset synchronizer releases (the model needs at least 20). A request
  that was performed before the reset is performed again after it (the reset
  cleared its effect), and without the wait the response register can be
  rewritten while the cfg half is still capturing it from the acknowledge of the
  first performance.
* The cfg half takes a new request only while its synchronized acknowledge is low.

Crossing plan
-------------

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Signals
     - Scheme
   * - ``laneN_clk``
     - ``core_clk``
     - Gray write pointer, 4 bits
     - ``sync_2ff``
   * - ``laneN_clk``
     - ``core_clk``
     - FIFO entries, 8 x 49 bits
     - qualified by the synchronized pointer
   * - ``cfg_clk``
     - ``core_clk``
     - request level
     - ``sync_2ff``
   * - ``cfg_clk``
     - ``core_clk``
     - address, write flag, write data (held)
     - qualified by the request
   * - ``core_clk``
     - ``cfg_clk``
     - acknowledge level
     - ``sync_2ff``
   * - ``core_clk``
     - ``cfg_clk``
     - read data and error (held)
     - qualified by the acknowledge
   * - ``laneN_clk``
     - ``core_clk``
     - the lane's synchronized reset (``g_lane_reset[N].u_lane_reset``)
     - ``sync_2ff``
   * - reset ports
     - own domain
     - ``core_rst_n``, ``s_laneN_rst_n``, ``w_rst_n``
     - ``reset_sync``

No other clock pair may appear. Every crossing data path has
``set_max_delay 0.7 ns``, and the bits of a Gray pointer or of a held bundle must
arrive within 150 ps of each other at both corners. The 700 ps bound is below one
core period, so a qualified word has settled one core edge before the synchronizer
can show its qualifier. No scan chain ends on a synchronizer's first stage.

The crossing table is built from extracted timing and lists every inter-clock path
by its launch and capture clock. It follows the chapter "Grouping Paths by Clock"
(sections 5 to 8): the clocks are enumerated from the startpoint and endpoint
lines and not from the path groups, so all six functional clocks are named even
when one owns no group, a crossing is reported as a pair, and the report is
refused when its start, end and slack markers do not agree in number. Any pair
outside the table above fails.

Latency
-------

The four banks sample one frame at the same instants, but their lane clocks reach
us up to 1.5 lane periods apart. Latency is therefore counted from the frame's
arrival A, which is the lane edge at which the last lane launches its marked word
onto its pins, to the core edge that launches the output word carrying the frame's
first sample. After deskew every lane shares that word, so the latency is the same
on every lane by construction.

.. list-table:: Latency budget, in core edges after A
   :header-rows: 1

   * - Step
     - Core edges
   * - lane capture, one lane period after A (the entry and the Gray pointer)
     - 2
   * - pointer synchronizer, two stages
     - 2
   * - binary write pointer register
     - 1
   * - search sees the marked word and accepts
     - 1
   * - release wait, cycles a + 1 to a + 3
     - 3
   * - first lockstep read into the sample slot register, cycle a + 4 (deskew's
       share ends here, D = 10)
     - 1
   * - correction pipeline
     - 7
   * - output register
     - 1
   * - total
     - 18

The two lane-capture edges and the first synchronizer edge depend on the phase of
the core clock against the lane clock. Deskew's share of 10 edges was the same at
every one of 280 random power-ups in RTL simulation of the input side, because an
RTL synchronizer resolves in a fixed cycle. In silicon a synchronizer can take one
more edge, so the latency from A must be the same value D or D + 1 at every
power-up.

Counted from its own pins, an earlier lane adds its lead of at most 1.5 lane
periods, three core cycles, which gives 21. The specification's limit is 25, so
every lane has four cycles of margin.

Timing budgets
--------------

Core stage
~~~~~~~~~~

.. list-table:: Logic budget of one core stage at SS
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 941.2
   * - setup uncertainty (3%)
     - -28.2
   * - setup of a plain flop (DFFHQNx1, SS)
     - -20
   * - OCV on the clock branches below the common point (5% of about 100 ps at
       each end)
     - -10
   * - left for clock-to-output and logic, under a 5% late derate (883 / 1.05)
     - 841
   * - clock-to-output (SDFHx1, 40 ps clock slew, 4 fF)
     - -100
   * - logic, including the scan mux
     - about 740

The scan mux of SDFHx1 takes about 20 ps of that (its setup against the plain
flop's). The known hard paths are:

* the micro-rotation loop (shifter, adder and direction select), about 550 ps
* the macro read, 218 ps typical, 240 ps with the 10% derate, then setup of the
  data register
* the 16-bit gain multiply, split over two stages
* the swap select fan-out to 8 slots and their table read muxes, replicated per
  slot and stage
* the south outputs (below)

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must be
within 5% of the period before routing starts.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. Every input
is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - ``s_laneN_data``, ``s_laneN_frame``
     - ``laneN_clk``
     - 150 ps min, 750 ps max
     - 1882.4 - 750 - 56.5 = 1,076 ps to the FIFO entry, and 150 - 8 = 142 ps against
       the entry's hold and the lane tree's skew
   * - ``s_laneN_trim``, ``s_tone_en``
     - ``core_clk``
     - 470 ps
     - 941.2 - 470 - 28.2 = 443 ps from the register's clock pin to the pin
   * - ``n_data``, ``n_valid``, ``n_frame``
     - ``core_clk``
     - 425 ps
     - 941.2 - 425 - 28.2 = 488 ps
   * - ``w_*``
     - ``cfg_clk``
     - 3.2 ns each way
     - 8000 - 3200 - 240 = 4,560 ps

The 443 ps of the south outputs is the tightest, because the trim and tone
registers sit near the south edge but are fed from the swap control and the
sequencer. The trim register is therefore the last stage, placed along the south
edge under its lane, with nothing between it and the pin but a buffer. In
``shift``, and for the scan ports in both modes, inputs and outputs have 40% of the
period.

Macro pins
~~~~~~~~~~

The macros' Liberty has 50 ps setup and hold at every input pin, 55 ps with the
10% derate. The 1,444 macro input pins (8 x 144 on the tables, 4 x 73 on the
records, clocks aside) would each need hold buffers if a macro were clocked later
than the registers that drive it. The macro clock pins are therefore hung on the
register tree after CTS, at the same depth as their drivers, and each macro has a
channel of at least 5 um on its pin side for the buffers that remain.

Floorplan
---------

The die is 210.384 x 131.490 um (487 rows of 0.27 um, width 1.6 times the height on
the 54 nm grid), with its long edges north and south. The core keeps five rows of
margin for the pins on every side, which leaves 207.684 x 128.790 um. The outline
was fixed at RTL freeze from the routed first pass (run T3): its 10,205 um2 of
standard cells (logic, scan flops, tree, hold and repair buffers, ties and taps)
and 3,692 um2 of macros fill 52.0% of this core. Data enters south and leaves
north, so the block is laid out in columns, one per lane, with the register port
west and the calibration east.

::

                       north: n_data above the lane columns, n_valid and n_frame at mid-edge
   +-----+----------------+----------------+----------------+----------------+---------------+
   | cfg |[T4] out regs   |[T5] out regs   |[T6] out regs   |[T7] out regs   | sequencer,    |
   | reg-|[T4] slot 4     |[T5] slot 5     |[T6] slot 6     |[T7] slot 7     | estimators,   |
   | file|[T0] slot 0     |[T1] slot 1     |[T2] slot 2     |[T3] slot 3     | solver   [R3] |
   | swap|[T0] deskew     |[T1]            |[T2]            |[T3]            | array    [R2] |
   | ctrl| lane 0 rx      | lane 1 rx      | lane 2 rx      | lane 3 rx      | fit unit [R1] |
   |     | trim 0         | trim 1         | trim 2         | trim 3         | capture  [R0] |
   +-----+----------------+----------------+----------------+----------------+---------------+
    west   south: s_laneN pins under lane column N, core_clk, core_rst_n        east: scan and
           and s_tone_en at mid-edge                                           test pins, north
                                                                               of the records

Columns
~~~~~~~

The three reserved M7 bands of the top (see Routing layers) repeat every third of
the die width and cover a third of it. A table macro under a band can take its
supply only sideways through M6, and in run T3 the three tables under the bands
were the worst points of the drop map (up to 60 mV on VSS). The lane columns are
therefore a sixth of the die wide (35.064 um), half the band period, and each
lane's two tables stand one above the other at the column's west edge. With the
first table at x = 13.35 um, every table lies 1.66 um clear of a band
(x = 13.35, 48.41, 83.48 and 118.54 um, against bands from 23.38 to 46.75, 93.50
to 116.88 and 163.63 to 187.01 um).

.. list-table:: Columns (x in um)
   :header-rows: 1

   * - Column
     - From
     - To
     - Holds
   * - register port
     - 1.35
     - 12.27
     - ``cfg_port``, ``regfile``, ``swap_ctrl`` (610 um2 of cells)
   * - lane N, N = 0 to 3
     - 12.27 + 35.064 N
     - 47.33 + 35.064 N
     - tables of slots N and N + 4, slot logic, ``lane_rx``, deskew share
   * - calibration
     - 152.53
     - 209.03
     - solver, fit unit, estimators, capture, the four records

The table channels follow from the pin count. Each table brings about 200 signal
pins on one 33.6 um edge. In run T1 two facing tables shared a 10.8 um channel
(400 pins, 0.027 um a pin) and detailed routing left 17 nets unroutable at the pin
edges. Run T3 routed clean with 16.5 um (0.041 um a pin), where the channel's
vertical tracks (M3 at 36 nm and M5 at 48 nm, 48 a micron) were about half used by
the pin nets. Here each table faces its own channel of 25.6 um up to the next
column's table (0.128 um a pin), which holds the slot's own logic (about 350 um2 of
cells, 19 um wide at 55% beside the table) and the lane's share of the vertical
buses.

The calibration column is sized from its cell area. The solver, fit unit,
estimators and capture hold about 4,400 um2 of cells and the records 1,444 um2,
which needs about 80 um at 55% over the core height. The column is 56.5 um wide,
and the rest of its logic spreads into the south of the lane columns, which hold
about 1,000 um2 of cells each in 4,500 um2 of area. In run T3 the records stood at
the column's west side with their pins turned east, and the east fifth of the core
stayed empty. The records now stand in one stack at the east edge, clear of the
last band, with their pins turned west towards the solver.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Size (um)
     - Place (lower left, um)
     - Orientation
   * - table of slot k, k = 0 to 3
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - x = 13.35 + 35.064 k, y = 44.736
     - MY (pins face east)
   * - table of slot k + 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - same x, y = 80.496
     - MY (pins face east)
   * - record of lane n, n = 0 to 3
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - x = 191.234, y = 19.296 + 23.76 n
     - R0 (pins face west)

Both masters have every signal pin on one long edge (the west edge in R0, on M4) and
obstruct M1 to M4. The upper table ends 16 um below the core's north edge, which
leaves room for the output register row, and the two tables of a lane are 2.16 um
apart, so that no row is left between them. The record stack is centred on the core
height with 2.16 um between records. Rows stop 4.08 um short of a macro's side
edges, to keep the pins' access free, and 1.08 um (four rows) short of its top and
bottom. The macro power grid has a 1.08 um halo.

The pins of both masters stand on M4 at a 0.144 um pitch, 0.06 um above a multiple
of it, and the M4 tracks lie at 0.048 um from 0.012 um. Every macro origin is
therefore taken down to a multiple of 0.048 um, which puts each pin on a track. In
the second routing trial, macros off that grid left 6 pins without access. The script
finds the macros by master and places them in instance-name order, which follows
the slot and lane numbers.

Pins
~~~~

* North and south pins are on M5, west and east pins on M4. No pin is on M7.
  Pins are at least 0.192 um apart.
* ``n_data[16k+15:16k]`` and ``n_data[16(k+4)+15:16(k+4)]`` sit above lane column k,
  with ``n_valid`` and ``n_frame`` within 3 um of the middle of the north edge.
* Every ``s_laneN_*`` pin (clock, reset, data, marker and trim) sits under lane
  column N. ``core_clk``, ``core_rst_n`` and ``s_tone_en`` sit within 3 um of the
  middle of the south edge (x = 102.2 to 108.2 um), which lies under lane column 2.
* ``w_*`` pins are on the west edge. Scan and test pins are on the east edge north
  of the record stack (y = 114.2 to 129.5 um), where their port buffers find rows.

There are 497 signal pins: 130 north, 247 south, 86 west and 34 east.

Routing layers
~~~~~~~~~~~~~~

Signal routing uses M2 to M7, and M1 carries only cell pins and rails. Clock nets
are routed on M4 to M7. The top reserves a third of M7 in three vertical bands,
each a ninth of the die width, starting at 1/9, 4/9 and 7/9 of the width. On this
die they run from x = 23.38 to 46.75, 93.50 to 116.88 and 163.63 to 187.01 um, over
the full height. The floorplan script obstructs M7 in the bands for both routers. The
output bus, the table reads and the Gray pointers cross the block vertically, so
they use M5 where a band covers their column.

.. list-table:: Routing grid
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (nm)
     - Use
   * - M1
     - vertical
     - 36
     - cell pins, rails
   * - M2
     - horizontal
     - 36 (7 tracks a row)
     - rails, signal
   * - M3
     - vertical
     - 36
     - signal
   * - M4
     - horizontal
     - 48
     - signal, clock, macro pins, west and east pins
   * - M5
     - vertical
     - 48
     - signal, clock, north and south pins, straps
   * - M6
     - horizontal
     - 64
     - signal, clock, straps
   * - M7
     - vertical
     - 64
     - signal and clock outside the bands, straps
   * - M8
     - horizontal
     - 80
     - power straps
   * - M9
     - vertical
     - 80
     - power straps and supply pins

Power grid
~~~~~~~~~~

The grid is designed from a drop budget of 2% a rail (14 mV at the typical
0.7 V). Sign-off feeds each net over its M9 pins and adds the specification's 4 mW
per table and 3 mW per record to the macros' own Liberty power, so the workload of
run T3 gave 9.85 mW to each table (14 mA), 6.0 mW to each record and 31.6 mW to
all standard cells together, 134.4 mW in all. The macros draw three quarters of
the current from 10% of the core, so the budget is set at a table.

.. list-table:: Drop budget at a table (mV)
   :header-rows: 1

   * - Part
     - Budget
     - Hand estimate
     - Basis
   * - M9 and M8
     - 2
     - 1.2
     - M8 straps of 1.6 um every 10.8 um a rail, M9 pins every 10.8 um, so a
       table's share of an M8 strap travels at most 5.4 um
   * - M7
     - 3
     - 1.8
     - one 0.544 um strap a rail over every table, fed by M8 every 10.8 um
   * - M6
     - 3
     - 1.7
     - 0.416 um straps every 5.4 um, six a rail across a table, each carrying
       about 2.3 mA at most 4 um to the M7 pair
   * - M5 and vias down to the macro
     - 2
     - 1.1
     - macro straps of 0.216 um every 1.44 um over 45 supply bars a rail
   * - rails and cell straps
     - 2
     - 0.6
     - M1 and M2 rails, M5 straps of 0.12 um every 5.4 um
   * - margin
     - 2
     -
     -

Run R1 read 1.24% on VDD and 1.54% on VSS (8.7 and 10.8 mV), worst at a clock
buffer under the second band, where M6 carries the current 23 um sideways. The
tables are no longer the worst points. Its drop map (scripts/drop_map.py on the
sign-off run's VSS file, worst mV per 12 um tile) shows the bands:

::

     96   2  6  8 10  6  2  2  5  8  9  5  3  2  3  4  3  4  .
     84   2  . 10 10  .  2  3  .  8 11  2  2  2  2  3  3  .  .
     72   2  . 10 10  .  3  2  .  8  7  3  2  1  1  1  1  3  .
     60   1  5  8  9  6  2  2  5  5  5  5  2  1  1  1  2  .  .

In run T3 the grid had M8 and M9 at 21.6 um, M6 at 0.288 um and the macro straps
at 0.12 um every 2.16 um, and three tables stood under the bands. The drop map of
its sign-off run shows the cause: all eight tables and the four records are the
hottest points, and the three tables under a band reached 39 mV on VDD and 60 mV on
VSS, fed only sideways through M6 from the nearest M7 strap, 7 to 16 um away. VSS
came out worse than VDD because its nearest M7 strap west of band 2 stood 1.1 um
further from the tables, and its macro straps met the M6 straps at 42 points of the
worst table against 47 for VDD.

.. list-table:: Core grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Kind
   * - M1, M2
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - 0.12
     - 5.4
     - straps
   * - M6
     - 0.416
     - 5.4
     - straps
   * - M7
     - 0.544
     - 5.844
     - straps, outside the bands only
   * - M8, M9
     - 1.6
     - 10.8
     - mesh, the M9 straps are the supply pins

* Vias join M1 to M2, M2 to M5, and every pair from M5 to M9. The M7 straps carry
  the M6 to M8 vias and are cut where the M7 obstruction of a band lies. Their
  pitch is a 36th of the die width, so that a pair stands over every table and
  just outside the east edge of every band.
* The macros bring their supply on M4 bars every 0.768 um. A macro grid of M5
  straps (0.216 um wide, 1.44 um pitch) crosses each macro within its 1.08 um halo
  and joins the M6 straps of the core grid.
* M6 straps take 15% of the M6 tracks and M7 straps 19% of the M7 tracks outside
  the bands.

Clock trees
~~~~~~~~~~~

``core_clk`` enters in the middle of the south edge. The core tree must have at
most 80 ps of skew and a mean insertion of 350 ps (within 25 ps) at SS, because the
top balances it against the down-converter. Each lane tree is built from its own
pin, under its column, to the same targets. Insertion counts from the clock pin:
the delay of the driving cell that the constraints put on the port belongs to the
top, and the timing views are written without it. A tree that comes out short
gets a chain of buffers at its pin.

Macro clock pins are taken off the clock nets before the tree is built and hung on
the register tree after it, each macro on a buffer of its own. The buffer first
stands beside the nearest ungated leaf buffer, and moves up the tree one level at a
time until the macro's clock leads, by 10 ps, both the register mean and the mean of
the registers that drive the macro's inputs, because each of the 1,444 macro inputs
needs about 55 ps of hold. The 10 ps cover what routing moves: in run T3, with the
register mean alone as the target, four table clocks ended 3 to 17 ps after their
drivers. Tree roots and trunks are routed at double spacing and at the next
legal width above the minimum (0.12 um on M4 and M5, 0.16 um on M6 and M7), since
the kit's width tables allow no double width. The clock port nets keep the default
rule, because a wide wire on the pin bends the pin shape.

Hold ECO
~~~~~~~~

The routed database goes through an ECO stage for ``shift`` and then for
``func``, each round on parasitics extracted in a session of its own, at both hold
corners, with the SDC's 8 ps hold uncertainty. A round counts the hold and slew
misses. Where ``ECO_REPAIR_MODES`` names its mode it also repairs hold with a 4 ps
margin, moves only new cells, reroutes the nets they touch incrementally with the
trunk rule taken off, and puts the fill back. That repair is off by default,
because in run R2 it left clock nets open (runs/eco_1.rst), so the stage now
reports and passes the routed database on.

At most 28% of the cells may be SLVT. Synthesis maps with LVT and RVT first, and
SLVT is used only where the slack needs it.

Scan
~~~~

Scan uses 16 chains, stitched by placement: chains 0 to 3 are the lanes, chain 4
is cfg, and chains 5 to 15 are core. No chain crosses a clock domain, and none ends
on a synchronizer's first stage. The floorplan script turns every plain flop into
its scan twin. The 12 reset-synchronizer flops keep their asynchronous clear and
stay off the chains, because ASAP7 has no scan flop with one. Clock gates are ICG
cells with SE on ``scan_en``.

Area
----

.. list-table:: Units as planned (instances are estimates)
   :header-rows: 1

   * - Unit
     - Domain
     - Instances
   * - ``lane_rx`` and FIFO write side, x4
     - lane N
     - 4 x 1,100 = 4,400
   * - FIFO read side x4 and ``deskew``
     - core
     - 4 x 300 + 600 = 1,800
   * - ``slot_correct`` x8 with ``inl_table``
     - core
     - 8 x 2,300 = 18,400
   * - ``swap_ctrl`` and coefficient registers
     - core
     - 1,500
   * - ``capture`` with four ``record_ram``
     - core
     - 400
   * - ``qr_array`` (9 cells), ``row_gen``, ``fit_unit``
     - core
     - 16,800
   * - ``sequencer``
     - core
     - 500
   * - ``estimator`` x4
     - core
     - 4 x 900 = 3,600
   * - ``cfg_port`` (two halves) and ``regfile``
     - cfg and core
     - 2,500
   * - ``out_stage``, reset synchronizers, clock gates
     - core
     - 500
   * - total
     -
     - 50,400

This is before clock tree, hold and repair buffers.

The first synthesis of the full top, with ``SOLVER_CELLS`` = 9, counted 70,533
logic cells (buffers and ties aside), 40% above this plan (run record "First
synthesis cell count"). The largest misses are:

* the estimators, about 4,260 cells each against 900
* the solver (``qr_array``, ``row_gen`` and ``fit_unit``), 47% above its 16,800

``slot_correct`` came in close, about 2,180 cells each against 2,300. The plan
counted function and missed the timing structure that a 941 ps clock needs: control
registers replicated to cut fan-out (the swap tokens, half selects and pending
flags are kept per slot), Kogge-Stone adders where a ripple carry does not fit in a
stage, and Booth-recoded multipliers with carry-save trees split over two stages.

.. list-table:: Macro area (from the LEFs)
   :header-rows: 1

   * - Master
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 361.2
     - 4
     - 1,444.6
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 8
     - 2,247.2
   * - total
     -
     -
     - 12
     - 3,691.8

The outline was first sized from the plan (50,400 instances of about 0.134 um2,
21% growth to the routed design, macros, 52%), which gave about 190 x 120 um.
The first synthesis gave 10,500 um2 of cells with scan flops and 3,700 um2 of
macros, which would have started placement near 60% in that outline. The outline
was therefore enlarged before the first placement:

.. list-table:: First placed outline
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 240.2 x 150.1 um (1.6:1)
   * - core
     - 237.5 x 147.4 um, 35,011 um2
   * - placed area, nine solver cells (placement 1)
     - 14,504 um2, 41%
   * - placed area, three solver cells (placement 3, run 3b)
     - 13,317 um2, 38%

Placed utilization counts standard cells with scan flops, clock gates, taps and
repair buffers, and the macros, before clock trees and hold buffers. These take
the rest of the room up to 52%. Sized from the synthesized netlist alone, the same
52% would end 10 to 15 points higher after routing. The outline is therefore fixed
at RTL freeze from the routed first pass, so that standard cells (hold, scan and
tree buffers included), taps and macros fill 52% of the core, and it then joins
the limits. The routed first pass (T3) held 13,897 um2 in all, which gave the final
die of 210.384 x 131.490 um (27,663 um2, 1.600:1). Run R1 at that outline routed
at 52.0% (13,791 um2 on a 26,748 um2 core).

Solver sizing
-------------

The solver's cell count is the size knob. The cell count (logic cells of the
synthesized netlist, buffers and ties aside) is taken at the first synthesis with
``SOLVER_CELLS`` = 9, and ``SOLVER_CELLS`` is set to the build whose count comes
nearest 50,000.

* Nine cells counted 70,533 (run record "First synthesis cell count").
* The folded array saves about 10,000 cells (``qr_array`` is 16,789 logic cells
  with nine cells and 6,776 with three), which gives about 60,500 for three cells.

Three cells come nearer 50,000, so ``SOLVER_CELLS`` = 3 is the build, and it is
the default of the top and of the flow. Both counts exceed the plan's estimate, for
the reasons given under Area. The locked goal is solve cycles times solver cells at
most 540,000, which holds each build to its own rate. The folded build measures
173,848 solve cycles (521,544 cell-cycles) and the full build 58,712 (528,408), so
the rule could not choose a build that misses the goal.

Formal models
-------------

Two Murphi models (``make model``, run with rumur) check the two protocols whose
ordering the block depends on. They are not part of CI.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The model holds the cfg half (request register, held bundle, acknowledge
synchronizer, ``w_ack`` and read data), the core half (request synchronizer, copy
of the bundle, access, held response, acknowledge level) and a master, with either
reset asserted at any time. One rule is one edge of one clock. Between two cfg
edges there are eight or nine core edges, a level that moved just before an edge
may be sampled either way, and an access may take any number of core cycles. It
checks that an acknowledge is never taken for another request, that the data
returned belongs to the access acknowledged, that the bundle is never copied while
it settles, that the core never performs a request twice between core resets, and
that, once resets stop, every request can complete and the port can return to idle.

The model follows the RTL's cfg half: the request register falls on the edge
that takes the acknowledge, and ``w_ack`` falls on the first edge with ``w_req``
low. The core half waits 31 edges after its reset synchronizer releases and starts
the first access on the 32nd, as the RTL does. The model passes with 1,159,516
states in 53 s.

Decisions that the model forced:

* Without the drop of an acknowledge whose request fell during the access, a cfg
  reset during a long access (a table write held by a pending swap) lets the
  acknowledge of the old access complete the next request, with the old access's
  data.
* Without the wait after a core reset, the cfg half can capture the response
  register while core rewrites it for the repeated access. A wait of 16 edges
  fails, 20 passes, and the RTL waits 31.
* The cfg half's own reset must last two cfg edges. With one edge, a stale
  acknowledge can complete the next request.
* The master is taken to reset its side of the handshake with ``w_rst_n``. A
  request still held after the reset is a new request.

The forwarding rule (take a request only while the synchronized acknowledge is
low) is not needed in the model. With the 8.5:1 clock ratio and a two-edge cfg
reset, the core acknowledge has always dropped before the next request arrives. We
keep it in the RTL, because it costs one gate and does not depend on the ratio.

Left out: the register contents (a request is known only by its tag), error
responses, the table write queue and swaps (only as an access of any length), and
metastability beyond "either value".

Lane alignment
~~~~~~~~~~~~~~

The model holds two lanes cycle by cycle: lane clocks at half the core rate with
any phase and a skew of up to three core cycles, the 8-entry FIFO with pointers
kept relative to the read pointer, the pointer synchronizers (which may take the
old or new value of a pointer that just moved), search, accept window, hold
timeout, release, lockstep reads, the marker and fill checks with ``auto_realign``
set, lane resets of at least four lane cycles, core resets, and drift. A lane may
slip by one core cycle at each marked word, so at most once a frame, without bound
on the total. F is 8 words. It checks that the lanes are released only with both
marked words at the head and never on different frames, that no word leaves with
``n_valid`` high unless it has been written and not overwritten and is the same word
on both lanes, that core never reloads a read pointer older than the lane reset, and
that, once resets stop, the lanes are always released again.

The model passes with 4,139,352 states in 145 s.

Decisions that the model forced:

* A search, after a reset, a hold timeout or a fill flag, starts from the
  synchronized write pointer. Searching on from the head lets a lane take the same
  held marked word again with a fresh hold count, and after a fill flag it keeps
  the excess fill, so the fill at release exceeds 6.
* Core must not leave a lane's reset before the lane's cleared write pointer has
  crossed. The model found this with resets at the port of at least four lane
  cycles. The RTL now takes core's copy from the lane's reset synchronizer (see
  Resets), which gives the same order for a pulse of any length. The model still
  drives resets of at least four lane cycles and has not been changed for it.
* F must exceed five words, because a wrong frame must arrive after the hold
  timeout. At F = 4 the model locks on different frames.
* Either guard against a wrong frame suffices alone at this skew. The model also
  passes with the accept window removed, and with the hold limit raised to seven
  words. We keep both, because the window does not depend on F, and the timeout
  is what restarts a search in which the lanes hold different frames.

Left out: lanes 2 and 3 (two lanes show every pairwise hazard), the host
``realign`` command (it restarts the search like a fill flag), ``auto_realign``
clear, the data bits and the correction pipeline behind the read register, and
F above 8 (larger F only moves the wrong frame further away). Drift is faster than
real phase wander, which makes the checks harder to pass, not easier.

The model is more abstract than the RTL in four places, and each was left as it
is because the RTL only adds delay or checks:

* It reloads the read pointer in the cycle a search starts, where the RTL parks
  it for the 8-cycle flush.
* Its synchronized pointer is two edges behind the writer, where the RTL adds the
  binary pointer register as a third.
* Its first lockstep read falls three cycles after the accept, one cycle earlier
  than the RTL's. We take this cycle to offset the RTL's extra pointer register
  in the fill at release, which the model does not check.
* It checks markers only at marked words and has no underflow restart. The RTL
  also checks the marker of every word and restarts on an underflow, which the
  model shows cannot happen with ``auto_realign`` set.

Verification
------------

The self-checking testbench is written from this specification and the interface
specification by an engineer other than the RTL's author, and checks the design
against a Python reference model. Its runs are selected by ``+test=NAME``:
``workload``, ``calibration``, ``correction``, ``latency``, ``resets``,
``regport``, ``swaps``, ``background``, ``align`` and ``drift``. It prints
``FIGURE solve_cycles``, ``FIGURE solver_cells``, ``FIGURE samples_per_cycle`` and
``FIGURE latency_cycles``. The locked goals are solve cycles times solver cells at
most 540,000, eight samples per cycle, and latency at most 25.

Our own scripts cover what the sign-off command does not measure: the floorplan
and scan targets (in CI), the crossing table with arrival and spread, skew and
insertion of each tree, SLVT share, utilization, the M7 bands, a scan shift
simulation through every chain, and a four-state Icarus run in which no control
output is unknown after reset.
