Run 20: release 1.3, clean sign-off of four releases and the release run
=========================================================================

Run 19 built release 1.3 and signed it off on its working build, but its
clean ``make signoff`` of the four releases was stopped before the
sign-offs ended. This run repeats it from a clean checkout, makes the
``--release`` run and builds the hand-off views, and finds the cause of the
``clk_reg`` latency offset between the views and the sign-off timing.

Clean sign-off of four releases
-------------------------------

Commit ``af7032e`` (run 19's records on top of ``2f17af4``, whose design
files it leaves unchanged) was cloned into a fresh folder with an empty
build folder, and ``make signoff`` ran there with an empty environment but
for ``PATH``, ``HOME``, ``PYTHON_EXE`` and ``FLOW_HOME``. It built release
1.0 in 5 minutes and signed it off on CPUs 0 to 4 while the three ECOs were
built on CPUs 5 to 14 (22.7 minutes). Releases 1.3 and 1.1 then ran on
lanes of five CPUs, and release 1.2 followed release 1.0 on its lane. All
four final DEFs equal run 19's:

.. code-block:: text

   release 1.0   7d405cbf5c9730c4...
   release 1.1   5f994fa52dc277bd...
   release 1.2   4c3992b91fa1b23d...
   release 1.3   402a590314e47327...

``make signoff`` started at 21:52 and ended at 01:34 with ``signoff: PASS``
and status 0. Release 1.0's lane ended at 23:30, release 1.1's at 00:27,
release 1.3's at 00:50 and release 1.2's at 01:34. The summary it printed
(repeated lines left out):

.. code-block:: text

   == release_1.0
   SIGNOFF PASS scioto_bmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   lockup-links: PASS on build/flow/final/scioto_bmc.def
   scan-shift: PASS on build/flow/final/scioto_bmc.v, seed 1, 6 s
   reset-xcheck-netlist: PASS on build/flow/final/scioto_bmc.v, TERMS 4, seed 1, 4 s
   == release_1.1
   SIGNOFF PASS scioto_bmc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == release_1.2
   SIGNOFF PASS scioto_bmc_timing: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == release_1.3
   SIGNOFF PASS scioto_bmc_timing13: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lockup-links: PASS on build/flow_timing13/final/scioto_bmc.def
   scan-shift: PASS on build/flow_timing13/final/scioto_bmc.v, seed 1, 8 s
   reset-xcheck: PASS on the RTL in build/eco_timing13/rtl, TERMS 4, seed 1, 1 s
   reset-xcheck-netlist: PASS on build/flow_timing13/final/scioto_bmc.v, TERMS 4, seed 1, 4 s
   crosstalk-classes: FAIL, 24 ends miss
   crosstalk-classes: FAIL, 510 ends miss
   crosstalk-classes: FAIL, 22 ends miss
   crosstalk-classes: PASS
   crosstalk-timing: PASS
   update-sequences: PASS on release_1.3 (.../release_1.3/rtl/bmc_update.sv), TERMS 4, seed 1, 0 s
   update-sequences: PASS on release_1.3_terms3 (.../release_1.3_terms3/rtl/bmc_update.sv), TERMS 3, seed 1, 1 s
   coef-read: PASS on release_1.3_terms4, TERMS 4, seed 1, 1 s
   lockstep: PASS, release 1.1 against release_1.2, seed 1, 20000000 cycles, 136 s
   lockstep: PASS, release 1.1 against release_1.3, seed 1, 20000000 cycles, 119 s
   proof: PASS, release 1.2 against the copy that keeps a held term at once, unbounded, 12-step induction, 166 s, limit 1800 s
   proof: PASS, release 1.3 against the copy that keeps a held term at once, unbounded, 12-step induction, 864 s, limit 1800 s
   signoff: PASS, logs in build/signoff-logs

The three ``crosstalk-classes: FAIL`` lines are the reports of releases
1.0, 1.1 and 1.2, which ``make signoff`` prints beside release 1.3's and
fails on only when they cannot be made. Release 1.3's configuration ran
its ``record`` check against ``runs/signoff.csv``, whose row run 19's
``--record`` run wrote, and passed with the same figures (setup +23.1 ps
at SS, hold +12.1 ps at FF, 47.04 mW, IR drop 1.27%).

On release 1.3 every project script passed, among them the two that run 19
had not run. The power breakdown:

.. code-block:: text

   kind                       cells  internal switching  leakage  total mW  share
   SRAMs                          6     18.23      0.24    0.773     19.24  40.9%
   clock trees and gates        511      1.26      2.31    0.002      3.57   7.6%
   registers and latches       6812      9.16      1.47    0.020     10.64  22.6%
   logic and buffers          45175      5.55      7.91    0.127     13.59  28.9%
   whole run: power_mw 47.04, macro_power_mw 19.24, ir_drop_pct 1.27

The known-risks report at SS gives the ADC inputs +23.1 ps of setup and
+47.8 ps of hold, the downconverter outputs +172.4 and +135.1 ps, and both
SRAM channels with no congested edge in a global route of the final
placement. Its line on the tightest global-route area, read from the ECO's
incremental route log, names an empty area at the origin with 0% use,
because the incremental route judges only the nets it reroutes; the
channel figures come from the report's own global route.

.. code-block:: text

   adc inputs   setup     23.1 ps  adc_valid -> u_sample_input.p_data[92]$_SDFF_PP0_/D, 102.6 um of wire
   adc inputs   hold      47.8 ps  adc_valid -> u_sample_input.p_valid$_SDFF_PP0_/D, 99.5 um of wire
   ddc outputs  setup    172.4 ps  u_weighted_sum.g_lane[7].ddc_lane[8]$_SDFF_PP0_/QN -> ddc_data[106], 211.3 um of wire
   ddc outputs  hold     135.1 ps  u_weighted_sum.g_lane[7].ddc_lane[13]$_SDFF_PP0_/QN -> ddc_data[111], 134.3 um of wire
   channel u_hist_0.u_ram | u_hist_1.u_ram                    17.0 x 84.0 um, 4564 cells, 45% of its area, 0 congested edges, ...
   channel g_hist_2.u_hist_2.u_ram | g_hist_3.u_hist_3.u_ram  17.0 x 84.0 um, 3146 cells, 29% of its area, 0 congested edges, ...

``make crosstalk-classes`` on release 1.3's final stage repeated run 19's
figures: no end misses, +4.4 ps of setup at SS with 28 ends within 10 ps
(5 by the placement of the cone, 23 by too many levels for the stage), and
+5.9 ps of hold at FF. The before-and-after table by class is in run 19.

Release run
-----------

``signoff run signoff/scioto_bmc_timing13.toml --release -j 10 --out
build/signoff-release13`` ran on the same build, on CPUs 5 to 14, from
01:02 to 01:54. It was started once release 1.3's lane had passed, while
``make signoff`` was still signing off release 1.2 on CPUs 0 to 4; the
release was declared only after both had ended with a pass. Its
``report.json`` gives ``"verdict": "PASS"``, ``"release": true`` and an
empty ``not_run`` list.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 312 s
   PASS  frozen       5 of 5 items passed, 354 s
   PASS  clocks       16 of 16 items passed, 1910 s
   PASS  drc          3 of 3 items passed, 2972 s
   PASS  ir           2 of 2 items passed, 2998 s
   PASS  mutants      2 of 2 items passed, 3000 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7459.1 wire_length_um=4.0521e+05 power_mw=47.037
     period_ns=0.8888 setup_slack_ns=0.02312 hold_slack_ns=0.012086 timed_endpoints=28892
   SIGNOFF PASS scioto_bmc_timing13: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is therefore commit ``af7032e``.

Hand-off views
--------------

``make handoff-timing13`` then wrote release 1.3's views from the clean
build's final database (on CPUs 0 to 4, while the release run used the
others) and read them back. The final DEF, GDS, database and netlist were
the same before and after, by sha256.

.. code-block:: text

   lef: PASS
   liberty SS: PASS
   liberty TT: PASS
   liberty FF: PASS
   corners: PASS
   sdc func: PASS
   sdc shift: PASS
   gds: PASS
   check-handoff: PASS on build/flow_timing13/handoff

The LEF, netlist, Liberty files and FF parasitics equal run 19's byte for
byte, so run 19's ``make handoff-compare`` of these views stands as it was:
it fails, with 1,216 arcs beyond its 3 ps tolerance. It was not run again.

The ``clk_reg`` offset in the views
-----------------------------------

Run 19 left open why the ``reg_*`` input arcs of the views carry 2 to 3 ps
more ``clk_reg`` latency than the sign-off timing of the same layout. The
comparison's own OpenSTA run of release 1.3's netlist at FF, with the
sign-off's SPEF and the functional constraints, was repeated with the input
pins of the path shown. With the ``BUFx2`` driver that the constraints put
on every input, the timer gives the wire from the ``clk_reg`` pin to the
root buffer no delay and counts it in the driver's delay instead, so the
pin's arrival is 9.86 ps and the root buffer's input arrives at the same
time:

.. code-block:: text

   Cap      Slew    Delay     Time   Description
                  5000.000 5000.000   clock clk_reg (rise edge)
   6.624   21.518    9.860 5009.860 ^ clk_reg (in)
           22.716    0.000 5009.860 ^ clkbuf_0_clk_reg/A (BUFx16f_ASAP7_75t_L)
  22.137   15.749   16.190 5026.050 ^ clkbuf_0_clk_reg/Y (BUFx16f_ASAP7_75t_L)
            9.193    0.123 5046.310 ^ u_reg_port.port_write$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

With the driver on the clock pin replaced by an ideal slew of the same
21.5 ps, as the view writer times it, the wire takes 1.85 ps (early) and
the latency from the pin to the register is 38.95 ps, against 36.45 ps with
the driver and 38.87 ps in a session set up as the view writer's (release
1.3's database, its own extraction, ideal pins):

.. code-block:: text

   Cap      Slew    Delay     Time   Description
                  5000.000 5000.000   clock clk_reg (rise edge)
   6.624   21.518    0.000 5000.000 ^ clk_reg (in)
           27.695    1.851 5001.851 ^ clkbuf_0_clk_reg/A (BUFx16f_ASAP7_75t_L)
  22.137   15.899   16.803 5018.654 ^ clkbuf_0_clk_reg/Y (BUFx16f_ASAP7_75t_L)
            9.197    0.123 5038.951 ^ u_reg_port.port_write$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The whole comparison was then run once more, at SS and FF, with every
driver replaced by an ideal input slew of 10 ps (a copy of the functional
constraints made by ``sed -e 's/^set_driving_cell .*\[all_inputs\]/set_input_transition 10 [all_inputs]/'``
and given to ``scripts/compare_handoff_timing.py --sdc``). Every ``adc_*``
and ``reg_*`` input arc then agrees within 2.4 ps, and only the clocked
outputs stay beyond the tolerance, by the OCV derate that the views leave
out:

.. list-table::
   :header-rows: 1

   * - Arc, view minus sign-off
     - SS, drivers / ideal pins
     - FF, drivers / ideal pins
   * - ``adc_*`` setup
     - -2.5 to +2.0 / -2.4 to +2.1 ps
     - -0.6 to +1.4 / -0.4 to +1.6 ps
   * - ``adc_*`` hold
     - -1.6 to +2.3 / -1.8 to +2.0 ps
     - -1.4 to +0.5 / -1.6 to +0.2 ps
   * - ``reg_*`` input setup
     - -4.6 to -0.8 / -2.3 to +1.5 ps
     - -3.7 to -1.7 / -1.4 to +0.7 ps
   * - ``reg_*`` input hold
     - +1.6 to +5.1 / -1.4 to +2.1 ps
     - +2.5 to +4.3 / -0.6 to +1.3 ps
   * - ``ddc_*`` and ``reg_*`` clock-to-output
     - all beyond 3 ps, both ways
     - all beyond 3 ps, both ways

.. code-block:: text

   compare_handoff_timing: SS: 584 arcs beyond 3 ps, the worst ddc_data[106] clock-to-output min rise +31.73 ps
   compare_handoff_timing: FF: 584 arcs beyond 3 ps, the worst ddc_data[80] clock-to-output max rise -21.04 ps
   compare_handoff_timing: FAIL, 1168 failures at SS and FF (0 unreadable), 2280 arcs compared

The view is therefore right for ideal pins, and the difference is where
the pin's wire is counted. ``make handoff-compare`` keeps the drivers,
because they are the sign-off timing that the views are compared with, and
still fails. The integration notes give the cause and what it means at the
top level. These runs were made by hand on run 19's working build, which
has the same final DEF, and their scripts are not in the repository.

What was not done
-----------------

- ``make handoff-compare`` still fails on release 1.3's views: the clocked
  outputs carry no OCV derate, and the ``reg_*`` inputs differ by where the
  ``clk_reg`` pin's wire is counted (above). Neither is in ``make
  signoff``'s pass criteria.
- The coupling estimate meets its target but not the aim of +10 ps of setup
  on 28 ends, 25 of them ADC input paths.
- ``make proof-release-1.1`` was not run; it gives no answer in 40 minutes
  (run 19).
- ``make signoff`` took 3 hours 42 minutes on three lanes of five CPUs;
  release 1.2's lane alone took 2 hours 4 minutes after release 1.0's.

.. image:: r19_timing13_final.png
   :width: 700

The picture is run 19's of release 1.3's final stage, whose DEF this run
rebuilt byte for byte.
