Run 12: the ECO of release 1.1 closed at setup, and its coupling
================================================================

Run 11 left the ECO of release 1.1 (``make eco``, ``flow/eco.tcl``) short of
setup at SS on paths from ``u_cal_control.count`` to ``u_update.next_coef``.
This record covers the ECO layouts made after it, from the release 1.0
database that ``make`` rebuilt on this machine (its final stage times at
+24.0 ps setup at SS and +12.4 ps hold at FF in the flow's own report, as in
run 09). Slacks below are the ECO's own report on extracted wires unless
marked as the sign-off command's, and the coupling figures are the router's
coupling estimate of the final stage (``make crosstalk-final``), which the
sign-off command does not make.

Setup: the copied cones placed by timing
-----------------------------------------

The committed ECO of run 11 gave -10.9 ps here (5,660 cells added, 8,351
nets routed again; its routed repair's one round was undone). The failing
path was 290.7 um long between a start and an end 35.8 um apart, with
135 ps of wire delay where the best buffered wire would take 12 ps
(``report_failing_paths``). The copied cones were spread by
``global_placement -incremental -skip_io``, and ``-skip_io`` also turns the
placer's timing off. The ports are fixed, so the option was not needed.

With ``global_placement -incremental -timing_driven`` (commit ``de22fc1``)
the same ECO met setup with +16.9 ps, needed no routed repair, added 5,003
cells and routed 7,704 nets again. The ports' DEF section stayed
byte-identical to release 1.0's. A whole sign-off run of that layout
(``make signoff-eco-full``) passed every check but ``record``, which had no
row for the configuration yet: setup +21.4 ps at SS, hold +12.1 ps at FF,
``frozen`` 5 of 5 (pins, pin order, outline, clock tree, with the three
first-phase flip-flops as the only excepted change), ``equiv`` 6 of 6,
``cells_added`` 5,003, ``cells_removed`` 3,837, ``cells_moved`` 0 and
``nets_rerouted`` 12,833 by the sign-off command's count.

Coupling
--------

The coupling estimate of that layout was -143.5 ps of setup at SS and
-9.8 ps of hold at FF, against release 1.0's -10.6 ps and +7.6 ps on the
same machine. The ECO routes its change with the plain timing, while release
1.0's routing stage routed and repaired under the router's coupling model.

- Hold: the worst ends were ``u_update.first_phase[1]/SI`` and
  ``u_update.limit[0,1,3]/D``. The first is the new scan link into the
  first-phase flip-flops, from a chain 7 flip-flop of the image filter
  120 um away; the others come from the core reset's synchronizer. On plain
  wires both meet hold by 52.5 ps; beside switching neighbours the early
  edges of these long wires come 62 ps sooner.
- Setup: the worst ends are ``u_update.quotient[3][14..16]`` and
  ``u_update.next_coef``. The leak of release 1.1 reads every coefficient a
  second time, in the update's first stage, so that each of the 320 bank
  outputs now also runs to the update's term select. On the worst path a new
  INVx1 drives 13.8 fF at 176 ps of slew, which the coupling model puts at
  225 ps in place of 78.

Trials, each a modified copy of ``flow/eco.tcl`` that was not committed,
with the same release database and thread count:

.. list-table::
   :header-rows: 1

   * - ECO trial
     - Cells added
     - Setup at SS, plain (ps)
     - Coupling estimate, setup SS / hold FF (ps)
   * - timed placement (commit ``de22fc1``)
     - 5,003
     - +16.9
     - -143.5 / -9.8
   * - and every step under the coupling model
     - 6,551 (over the 5,900 bound)
     - +14.3
     - -100.5 / +6.2
   * - and only the routed repair under the coupling model
     - stopped: its rounds stayed at -158 ps in its own view
     -
     -
   * - plain, 25 ps setup margin before routing, routed repair coupled
     - 5,747
     - +21.9
     - -137.8 / +5.7
   * - plain, slew repaired to 30% of the 320 ps limit
     - 5,727
     - +7.9
     - -148.7 / +3.6
   * - plain, slew repaired to 20% of the limit
     - 7,297 (over the bound)
     - +4.1
     - -121.4 / +2.8
   * - plain, 20 ps hold margin in the routed rounds
     - 5,550
     - +16.7
     - -144.0 / -9.8
   * - double spacing on M2 to M7 for the 983 changed nets over 20 um
     - stopped at 31,080 rule violations
     -
     -
   * - double spacing on M4 to M7 only
     - failed: 2,042 rule violations after the first routed round
     - -11.5 after detailed routing
     -
   * - timed placement, hold repaired under the coupling model (kept)
     - 5,415
     - +17.2
     - -139.3 / +7.9

The kept ECO (commits ``b58a076`` and ``b373739``) repairs hold in its routed
rounds under the coupling model, as the routing stage does, which closes the
hold side of the estimate (+7.9 ps at FF). No trial brought the setup side
near release 1.0's: 510 ends miss it in the estimate, against 24 in release
1.0, and 410 of them are the update's changed registers (all 320
``next_coef`` bits, 90 ``quotient`` bits and the four ``limit`` flags). The
rest are release paths beside the new wires (49 in the weighted sum, 14 in
the sample input). The sign-off command does not time coupling, so this is
the ECO's main open risk, stated in the integration notes.

Sign-off of the kept ECO
------------------------

``make signoff-eco-record`` ran the whole sign-off of the kept ECO with
``--record`` in 27.5 minutes on 15 cores and ended ``SIGNOFF PASS
scioto_bmc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``. It wrote the configuration's 16 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        13 of 13 items passed
   figures: ... cell_area_um2=7216.5 wire_length_um=3.9597e+05 power_mw=46.278
     period_ns=0.8888 setup_slack_ns=0.022254 hold_slack_ns=0.01208 ...

The ECO's figures in that run: ``cells_added`` 5,415 (bound 5,900),
``cells_removed`` 3,837 (bound 4,000), ``cells_moved`` 0, ``cells_resized``
0 and ``nets_rerouted`` 13,312 (bound 18,000).

Other figures of the kept ECO
-----------------------------

These were made on the kept ECO's layout in ``build/flow_eco``.

- ``make reports STAGE=final FLOW=build/flow_eco``: stage spread 114.2 ps
  (limit 120), unchanged from release 1.0, since the correction stages were
  not touched.
- The floorplan and scan check on the ECO's final stage passed
  (``make check-floorplan STAGE=final FLOW=build/flow_eco``): chains of 817
  and 818 flops, 6,538 of 6,538 scan flops chained. The first-phase
  flip-flops went onto chains 7 (two) and 4 (one), which now hold 818 flops
  and no longer invert.
- The scan shift through all eight chains (13,222 bits compared) and the
  four-state reset checks of the patched RTL and of the ECO netlist passed.

.. image:: r12_eco_final.png
   :width: 480

The picture is the kept ECO's final stage. Run 13 repeats every check on it
from a clean checkout.
