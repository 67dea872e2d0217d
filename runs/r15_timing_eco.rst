Run 15: release 1.2, the timing ECO on release 1.1's routed database
======================================================================

Release 1.2 keeps release 1.1's function and closes most of its coupling
estimate, though not all of it, and it is not yet released. ``make eco-timing`` patches a copy of the RTL with
``eco/rtl.patch`` and then ``eco/timing.patch``, synthesizes it with
``tools/synth_timing.tcl``, copies the changed cones of the update's
registers into release 1.1's final database, places and repairs them with
the router's coupling model in view, routes incrementally, fills and merges
the GDS. Release 1.1's own ECO is rebuilt first, unchanged. Figures below
are from the ECO's summary and from ``make crosstalk-classes`` on builds of
the scripts of commit ``7d85a55`` (attempts a to d) and ``bea191a``
(attempt e). Run 16 records the clean run of ``7d85a55``.

The change
----------

Run 14 sorted release 1.1's 510 missing ends into six groups. The RTL change
(specification, Update section) answers the two structural ones: the first
stage no longer adds the leak into the quotient but registers the
coefficient less its leak and the sum of the leaks beside it, the last stage
forms the candidate with one addition, and a held term gets its old values
back one cycle later, so that the range check no longer drives the 320
coefficient registers. The update also holds its own copy of STEP. Registers
added: 88 (coefficient less leak), 9 (leak sum), 4 (STEP), 1 and 2
(restore and its term); the 136 ``quotient_held`` flip-flops are reused.

The physical changes, in ``flow/eco.tcl`` under the options that
``tools/eco.mk`` gives release 1.2 only:

- Each new register is moved, after global placement, to the clock leaf of
  the nearest register behind the same clock gate, at most eight new ones a
  leaf (14 of the gate's 21 leaves). Left on the leaf of the register that
  named them, the 101 new registers loaded one leaf and broke hold into them
  by 133 ps. With eight more, a leaf's LVT BUFx6f gave 65.9 ps of clock slew
  at TT in run 16, over the sign-off limit of 60 ps, so from commit
  ``bea191a`` the 14 leaf buffers take their SLVT twins, which have the same
  footprint. Capping every leaf at 35 registers instead spread the new ones
  over 19 leaves, lost 5.9 ps of plain setup and gave -92.5 ps with
  coupling, and was not kept.
- The new registers and the three first-phase flip-flops of release 1.1 are
  stitched where they are placed, the closest pairs of register and chained
  flop of the same clock first, with no chain past an even share (831). The
  first-phase flops now take their scan input 4.6 to 5.8 um away, against
  120 um in release 1.1. Of the 107 links the median is 10.4 um and the
  longest 97.1 um, where the chains near the update were full. The chains
  hold 825 and 831 flops.
- Every repair times the coupling of neighbouring wires. On the placement,
  on the global routes and in each routed round, the release's cells and
  nets on paths that miss setup or hold are opened, so that repair may
  resize, buffer and move them; all other release cells stay locked and
  ``dont_touch``. Setup repair may spend area at 20% for 1% of period.
- The routed rounds run up to six times while setup gains. The routing
  stage's routed repair is left out, because its rounds lost 10 to 80 ps
  against the last round and were undone.
- The database is written with the plain timing aim, and a last global
  route writes the ECO's own congestion report for the risk report.

Attempts
--------

Coupling estimate of the final stage at SS (setup) and FF (hold); the plain
figures are the router's timing of the same stage.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells added
     - Coupled setup / hold (ps)
     - Plain setup / hold (ps)
     - Worst ends
   * - release 1.1 (run 13)
     - 5,415
     - -139.3 / +7.9, 510 ends
     - +17.2 / +12.3
     - ``quotient``, ``next_coef`` from the bank
   * - a. leak apart and one addition, coupled repair; stopped after two
       routed rounds
     - not recorded
     - -115.1 / -8.7
     - not recorded
     - ``next_coef`` through the range check and its 320 loads
   * - b. and the held term put back a cycle later; stopped after two routed
       rounds
     - not recorded
     - -191.7 / +5.7
     - not recorded
     - ``limit`` and ``restore`` through ripple-carry adders
   * - c. and synthesis with 150 ps more setup uncertainty (kept)
     - 6,450
     - -15.3 / +6.2, 25 ends
     - +20.9 / +12.3
     - ``limit`` from ``first_phase``, ``leak_sum`` from ``count``
   * - d. synthesis with 250 ps and a 10 ps setup margin in repair
     - 6,936
     - -64.5 / +6.6
     - +22.3 / +12.3
     - not recorded
   * - e. c with the SLVT leaf buffers (kept, commit ``bea191a``)
     - not recorded
     - -43.3 / +7.6, 30 ends
     - +23.7 / +12.4
     - ``leak_sum`` from ``count``, ``correction_q`` from ``next_coef``,
       ``restore`` and ``limit`` from ``sum``

In attempt b the copied adders of the range check were ripple chains,
because synthesis met the clock on ideal trees with 2 ps to spare. The
synthesis margin of attempt c made them fast and took the estimate from
-191.7 to -15.3 ps. More margin and a repair margin (d) added 500 buffers
and lost 49 ps. Attempt c broke the clock slew limit, and the faster leaf
buffers of e moved the update clock's leaves earlier, after which the routed
rounds stopped at -43.3 ps when the second lost 6.6 ps. Attempt e is the
best layout that the sign-off command's clock checks pass (``--only
clocks,frozen``, 16 of 16 and 5 of 5). The miss stands in ``signoff/pending``
under ``crosstalk-classes``. ``make crosstalk-timing`` reports it as open and
fails once the row is gone; without the row it failed, as it must.

.. image:: r15_timing_final.png
   :width: 700

The ECO's summary of attempt c (``build/flow_timing/eco/summary.txt``):

.. code-block:: text

   cells added: 6450 (4991 copied from the cones, the rest by repair)
   cells removed: 5016
   registers added: 104, each on a scan chain
   cells of the release moved or resized: 803
   nets rerouted: 10945
   rule violations: 0, antenna violations: 0
   slow setup worst slack: 17.2 ps before, 20.9 ps after
   fast hold worst slack: 12.3 ps before, 12.3 ps after
   slow setup worst slack with coupling: -15.3 ps
   fast hold worst slack with coupling: 6.2 ps

For attempt c the sign-off command counts 6,450 cells added, 5,016 removed,
794 resized, 203 moved and 17,152 nets routed again (``--only frozen``); the
configuration's bounds are 7,000, 5,500, 1,400, 1,400 and 20,000. The picture
is of attempt c.

Coupling estimate by class
--------------------------

Ends that miss setup at SS, by run 14's groups, with attempt c for release
1.2. No end misses hold in any release. Attempt e misses on 30 ends: 11 in
the update (worst -43.4 ps, ``leak_sum`` from ``count``), 6 in the bank's
correction registers and the profile write data (-38.6 ps, from
``next_coef``), 2 in the coefficient readback (-11.1 ps), 1 in ``step``
(-7.9 ps) and 10 other release ends at -2.0 ps or better.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - A. update, first stage
     - 0
     - 90, -139.3
     - 3, -12.8 (``leak_sum``, ``coef_less_leak`` from ``count``)
   * - B. update, last stage
     - 20, -3.4
     - 324, -131.4
     - 4, -15.3 (``limit``, ``restore`` from ``first_phase``)
   * - C. release paths from the bank
     - 2, -10.6
     - 53, -109.1
     - 1, -10.4 (``core_rdata`` from ``coef``)
   * - D. release paths from ``next_coef``
     - 0
     - 19, -85.1
     - 4, -4.6 (``correction_q``)
   * - E. ``step`` fanout
     - 0
     - 2, -57.6
     - 1, -3.5 (``core_rdata`` from ``step``)
   * - F. other release paths
     - 2, -1.9
     - 22, -26.7
     - 12, -5.7 (``accumulator`` from ``count``, ``p_data`` from
       ``adc_valid``, regressor lanes)
   * - all
     - 24, -10.6
     - 510, -139.3
     - 25, -15.3

What is left (attempt c)
------------------------

- The worst path runs from ``first_phase`` through the remainder compare
  into the carry-in of the candidate's adder and the range check to
  ``limit`` (61.4 ps without coupling). The compare sits ahead of the whole
  carry chain.
- ``leak_sum`` and ``coef_less_leak`` read the bank through the term select,
  whose select lines come from the calibration control's ``count`` over a
  buffer tree.
- Release 1.0's own coefficient readback into the register handshake (a
  21-level mux chain) misses by 10.4 ps, as it did by 10.6 ps in release
  1.0.
- Attempt c changes 794 of the release's cells (sizes) and moves 203, all on
  paths that missed the estimate; ``build/flow_timing/eco/cells_changed.txt``
  lists them.
