Clock tree and routing, trials T1 and T2
========================================

Both trials ran the committed stages by ``make`` with ``FLOW_DIR`` under
build/ and 6 to 8 threads. T1 started from the synthesized netlist of the
frozen-candidate RTL before the review fixes (commit e1342f5), T2 from the
RTL of ed4054d.

Constraint change
-----------------

In the first clock-tree trial (runs/cts_1.rst) ``scan_en`` failed the 700 ps
crossing bound by about 340 ps once the tree existed, because its input delay
counts from the late mean clock arrival. ``scan_en`` is now held at 0 by case
analysis in ``func`` and left free in ``shift``, where one clock reaches every
SE pin (block specification, Clocks and modes). The flow repairs hold in both
modes: ``func`` in the clock-tree stage, ``shift`` in a stage of its own.

T1 (new floorplan, RTL of e1342f5)
----------------------------------

===========================  ===========  ===========  ===========
figure                       placement    clock tree   global route
===========================  ===========  ===========  ===========
setup WNS (ps)               +19.8        +17.0        -7.0
hold WNS (ps)                +18.3        +9.2         +8.0
area (um2), utilization      13,325, 38%  13,791, 39%  13,907, 40%
===========================  ===========  ===========  ===========

* SRAM clock buffers now climb the register tree until the macro pin is no
  later than the register mean: 348 to 372 ps against a mean of 375 ps (before:
  15 to 48 ps late). ``func`` hold repair fell from 1,870 to 998 buffers.
* ``shift`` hold repair added 1,595 buffers (1,765 endpoints, worst -191 ps,
  mostly inputs whose minimum delay is 0 in ``shift`` and paths between the
  lane and core trees, which share one clock there).
* Global route: no overflow, M2 30.3%, M3 21.1%, M7 0.09%, 501 mm.
* The worst setup path at global route is a lane FIFO word into the deskew
  marker logic under the 700 ps crossing bound (-7.0 ps): the word passes the
  8:1 head mux and four levels of marker compare before its first core flop.
* ``scan_enable`` trunk: one buffer at the east port drove all five roots,
  with 640 to 680 ps of slew at the lane roots. Each root now has its own
  repeater chain.
* Detailed route stopped in its first iteration on DRT-0255 (no path) for 6
  nets, all at macro pin edges (slot 0 and 6 tables, a record macro's clock).

Cause and fix of the unroutable pins
------------------------------------

The macros' M4 pins stand at a 0.144 um pitch from 0.06 um, and the M4 tracks
at 0.048 um from 0.012 um. The table row origin (99.17 um) and the record
origins were off that grid, so the pins lay between tracks. The floorplan now
takes every macro origin down to a multiple of 0.048 um, which puts each pin
on a track. Rows also keep 4 um from the macros' side edges (1.08 before).
The wider lane columns (15% of the core) and the 14 um record channel had
already cut the failing nets from 17 to 6.

T2 (RTL of ed4054d, every fix above)
------------------------------------

Placement gave +53.7 ps, the clock tree +46.3 ps with 3,869 ``func`` hold
buffers (the stitched chains add a QN-to-SI hold path at every flop) and
1,850 ``shift`` hold buffers, and global route -1.7 ps with no overflow. No
net was left without access. The detailed router then fell from 25,308
violations to 640 by its 16th iteration and stayed between 500 and 1,500
through its 50th, mostly rectangle-only and width violations on M4 and M5,
and was stopped.

The clock trunk rule was the cause. The kit's width tables allow 0.024 or
0.12 um on M4 and M5 and 0.032 or 0.16 um on M6 and M7, so a wire of twice
the minimum width is illegal wherever it is drawn, and the 441 trunk nets
carried it. Trunks now take 0.12 um on M4 and M5 and 0.16 um on M6 and M7,
with double spacing, and the short stubs on M2 and M3 keep the minimum.

T3 (T2's placement, new trunk rule)
-----------------------------------

======================  ==========================================
iteration               violations
======================  ==========================================
0, 1, 2                 22,894, 3,760, 2,715
3 to 6                  270, 120, 60, 37
7 to 22                 34 down to 3
23                      0
======================  ==========================================

Detailed routing finished clean in 48 minutes at 6 threads (peak 15.4 GB).
Global route before it gave +15.6 ps setup and -0.6 ps hold. Extracted at
SS and FF from the routed database, setup was +35.5 ps and hold -0.5 ps at 16
endpoints, which the ECO stage closes with hold buffers and an incremental
route.
