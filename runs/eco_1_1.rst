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
P5     trunk rule kept on the nets that are  started, not finished when this record was
       not routed again, trunks no longer    written
       routed again for crossing a new cell
=====  ====================================  ============================================

The route stops on DRT-1231 at an untouched cell's pin in the first or second
repair pass, on the same pins in every run of the same database, so the attempts
are reproducible. Why those two pins find no access point in an incremental route,
when the 1.0 route found one, was not found.
