Kolinsky-CAL integration notes
==============================

``kcal`` is placed in the receiver as a hard macro, one per ADC and four per chip.
It is a 210.384 x 131.490 um rectangle (1.6:1) with its long edges north and south.
Data enters on the south edge from the four banks and leaves on the north edge to
the down-converter, and the register port is on the west edge. Its ports and
registers are specified in the interface specification and its design in the block
specification.

Figures are those of release 1.0 (runs/release_1_0.rst), a clean rebuild that is
signed off in both modes. The pin, supply, M7, scan and IR figures were first read
from the files of run R5 (runs/signoff_4.rst). The release rebuilt the same final
DEF, netlists, LEF, Liberty views and SDCs (equal checksums), and its sign-off run
gave the same figures, so they hold for the release. Figures that rest on the SRAM
macros' typical-only views (timing through a macro, power, IR drop) are estimates.

Release 1.2
-----------

Release 1.2 is a new run of the flow on the current RTL, which holds the 1.1
functions and the full-range gain division. The floorplan script sets the same
outline, macro positions and pin edges and ranges as in 1.0, and the pin placer
sets the exact positions inside them, so a pin can sit elsewhere in its range than
in 1.1. What changes for the top:

* ``ID`` reads 0x4B430101, and ``EVENTS[13:10]`` report a clipped trim written
  into a lane's shadow set (interface specification, register map).
* ``CAL_GAIN`` covers its whole field, up to 65535.
* The layout carries no spare cells. The 666 spares of 1.1 came with its ECO.
* Every hand-off view is rebuilt from the 1.2 database by ``make handoff`` in
  build/flow/.

The tables below give the 1.0 figures unless they name release 1.2. The 1.2
figures stand in runs/release_1_2.rst.

Pins
----

The floorplan script gives each group of pins an edge and a range, and the pin
placer sets the exact positions inside it. Positions can therefore move from run to
run, and the LEF of the hand-off gives them exactly. Lane column N spans
x = 12.27 + 35.064 N to 47.33 + 35.064 N um. Pins are at least 0.192 um apart, and no
signal pin is on M7 or above.

.. list-table:: Signal pins by edge (positions in um, release 1.0)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Range in the script
     - Placed in release 1.0
   * - south
     - M5
     - ``s_laneN_clk``, ``s_laneN_rst_n``, ``s_laneN_data[47:0]``,
       ``s_laneN_frame``, ``s_laneN_trim[9:0]``
     - under lane column N
     - x = 35.68 to 47.20 (lane 0), 70.81 to 82.33 (lane 1), 99.23 to 111.32
       (lane 2), 117.47 to 128.99 (lane 3)
   * - south
     - M5
     - ``core_clk``, ``core_rst_n``, ``s_tone_en``
     - within 3 um of the middle, x = 102.19 to 108.19
     - x = 102.300, 105.372, 105.180
   * - north
     - M5
     - ``n_data`` slots k and k + 4 (bits 16k to 16k + 15 and 16k + 64 to 16k + 79)
     - above lane column k
     - x = 41.24 to 47.20 (k = 0), 76.38 to 82.33 (k = 1), 102.11 to 108.44
       (k = 2), 117.47 to 123.42 (k = 3)
   * - north
     - M5
     - ``n_valid``, ``n_frame``
     - within 3 um of the middle
     - x = 105.180, 105.372
   * - west
     - M4
     - ``w_clk``, ``w_rst_n``, ``w_req``, ``w_write``, ``w_addr``, ``w_wdata``,
       ``w_ack``, ``w_err``, ``w_rdata``
     - whole edge
     - y = 57.56 to 73.88
   * - east
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - north of the record stack, y = 114.19 to 129.49
     - y = 114.20 to 120.54

There are 497 signal pins: 247 south, 130 north, 86 west and 34 east. A pin shape
is 0.024 um wide and 0.084 um deep into the block. We checked the LEF of run R5
against its final database with a short OpenROAD query, and every pin, the supply
pins included, has the same layer and rectangle in both. The release rebuilt both
files unchanged.

Routing layers and the M7 bands
-------------------------------

The block routes signals on M2 to M7, and M8 and M9 carry only its supply. The top
keeps a third of M7 for its sampling-clock and serializer routes in three vertical
bands over the full height of the block, each a ninth of its width:

.. list-table:: Reserved M7 bands (um)
   :header-rows: 1

   * - Band
     - From x
     - To x
   * - 1
     - 23.376
     - 46.752
   * - 2
     - 93.504
     - 116.880
   * - 3
     - 163.632
     - 187.008

The floorplan obstructs M7 in the bands for both routers and for the power grid.
In release 1.0 no M7 wire of the block lies in a band, and no signal is routed above
M7. Its own M7 outside the bands is 43 supply straps (0.544 um wide, one pair every
5.844 um) and 123 signal segments on 96 nets. The LEF obstructs M7 in four
rectangles between the bands, which cover 54.9% of the block, and leaves the bands
(33.3%) open. The top must not route over the block on M1 to M6 or on M8 and M9, and
on M7 it routes only in the bands.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``: clock (SDC name, period)
     - ``func``: driven by
     - ``shift``
   * - ``core_clk``
     - ``core_clk``, 941.176 ps (1.0625 GHz)
     - the top's divide-by-8 of the 8.5 GHz sampling clock
     - ``scan_clk``, 5 ns
   * - ``s_laneN_clk``, N = 0 to 3
     - ``laneN_clk``, 1882.352 ps (531.25 MHz)
     - bank N, forwarded with its data and marker
     - ``scan_clk``
   * - ``w_clk``
     - ``cfg_clk``, 8 ns (125 MHz)
     - the register master's clock
     - ``scan_clk``

In ``func`` the six clocks are asynchronous to each other. Every crossing is inside
the block and bounded there, so the top needs no relation between them. The lane
clocks may reach the block up to 1.5 lane periods apart and drift during operation,
and the block realigns within that range.

``core_clk`` must carry the divided clock itself. The block has no divider and no
clock enable, so the top never brings it the sampling clock. Every core-side port
(``n_data``, ``n_valid``, ``n_frame``, the trims and ``s_tone_en``) counts from
``core_clk`` as it arrives at the block, so the top times the down-converter and the
banks against the divided clock's phase at this boundary (in the top's SDC, the
generated clock of the divider as it reaches the ``core_clk`` pin), together with
the block's timing views.

In ``shift`` the top drives all six clock ports from its scan clock at up to
200 MHz. The shift SDC defines ``scan_clk`` on the six ports with one waveform, so
its hold figures assume that the six pins see the same edge. The top must bring its
scan clock to them with matched arrival. There is no clock mux inside the block.

Each tree is built from its own pin to a mean insertion of 350 ps (within 25 ps) and
at most 80 ps of skew at SS, and the top balances the down-converter and the banks
against it. The insertion below counts from the clock pin, without the port's
driving cell.

.. list-table:: Clock trees, extracted parasitics (runs/clock_tree.rst, release 1.0)
   :header-rows: 1

   * - Tree
     - Registers
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Insertion at FF (ps)
   * - ``core_clk``
     - 8,014
     - 339.6
     - 42.8
     - 203.6
   * - ``lane0_clk`` to ``lane3_clk``
     - 410 each
     - 347.2 to 349.1
     - 5.7 to 10.6
     - 200.3 to 201.5
   * - ``cfg_clk`` (reported only)
     - 88
     - 136.8
     - 18.3
     - 77.1

Port budgets
------------

Port budgets count from the mean clock arrival at the block's port registers, at
every corner. In release 1.0 that mean was 336.5 ps (SS) and 201.8 ps (FF) after the
``core_clk`` pin edge, 344.0 to 345.6 ps (SS) and 199.0 to 200.1 ps (FF) after the
lane clock pins, and 144.9 ps (SS) and 81.5 ps (FF) after ``w_clk``, as sign-off
measures it with the input driver below. The top meets the maximum figures at SS
and the minimum figures at SS and FF.

.. list-table:: Port budgets in ``func`` (the functional SDC)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``s_laneN_data``, ``s_laneN_frame``
     - ``laneN_clk``
     - max 750, min 150
     -
   * - ``s_laneN_trim``, ``s_tone_en``
     - ``core_clk``
     -
     - max 470, min 0
   * - ``n_data``, ``n_valid``, ``n_frame``
     - ``core_clk``
     -
     - max 425, min 0
   * - ``w_req``, ``w_write``, ``w_addr``, ``w_wdata``
     - ``cfg_clk``
     - max 3200, min 0
     -
   * - ``w_ack``, ``w_err``, ``w_rdata``
     - ``cfg_clk``
     -
     - max 3200, min 0
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain k (see Scan)
     - max 40% of that period, min 0
     - max 40% of that period, min 0
   * - ``core_rst_n``, ``s_laneN_rst_n``, ``w_rst_n``
     - own domain
     - 0, no hold check
     -
   * - ``scan_en``, ``test_mode``
     -
     - held at 0 by case analysis
     -

An output delay is the top's share of the next period: for ``n_data`` its wire and
the down-converter's setup take at most 425 ps before the next ``core_clk`` edge at
the block's port registers, and its hold is met against 0 ps. The reset ports are
asynchronous. Inside the block each is bounded to 700 ps from the pin to its
synchronizer and released for hold.

In ``shift`` every data input, the reset ports and ``scan_en`` included, has an
input delay of 2 ns (40% of the scan period, min 0), and every output an output
delay of 2 ns (min 0), against ``scan_clk``. ``test_mode`` is held
at 1 by case analysis.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF in
sign-off. A weaker driver or a larger load needs a buffer at the top.
``s_laneN_trim`` and ``s_tone_en`` change rarely, but they are timed as ordinary
outputs.

Resets
------

Each domain has its own asynchronous, active-low reset port, taken through its own
reset synchronizer, which asserts at once and releases on the second clock edge
after the port rises. ``core_rst_n`` and ``w_rst_n`` must be held for at least four
cycles of their clock, with the clock running. A lane reset has no minimum width.
Any order of the resets works, because each domain's reset alone has a defined
effect:

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - What it clears
     - What the rest of the block and the top see
   * - ``core_rst_n``
     - alignment, calibration and estimators, every register, both coefficient sets,
       pending swaps, the table half select and ``inl_enable``. The INL macros keep
       their contents.
     - ``n_valid`` and ``s_tone_en`` fall on the first core edge, and every
       ``s_laneN_trim`` goes to 0 on the same edge. The lanes go on writing. After
       the release the lanes are aligned again and ``n_valid`` rises. A register
       access issued meanwhile waits and completes after the release.
   * - ``s_laneN_rst_n``
     - lane N's writes and its write pointer
     - Core sees the reset two core edges after the lane's synchronizer, drops
       ``n_valid`` for every lane (eight core cycles later at the pin, once the
       words already in the correction pipeline have left), sets ``STATUS[8+N]``
       and ``EVENTS[N]``, and searches again after the release. Coefficients, trims
       and registers are kept, and register access goes on. A capture in progress
       restarts, and a pending swap waits for the first frame boundary after the
       lanes are aligned again.
   * - ``w_rst_n``
     - the cfg half of the register port
     - ``w_ack`` and ``w_err`` are low and requests are ignored. An access that the
       cfg half had already taken completes in core, and its acknowledge is
       discarded. The data path is not affected.

With the lane clock stopped, core sees the lane in reset until the clock runs
again. At power-up we recommend:

1. Assert every reset and start ``core_clk``, ``w_clk`` and the lane clocks.
2. Release ``w_rst_n`` and ``core_rst_n`` once their clocks are stable.
3. Release each ``s_laneN_rst_n`` once its bank runs and sends frame markers.
4. Program ``CTRL`` (``frame_log2`` first) and wait for ``STATUS[0]`` (aligned).
5. Write ``PHASE_INC``, ``SETTLE`` and ``TRIM_SCALE``, start the calibration and
   wait for ``STATUS[2]``.
6. Load the INL tables, swap them in, and set ``inl_enable`` and ``bg_enable``.

The down-converter must ignore ``n_data`` while ``n_valid`` is low.

Power and IR drop
-----------------

The supply pins are the block's M9 straps, 1.6 um wide and 128.808 um long
(y = 1.341 to 130.149 um), one of each net every 10.8 um:

.. list-table:: Supply pins on M9 (release 1.0)
   :header-rows: 1

   * - Net
     - Straps
     - Left edge of each strap (um)
   * - ``VDD``
     - 19
     - x = 5.75 + 10.8 n, n = 0 to 18
   * - ``VSS``
     - 20
     - x = 2.55 + 10.8 n, n = 0 to 19

Below M9 the block has its own M8 mesh (1.6 um every 10.8 um), M7 straps outside
the bands, M6 and M5 straps, and the M1 and M2 rails. The top joins all 39 straps,
with M9 straps in line with them or from Pad through V9.

The specification's static limit is 2% a rail (14 mV at the typical 0.7 V), and the
block's grid is designed for the whole of it, measured from its M9 pins to its
cells (block specification, Power grid). Sign-off holds every M9 pin shape at the
rail voltage (ideal supplies), at TT, with the bench's sustained workload and the
specification's 3 mW per record and 4 mW per table added to the macros' own power.

.. list-table:: Static IR drop (release 1.0, estimate from typical-only macro power)
   :header-rows: 1

   * - Figure
     - ``VDD``
     - ``VSS``
   * - block power, workload at TT
     - 134.2 mW (102.7 mW in the 12 macros)
     - same
   * - worst drop from the M9 pins
     - 8.13 mV, 1.16%
     - 9.31 mV, 1.33%
   * - share of the 2% limit used by the block
     - 58%
     - 67%
   * - left to the top if the chip holds 2% from the bumps
     - 0.84% (5.9 mV)
     - 0.67% (4.7 mV)

The worst points are at core clock leaf buffers under the bands, for ``VDD`` at
x = 26.5, y = 71.8 um (band 1) and for ``VSS`` at x = 113.0, y = 90.5 um (band 2).
A band has no M7 strap, so M6 carries the current 7 to 10 um sideways from the
nearest M7 strap of the net. The drops of the two levels add, and the block's
figures assume that every point of each M9 strap is at the rail.
The top's grid must therefore hold each strap, along its whole length, within what
the chip's limit leaves after the block's figure, while it delivers about 192 mA a
rail (134.2 mW at 0.7 V, release 1.0). Most of the current goes to the tables (two at the
west edge of each lane column) and to the record stack at the east edge.

Scan
----

There are 16 chains, stitched by placement. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain crosses a clock domain. The core chains take the core
flops in eleven groups of near-equal size, chain 5 the westmost and chain 15 the
easternmost. The 12 flops of the
reset synchronizers are on no chain, because they keep their asynchronous clear.
The ASAP7 scan flop has only an inverted output, so every flop inverts, and a chain
of odd length delivers the complement of what was shifted in.

.. list-table:: Scan chains (scan_chains.txt, release 1.0)
   :header-rows: 1

   * - Chain
     - Domain (clock port in ``func``)
     - Length
     - Data at ``scan_out``
   * - 0 to 3
     - lane N (``s_laneN_clk``)
     - 408 each
     - true
   * - 4
     - cfg (``w_clk``)
     - 86
     - true
   * - 5, 7, 8, 10, 12, 13, 15
     - core (``core_clk``)
     - 728 each
     - true
   * - 6, 9, 11, 14
     - core (``core_clk``)
     - 729 each
     - inverted

That is 9,730 flops in all. We traced every chain of run R5 in its final database
with a short OpenROAD query, from ``scan_in[k]`` through its buffers and flops to
``scan_out[k]``, and the lengths agree with the table. The release rebuilt the same
database.

``scan_en`` and ``test_mode`` are 0 in functional operation. For test the top holds
``test_mode`` at 1, which bypasses every reset synchronizer so that each reset port
acts directly on its domain. ``scan_en`` is high to shift and low to capture, and
both are timed in ``shift``. ``make scan-sim`` shifts through all 16 chains on the
final netlist, and every chain passed on the release's.

Hand-off files
--------------

The routed database is the hand-off of record, and the other views are written
from it. ``make handoff`` builds every file below, and each also has the target
named in its row. Files are in build/flow unless the row names another folder.

.. list-table::
   :header-rows: 1

   * - File
     - Target
     - Contents
     - In release 1.0
   * - ``final.odb``
     - ``final``
     - routed database, the hand-off of record
     - yes
   * - ``final.gds``
     - ``gds``
     - layout, with the SRAM cells empty, because the kit has no layout for them
     - yes
   * - ``kcal.lef``
     - ``lef``
     - abstract: size, pins, M1 to M6 and M8 obstructed whole, M9 obstructed
       except one spacing round the supply pins, and M7 obstructed only over the
       bounding box of the block's own M7 shapes between two bands, so the bands
       stay free. The layout check passes it against the bands of the database
     - yes, passed by the layout check
   * - ``final.v``, ``final_pg.v``
     - ``final``
     - netlist without and with the supply connections
     - yes
   * - ``kcal_slow.lib``, ``kcal_fast.lib``, ``kcal_typ.lib``
     - ``views``
     - timing model at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.7 V, 25 C),
       from the functional SDC without its driving cells, kept only once every port
       has its arcs
     - yes, all three
   * - ``final_ss.spef``, ``final_ff.spef``
     - ``extract``
     - parasitics a corner. The kit has one extraction model, so both carry the
       same values, and the TT view reads the SS file
     - yes
   * - handoff/``kcal_func.sdc``, handoff/``kcal_shift.sdc``
     - ``sdc``
     - SDC a mode that stands alone, with every budget of constraints/ written out
       as a number and no ``source`` line, read back on ``final.v`` in a fresh
       OpenSTA session
     - yes, both read back clean
   * - ``scan_chains.txt``
     - ``place``
     - every chain's flops in order from ``scan_in``, with its domain and length
     - yes
   * - build/checks: ``crossings_ss.rst``, ``crossings_ff.rst``, ``clock_tree.rst``
     - ``checks``
     - crossing table at SS and FF, clock-tree report
     - yes, copied to runs/ beside their generators

``make handoff-cases`` runs the LEF, view and SDC checks on bad inputs, on which
each must fail, and every check failed on its bad input on the release build. Timing through the macros in the views
rests on their typical-only Liberty with a 10% derate, so it is an estimate at
every corner.

What is open
------------

Release 1.0 is signed off. Its release run gave SIGNOFF PASS with the release
bars, and signoff/pending is empty. The worst slacks are small but met:

.. list-table:: Timing of release 1.0 (worst item in each class)
   :header-rows: 1

   * - Check
     - Worst slack
     - Where
   * - setup
     - +16.5 ps at SS in ``func``
     - ``u_sequencer.u_fit.cell_y[27]`` to ``amplitude_full[16]``
   * - hold
     - +2.1 ps at FF in ``func`` and ``shift``
     - scan link ``g_slot[0].u_slot_correct.word_s3[43]`` to ``word_s3[32]`` SI
   * - removal
     - +3.7 ps at FF in ``shift``
     - ``core_rst_n`` to the core reset synchronizer
   * - recovery
     - +194.7 ps at SS in ``func``
     - ``s_lane0_rst_n`` to the lane 0 reset synchronizer

Every setup, hold, recovery and removal item passes in both modes at SS, TT and FF.
What stays open is outside the block's own closure:

- Every figure through the SRAM macros stays an estimate until the macros have
  views at SS and FF.
- The hold margin at FF leaves little for a top whose flat timing of the block
  reads a few picoseconds worse than the block alone. The top should time the
  block flat, with hold at FF, before tape-out.
