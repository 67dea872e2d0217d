Run 22: clean sign-off of speed grade 1 and speed grade 2, and the grade's release run
======================================================================================

Run 21 built speed grade 2 and signed it off on the working build, but the
clean ``make signoff`` with the grade's lane and the release run after it
were not shown. This run makes both from fresh clones of the repository,
each with an empty build folder and an empty ``HOME``.

First attempt: the grade's sign-off read release 1.3's layout too early
-----------------------------------------------------------------------

``make signoff`` in a fresh clone of ``31f7262`` started at 08:37. The
builds lane rebuilt releases 1.0 to 1.3 on CPUs 0 to 5 in 22 minutes, and
``make rebuilt-check`` found all 16 judged files the same. Releases 1.0 to
1.2 passed their function checks (older lane, 77 minutes). The grade's
lane, which built the grade in 4 minutes and started its whole sign-off at
once, ended after 110 minutes with status 2:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/flow_timing13/final/scioto_bmc.def
   SIGNOFF FAIL scioto_bmc_sg2 (not signed off): 21 passed; failed: frozen; open: bench, coverage, mutants, gatesim, power, ir, goals

The grade's ``[frozen]`` table starts from release 1.3's final DEF, which
the builds lane wrote at 08:59, 18 minutes after the grade's frozen check
had run. Run 21's sign-off of the grade had passed the check only because
the working build already held that DEF. The run was stopped at 10:31.

``a8a0e41`` orders the lanes: the grade is built on its own CPUs beside the
builds of speed grade 1, and its sign-off starts once both have ended. The
grade's abstract comparison, which also reads release 1.3's final database,
no longer depends on the other lane's pace either.

Clean ``make signoff`` of ``a8a0e41``
-------------------------------------

Commit ``a8a0e41`` was cloned into a fresh folder at 10:33 and ``make
signoff`` ran there with ``HOME`` set to an empty folder. The clone's
parent held no lock copy while the lanes started, so the lock check of the
function runs of release 1.0 and of both whole sign-offs printed N/A. A
link to the lock copies was then added beside the clone: the function runs
of releases 1.1 and 1.2 and the release run below compared the lock and
passed, and ``signoff lock`` in the clone printed ``LOCK PASS`` (27 locked
files unchanged).

.. list-table::
   :header-rows: 1

   * - Lane (CPUs)
     - Started
     - Ended
     - Status
   * - builds, releases 1.0 to 1.3 (0-5)
     - 10:33:03
     - 10:57:36 (24 min)
     - 0
   * - speed grade 2 build (6-11)
     - 10:33:03
     - 10:38:16 (5 min)
     - 0
   * - release 1.3 whole sign-off and scripts (0-5)
     - 10:57:36
     - 13:01:37 (124 min)
     - 0
   * - speed grade 2 whole sign-off and scripts (6-11)
     - 10:57:36
     - 12:46:06 (108 min)
     - 0
   * - releases 1.0 to 1.2, rebuilt-check and function checks (12-14)
     - 10:57:36
     - 12:16:00 (78 min)
     - 0

``make signoff`` exited 0 after 148 minutes, inside the five-hour bar with
room for the release run. Its summary, repeated lines left out:

.. code-block:: text

   == release_1.3
   SIGNOFF PASS scioto_bmc_timing13: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   check-handoff: PASS on build/flow_timing13/handoff
   lockup-links: PASS on build/flow_timing13/final/scioto_bmc.def
   scan-shift: PASS on build/flow_timing13/final/scioto_bmc.v, seed 1, 4 s
   reset-xcheck-netlist: PASS on build/flow_timing13/final/scioto_bmc.v, TERMS 4, seed 1, 3 s
   crosstalk-timing: PASS
   lockstep: PASS, both pairs in 99 s
   proof: PASS, both units in 667 s
   == speed_grade_2
   SIGNOFF OPEN scioto_bmc_sg2 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, antenna, rebuilt, levels, faults
   check-handoff: PASS on build/flow_sg2/handoff
   lockup-links: PASS on build/flow_sg2/final/scioto_bmc.def
   power-breakdown: OPEN, the sign-off power check of the grade is listed in signoff/pending
   scan-shift: PASS on build/flow_sg2/final/scioto_bmc.v, seed 1, 4 s
   reset-xcheck-netlist: PASS on build/flow_sg2/final/scioto_bmc.v, TERMS 4, seed 1, 3 s
   crosstalk-timing: PASS
   lockstep: PASS, release 1.1 against release_sg2, seed 1, 20000000 cycles, 100 s
   == older_releases
   rebuilt-check: PASS on build/flow build/flow_eco build/flow_timing build/flow_timing13
   SIGNOFF PARTIAL scioto_bmc (not signed off): 4 passed; not applicable: lock; not run: ...
   SIGNOFF PARTIAL scioto_bmc_eco (not signed off): 5 passed; not run: ...
   SIGNOFF PARTIAL scioto_bmc_timing (not signed off): 5 passed; not run: ...
   signoff: PASS, with 2 verdicts open on signoff/pending, logs in build/signoff-logs

The three ``SIGNOFF PARTIAL`` lines are the function runs of releases 1.0
to 1.2 (``--only lock,design,bench,coverage,mutants``), each passing every
check that it ran. The release 1.3 lane's log also prints
``crosstalk-classes: FAIL`` for releases 1.0, 1.1 and 1.2 (24, 497 and 18
ends): ``make crosstalk-timing`` times every release with coupling and
judges only the newest, as in run 20. The grade's own
scripts printed, among others:

.. code-block:: text

   compare_handoff_timing: PASS, 2408 arcs at SS and FF within 3 ps
   compare_lef: PASS, the same outline, pins and pin shapes
   PASS  frozen       3 of 3 items passed, 326 s
   scan_shift: PASS (8 chains, 13745 bits compared)

The rebuilt layouts equal the judged and signed-off ones: releases 1.0 to
1.3 by ``make rebuilt-check`` (final DEFs ``7d405cbf5c9730c4``,
``5f994fa52dc277bd``, ``4c3992b91fa1b23d``, ``402a590314e47327``), and the
grade's final DEF is ``44c34f5b41b72407...``, the DEF that run 21 signed
off. The grade's figures equal run 21's: setup +33.9 ps at SS, hold
+12.2 ps at FF, 28,888 timed ends, 41,440 synthesized cells. The coupling
estimates by class of the final stages equal run 21's too: release 1.3
+4.5 ps of setup at SS and +5.9 ps of hold at FF (26 ends within 10 ps),
the grade +0.4 ps and +6.8 ps (57 ends within 10 ps), no failing end in
either.

Release run of the grade
------------------------

``signoff run signoff/scioto_bmc_sg2.toml --release -j 12 --out
build/signoff-sg2-release`` started in the same clone, on CPUs 0 to 14,
when ``make signoff`` had ended at 13:01:37, and ended after 51 minutes,
at 13:53, with exit status 1:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 254 s
   PASS  slack        36 of 36 items passed, 222 s
   ERROR power        0 of 1 items passed, 1908 s
   ERROR ir           0 of 1 items passed, 1908 s
   FAIL  bench        10 of 16 items passed, 2040 s
   ERROR mutants      0 of 1 items passed, 2130 s
   ERROR coverage     1 of 2 items passed, 2204 s
   FAIL  gatesim      12 of 24 items passed, 2418 s
   ERROR goals        6 of 9 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF FAIL scioto_bmc_sg2 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open, so the rows of ``signoff/pending``
fail instead of standing open. The failed items are exactly those rows: the
six runs of release 1.1's locked testbench (23 COEF reads back after an
update where the testbench requires 24, and in ``profile`` an iteration
ending inside a read-back, at 846.5 ps with the register port at 200 MHz),
the same runs on the synthesized and final netlists, and coverage,
mutants, power, IR drop and three bench goals, which replay the workload
run. No compared group mismatched in any run. Every layout, timing,
crossing, equivalence, frozen-outline and record check passed again, and
the main figures equal run 21's within the record check's 2%.

From the start of ``make signoff`` to the end of the release run took
3 hours 20 minutes, inside the five-hour bar. Release 2.0 is not declared:
no commit has a passing release run of the grade, and none can while the
locked testbench's read-back requirement stands at 846.5 ps.
