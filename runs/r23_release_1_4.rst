Run 23: release 1.4, the register reset read data and the scan enable's hold in shift
=====================================================================================

Release 1.3 had two faults in its laid-out design. A register read whose
acknowledge was already in the port's acknowledge synchronizer when
``rst_reg_n`` fell still raised ``reg_ack`` in the three ``clk_reg`` edges
before the port's own reset acted, but the core side of the handshake,
reset 3 to 4 ``clk_core`` cycles after the pin through its own
synchronizer, had already cleared ``core_rdata``, so ``reg_rdata`` was
loaded with zero. And the shift constraints held every scan flop's SE pin
at 1 by case analysis, so the scan enable's tree was timed to no SE pin in
either mode. This run makes release 1.4, which repairs both, and signs it
off with speed grade 2 from a fresh clone.

Cause and fix
-------------

``eco/release14.patch`` loads ``core_rdata`` only in the cycle in which
``core_ack`` rises and takes it out of the register reset. The testbench's
``reset_reg`` run gains a sweep of the pin's fall against a read's
acknowledge (``eco/tb14.patch``, ``tests/reg_reset``). On release 1.3's RTL
it fails, as ``make reg-reset-read-broken`` requires:

.. code-block:: text

   reg-reset: release_1.3 at 0.8888 ns, PASS, the new check failed as required, acknowledged 30 at a, 30 at a + 1, 19 at a + 2, with wrong reg_rdata 12, 30, 19, 1 s
   BENCH FAIL reset_reg: 61 errors, first: register reset read: CONTROL acknowledged at a with reg_rdata 00000000, expected 00091501

The shift constraints no longer hold the SE pins. Timed so, release 1.3's
final layout misses hold there (``signoff run ... --only slack`` on its
final DEF):

.. code-block:: text

   fail hold/shift/SS: -0.016283 ns (at least 0), scan_en to u_core_reset_sync.stage_1$_DFF_P_/SE; 21 of 21097 endpoints miss
   fail hold/shift/TT: -0.017194 ns (at least 0), scan_en to u_core_reset_sync.stage_1$_DFF_P_/SE; 5 of 21097 endpoints miss
   fail hold/shift/FF: -0.012289 ns (at least 0), scan_en to u_core_reset_sync.stage_1$_DFF_P_/SE; 1 of 21097 endpoints miss

The scan enable reaches the SE pins of flops on late clock leaves, such as
the core reset synchronizer's first stage 30 ps behind the mean arrival at
SS, through as little as one port buffer. ``repair_scan_enable_hold`` in
``flow/backend.tcl`` reads the shift mode beside the functional one, holds
every cell and every net but those of the scan enable's paths to SE pins
under 15 ps of hold slack, and lets hold repair put buffers there. The
functional mode holds ``scan_en`` at 0 and does not see them.

Trials on release 1.3's routed database
---------------------------------------

Each trial is ``make eco`` with release 1.4's patch and register list, and
the coupling estimate is ``make crosstalk-classes`` on its final stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Release cells resized or moved
     - Coupled setup at SS
     - Kept
   * - plain repair, no coupling
     - 0
     - -142.3 ps on 99 ends, all in the new read data cones
     - no
   * - repair under coupling, every missing path opened
     - 250 (493 opened on global routes)
     - +1.0 ps (the ECO's own figure)
     - no: the global routes' coupling opened release paths far from the
       change that meet on their detailed wires
   * - under coupling, release cells opened only on paths through the change
       (``ECO_OPEN_CHANGED``)
     - 95
     - +1.1 ps, 49 ends within 10 ps
     - yes
   * - under coupling, no release cell opened
     - 0
     - -10.2 ps (the ECO's own figure)
     - no

The kept options add ``ECO_SHIFT_HOLD=15``: 67 SE pins under the margin,
8 scan enable nets opened, 6 hold buffers, and the router's SE hold in shift
from -7.9 and -8.2 ps to +20.8 and +12.8 ps at SS and FF.

Speed grade 2 was first laid out anew from release 1.4's RTL with the
routing stage's shift repair. Its plain timing met (+25.4 ps of setup, SE
pins repaired), but the coupling estimate missed by 16.7 ps on 14 ends, the
worst the update's leak sum behind a long wire from coefficient bank register
4 that took 114 ps from its neighbours against 76 ps of plain slack. Giving
long late nets free neighbouring tracks in setup repair changed nothing,
because setup met on the global routes. The grade is therefore laid out anew
from release 1.3's RTL and its patch (``make sg2-base``), which keeps run
21's coupling estimate (+0.4 ps of setup and +6.7 ps of hold, against
+0.4 ps and +6.8 ps), and release 1.4's change
is made on it as an ECO with release 1.4's options (``make sg2``): 224 cells
copied, no cell of the layout resized or moved, estimate +0.3 ps of setup
and +6.7 ps of hold with no failing end.

Clean ``make signoff``
----------------------

Commit ``3478321`` was cloned into a fresh folder, with a link to the lock
copies beside it, and ``make signoff SIGNOFF_RECORD=--record`` ran there
with ``HOME`` set to an empty folder. The rebuilt final DEFs equal the
working build's: release 1.4 ``9021a9fe0d89e5cd``, the grade
``a6690aa45e34de0e``, the grade before its ECO ``58555cab06aa98b6``, and
``make rebuilt-check`` found releases 1.0 to 1.3 equal to their judged
files.

.. list-table::
   :header-rows: 1

   * - Lane (CPUs)
     - Started
     - Ended
     - Status
   * - builds, releases 1.0 to 1.4 (0-5)
     - 23:18:43
     - 23:32:26 (13 min)
     - 0
   * - speed grade 2 build (6-11)
     - 23:18:43
     - 23:23:48 (5 min)
     - 0
   * - release 1.4 whole sign-off and scripts (0-5)
     - 23:32:26
     - 00:36:56 (64 min)
     - 0
   * - speed grade 2 whole sign-off and scripts (6-11)
     - 23:32:26
     - 00:23:16 (50 min)
     - 0
   * - releases 1.0 to 1.3, rebuilt-check and function checks (12-14)
     - 23:32:26
     - 00:30:03 (57 min)
     - 0

``make signoff`` exited 0 after 78 minutes. From its summary:

.. code-block:: text

   SIGNOFF PASS scioto_bmc_release14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   compare_handoff_timing: PASS, 2408 arcs at SS and FF within 3 ps
   lockup_links: SS, 6 latches, 24 checks, 0 failures
   spread of A1..C: 98.3 ps (limit 120)
   slvt         10131 cells, 19.2% of cells (limit 28%)
   scan-shift: PASS on build/flow_release14/final/scioto_bmc.v, seed 1, 3 s
   crosstalk-classes: setup slow: 0 ends miss with coupling
   crosstalk-timing: PASS
   lockstep: PASS, three pairs in 62 s
   proof: PASS, both units in 424 s
   reg-reset-read: PASS
   reg-reset-read-broken: PASS, release 1.3 failed on the new check
   SIGNOFF OPEN scioto_bmc_sg2 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults, record
   compare_lef: PASS, the same outline, pins and pin shapes
   lockstep: PASS, release 1.1 against release_sg2, seed 1, 20000000 cycles, 65 s
   rebuilt-check: PASS on build/flow build/flow_eco build/flow_timing build/flow_timing13
   signoff: PASS, with 2 verdicts open on signoff/pending, logs in build/signoff-logs

The record check printed N/A in both whole runs, because ``--record`` wrote
their figures to ``runs/signoff.csv`` (committed with this record) instead
of comparing them. The function runs of releases 1.0 to 1.3 passed lock,
design, bench, coverage and mutants. The release 1.4 lane's log also prints
``crosstalk-classes: FAIL`` for releases 1.0, 1.1 and 1.2 (24, 497 and 18
ends), which ``make crosstalk-timing`` reports and does not judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, runs 19 to 22
     - Release 1.4, run 23
     - Speed grade 2, run 23
   * - Setup at SS, hold at FF (functional)
     - +23.1 ps, +12.1 ps
     - +25.2 ps, +12.1 ps
     - +33.8 ps, +11.7 ps
   * - SE pins' hold in shift at SS, TT and FF
     - -16.3, -17.2 and -12.3 ps (not timed by its sign-off)
     - +39.3, +20.4 and +16.0 ps
     - +71.7, +44.7 and +33.9 ps
   * - Coupling estimate, setup at SS and hold at FF
     - +4.4 ps, +5.9 ps
     - +1.1 ps, +5.9 ps
     - +0.3 ps, +6.7 ps
   * - Read acknowledged at ``a + 1`` or ``a + 2`` of a register reset
     - zero
     - the read data
     - the read data
   * - Power at TT, IR drop
     - 47.04 mW, 1.27%
     - 47.08 mW, 1.28%
     - not measured (``signoff/pending``)
   * - Placed cells, utilization
     - 52,498, 59.2%
     - 52,671, 59.2%
     - 51,337, 59.3%

The SE figures were timed from ``scan_en`` alone, by hand, with OpenROAD on
the sign-off command's libraries, final database and parasitics of each
whole run, over all 6,810 SE pins of release 1.4 and 6,811 of the grade. No
``scan_en`` path is among the ten worst hold paths that sign-off reports in
shift at any corner. The coupling estimate's worst end moved from release
1.3's ADC inputs to the correlator's accumulators behind the calibration
control's count, whose paths share cells that the ECO resized on paths
through the change.

.. image:: r23_release14_final.png
   :width: 480

Release run
-----------

``signoff run signoff/scioto_bmc_release14.toml --release -j 12 --out
build/signoff-release14-release`` ran in the same clone on CPUs 0 to 9,
after ``make signoff``.

It started at 00:39 and ended after 32 minutes with exit status 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  frozen       4 of 4 items passed, 210 s
   PASS  bench        16 of 16 items passed, 1628 s
   PASS  power        4 of 4 items passed, 1688 s
   PASS  ir           2 of 2 items passed, 1796 s
   PASS  mutants      2 of 2 items passed, 1837 s
   PASS  gatesim      24 of 24 items passed, 1897 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scioto_bmc_release14: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open, and the record check compared the run's figures with
those that ``make signoff`` had just written for the same build. Release
1.4 is declared at commit ``3478321``. From the start of ``make signoff``
to the end of the release run took 1 hour 52 minutes.

What failed or was not checked
------------------------------

- Laid out anew from release 1.4's RTL, speed grade 2 missed the coupling
  estimate, and the kept layout is an ECO on the grade's own layout of
  release 1.3's RTL instead.
- Releases 1.0 to 1.2 were not timed against the new shift constraints,
  and ``make signoff-all`` would judge releases 1.0 to 1.3 with them.
- The register reset test reads CONTROL and PROFILE_HIGH only, on the RTL.
  The review of the patch ran a unit-level simulation and formal checks
  that are not kept in the repository.
- The grade's release run was not repeated. Its open rows are those of
  run 22.

.. image:: r23_sg2_final.png
   :width: 480
