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
   ``inl_table`` (``fakeregfile_128x64``), read in stage 2.
5. ``out_stage`` registers ``n_data``, ``n_valid`` and ``n_frame`` on the north
   edge.

The calibration path sits east of the lanes. The ``sequencer`` raises
``s_tone_en``, has ``capture`` store 512 samples per lane in the four record
macros (``fakeram7_128x64``), and runs the QR solver (``row_gen``, ``qr_array`` of
``cordic_cell`` and ``fit_unit``) lane by lane. Four ``estimator`` units track the
errors in the background. ``swap_ctrl`` holds the shadow and active coefficient
sets and the table half select. ``cfg_port`` and ``regfile`` serve the register
port on the west edge.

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

In ``shift`` the top drives every clock port from its scan clock, ``scan_en`` and
``test_mode`` are held at 1 by case analysis, and one clock ``scan_clk`` is defined
on all six ports. There is no clock mux inside the block.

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
``test_mode`` every synchronizer is bypassed so that the tester drives reset from
the port.

A reset must be held at the port for at least four cycles of the slowest clock it
reaches, with that clock running. For a lane reset that is four lane cycles (eight
core cycles). The lane alignment model shows why: with a shorter pulse, core can
leave the lane's reset before the cleared write pointer has crossed, and reload its
read pointer from a stale pointer.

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
     - Clears the lane's write pointer. The same port enters core through its
       own reset synchronizer, which asserts at once: core ignores the lane's
       pointer, drops ``n_valid``, shows ``STATUS[8+N]`` and sets ``EVENTS[N]``.
       Two core cycles after the port releases, core loads the lane's read pointer
       from its synchronized write pointer and every lane searches again.
       Register access goes on.
   * - ``w_rst_n``
     - cfg
     - Aborts the handshake and drops ``w_ack``. An access that core has already
       taken completes in core and its acknowledge is discarded. No new request is
       forwarded until the old acknowledge has dropped.

Datapath
--------

Elastic buffers and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes every lane cycle into its 8-word FIFO. The read side only reads
entries that its synchronized pointer shows, so an entry has been written at least
two core cycles before it is read.

Frame markers repeat every F words, F = 2^``frame_log2`` from 16 to 1024. After any
reset, and after every restart, each lane loads its read pointer from its
synchronized write pointer and searches: it discards words until its marked word is
at the head, and then holds.

* The alignment is accepted when every lane holds and the first lane to hold has
  held for at most two words (four core cycles).
* If any lane has held for more than three words (six core cycles), every lane
  searches again, whatever ``auto_realign`` says, and ``EVENTS[8]`` is set.
* Two core cycles after the accept, the lanes are released together and read one
  word every two core cycles in lockstep. The release delay leaves one word of fill
  on the latest lane for drift.
* Each lane's synchronized fill at release is recorded (``FILL``).
* At every later marker, all lanes are checked in the same cycle. A lane is flagged
  when its marked word is not at the head, when its synchronized fill has moved
  more than one word from the recorded value, or when it exceeds 6 (the synchronizer
  can lag the writer by two words, so a fill of 7 may already be an overwrite). A
  flag sets ``EVENTS[4+N]`` and, with ``auto_realign`` set, restarts the search.

Lanes may arrive up to 1.5 lane periods (three core cycles) apart. A wrong frame
arrives at least 2F - 4 core cycles after the right one, which is more than the
six-cycle hold limit for any F above five words. The floor of 16 leaves margin.

Correction path
~~~~~~~~~~~~~~~

Each slot computes y = sat16(((16x - offset) * gain) >>> 14 + inl(x)). The exact
arithmetic is given in the interface specification. The seven stages are:

1. input register, 16x - offset, table address (top seven bits of the
   offset-binary code)
2. table read, first half of the 16 x 17 gain multiply
3. table data register, second half of the multiply
4. product shift, slope times fraction
5. interpolation sum
6. INL add
7. saturation

The table data is registered straight out of the macro, so the 240 ps derated read
has a stage to itself.

Coefficient and table swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coefficients and tables are swapped by different means, so that a background
update can never flip the INL tables.

* A coefficient swap (from the sequencer, an estimator or the host) waits for the
  next output frame boundary and then sends a commit token down the pipeline with
  the samples. Each stage that uses a coefficient copies the shadow value into its
  active copy when the token reaches it. The shadow keeps the latest values, so the
  estimators always step from the set in use. The trims are loaded from the shadow
  set in the same cycle as the token enters.
* A table swap comes only from the host, after it has loaded a whole table into
  the shadow half. It waits for the table write queue to drain and for the frame
  boundary, and then flips the table half select, which travels with the samples in
  the same way.
* The token and the select are replicated for every slot and stage, with keep
  attributes, so that every slot and every table read mux switches on the same
  sample index.
* The INL term is added only while ``inl_enable`` is set. Reset clears it, because
  neither table half holds data after power-up.

Calibration
~~~~~~~~~~~

The sequencer raises ``s_tone_en``, waits ``SETTLE`` core cycles, and has
``capture`` write 512 samples per lane from the next frame marker (128 record words
of four samples). It then drops the tone and runs the solver lane by lane.

``row_gen`` is a CORDIC cell in rotation mode. For lane L and record sample m it
produces cos and sin of the tone phase at ADC sample n = 4m + L, that is
``PHASE_INC`` x n modulo 2^24 in 2^-24 turns. The rows [cos, sin, 1 | x] enter a
triangular Givens array of nine ``cordic_cell`` units: boundary cells 11, 22 and 33
in vectoring mode, internal cells 12, 13, 14, 23, 24 and 34 in rotation mode, each
holding its R entry. A cell takes 24 micro-rotations, two gain-compensation steps,
one load and one unload, so it accepts a row every 28 cycles.

``fit_unit`` back-substitutes R with a CORDIC cell in linear mode for the
divisions, which gives a, b and c in x = c + a cos(theta) + b sin(theta). The
amplitude is A = sqrt(a^2 + b^2) and the phase is atan2(-b, a), both by a CORDIC
cell in vectoring mode. The results, the shadow coefficients and the trims follow
the formats in the interface specification, and a coefficient swap commits them.

.. list-table:: Solve time
   :header-rows: 1

   * - Build
     - Cycles a row
     - Rows (4 x 512)
     - Row cycles
     - Allowed for drain and fit
     - Solve cycles, at most
     - Cycles x cells
   * - 9 cells
     - 28
     - 2,048
     - 57,344
     - 2,656
     - 60,000
     - 540,000
   * - 3 cells (folded)
     - 84
     - 2,048
     - 172,032
     - 7,968
     - 180,000
     - 540,000

The array drain between lanes is about three row times (84 cycles in the full
build), and the fit about 200 cycles a lane, so about 1,100 of the 2,656 cycles are
used. These are estimates until the bench reports ``FIGURE solve_cycles``.

Background estimators
~~~~~~~~~~~~~~~~~~~~~

Each ``estimator`` accumulates, over blocks of 2^B samples of its lane (both
slots), the mean of y, the mean of abs(y), and the mean of sign(y[n]) x
(y[n+1] - y[n-1]) with the neighbouring ADC samples. A block takes 2^(B-1) core
cycles (512 at the reset value B = 10). The accumulators are 32 bits wide, which
holds 2^14 samples of a 17-bit term.

With ``bg_enable`` set, each block end writes active + step into the shadow set
and requests a coefficient swap if any step is not zero. The loop is a bang-bang
loop with a dead band, and it settles without toggling only when one step moves the
estimate by less than twice the dead band. With the reset dead band of 16 (one LSB
in the 1/16 LSB scale of y):

* an offset step s moves the lane mean by about s, so s must stay below 32.
* a gain step g moves the mean magnitude by about mag x g / 16384, which for a
  full-scale tone (mag about 19,400) means g below 27.
* a trim step moves the phase correlation by an amount set by the bank's delay per
  trim LSB, which the chip team measures, and the same rule applies.

With ``bg_enable`` clear the estimators only update their status registers.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake. The cfg half registers ``w_req`` and, when it
forwards a request, captures address, write flag and write data and holds them.
The request level crosses into core through ``sync_2ff``. The core half copies the
held bundle into its own registers when it sees the request rise, performs the
access, holds the response and raises its acknowledge level. The cfg half
synchronizes the acknowledge, captures read data and error, and raises ``w_ack``.
``w_ack`` falls only after the master has dropped ``w_req`` and the core
acknowledge has dropped in turn, so each request completes end to end.

Three rules come from the handshake model, and the RTL must keep them:

* The core half drops the acknowledge of an access during which it saw the request
  low. This is how an access that a cfg reset has aborted completes in core
  without its acknowledge being taken for the next request.
* After a core reset, the core half waits 24 core cycles before it takes a
  request. A request that was performed before the reset is performed again after
  it (the reset cleared its effect), and without the wait the response register
  can be rewritten while the cfg half is still capturing it from the acknowledge of
  the first performance.
* The cfg half forwards a new request only while its synchronized acknowledge is
  low.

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
   * - reset ports
     - own domain
     - ``core_rst_n``, ``s_laneN_rst_n``, ``w_rst_n``
     - ``reset_sync``
   * - ``s_laneN_rst_n``
     - ``core_clk``
     - the lane's reset as seen by core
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
arrival, which is the lane edge at which the last lane presents its marked word, to
the core edge that launches the output word carrying the frame's first sample.
After deskew every lane shares that word, so the latency is the same on every lane
by construction.

.. list-table:: Latency budget
   :header-rows: 1

   * - Step
     - Core cycles
   * - pin to FIFO entry (one lane period)
     - 2
   * - write pointer through the synchronizer (up to three edges)
     - 3
   * - fill compare
     - 1
   * - read register
     - 1
   * - drift margin (release delay, one word of fill)
     - 2
   * - word slot (the first half waits for the even cycle)
     - 1
   * - correction pipeline
     - 7
   * - output register
     - 1
   * - total
     - 18

Counted from its own pins, an earlier lane adds its lead of at most 1.5 lane
periods, three core cycles, which gives 21. The specification's limit is 25, so
every lane has four cycles of margin. The synchronizer's sampling phase can move
the figure by one cycle between power-ups, so the latency from the frame's arrival
must be the same value D or D + 1 at every power-up.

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

The die is a 1.6:1 rectangle with its long edges north and south. Data enters
south and leaves north, so the block is laid out in columns, one per lane, with the
register port west and the calibration east.

::

                          north: n_data by lane column, n_valid and n_frame in the middle
   +------+------------+------------+------------+------------+-----------------------+
   | cfg  | out regs   | out regs   | out regs   | out regs   | sequencer             |
   | port | slots 0, 4 | slots 1, 5 | slots 2, 6 | slots 3, 7 | estimators            |
   | reg- |[T0]    [T4]|[T1]    [T5]|[T2]    [T6]|[T3]    [T7]| solver array          |
   | file |  slot logic|  slot logic|  slot logic|  slot logic|                       |
   | swap |  deskew, FIFO read sides, swap select fan-out     | capture               |
   | ctrl | lane 0 rx  | lane 1 rx  | lane 2 rx  | lane 3 rx  | [R0][R1]   [R2][R3]   |
   |      | trim 0     | trim 1     | trim 2     | trim 3     |                       |
   +------+------------+------------+------------+------------+-----------------------+
    west    south: s_lane0 to s_lane3 under their columns,                   east: scan
            core_clk, core_rst_n and s_tone_en in the middle
           |<-------- M7 bands at 1/9, 4/9 and 7/9 of the width -------->|

The column widths follow the area of their units (see Area): about 10 um west,
about 25 um for each lane column and about 80 um east at the first outline of
190 x 120 um. The floorplan script derives them from the outline, so that they
scale when the outline is fixed.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Size (um)
     - Place
     - Orientation
   * - table of slot k, k = 0 to 3
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - west side of lane column k, upper half
     - MY (pins face east)
   * - table of slot k + 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - east side of lane column k, upper half
     - R0 (pins face west)
   * - records 0 and 2
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - east column, south, left of each pair
     - MY (pins face east)
   * - records 1 and 3
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - east column, south, right of each pair
     - R0 (pins face west)

Both masters have every signal pin on one long edge (the west edge in R0, on M4) and
obstruct M1 to M4. The tables stand upright with their pins facing the slot logic
between them, so the two pin sides share one channel of about 8 um in the middle of
the column. The records are paired the same way around the capture channel. Each
macro has a halo of 2 um on its other sides.

Pins
~~~~

* North and south pins are on M5, west and east pins on M4 or M6. No pin is on M7.
* ``n_data[16k+15:16k]`` and ``n_data[16(k+4)+15:16(k+4)]`` sit above lane column k,
  with ``n_valid`` and ``n_frame`` in the middle of the north edge.
* Every ``s_laneN_*`` pin sits under lane column N. ``core_clk``, ``core_rst_n``
  and ``s_tone_en`` sit in the middle of the south edge, between lanes 1 and 2.
* ``w_*`` pins are on the west edge, scan and test pins on the east edge.

There are 497 signal pins: 130 north, 247 south, 86 west and 34 east.

Routing layers
~~~~~~~~~~~~~~

Signal routing uses M1 to M7. The top reserves a third of M7 in three vertical
bands, each a ninth of the width, starting at 1/9, 4/9 and 7/9 of the width (x from
21.1 to 42.2, 84.4 to 105.6 and 147.8 to 168.9 um on a 190 um outline). We obstruct
M7 in the bands for both routers and for the power grid. The output bus, the table
reads and the Gray pointers cross the block vertically, so they use M5 where a band
covers their column.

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
     - signal, macro pins, west and east pins
   * - M5
     - vertical
     - 48
     - signal, north and south pins, straps
   * - M6
     - horizontal
     - 64
     - signal, west and east pins, straps
   * - M7
     - vertical
     - 64
     - signal outside the bands, via landings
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

* M1 and M2 rails follow the rows.
* M5 and M6 straps carry the supply across the cell area, and M5 straps pass over
  the macros and join their M4 supply pins.
* M8 and M9 straps form the upper mesh, and the block's supply pins are its M9
  straps.
* Vias from M6 to M8 land on M7 only outside the reserved bands, and no supply
  wire lies on M7 inside them.
* Static IR drop stays under the block's share of the 2% per rail (see the
  integration notes) with 3 mW per record macro and 4 mW per table macro.

Clock trees
~~~~~~~~~~~

``core_clk`` enters in the middle of the south edge. The core tree must have at
most 80 ps of skew and a mean insertion of 350 ps (within 25 ps) at SS, because the
top balances it against the down-converter. Each lane tree is built from its own
pin, under its column, to the same targets. Macro clock pins are hung on the
register tree after CTS. Tree roots and trunks get a double-width, double-spacing
rule.

At most 28% of the cells may be SLVT. Synthesis maps with LVT and RVT first, and
SLVT is used only where the slack needs it.

Scan
~~~~

Scan uses 16 chains, stitched by placement: chains 0 to 3 are the lanes, chain 4
is cfg, and chains 5 to 15 are core. No chain crosses a clock domain, and none ends
on a synchronizer's first stage. Clock gates are ICG cells with SE on ``scan_en``.

Area
----

.. list-table:: Units (instances are estimates)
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

The first outline comes from an average cell of about 0.134 um2 in the synthesized
netlist (a sixth of the cells are scan flops of 0.36 um2, the rest average 0.09
um2) and about 21% growth from the scan netlist to the routed design (hold buffers
on the macro pins, shift hold buffers, trees and repair):

.. list-table:: First outline
   :header-rows: 1

   * - Item
     - um2
   * - standard cells, synthesized (50,400 x 0.134)
     - 6,750
   * - standard cells and taps, routed (x 1.21)
     - 8,165
   * - macros
     - 3,692
   * - total at the routed first pass
     - 11,857
   * - core at 52% (11,857 / 0.52)
     - 22,800
   * - outline (1.58:1)
     - 190 x 120 um

Sized from the synthesized netlist alone, the same 52% would end 10 to 15 points
higher after routing. The outline is therefore fixed at RTL freeze from the routed
first pass, so that standard cells (hold, scan and tree buffers included), taps and
macros fill 52% of the core, and it then joins the limits.

Solver sizing
-------------

The solver's cell count is the size knob. The cell count (logic cells of the
synthesized netlist, buffers and ties aside) is taken at the first synthesis with
``SOLVER_CELLS`` = 9, and the folded build is synthesized alongside it. Both counts
go into the run record, and ``SOLVER_CELLS`` is frozen at the value whose count
comes nearest 50,000.

The folded build gives each of its three cells three of the nine array operations
({11, 12, 13}, {14, 22, 23}, {24, 33, 34}), so it takes a row every 84 cycles, and
it saves about 8,400 cells. Nine cells are therefore kept unless the first
synthesis comes in above about 54,200. The locked goal is solve cycles times solver
cells at most 540,000, which holds each build to its own rate (60,000 cycles with
nine cells, 180,000 with three), so the rule can never choose a build that misses
it.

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

Decisions that the model forced:

* Without the drop of an acknowledge whose request fell during the access, a cfg
  reset during a long access (a table write held by a pending swap) lets the
  acknowledge of the old access complete the next request, with the old access's
  data.
* Without the 24-cycle wait after a core reset (16 fails, 20 passes), the cfg half
  can capture the response register while core rewrites it for the repeated access.
* The cfg half's own reset must last two cfg edges. With one edge, a stale
  acknowledge can complete the next request even with the forwarding rule.
* The master is taken to reset its side of the handshake with ``w_rst_n``. A
  request still held after the reset is a new request.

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
set, lane resets of at least the minimum width, core resets, and drift. A lane may
slip by one core cycle at each marked word, so at most once a frame, without bound
on the total. F is 8 words. It checks that the lanes are released only with both
marked words at the head and never on different frames, that no word leaves with
``n_valid`` high unless it has been written and not overwritten and is the same word
on both lanes, that core never reloads a read pointer older than the lane reset, and
that, once resets stop, the lanes are always released again.

Decisions that the model forced:

* A search, after a reset, a hold timeout or a fill flag, starts from the
  synchronized write pointer. Searching on from the head lets a lane take the same
  held marked word again with a fresh hold count, and after a fill flag it keeps
  the excess fill, so the fill at release exceeds 6.
* A lane reset must be held for at least four lane cycles.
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
