RTL freeze
==========

The RTL is frozen at commit ed4054d. No file under rtl/ has changed since, and
the routed first pass (run T3, runs/route_1.rst) was built from it. Later RTL
changes go through an ECO: a patch in eco/ applied to a copy, with the frozen
design's scripts and database left as they are.

What the first pass asked of the RTL
------------------------------------

* The second review of the plan (design review rows 10 to 14) changed the
  estimators, the swap lock and core's copy of the lane resets. Those changes
  are in ed4054d.
* The routed runs asked for no RTL change. Two paths are tight and are noted
  for an ECO should timing move: the table write-half select
  (``u_swap_ctrl.tbl_whalf``) is one register for the 512 write-mask pins of
  the eight tables (-1.7 ps at global route in T2, met after routing in T3),
  and a lane FIFO word passes the head mux and four levels of marker compare
  before its first core flop under the 700 ps crossing bound (-7 ps at global
  route in T1, met in T3).

Coverage
--------

Coverage is in CI. The full sign-off run on the frozen RTL with the bench of
this commit passed the coverage check (90% of lines and branches, no
exclusion).

Outline for the limits
----------------------

The routed first pass (T3) holds 10,205 um2 of standard cells (logic, scan
flops, clock tree, hold, repair and port buffers, ties and taps; fill left out)
and 3,692 um2 of macros, 13,897 um2 in all, on a 237.49 x 147.42 um core (39.7%,
own layout check). For 52% at the same margins (five rows on every side), the
die becomes 210.384 x 131.490 um (487 rows of 0.27 um, 1.6:1 on the 54 nm grid)
and the core 207.684 x 128.790 um, which the same cells fill to 52.0%.
