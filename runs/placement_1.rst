Placement 1: first placement of the real top
============================================

The first run of the team's flow on the full RTL (``SOLVER_CELLS`` = 9) placed
75,603 cells on the 240.2 x 150.1 um die at 41% utilization, with scan flops,
clock gates, 5% OCV and the setup uncertainty in. The flow had no setup repair
after global placement, only ``repair_design``.

Results
-------

The tool's own lines::

   tns max -358581.4
   wns max -164.1
   worst slack min 18.0
   scan_enable          -164.1
   registers            -146.9
   solver_loop          -146.9
   cfg_rst_n_AO21x1_ASAP7_75t_L_Y/A1     320.00 1330.03 -1010.03 (VIOLATED)
   g_lane_reset[0].u_lane_reset.rst_n_OAI21x1_ASAP7_75t_L_Y/Y  320.00  432.28 -112.28 (VIOLATED)

Diagnosis
---------

We found three separate causes.

- **Slew and capacitance (101 pins).** Every violation traces back to the
  ``test_mode`` net. It runs 61 fF of wire from its pin on the east edge to
  the ten reset synchronizers in the south and west, driven only by the port's
  ``BUFx2``. The SDC holds ``test_mode`` at 0 by case analysis, and both
  ``buffer_ports`` and ``repair_design`` skip a net under case analysis, so it
  was never buffered. Its 1,330 ps slew at the bypass gates of the
  synchronizers then gave their outputs a 432 ps slew, which reached every
  load of the reset nets (the lane write-pointer and entry-enable gates, the
  ``wr_gray`` flops). A trial in which the case analysis was released around
  ``repair_design`` inserted 5 buffers on that one net and left no violation.
- **scan_en (-164 ps).** The only tree on the 10,000 SE pins was the one
  ``repair_design`` builds for slew, seven buffers deep with leaf slews up to
  160 ps. Its paths into the register port's flops are also held to the
  700 ps core-to-cfg crossing bound, because the port is timed on
  ``core_clk``.
- **Logic paths (-147 ps).** A control path from the row handshake in
  ``qr_array`` through the sequencer, ``row_gen`` and back into the cell start
  flags, 24 cells deep with no register. Nothing repaired setup.

In the run table, ``wns_ps`` is the worst setup slack of the functional mode
at SS, and ``drc`` counts slew, capacitance and fanout violations, since
nothing is routed at this stage.

Fix
---

The next run releases ``test_mode`` around buffering and repair, and adds
``repair_timing -setup`` after the electrical repair (see placement 2).
