Run 17: release 1.2, balanced chains, sized clock leaves and the release run
============================================================================

Run 17 finishes release 1.2's timing ECO. Three changes to ``flow/eco.tcl``
follow run 16: the scan chains are evened out where they meet
(commit ``3fab049``), a routed repair round that loses setup under the
coupling model is taken back (``6dc7e63`` and ``3fab049``), and the update
clock's leaves are sized for their routed wires (``cf04f59``). The trials
below were built with ``make eco`` into folders of their own, at six threads
on six CPUs, from release 1.1's final database; figures are the ECO's own
summary (plain and coupled worst slacks of the final stage) unless a line
names the sign-off command. The trials' builds were not kept.

Trials
------

Setup at SS and hold at FF of the final stage; "coupled" is the router's
coupling estimate, "plain" the same timing without it. Release 1.1's plain
figures are +17.2 and +12.3 ps on the ECO's own timing (+22.3 and +12.1 ps
by the sign-off command).

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added
     - Plain setup (ps)
     - Coupled setup (ps)
     - What it showed
   * - 1. every new register on its chain's exact share, by least-cost
       assignment
     - 6,784
     - -1.6
     - -50.8
     - hold buffers on ``adc_valid`` to ``p_data`` at the global-route
       stage, put there under the coupling model (-41.8 ps of hold there),
       took the plain setup; median link 28.8 um, first-phase links 54 um,
       so the assignment was dropped
   * - 2. as 1, with wider spacing on late nets
     - 6,784
     - -1.6
     - -50.8
     - no effect; the layout was identical
   * - 3. as 1, hold margin 0
     - 
     - +1.0
     - -47.4
     - 
   * - 4. as 3, repair effort high
     - 
     - +21.0
     - -53.8
     - hold 12.1 plain, 5.6 coupled
   * - 5. paths from input ports not opened for repair
     - 6,699
     - +21.1
     - -80.0
     - the input paths keep release 1.1's cells
   * - 6. as 5, hold margin 0
     - 6,299
     - +20.6
     - -82.3
     - 
   * - 7. as 5, routed rounds as trials and a hold-only round after a
       round taken back
     - 6,701
     - +21.0
     - -60.5 (43 ends)
     - floorplan and scan check and scan shift passed
   * - 8. as 7, hold margin 0 and effort high
     - 
     - +17.6
     - -50.9
     - hold 8.3 plain
   * - 9. as 7, setup repair may spend 40% of area for 1% of period
     - 
     - +15.7
     - -56.0
     - 
   * - 10. as 7, hold margin 0
     - 
     - +20.5
     - -59.2
     - 
   * - 11. as 7, effort high
     - 6,884
     - +19.0
     - -51.0
     - 13 minutes
   * - 12. as 7, with a threshold-voltage swap stage on the missing paths
     - 
     - 
     - -60.1
     - two cells swapped; the stage was removed
   * - 13. nearest pairs under the ceiling share, then evened out
       (commit ``3fab049``)
     - 6,616
     - +21.3
     - -24.9
     - clock slew 60.094 ps at TT on 5 pins, over the limit of 60 (sign-off
       command, ``--only clocks``)
   * - 14. as 13, each new register on the leaf whose buffer is nearest
     - 6,268
     - +21.9
     - -37.2
     - trial option ``ECO_CLOCK_LEAF_NEAREST=buffer``
   * - 15. as 13, at most 38 registers a leaf
     - 6,621
     - +19.5
     - -36.5
     - trial option ``ECO_CLOCK_LEAF_SINKS=38``
   * - 16. as 13, clock leaves sized on their routed wires (kept, commit
       ``cf04f59``)
     - 6,616
     - +21.2
     - -27.1 (22 ends)
     - coupled hold +1.8 ps at FF; clock slew 42.3 ps at TT

Empty cells were not written down when the trial ran.

The routed coupling estimate moves by 10 to 20 ps on changes that leave the
plain timing within a few picoseconds (trials 13 to 16), because the repair
rounds start from different placements of the same cones. Trial 13 has the
best estimate but breaks the sign-off command's clock slew limit, so trial
16 is kept.

The clock slew
--------------

Trial 13 put eight new registers on leaf 4 of the update clock beside
release 1.1's three first-phase flip-flops, which already sat on a long
branch of that leaf. With 40 sinks and 16.1 fF of wire the leaf's SLVT
BUFx6f gave 47.6 ps at its output and 60.09 ps at the far registers at TT,
76.4 ps at SS, where the other leaves gave at most 46.1 ps at TT (a timing
of the sign-off command's own TT and SS parasitics of that layout, read
with OpenSTA). The placement estimate gave leaf 4 62.1 ps at SS, no worse
than leaf 17, so a rule at placement could not have found it. The ECO now
times, after its routed repair rounds, the clock pins of each leaf that took
new registers on the extracted wires, and a leaf over the tree builder's aim
of 60 ps at SS takes the next of the tree's buffer sizes as an SLVT cell and
is placed and routed again with its nets, up to two passes:

.. code-block:: text

   pass 1: leaves 4, 7, 9, 14, 17 at 79.2, 64.6, 63.4, 60.4, 62.4 ps -> BUFx8
   pass 2: leaf 4 at 67.1 ps -> BUFx12f; all others 58.5 ps or less

The sign-off command then gives 42.3 ps of clock slew at TT (``--only
frozen,slack,clocks``: 5 of 5, 36 of 36 and 16 of 16 passed; setup at SS
+21.0 ps, hold at FF +11.7 ps).

Clean sign-off of three releases
--------------------------------

Commit ``72b1c1e`` was cloned into a fresh folder with an empty build folder
and ``make signoff BACKEND_CPUS=0-14`` ran there with an empty environment
but for ``PATH``, ``HOME``, ``PYTHON_EXE`` and ``FLOW_HOME``, on a machine
that had none of the earlier builds. It rebuilt release 1.0, signed it off
and ran every project script on it, did the same for release 1.1, and then
for release 1.2. To save time, release 1.2's ECO was built in that clone by
``make eco-timing`` while release 1.1's sign-off was running; ``make
signoff`` then found it up to date by its input stamps.

.. code-block:: text

   SIGNOFF PASS scioto_bmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scioto_bmc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scioto_bmc_timing: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scioto_bmc_timing: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

Excerpt of the ``--release`` run's output:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 203 s
   PASS  frozen       5 of 5 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 563 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7363.6 wire_length_um=4.0704e+05 power_mw=46.586
     period_ns=0.8888 setup_slack_ns=0.02098 hold_slack_ns=0.011669 timed_endpoints=28236

The ``--release`` run of release 1.2's configuration (``signoff run
signoff/scioto_bmc_timing.toml --release``) ran on the same build in 46
minutes; its report gives ``release: true`` and no check left out. It was
started as soon as release 1.2's sign-off had passed, while ``make signoff``
was still running release 1.2's own scripts, which then all passed. ``make
handoff-timing`` then built release 1.2's hand-off views from the same
database and read them back: the LEF, each corner's Liberty, both modes'
SDC and the GDS passed (``check-handoff: PASS on build/flow_timing/handoff``).

Both earlier configurations' ``record`` checks compared 18 figures with
``runs/signoff.csv`` and passed; release 1.2's compared the row written by a
``--record`` run on commit ``cf04f59``'s layout, which is the same layout
(final DEF sha256 ``4c3992b91fa1b23d...`` in both builds).

On all three layouts every project script passed: the lockup links in
shift, the power breakdown, the known risks, the stage and fanout reports,
the floorplan and scan check, the scan shift through all eight chains and
both four-state reset checks. On release 1.2 the stage spread is 114.2 ps
(limit 120), no sample or regressor register drives more than 15 loads, the
chains hold 830 and 831 flops, the scan shift compared 13,430 bits and the
lockup links met setup and hold at SS and FF. ``make crosstalk-timing``
reported the coupling estimate as open (22 ends, listed in
``signoff/pending``), and the reports of releases 1.0 (24 ends) and 1.1 (510
ends) ran beside it. ``make signoff`` ended with status 0.

Release 1.2 before and after
----------------------------

Release 1.1 is run 13's figures, which this run's rebuild repeated (same
final DEF, the same sign-off figures and coupling estimate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (before)
     - Release 1.2 (after)
   * - coupling estimate, setup at SS
     - -139.3 ps, 510 ends, total -44,022.2 ps
     - -27.1 ps, 22 ends, total -133.4 ps
   * - coupling estimate, hold at FF
     - +7.9 ps
     - +1.8 ps
   * - sign-off setup at SS, hold at FF (plain)
     - +22.3 ps, +12.1 ps
     - +21.0 ps, +11.7 ps
   * - shift setup at SS, hold at FF
     - +4.64 ns, +12.1 ps
     - +4.64 ns, +11.7 ps
   * - stage spread of the correction stages
     - 114.2 ps
     - 114.2 ps
   * - placed cells, cell area
     - 50,438, 7,216.5 um2
     - 52,023, 7,363.6 um2
   * - wire length, vias
     - 395,971 um, 494,108
     - 407,041 um, 518,808
   * - timed endpoints
     - 27,820
     - 28,236
   * - power on the workload (TT), IR drop
     - 46.28 mW, 1.18%
     - 46.59 mW, 1.25%
   * - clock slew at TT, port skew
     - within 60 ps, 21.0 ps
     - 42.3 ps, 20.9 ps
   * - ECO figures of the frozen check (bounds)
     - 5,415 added, 3,837 removed, 0 resized, 0 moved; 13,312 nets routed
       again
     - 6,616 added (7,000), 5,031 removed (5,500), 504 resized (1,400),
       128 moved (1,400); 17,234 nets routed again (20,000)

The ECO's own summary of release 1.2 (``build/flow_timing/eco/summary.txt``):

.. code-block:: text

   cells added: 6616 (4991 copied from the cones, the rest by repair)
   cells removed: 5031
   registers added: 104, each on a scan chain
   cells of the release moved or resized: 531
   nets rerouted: 10574
   slow setup worst slack: 17.2 ps before, 21.2 ps after
   fast hold worst slack: 12.3 ps before, 12.4 ps after
   slow setup worst slack with coupling: -27.1 ps
   fast hold worst slack with coupling: 1.8 ps

The ECO's count of nets rerouted (10,574) is of nets whose wires it
removed; the sign-off command's frozen check counts 17,234 nets whose wires
differ from release 1.1's, which includes neighbours that the incremental
router moved.

Coupling estimate by class
--------------------------

Ends that miss setup at SS under the router's coupling estimate, by run 14's
groups, from ``make crosstalk-classes`` on this run's three final stages. No
end misses hold in any release (+7.6, +7.9 and +1.8 ps at FF).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - A. update, first stage
     - 0
     - 90, -139.3
     - 7, -27.1 (``leak_sum`` 3, ``quotient`` 3, ``coef_less_leak`` 1, from
       ``count``)
   * - B. update, last stage
     - 20, -3.4
     - 324, -131.4
     - 2, -10.0 (``restore`` and ``limit`` from ``sum``)
   * - C. release paths from the bank
     - 2, -10.6
     - 53, -109.1
     - 3, -9.8 (``core_rdata`` from ``coef``)
   * - D. release paths from ``next_coef``
     - 0
     - 19, -85.1
     - 1, -8.2 (``correction_q``)
   * - E. ``step`` fanout
     - 0
     - 2, -57.6
     - 0
   * - F. other release paths
     - 2, -1.9
     - 22, -26.7
     - 9, -4.9 (``regressor_q`` from ``a2_sample``, ``p_data`` from
       ``adc_valid``, a Hilbert sum register from ``p_data``)
   * - all
     - 24, -10.6
     - 510, -139.3
     - 22, -27.1

The worst path of release 1.2 runs from the calibration control's
``count[0]`` through the term select's buffer tree, the coefficient
multiplexers and an adder of full adders and majority gates into
``leak_sum[8]``: 27 cells, 78.3
ps of slack without coupling on that path and -27.1 ps with it. The
coupling slows its cells rather than its slews: the same slews with and
without it, and about 105 ps more delay over the path. The two longest
nets on it, after the select's buffer tree, run 42.8 and 52.9 um, mostly on
M6, with 9.0 and 10.9 fF of capacitance (``crosstalk_classes.rpt``, path 1).
Registering the term select a cycle earlier beside the bank would take the
select's wires out of this stage; that is an RTL change which this release
does not make, and it was not tried.

Channel usage
-------------

The risk report reads each ECO's own global route of its final placement.

.. code-block:: text

   release 1.0 (final placement's global route): 0 congested gcell edges in the core
     u_hist_0 | u_hist_1   17.0 x 84.0 um, 4449 cells, 44% of its area, 0 congested, most used edge 100% (M3, 16 of 16 free tracks), 318 of 25,899 edges full
     g_hist_2 | g_hist_3   17.0 x 84.0 um, 3108 cells, 28% of its area, 0 congested, most used edge 100% (M3, 16 of 16), 193 of 25,900 edges full
   release 1.1 (its ECO's own global route): 2 congested gcell edges in the core
     u_hist_0 | u_hist_1   17.0 x 84.0 um, 4451 cells, 44%, 0 congested, most used edge 100% (M3, 16 of 16), 315 full
     g_hist_2 | g_hist_3   17.0 x 84.0 um, 3135 cells, 29%, 0 congested, most used edge 100% (M3, 16 of 16), 253 full
   release 1.2 (its ECO's own global route): 2 congested gcell edges in the core
     u_hist_0 | u_hist_1   17.0 x 84.0 um, 4462 cells, 44%, 0 congested, most used edge 100% (M3, 16 of 16), 346 full
     g_hist_2 | g_hist_3   17.0 x 84.0 um, 3135 cells, 29%, 0 congested, most used edge 100% (M3, 16 of 16), 255 full

Repeatability
-------------

This run's machine was a new one, with none of the earlier builds. Every
ECO rebuilt to the same final DEF as before:

.. code-block:: text

   release 1.0                       7d405cbf5c9730c4...  as in run 16 (working build and clean clone)
   release 1.1                       5f994fa52dc277bd...  as in runs 13 and 16 (working build and clean clone)
   release 1.2, scripts of 3fab049   70b495b7834f4c88...  as built on the earlier machine
   release 1.2, scripts of cf04f59   4c3992b91fa1b23d...  trial 16 on CPUs 0-5, the working build on
                                                          CPUs 9-14, and the clean clone on CPUs 0-14

The ECO's summary figures of the three builds of ``cf04f59`` are the same
but for the run time.

What was not done
-----------------

- The coupling estimate of release 1.2 is not closed: 22 ends miss setup at
  SS by up to 27.1 ps. ``signoff/pending`` lists it under
  ``crosstalk-classes``, and ``make crosstalk-timing`` reports it as open.
- Release 1.2's hold under the coupling estimate is +1.8 ps at FF, less
  than release 1.1's +7.9 ps.
- The trials were each built once; their figures were not rebuilt.

.. image:: r17_timing_final.png
   :width: 700

The picture is of release 1.2's final stage (commit ``cf04f59``'s layout,
the same DEF as the clean run's).
