Release 1.3
===========

Release 1.3 changes the documents and the written reason of one sign-off waiver.
The RTL, the bench, the constraints and the flow are those of release 1.2, so
its database is the 1.2 database (runs/release_1_2.rst) and no layout run was
made.

What changed since 1.2
----------------------

Three statements were false and are corrected:

* Block specification, Calibration. The solve time table holds for an even
  ``TRIM_SCALE``. An odd one ends 16 cycles sooner, because ``fit_unit`` then
  skips the correction step of each lane's trim (four steps of four cycles).
  The bench shows both: the case-2 calibration run solves at ``TRIM_SCALE``
  32767 and ends at 173,832, the other runs end at 173,848
  (``bench_min_solve_cycles`` and ``bench_max_solve_cycles`` of the 1.2 full run).
* Sign-off configuration, ``[[retimed]]``. The low sum bits of the slot
  multipliers change with the data. Their matching carry bits are always 0, so
  they reach no used bit and synthesis removes them as unused. The waiver is
  unchanged, and only its comment and reason are.
* Block specification, Resets. Core sees a lane reset no later than the cleared
  write pointer has passed the synchronizer and the binary pointer register, with
  the reason why a mixed pointer is never read.

Seven gaps are closed in the block and interface specifications: the release
wait and the first read in the latency table (three and one edges, total still
18) and the registered fill used by ``FILL`` and the fill check, the edges on
which ``STATUS[3]`` rises and falls, the core acknowledge of a table write, the
amplitude tolerance of 2, the tone range of the fit's precision, ``n_frame``
with ``auto_realign`` clear, and the word that fails a check.

What was run
------------

The 1.2 clean run's clone (runs/release_1_2.rst) was moved to 64111d1 (``git
pull --ff-only``). Between 12d5eaf and 64111d1 only the documents, the README,
run records, the layout picture script and the comment and reason of the
``[[retimed]]`` waiver changed, so no flow stage had new inputs and the 1.2
database, hand-off views and runs/signoff.csv stand for 1.3. On that build::

    signoff run signoff/kcal.toml --release -j 4 --out build/signoff/release_1_3

Verdict::

    SIGNOFF PASS kcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 21 of 21 items against runs/signoff.csv of 1.2, and the
run took 45 minutes.

``bash .ci/run`` ran on a clean clone of 64111d1 with an empty HOME::

    5 passed, 0 failed

Not run: no layout run, no own check and no latency run was repeated, because
none of their inputs changed. The figures of 1.3 are those of
runs/release_1_2.rst.

