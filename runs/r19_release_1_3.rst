Run 19: release 1.3, the coupling estimate closed at its causes
===============================================================

Run 18 traced release 1.2's 22 failing ends under the router's coupling
estimate to their causes: the update's term select decoded from the
calibration control's count in the stage that reads the accumulator and the
bank (7 ends, up to -27.1 ps), long wires of registers and cones in the
update's last stage, the coefficient readback and the correction path (5
ends), and the ADC input paths and deep cones (10 ends). Release 1.3 fixes
the structural causes in the RTL (``eco/timing13.patch``) and the physical
ones in the ECO, as a timing ECO on release 1.2's final database (``make
eco-timing13``).

The RTL change
--------------

- The update's read selects are decoded from the count one cycle ahead and
  registered as one-hot copies, eight beside the accumulator's multiplexers
  and eight beside the bank's, and the write select of each term likewise.
  No ``count`` bit reaches the 1,088 multiplexer inputs in the stage that
  reads them.
- Each candidate and its range check are registered before the write, and a
  term is written at count ``t + 3`` only if all eight candidates fit. The
  put-back of release 1.2 and its three registers go, and with them the
  path from ``sum`` through the range check to the put-back's select and the
  limit flags (class B).
- A COEF read is served one core cycle later from a register that holds the
  selected coefficient, so that the bank's 32-to-1 read multiplexer no
  longer lies in the same stage as the handshake's read data register
  (class C, a path of release 1.0).

The specification's Update section and its new Register service section
give the schedule and why it equals release 1.2's, and the interface gives
the COEF read's extra core cycle. The change was reviewed by a reviewer who
had no part in it (cases 28 to 30 in the design review), release 1.1's
patched testbench passes on it unchanged, and ``make update-sequences``,
``make coef-read`` and the lockstep simulations run on it.

The ECO
-------

The ECO copies the changed cones (4,128 cells) into release 1.2's final
database and removes 5,604 cells, the put-back's three registers among
them. Removing registers was new: the cones
script now takes a register that the patch drops when the register list
names it with a leading minus sign, and the ECO takes it off its scan chain
once the old cones no longer read it. The 167 new registers go on chains
beside flops of their clock, 3.5 um away at the median and 32.8 um at most,
and the chains end with 850 and 851 flops. Every clock leaf that took new
registers is timed on its routed wires, as release 1.2 timed the leaves it
swapped.

Seven trials were built, each into a folder of its own at six threads from
release 1.2's final database, and judged by the ECO's own summary, by ``make
crosstalk-classes`` and, from trial 4 on, by the sign-off command's clock
checks (``signoff run ... --only clocks``). Trials 1 to 3 used the first
version of the COEF read change, trials 4 to 7 the final one (see below).

.. list-table::
   :header-rows: 1

   * - Trial
     - Plain setup / hold (ps)
     - Coupled setup / hold (ps)
     - What it showed
   * - 1. the RTL change with release 1.2's ECO options
     - +23.4 / +9.5
     - -3.1 / +0.7
     - three ``p_data`` ends from ``adc_valid`` missed by up to 3.6 ps
       (the input paths were kept as released), and the scan link between
       two ``coef_less_leak`` registers met hold by 0.7 ps after the clock
       leaves were sized, with no margin opened on it
   * - 2. paths within 10 ps of setup and 5 ps of hold opened for repair,
       input paths included in the routed rounds, setup repair aimed at
       10 ps, and hold repaired again after the clock leaves
     - +31.1 / +11.3
     - +6.8 / +5.1
     - no end misses; but the sign-off command's clock check failed,
       70.0 ps of clock slew at TT on 39 pins, on leaves that release 1.2
       had already swapped to SLVT and that the ECO therefore never timed
   * - 3. as 2, with the scan flops on those paths opened for sizing
     - +28.6 / +11.6
     - +5.7 / +5.0
     - no better; the option stays off
   * - 4. as 2, every leaf that took new registers timed and sized, with
       BUFx16f after BUFx12f
     - +28.2 / +12.1
     - +4.7 / +5.2
     - clock slew 61.3 ps at TT on 3 pins of leaf 4 of the update clock,
       which had 48 sinks on a BUFx16f
   * - 5. as 4, no leaf beyond 44 sinks
     - 
     - 
     - stopped: a new register found no leaf with room
   * - 6. as 4, no leaf beyond 46 sinks
     - +26.8 / +10.1
     - +3.8 / +5.0
     - clock checks passed, 49.4 ps of clock slew
   * - 7. as 4, no leaf beyond 45 sinks (kept)
     - +28.0 / +12.3
     - +5.2 / +5.9
     - clock checks passed, 54.7 ps of clock slew

Trial 7's options are release 1.3's (``TIMING13_OPTIONS`` in
``tools/eco.mk``). Between trials 3 and 4 the whole-block lockstep
simulation against release 1.1 found that a COEF read taken just before a
core reset returned the cleared bank (case 31 of the design review), and the
control was changed to acknowledge such a read with the value taken. Trial 2
was built as the release once, and its ``--record`` sign-off run was stopped
once its clock checks had failed.

``make crosstalk-classes`` on trial 7's final stage gives 4.4 ps of setup
at SS and 5.9 ps of hold at FF, with no end that misses and 28 within the
margin. The aim of +10 ps of coupled setup was not reached on them:

- 24 ``p_data`` ends from ``adc_valid`` and one from ``adc_data`` (+4.4 to
  +10.0 ps, 23 to 35 ps of coupling, 6 to 9 cells). These input paths carry
  the hold buffers that the port's hold budget needs, and the cause rule
  puts most of them down to too many levels for the stage.
- Two ``leak_sum`` ends from the registered bank select (+5.9 and +6.6 ps),
  whose bank registers' own outputs run long, and ``correction_q[9]`` from
  ``next_coef`` (+9.1 ps). They meet by 110 to 159 ps without coupling.

Coupling estimate by class
--------------------------

Ends that miss setup at SS under the router's coupling estimate, by run
14's groups, from ``make crosstalk-classes`` on the final stage of each
release. Release 1.3 has no end that misses, and its two ends within the
margin are given with their slack.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - A. update, first stage
     - 0
     - 90, -139.3
     - 7, -27.1
     - 0 (``leak_sum`` at +5.9)
   * - B. update, last stage
     - 20, -3.4
     - 324, -131.4
     - 2, -10.0
     - 0
   * - C. release paths from the bank
     - 2, -10.6
     - 53, -109.1
     - 3, -9.8
     - 0
   * - D. release paths from ``next_coef``
     - 0
     - 19, -85.1
     - 1, -8.2
     - 0 (``correction_q[9]`` at +9.1)
   * - E. ``step`` fanout
     - 0
     - 2, -57.6
     - 0
     - 0
   * - F. other release paths
     - 2, -1.9
     - 22, -26.7
     - 9, -4.9
     - 0 (25 ``p_data`` ends, +4.4 at worst)
   * - all: ends, worst, total
     - 24, -10.6, -43.6
     - 510, -139.3, -44,022.2
     - 22, -27.1, -133.4
     - 0, +4.4, 0
   * - hold at FF, worst
     - +7.6
     - +7.9
     - +1.8
     - +5.9

.. code-block:: text

   crosstalk-classes: select or decode in the same stage as the wide read: 0 ends miss, 0 within the margin
   crosstalk-classes: the wire's neighbours: 0 ends miss, 0 within the margin
   crosstalk-classes: placement of the cone: 0 ends miss, 5 within the margin
   crosstalk-classes: too many levels for the stage: 0 ends miss, 23 within the margin
   setup slow: 0 ends miss, worst 4.4 ps, total 0.0 ps
   hold fast: 0 ends miss, worst 5.9 ps, total 0.0 ps
   crosstalk-classes: PASS

Release 1.3 before and after
----------------------------

Release 1.2 is run 17's figures. Release 1.3's come from the ``--record``
run on trial 7's layout (commit ``2f17af4`` records them), which has the same
final DEF as ``make eco-timing13`` builds (sha256 ``402a590314e47327...``),
and from this run's clean sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (before)
     - Release 1.3 (after)
   * - coupling estimate, setup at SS
     - -27.1 ps, 22 ends, total -133.4 ps
     - +4.4 ps, no end, 28 ends within 10 ps
   * - coupling estimate, hold at FF
     - +1.8 ps
     - +5.9 ps
   * - sign-off setup at SS, hold at FF (plain)
     - +21.0 ps, +11.7 ps
     - +23.1 ps, +12.1 ps
   * - shift setup at SS, hold at FF
     - +4.64 ns, +11.7 ps
     - +4.64 ns, +12.1 ps
   * - clock slew at TT, port skew
     - 42.3 ps, 20.9 ps
     - 54.7 ps, 21.3 ps
   * - stage spread of the correction stages
     - 114.2 ps
     - 98.3 ps
   * - placed cells, cell area, utilization
     - 52,023, 7,363.6 um2, 58.8%
     - 52,498, 7,459.1 um2, 59.2%
   * - wire length, vias
     - 407,041 um, 518,808
     - 405,208 um, 511,321
   * - timed endpoints
     - 28,236
     - 28,892
   * - power on the workload (TT), IR drop
     - 46.59 mW, 1.25%
     - 47.04 mW, 1.27%
   * - ECO figures of the frozen check (bounds)
     - 6,616 added, 5,031 removed, 504 resized, 128 moved; 17,234 nets
     - 6,079 added (6,500), 5,604 removed (6,000), 959 resized (1,400),
       243 moved (1,400); 16,856 nets (20,000)

The ECO's own summary of release 1.3 (``build/flow_timing13/eco/summary.txt``):

.. code-block:: text

   cells added: 6079 (4128 copied from the cones, the rest by repair)
   cells removed: 5604
   registers added: 167, each on a scan chain
   cells of the release moved or resized: 986
   nets rerouted: 11226
   slow setup worst slack: 23.0 ps before, 28.0 ps after
   fast hold worst slack: 12.4 ps before, 12.3 ps after
   slow setup worst slack with coupling: 5.2 ps
   fast hold worst slack with coupling: 5.9 ps

The ECO's figures are its own timing; the coupling figures quoted elsewhere
in this record are those of ``make crosstalk-classes``, which times the same
stage with the router's coupling model in a session of its own (+4.4 ps
against the ECO's +5.2 ps).

Equal function
--------------

.. code-block:: text

   lockstep: PASS, release 1.1 against release_1.3, seed 1, 20000000 cycles
   lockstep 1.1/release_1.3: PASS, seed 1, 20000058 cycles, 11948 updates, 3578 profile loads, 93128 register accesses, 2120 core resets
   proof: PASS, release 1.2 against the copy that keeps a held term at once, unbounded, 12-step induction, 171 s, limit 1800 s
   proof: PASS, release 1.3 against the copy that keeps a held term at once, unbounded, 12-step induction, 804 s, limit 1800 s
   coef-read: PASS on release_1.3_terms4, TERMS 4, seed 1

These lines are from the working build; the clean run below ran the same
targets.

Hand-off views against sign-off
-------------------------------

``make handoff-timing13`` built release 1.3's views from trial 7's layout
and read them back (``check-handoff: PASS on build/flow_timing13/handoff``).
``make handoff-compare FLOW=build/flow_timing13`` compared the SS and FF
views with a slack run of the sign-off command on the same DEF and failed,
as on release 1.2: the ``adc_*`` arcs agree within 2.5 ps, every clocked
output differs by the OCV derate that the views leave out, and up to 60
``reg_*`` input hold arcs differ by up to 5.1 ps. The integration notes list
every kind of difference with its cause.

.. code-block:: text

   compare_handoff_timing: SS: 633 arcs beyond 3 ps, the worst ddc_data[106] clock-to-output min rise +31.85 ps
   compare_handoff_timing: FF: 583 arcs beyond 3 ps, the worst ddc_data[80] clock-to-output max rise -20.75 ps
   compare_handoff_timing: FAIL, 1216 failures at SS and FF (0 unreadable), 2280 arcs compared

Sign-off of the candidate
-------------------------

The ``--record`` run of ``signoff/scioto_bmc_timing13.toml`` on trial 7's
layout ended as below, and commit ``2f17af4`` records its figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 330 s
   PASS  frozen       5 of 5 items passed, 418 s
           note: clock_tree: frozen.except allows 192 changes
   PASS  clocks       16 of 16 items passed, 817 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: ... cell_area_um2=7459.1 wire_length_um=4.0521e+05 power_mw=47.037
     period_ns=0.8888 setup_slack_ns=0.02312 hold_slack_ns=0.012086 timed_endpoints=28892
   SIGNOFF PASS scioto_bmc_timing13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

On the same layout, these project scripts passed: the stage and fanout
reports (stage spread 98.3 ps, at most 15 loads on a sample or regressor
register), the floorplan and scan check (0 failures; chains of 850 and 851
flops, all 6,806 scan flops chained), the scan shift through all eight
chains (13,746 bits compared; chains 0 and 1 not inverting, 2 to 7
inverting), the lockup links at SS and FF (24 checks each, on the
``--record`` run's parasitics), both four-state reset checks, the hand-off
views read back, the update sequence, COEF read and lockstep tests, the
proofs, and the coupling estimate by class above. The power breakdown and
the known-risks report were not run on it.

A clean checkout of ``2f17af4`` was cloned into a new folder with an empty
build folder, and ``make signoff`` ran there with an empty environment but
for ``PATH``, ``HOME``, ``PYTHON_EXE`` and ``FLOW_HOME``. It rebuilt all
four layouts to the same final DEFs as the working build:

.. code-block:: text

   release 1.0   7d405cbf5c9730c4...
   release 1.1   5f994fa52dc277bd...
   release 1.2   4c3992b91fa1b23d...
   release 1.3   402a590314e47327...

Its sign-offs ran on three lanes of five CPUs, far slower than on the
working build (release 1.0's alone had run for 55 minutes without ending), and the run was
stopped before they ended. ``.ci/run`` on a fresh clone of ``2f17af4``
passed (11 passed, 0 failed).

What was not done
-----------------

- The clean ``make signoff`` of the four releases did not finish, and
  release 1.3's ``--release`` run was not made. Release 1.3 is therefore not
  declared, and release 1.2 stays the release. Run 20 repeated the clean
  run to its end and made the release run.
- The coupling estimate meets its target but not the aim of +10 ps of setup
  on 28 ends, 25 of them ADC input paths.
- ``make handoff-compare`` fails on release 1.3's views, as on release
  1.2's; the integration notes list the differences and their causes.
- The trials were each built once; trial 7 was built twice (working build
  and clean checkout) to the same DEF.

.. image:: r19_timing13_final.png
   :width: 700

The picture is of release 1.3's final stage (trial 7, the same DEF as the
clean checkout's).
