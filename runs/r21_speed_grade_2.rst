Run 21: release 1.3's hand-off timing and checks, and speed grade 2's layout
============================================================================

This run closed three items on release 1.3 and built speed grade 2, the same
block at 846.5 ps, up to a whole sign-off on the working build. Commits
``4c7b718`` to ``d023dd4`` hold the release 1.3 items and the grade's tools,
and ``1ad6011`` the grade.

Hand-off timing of release 1.3
------------------------------

``make handoff-compare`` failed on release 1.3 with 1,216 arcs beyond 3 ps.
Two causes were found. The comparison measured each arc from the block's
pin, while sign-off books the wire behind a driven input pin into the
driver's delay, so only figures measured from the driver's input can agree.
And the views were written with the router's own extraction, which moved
some clock-to-output arcs by up to 6.2 ps against sign-off at FF. The
comparison now times the view as a cell of a small top level under the
block's clocks, derates, drivers and loads, and compares arcs from the ideal
clock edge and the external delay. The integrator applies the 5%
cell-delay derate to the macro's arcs, and the views are written with the
sign-off run's parasitics (release 1.3.1's views of release 1.3's layout).
``make signoff-timing13`` runs the comparison after the whole sign-off.

.. code-block:: text

   compare_handoff_timing: SS: every compared arc within 3 ps, view minus sign-off -0.69 to +1.18 ps
   compare_handoff_timing: FF: every compared arc within 3 ps, view minus sign-off -0.67 to +1.10 ps
   compare_handoff_timing: PASS, 2408 arcs at SS and FF within 3 ps

.. list-table::
   :header-rows: 1

   * - Views and comparison
     - Arcs beyond 3 ps
   * - release 1.3's views, pin-to-pin comparison (run 20)
     - 1,216
   * - release 1.3's views, comparison from the driver's input
     - 14 at FF, -6.15 to +4.09 ps
   * - release 1.3.1's views, sign-off parasitics
     - 0

``make handoff-compare-broken`` caught four bad copies, among them a view
whose clock-to-output arcs carry the derate a second time (308 arcs) and a
view written with other parasitics. ``tests/handoff/probe`` repeats run
20's ``clk_reg`` diagnosis: under the driver the pin arrives at 9.86 ps with
no wire, and with an ideal pin the wire shows as 2.35 ps late.

Known-risks report
------------------

The report's tightest global-route area is now measured on its own global
route of the final placement, as the fullest area of 4 x 4 gcells over M2 to
M7 with the obstructions taken off. On release 1.3 it is (132.8, 42.2) to
(135.1, 44.5) um at 70% of its free tracks, and on release 1.0 (49.0, 42.2)
to (51.3, 44.5) um at 70%, with no area above 100% in either. Every other
line of the report is unchanged. ``make risks-broken`` caught five bad
copies.

Sign-off time
-------------

``make signoff`` now signs off the current releases in whole and holds
releases 1.0 to 1.2 to the files that their sign-off runs judged
(``runs/judged.sha256``, ``make rebuilt-check``), with their function
checks on three CPUs of their own. A copy of the tree with the grade's
first changes to the flow scripts rebuilt all four releases from an empty
build folder to the judged DEF, GDS and netlists in 27 min 41 s on five
CPUs, and with the final scripts, from that build's synthesis on, in
21 min 41 s, again to the judged files. The lanes were budgeted from these
step times:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - rebuild of releases 1.0 to 1.3 (five CPUs)
     - 27.7 min
   * - speed grade 2, RTL to GDS (five CPUs)
     - 4 min
   * - whole sign-off of the grade (-j 10 on ten CPUs)
     - 49 min (55 beside other work)
   * - release 1.3's release run (-j 10 on ten CPUs, run 20)
     - 52 min
   * - model build of release 1.1's testbench, alone on one CPU
     - 20.8 min
   * - proof of release 1.3's update unit (run 20)
     - 14.4 min

``make signoff`` was started in a fresh clone of ``becbe48`` late in the
session. Its builds lane rebuilt releases 1.0 to 1.3 on CPUs 0 to 5 in
18 minutes, beside the grade's build on CPUs 6 to 11, and ``make
rebuilt-check`` found all 16 judged files the same:

.. code-block:: text

   signoff: builds ended at 07:36:31 after 18 min with status 0
   rebuilt-check: same  build/flow_timing13/final/scioto_bmc.def  402a590314e47327
   rebuilt-check: PASS on build/flow build/flow_eco build/flow_timing build/flow_timing13

The run could not end within the session, so the five-hour bar with the
grade's lane and the release run after it is not shown yet. CI leaves the
function checks of releases 1.1 to 1.3 and of the grade to ``make
signoff``, because each compiles release 1.1's testbench. ``.ci/run`` from a
fresh clone of ``0d36a11`` with an empty ``HOME`` passed 12 steps in 846 s
on 15 CPUs. Release 1.0's function checks on their own four CPUs were the
long pole (bench, coverage and mutants ended 936 s into the step in the run
before), and the grade's steps beside speed grade 1's ended with them at
11 minutes.

Speed grade 2
-------------

The grade is release 1.3's RTL at 846.5 ps. Laid out as it stands, release
1.3 reached placement 20.7 ps short with ideal clocks, and after the tree
and repair its worst end was ``u_sample_input.p_data[80]`` at -9.0 ps,
``adc_valid`` through the mask to the 96 sample registers (``make
placed-paths STAGE=cts``). With ``eco/sg2.patch`` each ADC data pin drives
one register in a 6 um strip along the west edge and the mask follows the
registers, and the same stage ended at +27.3 ps. No register-to-register
stage lost its margin at placement: after the tree the worst were the
correlator's accumulator and the update's leak, both above +27 ps, so no
other RTL change was made. Every trial's placed timing at SS, with scan
flops, clock gates, OCV and uncertainty, was above zero before it was
routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change and its cause
     - Placed, after the tree (ps)
     - Routed, plain (ps)
     - Coupling estimate, setup / hold (ps), ends within 10 ps
   * - base
     - release 1.3's RTL and settings at 846.5 ps
     - +3.2, ``p_data[80]`` at -9.0 by the report
     - not routed
     -
   * - 1
     - the patch; speed grade 1's router settings
     - +27.3
     - +20.2 (sign-off)
     - +0.4 / +7.2, 71
   * - 2
     - routed repair aimed at 10 ps under coupling, a round for any gain
     - +27.3
     - +30.1
     - +0.2 / +7.2, 12; the update's leak from the bank, whose clock comes
       90 ps later and whose flop drives 7.4 fF at 172 ps
   * - 3
     - repair may size scan flops up to ``SDFHx4``
     - +18.7
     - +33.9 (sign-off)
     - +12.2 / +7.0, none; but ``p_valid`` drives 336 loads, so the fanout
       report fails
   * - 4
     - ``p_valid`` copied by placed timing, copies among their loads
     - +11.5
     - +23.1
     - -0.6 / +6.5; the ``adc_valid`` wire to 23 spread copies
   * - 5
     - the copies kept in the west strip
     - +24.6
     - +47.1
     - 119 input hold misses once the reference register is taken on
       extracted wires
   * - 6
     - the routed repair reads the constraints on extracted wires
     - +25.4
     - +33.9 (sign-off)
     - +0.4 / +6.8, 57, all ADC inputs

Trial 5 showed that the port budgets' reference register, which the
constraints take from the clock arrivals when they are read, differed
between the flow's routed repair, the coupling estimate and sign-off. The
coupling estimate now reads the constraints on extracted wires as sign-off
does, which moves release 1.3's estimate from +4.4 to +4.5 ps with 26 ends
within 10 ps (28 before), and the grade's routed repair reads them again
before it starts. Trial 3's +12.2 ps came from the estimate's old reading
and does not stand.

Trial 6 is the grade's layout. ``make signoff`` in a fresh clone of
``becbe48`` rebuilt it to the same final DEF (``44c34f5b41b72407...``). Its ADC inputs carry the hold buffers that
the early edge of the converter's data needs at FF (about 13 to 18 ps of
coupled hold slack), and each buffer costs about 22 ps of setup at SS, so
the coupled ADC window ends at +0.4 ps of setup. The aim of +10 ps of
coupled setup is missed on those 57 ends, and on no other.

.. image:: r21_sg2_final.png
   :width: 700

Sign-off of trial 6 with the rows of ``signoff/pending`` in place,
``signoff run signoff/scioto_bmc_sg2.toml --record -j 10`` on ten CPUs, in
49 min (lines of the passing layout, timing and equivalence checks and of
every open one):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 183 s
   PASS  slack        36 of 36 items passed, 285 s
   PASS  frozen       3 of 3 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 459 s
   PASS  clocks       16 of 16 items passed, 725 s
   PASS  routing      6 of 6 items passed, 1819 s
   OPEN  bench        10 of 16 items passed, 2235 s
   OPEN  mutants      0 of 1 items passed, 2547 s
   OPEN  coverage     1 of 2 items passed, 2547 s
   OPEN  gatesim      12 of 24 items passed, 2592 s
   PASS  drc          3 of 3 items passed, 2699 s
   PASS  equiv        6 of 6 items passed, 2702 s
   PASS  rtl          7 of 7 items passed, 2858 s
   OPEN  power        0 of 1 items passed, 2951 s
   OPEN  ir           0 of 1 items passed, 2951 s
   OPEN  goals        6 of 9 items passed, 0 s
   SIGNOFF OPEN scioto_bmc_sg2 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults, record

The first whole run, 55 minutes beside other work and before the rows for
the checks that replay the testbench were written, ended ``SIGNOFF FAIL``
on the same checks and on the missing record row. The ``--record`` run
wrote the grade's row of ``runs/signoff.csv``.

The project's own scripts on trial 6:

.. code-block:: text

   scan-shift: PASS on build/flow_sg2/final/scioto_bmc.v, seed 1, 6 s
   reset-xcheck: PASS on the RTL in build/sg2/rtl, TERMS 4, seed 1, 1 s
   reset-xcheck-netlist: PASS on build/flow_sg2/final/scioto_bmc.v, TERMS 4, seed 1, 4 s
   lockstep: PASS, release 1.1 against release_sg2, seed 1, 20000000 cycles, 117 s
   proof: PASS, speed grade 2's sample input against release 1.3's, unbounded, 4-step induction, 1 s
   spread of A1..C: 72.8 ps (limit 120)
   largest: 16 functional sinks, 16 pins on one output net; 0 registers over 16
   slvt         11806 cells, 22.5% of cells (limit 28%)
   utilization  pass  place stage 0.561 of the core (bar 0.62), start 0.530
   utilization  pass  final stage 0.597 of the core (bar 0.62), start 0.530
   compare_handoff_timing: PASS, 2408 arcs at SS and FF within 3 ps
   compare_lef: PASS, the same outline, pins and pin shapes
   lockup-links: PASS on build/flow_sg2/final/scioto_bmc.def
   crosstalk-classes: PASS (setup slow: 0 ends miss, worst 0.4 ps; hold fast: 0 ends miss, worst 6.8 ps)
   adc inputs   setup     33.9 ps  adc_data[5] -> u_sample_input.held[5]$_DFF_P_/D, 59.3 um of wire
   ddc outputs  setup    186.0 ps  u_weighted_sum.g_lane[5].ddc_lane[3]$_SDFF_PP0_/QN -> ddc_data[73], 242.8 um of wire
   channels: tightest global-route area (49.0, 42.2) - (51.3, 44.5) um, 69% of its free tracks (701 of 1016), 0 of 79611 areas of 4 x 4 gcells above 100%

Speed grade 1 against speed grade 2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs 19 and 20)
     - Speed grade 2 (run 21)
   * - Period
     - 888.8 ps
     - 846.5 ps
   * - Setup at SS, hold at FF
     - +23.1, +12.1 ps
     - +33.9, +12.2 ps
   * - Coupling estimate, setup at SS, hold at FF
     - +4.4, +5.9 ps
     - +0.4, +6.8 ps
   * - Stage spread
     - 98.3 ps
     - 72.8 ps
   * - Placed cells, SLVT share, utilization
     - 52,498, 19.0%, 59.2%
     - 52,435, 22.5%, 59.7%
   * - Power, IR drop
     - 47.04 mW, 1.27%
     - not measured (``signoff/pending``); about 49 mW estimated

What is not done
----------------

- Six runs of the locked testbench fail on the grade, with no compared
  group mismatching, and with them the checks that replay them (the runs on
  the netlists, coverage, mutants, power, IR drop and the bench goals), all
  listed in ``signoff/pending``. The grade's verdict is ``SIGNOFF OPEN``,
  its power and IR drop are not measured, and release 2.0 cannot pass the
  release bar until the testbench's read-back requirement is restated for
  the grade.
- The aim of +10 ps of coupled setup is missed on the grade's 57 ADC input
  ends (+0.4 ps).
- The clean ``make signoff`` of five configurations, the grade's release run
  and the CI time with the grade's steps were not measured.
