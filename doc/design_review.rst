Kolinsky-CAL design review
==========================

The block specification was reviewed against the requirements before design work,
in three independent passes: ordinary operation, limits with errors and mode
changes, and budgets. The reviewers had no part in the plan. Every finding below
came with a worked failing case, and the specification was fixed as stated. Bench
runs are named by their ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 32 27

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - One select swapped coefficients and INL halves together. The host loads
       half 1 and swaps, the next estimator swap flips back to half 0, which was
       never written, so y saturates and the tables alternate every block. A
       background swap during the 1,024-write load commits a half-written table.
     - high
     - Coefficients are committed by copying shadow to active. The tables have
       their own half select, flipped only by a host table swap once the write
       queue has drained. ``inl_enable`` (reset 0) gates the INL term.
     - ``swaps``: background swaps before, during and after a table load, checked
       sample by sample against the reference model
   * - 2
     - With two banks and a select, the shadow holds the set from two swaps back,
       so v(n+1) = v(n-1) + k(T - v(n)), which alternates and grows for any k > 0
       (100, 0, 112.5, -1.6, 125.2). With background off, the shadow integrates a
       constant residual until it saturates.
     - high
     - The shadow is written as active + step, and only while background updates
       are enabled.
     - ``background``: at least 32 blocks with a fixed offset, gain and skew
       error, each coefficient settling within one step of its target and never
       alternating between two values
   * - 3
     - Lane 2 is reset for three lane cycles with write pointer 13, read pointer
       10 and fill 3. Core sees fills of 3, 5, 4, 3 and 3, twelve stale samples
       leave with ``n_valid`` high and no flag, and the pointer jump from Gray 1011
       to 0000 changes three bits at once.
     - high
     - Each lane reset also reaches core (since 14, from the lane's own reset
       synchronizer). While it is asserted core ignores the pointer, drops
       ``n_valid`` and sets the lane's status bit. On release core reloads the read
       pointer and searches.
     - ``resets``: each lane reset alone in mid-traffic, with a read of
       ``STATUS`` and ``EVENTS`` in the first cycle after release, and the
       lane alignment model
   * - 4
     - Folding one array row per cell gives the first cell four operations, 112
       cycles a row and not 84. Either folded rate fails a fixed 60,000-cycle goal
       (172,032 or 229,376), and a first synthesis only 8% over the estimate makes
       "nearest 50,000" choose it.
     - high
     - The folded build gives each cell three operations ({11, 12, 13},
       {14, 22, 23}, {24, 33, 34}), 84 cycles a row. The goal is solve cycles
       times solver cells at most 540,000, which holds each build to its own rate.
       The first synthesis then came in 40% over (70,533 cells at nine), the
       rule chose three cells, and the folded build measures 173,848 solve
       cycles (521,544 cell-cycles, 528,408 for nine cells).
       Fixing nine cells was not taken, because the solver's cell count is the
       sizing knob of the requirements, and the cell ceiling stays at twice the
       estimate because synthesis settings alone move the count by half.
     - ``calibration``: ``FIGURE solve_cycles`` and ``FIGURE solver_cells``, the
       goal in every sign-off run, and the run record "First synthesis cell
       count"
   * - 5
     - Lane 0 leads lane 3 by 1.5 lane periods at one power-up, so from their own
       pins lane 3 reads 18 cycles and lane 0 reads 21. At the next power-up lane 0
       arrives last and reads 18. A check of the last lane alone passes both.
     - high
     - Latency is counted from the frame's arrival (the last lane's marked
       word), which every lane shares after deskew, so it is the same on every
       lane and must be D or D + 1 across power-ups. Each lane is also held to 25
       from its own pins.
     - ``latency``: at least eight power-ups with independent, drifting lane
       phases, all four lanes checked, in RTL and netlist simulation
   * - 6
     - Lane 3 trails by 1.5 lane periods and the search starts inside that window.
       Lane 3 holds frame k and lanes 0 to 2 hold frame k + 1, so the block leaves
       reset misaligned, or with F of 7 words or less passes every later marker
       check one frame apart.
     - medium
     - Alignment is accepted only when all four marked words reach the head
       within two words of the first. Every lane searches again if any holds for
       more than three words, whatever ``auto_realign`` says. F is a register, a
       power of two from 16 to 1024.
     - ``align``: the search started at each word offset inside the lead window,
       and the lane alignment model
   * - 7
     - The synchronized pointer lags the writer by up to two words, so an entry is
       overwritten at a true fill of 9 while the read side sees 7 and passes it.
       The earliest lane can drift 4.5 words before any flag, and passes 25 cycles
       after 2.
     - medium
     - Each lane's fill is recorded at release. A move of more than one word
       either way, or a synchronized fill above 6, is flagged and realigns if
       ``auto_realign`` is set.
     - ``drift``: one lane moved two words early and then two words late, with no
       wrong sample leaving with ``n_valid`` high, and the lane alignment model
   * - 8
     - Sign-off rounds periods to 1e-5, so an SDC with the exact 941.176 ps period
       failed ``period_ns = 0.941``.
     - medium
     - Periods are 0.941176 and 1.882352 ns and setup uncertainties 0.028235 and
       0.05647 ns. The cell limit stays a ceiling of twice the estimate (see 4).
       No goal was set on sign-off's clock skew and latency figures, because they
       span every register and clock of the level. Our tree script measures each
       tree against 80 ps skew and 350 ps insertion instead.
     - ``signoff run --early`` on the first placed database, in ``func`` and
       ``shift``, and the tree script after CTS
   * - 9
     - The unit table sums to 50,400 and not 48,000. Hold buffers on the 1,444
       macro input pins (about 55 ps of hold each), shift hold buffers and the
       trees then add 10 to 15 points of utilization to an outline sized from
       synthesis.
     - medium
     - The outline is set at RTL freeze from the routed first pass. Macro clock
       pins are clocked no later than the registers that drive them. The first
       synthesis counted 70,533 cells, above the plan's estimate because of the
       timing structure (replicated control registers, Kogge-Stone adders,
       Booth multipliers), so the first placed outline was enlarged to 240.2 x
       150.1 um and placed at 41%.
     - the run records "First synthesis cell count" and placement 1 (41%), and
       utilization after routing, still to come
   * - 10
     - Background tracking compares every lane with the four-lane mean and moves
       each by a fixed step. Near balance, noise splits the signs three to one,
       and each such block moves the mean by half a step with nothing to pull it
       back. Over many blocks the mean gain and trim walk about 900 steps, and the
       1,024-code trims reach an end stop.
     - high
     - Lane 0 is the reference for gain and trim, and its own gain and trim never
       step. Lanes 1 to 3 step on mag_L - mag_0 and corr_L - corr_0 against the
       dead band, with exact widths. Offsets still track zero mean on every lane.
     - bench run ``background``, whose settling and threshold checks must follow
       the lane 0 rule
   * - 11
     - A swap already requested commits whatever the shadow set holds at the
       boundary: a host set half written after its swap request, an estimator
       write that lands between the request and the boundary, or a calibration
       written lane by lane over four cycles with the boundary in between. The
       committed set is not the set that was requested.
     - high
     - The shadow set is locked (``STATUS[3]``) from the cycle after a request
       until the cycle after the boundary. A host shadow write in the lock ends
       with ``w_err`` and no effect, an estimator block end is dropped with its
       request, and the calibration writes all four lanes and requests its swap
       in one cycle, held until the lock ends. Held table writes were already
       safe: they reach the macro four edges after the last read under the old
       select, inside ``STATUS[4]``, so the table side is unchanged.
     - bench runs ``swaps`` (shadow writes and estimator blocks during a pending
       swap, a table load right after a swap acknowledge) and ``calibration``
       (the result held behind a pending swap)
   * - 12
     - Lanes' true phases are 179.6, 179.8, 180.2 and 180.4 degrees, the phases
       come back as 179.6, 179.8, -179.8 and -179.6, their plain mean is 0, and
       the phase errors come out near 180 degrees.
     - medium
     - None needed. ``fit_unit`` already takes each phase against lane 0 modulo a
       turn (24-bit angles, the difference kept to 24 bits), averages the
       differences without truncation and subtracts the mean, so the example
       gives errors of -0.4, -0.2, 0.2 and 0.4 degrees.
     - bench run ``calibration`` with phases straddling half a turn
   * - 13
     - A capture has stored 200 of 512 samples per lane when lane 2 is reset, the
       host writes ``realign``, or drift starts an automatic realignment. The
       solver fits a broken tone and the sequencer commits wrong offsets, gains
       and trims.
     - high
     - None needed. Each of these drops ``sample_valid`` for at least the 8-cycle
       flush, and a capturing cycle without ``sample_valid`` re-arms the capture,
       which starts again from record word 0 at the next frame word. The solver
       starts only after 256 consecutive valid cycles.
     - bench run ``calibration``, with a lane reset, a ``realign`` and a forced
       realignment inside the capture
   * - 14
     - Lane 2's write pointer is 5 and its reset is pulsed while its clock is
       stopped, or for only 2 ns. Core's own reset synchronizer on the port
       releases after two core edges and reloads read pointer 5 before the lane
       has cleared its pointer, so core computes a fill of 11 and reads old
       words. Its assertion is also asynchronous into core logic that keeps
       running.
     - high
     - Core's copy of a lane reset is the lane's own reset synchronizer output,
       taken through a ``sync_2ff`` on ``core_clk``. Both edges are synchronous to
       core, and core releases only after the lane edges that clear the pointer,
       so a lane reset needs no minimum width. A stopped lane clock keeps the
       lane in reset for core.
     - bench run ``resets``, with short pulses and a pulse while the lane clock
       is stopped, and a read of ``FILL`` after each release
