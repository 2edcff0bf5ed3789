Clock tree and global route, first trial
========================================

The new stages (flow/cts.tcl, flow/groute.tcl, flow/droute.tcl) were run by
hand with ``openroad -threads 8`` on a copy of the placed database of
placement 5 (commit 0b30962). They are not part of CI, and ``make route`` has
only been checked with ``make -n``.

Clock trees
-----------

The SRAM clock pins are taken off the net before the tree is built and hung
after it, each macro on a BUFx8 of its own beside the nearest ungated leaf.
Clock wires are estimated on M5, one buffer chain at each lane port brings
its mean insertion to the target, and the root and trunk nets get a
double-width, double-spacing rule. Late arrivals at SS, 5% derate included::

   clock       sinks macros  mean(ps)   nominal   min(ps)   max(ps)    skew
   core_clk     8171     12     368.4     350.9     341.5     385.1    43.6   macros 383.0 to 416.2
   lane0_clk     410      0     371.5     353.8     368.7     375.8     7.1
   lane1_clk     410      0     370.8     353.2     368.3     374.3     6.0
   lane2_clk     410      0     370.2     352.5     367.8     372.4     4.6
   lane3_clk     410      0     374.1     356.3     369.9     377.4     7.5

Every tree with a target is within 80 ps of skew and 350 ps (within 25 ps)
of insertion. The core skew came down from 137 ps (SRAM pins on branch nets)
to 100.6 ps (on leaf nets, early gates padded) and to 43.6 ps (a buffer per
SRAM). The SRAM clock pins still arrive 15 to 48 ps after the register mean,
against the plan's rule that macro clocks arrive no later than the registers
that drive them.

Timing
------

==============  ==============  ============  ============  ==========
start           setup, CTS      hold, CTS     setup, GR     hold, GR
==============  ==============  ============  ============  ==========
registers       +40.5           +9.3          -5.9          +2.3
data inputs     +917            +16.7         +910          +17.7
``scan_en``     -353.9          +157.5        -340.2        +149.4
resets          +239.7                        +232.7
==============  ==============  ============  ============  ==========

Hold repair added 1,870 buffers (13,835 um2, 40%). Global route had no
overflow (M2 29%, M3 20%, M7 0.2% usage) and 486 mm of wire.

Once the tree exists, ``at_mean_arrival`` refers the ``scan_en`` input delay
to the late mean core arrival (about 370 ps). Its paths into the register
port's SE pins then fail the 700 ps crossing bound, which ignores clock
latency, by about 340 ps whatever the netlist, and the core clock-gate SE pins
fail by 134 ps because the gates' clock pins are early. This is a constraint
question to settle before routing: the ``scan_en`` budget and its bound into
the register port.

Detailed route
--------------

Detailed routing stopped in its first iteration with 17 unroutable nets
(DRT-0255), all in the pin channels between facing SRAMs: between the tables
of slots 0 and 4 and between the record macro pairs. No routed database, DEF
or DRC count exists yet. The channels, the hold buffers in them and the macro
grid's M5 straps over the M4 pins are the first things to look at.
