Run records
===========

One row for each run that decided something. Slacks are at the slow corner
(setup) and the fast corner (hold). Figures of placement runs use estimated
wires and ideal clocks; figures of routed runs come from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Die (um2)
   * - ``r01_terms_sweep`` TERMS 2, 3, 4
     - placed
     - +13.2, +55.8, +26.6
     - 0
     -
     -
     -
     -
   * - ``r02_terms3_place``
     - placed
     - +3.2
     - 0
     -
     - 0 (global)
     -
     - 21,280
   * - ``r03_terms4_place``, kept floorplan
     - placed
     - -5.1
     - -5.1
     -
     - 0 (global)
     -
     - 26,587
   * - ``r03_terms4_place``, profile SRAM in the corner
     - placed
     - -21.2
     - -55.6
     -
     - 5 tracks at the last shown iteration
     -
     - 26,587
   * - ``r04_route_first_signoff``
     - routed, whole sign-off (FAIL on configuration)
     - +28.5
     - 0
     - +10.2
     - 0
     - 0
     - 26,587
   * - ``r05_final_signoff``
     - routed, whole sign-off, SIGNOFF PASS, stage balance missed
     - +26.3
     - 0
     - +10.6
     - 0
     - 0
     - 26,587
   * - ``r06_balanced_signoff``
     - routed, whole sign-off, SIGNOFF PASS, own scripts pass
     - +19.6
     - 0
     - +9.9
     - 0
     - 0
     - 26,587

   * - ``r07_shift_timing``, run 06 layout with both shift clocks in step
     - routed, ``--only`` timing and crossings checks
     - +19.6
     - 0
     - +9.9 (shift -168.3 before the pin exceptions)
     - 0
     - 0
     - 26,587
   * - ``r08_crosstalk``, coupling in view, BUFx4f skew buffers
     - routed, whole sign-off (FAIL on record and a mid-run SDC edit),
       stage balance missed
     - +25.5
     - 0
     - +10.5
     - 1 track at global route
     - 0
     - 26,587
   * - ``r08_crosstalk``, coupling in view, BUFx3 skew buffers
     - routed, ``--only slack,electrical,clocks``, then ``--record``
     - +22.3
     - 0
     - +12.1
     - 0 at global route
     - 0
     - 26,587

   * - ``r09_clean_signoff``, clean checkout of ``c457314``
     - routed, whole sign-off, SIGNOFF PASS, own scripts pass
     - +22.3
     - 0
     - +12.1
     - 0
     - 0
     - 26,587
   * - ``r10_handoff_release``, same build
     - hand-off views read back, ``--release`` run
     - +22.3
     - 0
     - +12.1
     - 0
     - 0
     - 26,587

   * - ``r11_eco_release_1_1``, ECO layouts of release 1.1
     - routed ECO, own report only, no sign-off
     - -4.6 at best with every flop on a chain
     - 
     - +12.4
     - 
     - 0
     - 26,587

   * - ``r12_eco_closure``, ECO of release 1.1 placed by timing
     - routed ECO, whole sign-off with ``--record``, SIGNOFF PASS
     - +22.3
     - 0
     - +12.1
     - 
     - 0
     - 26,587
   * - ``r13_release_1_1``, clean checkout of ``29f839e``, both releases
     - routed, both whole sign-offs SIGNOFF PASS, own scripts pass,
       ``--release`` run of 1.1, hand-off views of 1.1
     - +22.3 (1.0), +22.3 (1.1)
     - 0
     - +12.1 (1.0), +12.1 (1.1)
     - 0
     - 0
     - 26,587

   * - ``r14_crosstalk_classes``, coupling estimate of releases 1.0 and
       1.1 by class
     - routed, router's coupling estimate only
     - -10.6 (1.0), -139.3 (1.1) with coupling
     - -43.6, -44,022.2 with coupling
     - +7.6, +7.9 with coupling
     - 
     - 
     - 26,587
   * - ``r15_timing_eco``, release 1.2's timing ECO, attempts a to e
     - routed ECO, router's figures and ``--only`` checks
     - -15.3 (c), -43.3 (e) with coupling; +20.9 (c), +23.7 (e) plain
     - -118.5 (c), -333.8 (e) with coupling
     - +12.3 (c), +12.4 (e) plain
     - 
     - 0
     - 26,587
   * - ``r16_clean_three_releases``, clean checkout of ``7d85a55``
     - 1.0 and 1.1 SIGNOFF PASS with own scripts; 1.2 stopped on clock slew
     - +22.3 (1.0), +22.3 (1.1)
     - 0
     - +12.1 (1.0), +12.1 (1.1)
     - 0
     - 0
     - 26,587
   * - ``r17_timing_eco_release``, release 1.2: clean checkout of
       ``72b1c1e``, release run
     - 1.0, 1.1 and 1.2 SIGNOFF PASS with own scripts; release run of 1.2 SIGNOFF PASS
     - +21.0 (1.2); -27.1 with coupling
     - 0; -133.4 with coupling
     - +11.7 (1.2); +1.8 with coupling
     - 0
     - 0
     - 26,587
   * - ``r18_end_causes``: the cause of each end under the coupling
       estimate, releases 1.0 to 1.2
     - report only
     - -27.1 with coupling (1.2)
     - -133.4 with coupling (1.2)
     - +1.8 with coupling (1.2)
     - 
     - 
     - 26,587
   * - ``r19_release_1_3``, release 1.3 candidate: seven ECO trials, its
       sign-off on the working build, a clean checkout of ``2f17af4``
       stopped before its sign-offs ended
     - 1.3 SIGNOFF PASS (``--record``, working build); no release run
     - +23.1 (1.3); +4.4 with coupling
     - 0; 0 with coupling
     - +12.1 (1.3); +5.9 with coupling
     - 0
     - 0
     - 26,587
   * - ``r20_release_1_3_signoff``, release 1.3: clean checkout of
       ``af7032e``, release run, hand-off views
     - 1.0 to 1.3 SIGNOFF PASS with own scripts; release run of 1.3 SIGNOFF PASS
     - +23.1 (1.3); +4.4 with coupling
     - 0; 0 with coupling
     - +12.1 (1.3); +5.9 with coupling
     - 0
     - 0
     - 26,587
   * - ``r21_speed_grade_2``, release 1.3's hand-off comparison and risk
       report, speed grade 2 at 846.5 ps: six trials and a whole sign-off of
       the last on the working build
     - routed, whole sign-off of the grade SIGNOFF OPEN (bench open on the
       locked testbench's read-back count)
     - +33.9 (grade); +0.4 with coupling
     - 0; 0 with coupling
     - +12.2 (grade); +6.8 with coupling
     - 0
     - 0
     - 26,587

   * - ``r22_clean_signoff_grade``, clean ``make signoff`` of ``a8a0e41``
       (releases 1.0 to 1.3 rebuilt, 1.3 and the grade signed off), the
       grade's ``--release`` run
     - 1.3 SIGNOFF PASS, grade SIGNOFF OPEN, make signoff PASS in 148 min;
       grade's release run SIGNOFF FAIL on the pending rows
     - +23.1 (1.3), +33.9 (grade); +4.5 and +0.4 with coupling
     - 0; 0 with coupling
     - +12.1 (1.3), +12.2 (grade); +5.9 and +6.8 with coupling
     - 0
     - 0
     - 26,587

   * - ``r23_release_1_4``, release 1.4 as an ECO on release 1.3 and on
       the grade's own layout, clean ``make signoff`` of ``3478321`` and
       release 1.4's ``--release`` run
     - 1.4 SIGNOFF PASS, grade SIGNOFF OPEN, make signoff PASS in 78 min;
       release run SIGNOFF PASS, 30 passed
     - +25.2 (1.4), +33.8 (grade); +1.1 and +0.3 with coupling
     - 0; 0 with coupling
     - +12.1 (1.4), +11.7 (grade); +5.9 and +6.7 with coupling
     - 0
     - 0
     - 26,587

``signoff.csv`` holds the main figures of the layout of runs 09 and 10 under
``scioto_bmc``, those of release 1.1's ECO layout of run 12 under
``scioto_bmc_eco``, and those of release 1.2's layout of commit ``cf04f59``
under ``scioto_bmc_timing`` (run 17), and those of release 1.3's layout of
trial 7, the same DEF as ``make eco-timing13`` builds, under
``scioto_bmc_timing13`` (run 19), and those of release 1.4's layout and of speed grade 2's layout of commit
``3478321`` under ``scioto_bmc_release14`` and ``scioto_bmc_sg2`` (run
23), from the clean ``make signoff SIGNOFF_RECORD=--record``. It is
written by the sign-off command's ``--record`` option. Do not edit it by hand.
