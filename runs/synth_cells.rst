Synthesized cell count by unit
==============================

The count is taken from ``build/flow/reports/1_synth_stat.json``, which the
synthesis step writes while each unit is still a module of its own. A unit's
figure is every cell of its module except buffers (``BUF*``) and tie cells
(``TIE*``), so flip-flops, clock gates and inverters are included. Units with
several instances are summed.

The very first synthesis of the top was overwritten by later runs, so its
report is no longer at hand. The first column below is the synthesis behind
placement 1, on the RTL of that afternoon. The other two come from the RTL of
commit 763942e, run as ``make synth SOLVER_CELLS=9 FLOW_DIR=build/flow9`` and
as the default ``make place`` (``SOLVER_CELLS`` = 3), with identical RTL
digests in both stamps.

==============  =========  ============  ===============  ===============
unit            instances  placement 1   763942e, 9 cells 763942e, 3 cells
==============  =========  ============  ===============  ===============
slot_correct            8        17,422           17,418           17,406
estimator               4        17,068           17,042           17,063
qr_array                1        16,195           16,228            6,316
fit_unit                1         5,451            5,230            5,230
lane_rx                 4         3,428            3,428            3,428
row_gen                 1         2,587            2,575            2,575
deskew                  1         2,156            2,165            2,147
swap_ctrl               1         2,140            2,140            2,140
regfile                 1         1,736            1,736            1,745
capture                 1         1,081            1,081            1,081
sequencer               1           629              631              631
cfg_port                1           389              389              389
out_stage               1           262              262              262
top (kcal)              1            69               69               69
**total**                        70,613           70,394           60,482
==============  =========  ============  ===============  ===============

The folded solver takes ``qr_array`` from 16,228 to 6,316 cells, and the whole
block from 70,394 to 60,482. Against the 50,000 of the requirements, three
cells is the nearer value. The remaining differences between the two builds
(``deskew``, ``regfile``, ``estimator``) are a few tens of cells of mapping
noise, and the regfile also holds the solver cell count as a constant.

The plan's unit table sums to 50,400 cells. The estimators account for most of
the excess (4,260 each against 900 planned), followed at nine cells by the
solver (``qr_array``, ``row_gen`` and ``fit_unit`` together 24,033 against
16,800; 14,121 at three cells).
