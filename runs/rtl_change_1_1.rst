RTL change of release 1.1
=========================

Release 1.1 adds ``EVENTS[13:10]``. Bit 10+N is sticky and write-1-to-clear like
the other event bits, and it is set on the core edge that writes a clipped trim
into lane N's shadow set. ``ID`` reads 0x4B430101. Firmware needs the bits to see
a bank at the end of its delay range. The trim alone cannot show it, because a
trim that saturated to 511 reads the same as one that landed there exactly. The
interface specification (Register map, and Shadow writes under Where requests
meet) gives the edge for every case.

The 1.1 RTL is rtl/ with eco/kcal_1_1_rtl.patch applied by ``make eco-src``.
rtl/ keeps the frozen 1.0 RTL. The change goes into the routed 1.0 database by a
functional ECO that copies the fan-in cone of every changed register, so we kept
it local. It adds registers beside existing ones and leaves every existing
register's next state as it was, apart from the read data of ``regfile``.

What changed
------------

* The clip is known only where the trim is saturated, so a flag is registered
  there, under the same clock as the trim it describes. In ``fit_unit`` it sits
  beside each lane's ``res_trim_q`` on the same gated clock (``u_res_trim_gate``),
  and it holds with the trim until the next calibration. That covers a
  calibration write that waits for the shadow lock. In ``estimator`` it sits
  beside the ``shadow_trim`` output register.
* ``swap_ctrl`` forms a per-lane clipped-trim write from ``host_hit``,
  ``cal_take`` and ``est_hit``, the terms that select the shadow trim. A host
  write to the lane clears it, then the calibration flag is taken, then the
  estimator flag. It is combinational, so the event falls on the edge of the
  shadow write itself. ``swap_ctrl`` gains no register.
* ``regfile`` widens ``events_q`` to 14 bits with the clipped-trim write as the
  set term of bits 13:10 and ``acc_wdata[13:10]`` as their W1C clear. The
  ``EVENTS`` read returns the four bits, and ``ID_VALUE`` becomes 0x4B430101.
* ``sequencer`` and ``kcal`` only carry the new ports.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Status
     - Next state
   * - ``u_sequencer.u_fit.g_lane[0].res_trim_clipped_q`` to ``g_lane[3]``
     - new
     - the trim product lies outside -512 to 511, on the clock of ``res_trim_q``
   * - ``g_estimator[1].u_estimator.shadow_trim_clipped`` to ``g_estimator[3]``
     - new
     - active trim plus step lies outside -512 to 511, every core cycle
   * - ``g_estimator[0].u_estimator.shadow_trim_clipped``
     - new, constant
     - lane 0's trim never steps, and synthesis ties the flag to 0
   * - ``u_regfile.events_q[10]`` to ``u_regfile.events_q[13]``
     - new
     - set by the clipped-trim write of lane N, W1C by ``acc_wdata[10+N]``
   * - ``u_regfile.rdata_q[0]``
     - changed
     - the low bit of ``ID`` is 1
   * - ``u_regfile.rdata_q[10]`` to ``u_regfile.rdata_q[13]``
     - changed
     - an ``EVENTS`` read returns ``events_q[13:10]``

``u_regfile.events_q[9:0]``, every register of ``swap_ctrl`` and the existing
registers of ``fit_unit`` and ``estimator`` keep their next-state functions.

A generic Yosys synthesis of each changed module (``synth -flatten``, no
liberty) gives the size of the change. Cell counts move by a few tens through
ABC alone, so only the flops are exact.

.. list-table::
   :header-rows: 1

   * - Module
     - Flops 1.0
     - Flops 1.1
     - Cells 1.0
     - Cells 1.1
   * - ``fit_unit``
     - 808
     - 812
     - 7,765
     - 7,781
   * - ``estimator`` (lane 1)
     - 457
     - 458
     - 3,865
     - 3,848
   * - ``swap_ctrl``
     - 406
     - 406
     - 856
     - 876
   * - ``regfile``
     - 169
     - 173
     - 2,487
     - 2,512

What was run
------------

Yosys reads the patched RTL (``read_slang`` with ``flow/stubs.v``,
``SOLVER_CELLS`` = 3, ``hierarchy -check -top kcal``) without an error, and
``verilator --lint-only -Wall`` gives the same 50 warnings on rtl/ and on the
patched copy.

The bench of release 1.0 on the patched RTL fails only its ``ID`` checks:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   FAIL  bench        18 of 20 items passed, 85 s
           fail run/test=resets: BENCH FAIL resets: ID read right after core reset gave 0x4b430101 err 0, after: [2204000]
           fail run/test=regport: BENCH FAIL regport: ID: 0x0000 read 0x4b430101, expected 0x4b430100 (mask 0xffffffff), after: [140000]

With the expected ``ID`` changed in a copy of the bench under build/, all 20
items passed. In a second copy we ran calibration case 1 with other
``TRIM_SCALE`` values and compared ``EVENTS[13:10]`` with the clips computed from
the ``CAL_PHASE`` that the RTL returned:

.. list-table::
   :header-rows: 1

   * - ``TRIM_SCALE``
     - Raw trims, lanes 0 to 3
     - ``EVENTS``
   * - -1130 (the case's own)
     - 10, 48, -12, -47
     - 0x0000
   * - 32767
     - -296, -1408, 335, 1359
     - 0x2800
   * - 12336
     - -112, -531, 126, 511
     - 0x0800
   * - -32768
     - 296, 1408, -336, -1360
     - 0x2800

At 12336 lane 3 lands exactly on 511 and its bit stays clear. An even scale
takes the two-step path (scale + 1, then a correction), which writes the trim
and its flag twice, so this case also shows that the flag follows the last
write. Host writes of 511 and -512 to every
lane set no bit. In a background run with the active trims at 511 and a trim
step of 255, lanes 2 and 3 stepped up and set bits 12 and 13, and lane 1 stepped
between 256 and 511 without a clip and set nothing.

Not checked: a W1C write and a clip on the same edge (not reached in simulation,
and the same equation as bits 9:0), coverage, mutants, gate-level simulation,
equivalence, and the ECO on the routed database. The timing of the new set term
was not measured. It runs from flops through a few gates into ``events_q``.
