Placement 3: own scan enable tree, at nine and at three solver cells
====================================================================

With ``scan_en`` back on ``core_clk`` alone (placement 2), its paths to the
register port's 88 SE pins on the west edge must arrive 268 ps after the
input delay, 230 um from the pin on the east edge. The tree that
timing-driven placement leaves on the net is slew-driven (placement 1), so
the placement script now removes it after global placement and builds its
own:

- The SE pins are sorted by the clock of their flop or clock gate.
- For ``core_clk`` and each lane clock, the pins are split by recursive
  bisection into groups of at most 16, each driven by a ``BUFx4f`` at its
  centroid. Those buffers are grouped again by 12, 8 and 8 (``BUFx6f``,
  ``BUFx12f``, ``BUFx16f``) until one root is left, and one ``BUFx16f`` next
  to the port buffer drives the five roots.
- The register port's pins hang on a chain of ``BUFx16f`` repeaters, 75 um
  apart, straight from the port buffer to their centroid. The port buffer
  drives only this chain and the buffer that feeds the five roots.

The rest of the flow is as in placement 2. Run 3a is the RTL at nine solver
cells, run 3b the RTL three minutes later with ``SOLVER_CELLS`` = 3, which
the flow now uses by default.

Results
-------

The tree, before electrical and setup repair (run 3a)::

   [INFO RSZ-0026] Removed 4567 buffers.
   scan enable scan_enable_core_clk level 0: 670 BUFx4f_ASAP7_75t_L
   scan enable scan_enable_core_clk level 1: 64 BUFx6f_ASAP7_75t_L
   scan enable scan_enable_core_clk level 2: 8 BUFx12f_ASAP7_75t_L
   scan enable scan_enable_core_clk level 3: 1 BUFx16f_ASAP7_75t_L
   scan enable scan_enable_cfg_clk: 4 BUFx16f_ASAP7_75t_L
   [INFO RSZ-0094] Found 88 endpoints with setup violations.

The 88 endpoints were the register port's SE pins, 5 ps short. Setup repair
cloned the last repeater and resized four cells. After detailed placement,
run 3b's worst path into the register port reads::

   2   14.8   26.5   36.6  417.3 v input202/Y (BUFx8_ASAP7_75t_L)
   1   12.3   15.3   47.2  464.5 v scan_enable_cfg_clk6967/Y (BUFx16f_ASAP7_75t_L)
   1   12.3   14.8   44.5  509.0 v scan_enable_cfg_clk6968/Y (BUFx16f_ASAP7_75t_L)
   3   17.5   15.7   44.5  553.5 v scan_enable_cfg_clk6969/Y (BUFx16f_ASAP7_75t_L)
  44   51.5   42.4   71.0  624.5 v clone6975/Y (BUFx16f_ASAP7_75t_L)
                             13.5   slack (MET)

Worst setup slack by class, in ps:

=================  ===========  ===========
class              3a, 9 cells  3b, 3 cells
=================  ===========  ===========
registers                 11.0         64.3
scan_enable               13.7         13.5
solver_loop               52.4         90.2
sram_read                456.1        464.9
multiply                 283.4        241.7
swap_fanout               85.2        120.9
south_outputs            146.1        160.0
north_outputs            308.7        339.6
lane_crossings           112.2         64.9
cfg_crossings            562.0        569.1
ack_crossings            539.0        530.5
reset_inputs             633.3        613.4
=================  ===========  ===========

Both runs end with TNS 0, worst hold slack +18 ps and no slew, capacitance or
fanout violation. Run 3a placed 14,542 um2 (42%), run 3b 13,317 um2 (38%).
The worst register path of run 3a runs from the ``dead_band`` register in the
regfile to the dead-band compare of estimator 0, with 340 ps of fan-out
buffering across the die. The paths into lane SE pins are timed over one
core period and had 30 ps or more.

Repeats and checks
------------------

Runs 4 and 5 repeated run 3b on the committed RTL (763942e) after changes to
the report section and comments of the placement script, and gave the same
figures to the last digit. On run 5's database ``make check-floorplan``
passed (38.0% utilization, 9,879 scan flops, 20 reset synchronizer flops, no
plain flop) and ``make ci-early`` gave SIGNOFF PARTIAL with lock, placement,
constrained, exceptions and sdc passed. ``make check-floorplan-case`` still
caught every fault of the broken database. No cell is SLVT (60,759 LVT and
8,939 RVT). ``runs/place.png`` shows run 4, with the units in colour.

The flow through placement took 12.8 minutes at 8 threads in run 3b
(synthesis 1.2, floorplan 0.2, power grid 1.1, placement 10.3). Runs 4 and
5 reran placement only. Placement alone took between 6 and 15 minutes,
depending on the load of the machine, and most of it is timing-driven global
placement.

What was not checked
--------------------

Clock trees are ideal here. After the tree is built, the input delay of
``scan_en`` is referred to the mean core clock arrival, so the 700 ps bound
into the register port must be checked again at CTS. Only the functional
SDC drives the placement; shift mode was not timed in this run.
