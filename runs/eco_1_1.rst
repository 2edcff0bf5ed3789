Functional ECO of release 1.1: trials
=====================================

The 1.1 ECO stage (flow/eco_diff.py, flow/eco_patch.tcl, flow/eco_overlap.py,
flow/eco_route.tcl) was brought up on the 1.0 database of this checkout, which was
built from an empty build/ at commit 1d98a0b with ``make final THREADS=6``. Its
routed database 7_route.odb, the synthesized netlist and the 1.1 netlist had the
same checksums in a second build from an empty folder (a clean clone of c68bbaf,
stopped after the 1.0 hold rounds), and the shift round made the same four Vt swaps
as release 1.0.

Finding the changed registers
-----------------------------

The 1.1 RTL touches fit_unit, estimator, swap_ctrl, regfile, sequencer and kcal.
Synthesis maps each unit whole, so 2,838 register, clock-gate and macro-input
cones of the new netlist differ in structure from 1.0, in the changed units and in
the slots and deskew, whose cones pass through swap_ctrl's outputs.

=========================================  ============================================
trial                                      result
=========================================  ============================================
SAT proof of each differing cone (yosys)   stopped after 31 min with no verdict
ABC ``&cec`` on one miter                  the miter written through ``aigmap`` was
                                           empty (0 nodes), so the verdict meant nothing
simulation, 4,096 uniform random vectors   0 changed: the ID and EVENTS read of
                                           ``acc_rdata`` needs one decoded address
simulation, 65,536 vectors in blocks of    5 changed, ``acc_rdata[0]`` and
seven leaf biases (1/2 to 1/128, 127/128)  ``acc_rdata[13:10]``, as the RTL record lists
=========================================  ============================================

The simulation decides only what to copy. The sign-off equivalence check proves the
patched netlist against the new one, so an endpoint that the vectors missed would
fail there.

Patch and route
---------------

=====  ====================================  ============================================
trial  change                                result
=====  ====================================  ============================================
P1     repair_design and hold repair on the  RSZ-3006: the resizer would not buffer a
       changed nets, frozen cells            reused net whose frozen loads are
       dont_touch                            dont_touch
P2     no repair                             -85.0 ps estimated setup through the new
                                             gates, 277 slew misses up to 456 ps: the
                                             read mux's new gates hung on the decoded
                                             address inverters; route stopped at 30% of
                                             the first pass, DRT-1231 on
                                             ``g_lane_rx[1].u_lane_rx.words[5]``/SE, an
                                             untouched cell
P2r    P2's database, route again in the     passed the pin, but 1,483 faults stayed
       same session after freeing that       through 64 passes: 795 M2 shorts and 509
       cell's nets                           end-of-line faults between wires of
                                             untouched nets and the new cells
P3     one new buffer for the new loads of   +35.8 ps estimated setup and +50.4 ps hold
       each reused net (385); resizer on     through the new gates, no slew miss; 2,049
       new gates only; nets over the new     more nets routed again; the route in the
       cells routed again                    same session after DRT-1231 kept 4,136
                                             faults, the stopped pass's partial wires
P4     each route attempt in a session of    run D1 (runs/signoff_1_1_d1.rst): three
       its own from the saved database       attempts, the third with 0 faults in the
                                             router's count; sign-off found 23 trunk nets
                                             open or partly extracted
P5     trunk rule kept on the nets that are  four attempts; the fourth kept 507 faults
       not routed again, trunks no longer    after ten passes (1,483, 597, 565, 525, 513,
       routed again for crossing a new cell  507), and was stopped; 14 trunks that cross
                                             new cells were left in place
P6     every net with the trunk rule (397)   five attempts, the fifth with 0 faults after
       destroyed and routed again, keeping   16 passes (2,125, 1,402, 198, 79, 31, 27,
       the rule; the rule is taken off no    then 6 for six passes, then 0); 3,849 nets
       net                                   routed again; run D2
                                             (runs/signoff_1_1_d2.rst)
P7     P6's database with every signal wire  stopped after nine passes with 55 faults,
       destroyed, guides kept (a full        once P6 had routed (24,096, 4,108, 2,960,
       detailed route)                       412, 166, 86, 61, 58, 55)
=====  ====================================  ============================================

P5 repeats what the 1.0 hold rounds met on run N1 (flow/eco.tcl): read back from
the database with the rule, the routed trunks' M2 stubs are held to double spacing
from the rails. Taken off (D1), the rule leaves trunk wires of double width that
the router rips up in part and leaves open. Routed afresh with the rule, as in
the first route of release 1.0, the trunks come out clean in the router's count.

The route stops on DRT-1231 at a pin of an untouched cell on an untouched net, on
the same pins in every run of the same database, so the attempts are
reproducible. P6 stopped on four pins in turn (``words[5]``/SE,
``word_s3[60]``/D, ``res_phase[7]``/SI, ``r_out[183]``/SI), all of SDFHx1 flops.
Their cells, rows, guides and stored access points are the same as in the 1.0
database, and the router's pin access reports no pin without an access point
(``#stdCellPinNoAp = 0``), so the cause was not found. A speculative attempt that
freed ``r_out[183]`` before ``res_phase[7]`` stopped on ``res_phase[7]``, so the
pins are met in an order that follows the route and cannot be listed ahead. The
stage now allows six attempts. P6 needed five, and the clean rebuild of release
1.1 stopped on the same four pins and routed clean on its fifth attempt, with the
same routed database as P6 (runs/release_1_1.rst). Its attempts took 7, 27, 28, 30
and 46 minutes on six threads.
