Kolinsky-CAL integration notes
==============================

These notes are for the chip team that places ``kcal`` in the receiver. There is
one block per ADC, four per chip. The block is a hard macro with its own LEF,
Liberty (one view per corner), netlist, SPEF and GDS. Its ports and registers are
specified in the interface specification, and its design in the block
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source at the top
     - Relation
   * - ``core_clk``
     - 1.0625 GHz
     - the top's divide-by-8 of the 8.5 GHz sampling clock
     - the reference of every core-side port
   * - ``s_lane0_clk`` to ``s_lane3_clk``
     - 531.25 MHz
     - bank N, forwarded with its data
     - asynchronous to core and to each other
   * - ``w_clk``
     - 125 MHz
     - the register master's clock
     - asynchronous
   * - all six (``shift``)
     - 200 MHz
     - the scan clock
     - one clock

The block takes the divided core clock itself at ``core_clk``, never the sampling
clock, and its core-side port timing counts from that pin's clock. Each lane clock
must arrive on its own pin together with its lane's data and marker, as the bank
launches them. Lanes may reach the block up to 1.5 lane periods apart, and their
phase may drift during operation. The block realigns within that range.

The core tree has a mean insertion of 350 ps (within 25 ps) at SS and at most
80 ps of skew. The top must balance the down-converter's capture clock against
this insertion, because ``n_data``, ``n_valid`` and ``n_frame`` leave 425 ps after
the block's mean register clock. The same holds for the banks, which capture the
trims and ``s_tone_en`` 470 ps after it. Each lane tree has the same targets,
counted from its own pin. The block's Liberty views carry these latencies, and the
clock-tree report of the hand-off gives the measured figures.

Port budgets
------------

All budgets count from the mean clock arrival at the block's port registers. The
top must meet them at the slow corner, and hold at both corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - The top provides
   * - ``s_laneN_data``, ``s_laneN_frame``
     - ``s_laneN_clk``
     - arrival 150 ps at least and 750 ps at most after the lane clock
   * - ``s_laneN_trim``, ``s_tone_en``
     - ``core_clk``
     - capture no earlier than 470 ps before the next core edge
   * - ``n_data``, ``n_valid``, ``n_frame``
     - ``core_clk``
     - capture no earlier than 425 ps before the next core edge
   * - ``w_req``, ``w_write``, ``w_addr``, ``w_wdata``
     - ``w_clk``
     - arrival at most 3.2 ns after ``w_clk``
   * - ``w_ack``, ``w_err``, ``w_rdata``
     - ``w_clk``
     - capture no earlier than 3.2 ns before the next ``w_clk`` edge
   * - scan ports, and every port in ``shift``
     - scan clock
     - 40% of the period each way

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_R`` and every output to
see 5 fF. A stronger load needs a buffer at the top. ``s_laneN_trim`` and
``s_tone_en`` are static for long periods but are timed as ordinary outputs.

Resets
------

Each domain has its own asynchronous active-low reset, synchronized inside. Each
reset must be held for at least four cycles of its clock, with that clock running:
four ``core_clk`` cycles for ``core_rst_n`` and four ``w_clk`` cycles for
``w_rst_n``. A lane reset has no minimum width. Core sees it through the lane's
own reset synchronizer, which holds it until two lane edges after the release,
and a lane whose clock has stopped stays in reset for core until the clock runs
again.

Any order of release works, because the block specification defines what a reset
of each domain alone does. At power-up we recommend:

1. Assert every reset, and start ``core_clk``, ``w_clk`` and the lane clocks.
2. Release ``w_rst_n`` and ``core_rst_n`` once their clocks are stable.
3. Release each ``s_laneN_rst_n`` once its bank runs and sends frame markers.
4. Program ``CTRL`` (``frame_log2`` first) and wait for ``STATUS[0]`` (aligned).
5. Write ``PHASE_INC``, ``SETTLE`` and ``TRIM_SCALE``, start the calibration, and
   wait for ``STATUS[2]``.
6. Load the INL tables, swap them in, and set ``inl_enable`` and ``bg_enable``.

A register access issued during a core reset waits and completes after it. A
reset of one lane alone drops ``n_valid`` until all lanes are realigned, and the
down-converter must ignore ``n_data`` while ``n_valid`` is low.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In ``shift`` the top
drives all six clock ports from its scan clock at up to 200 MHz and holds
``test_mode`` at 1. ``scan_en`` is timed in ``shift`` with 40% of the scan period
after the mean clock arrival, for the shift and for the capture cycles alike. In ``test_mode`` the reset synchronizers are
bypassed, so every reset port then acts directly on its domain.

There are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``: chains 0 to 3 hold
the lanes, chain 4 the cfg domain, and chains 5 to 15 the core. The chain list of
the hand-off gives each chain's length and its polarity, because the ASAP7 scan
flop has only an inverted output.

Physical
--------

The block is a 210.384 x 131.490 um rectangle (1.6:1) with its long edges north
and south, fixed at RTL freeze from the routed first pass so that the routed
design fills 52% of its core. The LEF gives it exactly.

* Pins: north and south on M5, west and east on M4, none on M7.
  ``s_laneN_*`` sit under lane column N, with lane 0 at the west, and ``n_data`` is
  grouped above the same columns (slots N and N + 4 above lane N). ``core_clk``,
  ``core_rst_n`` and ``s_tone_en`` are in the middle of the south edge, and
  ``n_valid`` and ``n_frame`` in the middle of the north edge. The register
  port is on the west edge and the scan ports on the east edge.
* The block routes signals on M2 to M7. It leaves M7 free in three vertical bands,
  each a ninth of the block's width, starting at 1/9, 4/9 and 7/9 of the width
  (x = 23.38 to 46.75, 93.50 to 116.88 and 163.63 to 187.01 um).
  These bands are the top's third of M7 for sampling-clock and serializer routes.
  The LEF obstructs M1 to M7 everywhere else.
* M8 and M9 carry power. The block's supply pins (VDD and VSS) are its M9 straps
  (1.6 um wide, one of each every 10.8 um), and the top joins them from its own
  grid on M9 and above. The top must not route signals over the block on M8 or M9.

Power and IR drop
-----------------

The block is signed off against the specification's static limit of 2% per rail,
measured from its M9 supply pins to its cells, with 3 mW per record macro and 4 mW
per table macro added to the macros' own power and the bench's sustained workload
(134.4 mW in all). Run R1 read 1.24% on VDD and 1.54% on VSS (8.7 and 10.8 mV),
both at a clock buffer under the second M7 band. The drops of the two levels add,
so where the chip's 2% also covers the path from the bumps to the block's pins,
the top has 0.46% left on VSS. The block's grid was first planned for a 0.5% share,
which this design does not meet: the table macros alone draw 79 mW through 8.36 um
wide M4 supply bars. A tighter share needs a denser M6 and M7 grid inside the
bands, which the top reserves.

What the top must provide
-------------------------

* ``core_clk`` from the divide-by-8 of the sampling clock, balanced against the
  block's 350 ps core insertion together with the down-converter.
* Each lane's clock, data and marker from its bank, within 1.5 lane periods of
  the others, and each lane reset.
* ``core_rst_n`` and ``w_rst_n``, asynchronous, with the widths above.
* A register master on ``w_clk`` that follows the four-phase handshake and resets
  its side of it with ``w_rst_n``.
* Drivers no weaker than ``BUFx2_ASAP7_75t_R`` on inputs, and no more than 5 fF on
  outputs without a buffer.
* The three M7 bands for its own routes, no signal routes over the block on M8 or
  M9, and a supply grid that meets the block's M9 pins with at most the drop left
  over from the chip's budget (0.46% if the chip holds 2% from the bumps).
* The scan clock on all six clock ports in ``shift``, and ``scan_en`` and
  ``test_mode`` tied to 0 in functional operation.
