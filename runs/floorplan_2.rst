Floorplan and power grid at the 52% outline, run N1
===================================================

Run N1 is the first run at the outline fixed at RTL freeze (die 210.384 x
131.490 um, core 207.684 x 128.790 um). It ran the committed stages by
``make`` with ``FLOW_DIR=build/S6`` and 8 threads, from synthesis (with
register names kept) to global route, on commits 874000e to 93a5ee7. The
floorplan was judged at global route before any detailed route.

Why the floorplan changed
-------------------------

Scaling the T3 floorplan would have left a lane column of 31.2 um, and a pin
channel of about 12 um between two facing tables, against the 10.8 um that
left 17 nets unroutable in T1. The drop map of the T3 sign-off run gave the
second reason. Its worst points were the three tables under reserved M7 bands:

::

   VDD max drop mV per 12 um tile, north row first (T3 sign-off run, x 0 to 240 um)
    120  6  6 24 24  0 14 14  0 19 19  0 15 13  6  5  4  3  2  1  1  0
    108  5 17 25 35 26 14 18 18 21 39 33 15 14  6  6  6  7  5  3  1  0
     96  6  8 27 25 12 15 14  9 22 21 10 15 14  7  6  6  6  5  3  1  0
   VSS, same tiles
    120  7  7 26 26  0 14 14  0 30 30  0 36 30  7  6  5  4  3  1  1  0
    108  7 17 25 38 26 13 20 21 30 60 60 36 29  7  6  6  7  5  2  1  0
     96  6  9 26 24 15 14 14 16 29 29 18 32 26  8  6  7  6  5  3  1  0

Standard-cell areas stayed at 2 to 7 mV. Sign-off gives each table 9.85 mW
(5.85 mW of Liberty power and the specification's 4 mW) and each record
6.0 mW, so the macros draw 103 of the 134 mW. The slot 6 table sat in band 2
with no M7 above it, and its 14 mA came sideways through 0.288 um M6 straps
from M7 straps 7 to 16 um away (2.7 mA on one 3.9 um segment of M6). VSS was
worse than VDD there because its nearest M7 strap west of the band stood
1.1 um further away and its macro straps met M6 at 42 points against 47.

What N1 does
------------

* Lane columns a sixth of the die wide (35.064 um), half the period of the M7
  bands, with both tables of a lane stacked at the column's west edge, pins
  east. Every table is 1.66 um clear of a band, and each faces its own 25.6 um
  channel (0.128 um a pin, against 0.041 um a pin in T3).
* Records in one stack at the east edge, clear of the last band, pins west
  towards the solver. Scan pins north of the stack.
* Grid: M6 straps 0.416 um (were 0.288), M7 every 5.844 um (a 36th of the die,
  so a pair stands over every table and just outside every band), M8 and M9
  every 10.8 um (were 21.6), macro straps 0.216 um every 1.44 um (were 0.12 um
  every 2.16 um). The budget is in the block specification, Power grid.

Drop estimate before routing
----------------------------

The grid was judged on the placed database with OpenROAD's analyzer, set up as
the sign-off check sets it up (the kit's layer and via resistances, the M9
pins as sources), with 9.85 mW a table, 6.0 mW a record and 31.6 mW spread over
the standard cells by area. These figures are estimates: the macro power rests
on the typical-only SRAM views, and the cell power is spread by area rather than
taken from the workload. The same analysis of the T3 database reproduced that
run's sign-off figures, which calibrates it.

===================  ===========  ===========  ===============================
database             VDD          VSS          note
===================  ===========  ===========  ===============================
T3 final (old grid)  5.52%        8.53%        sign-off run 2 read 5.57%, 8.63%
N1 placed            0.74%        1.05%        limit 2%
===================  ===========  ===========  ===============================

Stages
------

================================  ===========  ===========  ===========  ============
figure                            placement    clock tree   shift hold   global route
================================  ===========  ===========  ===========  ============
setup WNS (ps)                    +19.9        +11.2        (shift)      -12.9
hold WNS (ps)                     +18.1        +8.4         +8.7         +1.1
cell and macro area (um2)         13,108       13,777       13,912       13,912
utilization of the core           49%          52%          52%          52%
================================  ===========  ===========  ===========  ============

* Placement: the CI floorplan check passes (utilization 49.0%, 8 tables and
  4 records, 16 chains of 408, 86 and 733 or 734 flops).
* Trees at CTS (estimated wires, SS, from the pin): core 53.1 ps skew and
  365.6 ps nominal insertion, lanes 4.7 to 8.0 ps and 348.9 to 350.8 ps. SRAM
  clock pins climb until they lead the earlier of the register mean and their
  drivers' mean by 10 ps. All twelve end 3 to 32 ps ahead.
* Hold repair added 3,939 buffers in ``func`` and 1,854 in ``shift``.
* Global route: no overflow. Usage M2 40.8%, M3 30.7%, M4 20.7%, M5 5.3%,
  M6 11.5%, M7 0.2%, 524 mm of wire.

Worst paths at global route
---------------------------

The worst setup path (-12.9 ps, TNS -52 ps, within the 47 ps that is 5% of the
period) runs inside the fit unit's CORDIC cell: ``cell_dir_in`` through the
mode decode (an AND2x2 driving 18 pins at 139 ps of slew) into the angle adder
and the direction select of ``g_adder[1]``. The next is the table write-half
select, ``u_swap_ctrl.table_half`` into the slot 5 table (-2.1 ps), the path
already noted at RTL freeze. The Gray pointer and FIFO word crossings keep
45 ps and more under their 700 ps bound (lane 3 words into ``u_deskew.fill``).
One slew miss (``place4985/A``, 349 ps against 320 ps) remains for the routed
repair.

Decision
--------

No overflow and setup within 5% of the period, so N1 went on to detailed
routing with this floorplan.
