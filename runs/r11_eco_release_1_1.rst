Run 11: release 1.1 as a functional ECO, not yet closed
=======================================================

Release 1.0's calibration loop drifts on a broadband input below 1.125 GHz.
The model traced the drift to the zero-sum remainder, which release 1.0
gives to the lowest phases in every iteration, and release 1.1's update
starts the remainder at a phase scrambled from ITERATION and leaks each
coefficient by ``rne(c / 32)``. The specification's Update and Excitation
sections give the rule and the study (``make drift-study``: 55 model runs of
1,000 iterations, about 17 minutes on eight processes).

The change was applied as an ECO on release 1.0's routed database by
``make eco`` (``flow/eco.tcl``), from ``eco/rtl.patch`` and the register list
``eco/registers.txt``. This record covers the ECO layouts of this session.
No whole sign-off of an ECO layout was run, and release 1.1 is not declared.

Function checks
---------------

In the ECO configuration (``signoff/scioto_bmc_eco.toml``), lock, design,
bench, coverage and mutants passed with the patched testbench
(``build/signoff-eco-tb``): 12 runs pass, 99.0% of lines and 98.4% of
branches, 28 of 30 and 19 of 20 mutants, none surviving in the update unit.
That run used the first patch, which formed the first phase inside the last
stage; the retimed patch was not put through these checks before this record
was written, and CI runs them on every commit. ``tests/eco/bench_on_release.sh``
passed: the patched testbench's ``profile`` run failed on release 1.0's RTL
with ``update rule, update 0 with first phase 0: c[0][0] reads 17, expected
19`` and passed on the patched RTL.

Layouts
-------

Every ECO layout below had 0 routing rule violations and 0 antenna
violations, moved or resized no cell of release 1.0, and kept hold at
+30.9 ps (SS) and +12.4 ps (FF). Slacks are the ECO's own report on
extracted wires, before sign-off.

.. list-table::
   :header-rows: 1

   * - ECO layout
     - Cells added / removed
     - Nets rerouted
     - Setup at SS (ps)
   * - release 1.0
     - none
     - none
     - +24.0
   * - first patch, first phase formed in the last stage
     - 4,826 copied
     - not recorded
     - -97.5, on ``iteration`` through the multiplication to ``next_coef``
   * - first phase in three flip-flops, not on a chain
     - 5,722 / 3,837
     - 8,406
     - +1.1
   * - the same, flip-flops put on chains 3 and 7
     - 5,660 / 3,837
     - 8,351
     - -10.9, on ``u_cal_control.count`` to ``u_update.next_coef``
   * - and the routing stage's routed repair on the new cells
     - 5,660 / 3,837
     - 8,351
     - -4.6 (34 ends miss)
   * - routed repair with more rounds and rounds for any gain
     - 5,665 / 3,837
     - 8,356
     - -13.0
   * - routed repair with a setup margin of 5 ps
     - 5,660 / 3,837
     - 8,351
     - -10.9

The worst paths run from the calibration control's ``count`` register through
the term select, the coefficient subtraction and the range check to the
update's ``next_coef`` registers, about 30 levels. Release 1.0's own copy of
that logic met with +24 ps after a timing-driven placement. The copied cones
are placed among locked cells without it, and the repair may change only new
cells and changed nets. The next step is an RTL change that registers the
range check's term select, or a repair that may also size the release's
cells on those paths.

Other figures
-------------

- A trial of the ECO configuration's frozen check on an early ECO layout
  passed pins, pin order, outline and clock tree; its placement item counted
  the 3,837 removed cells, so the configuration keeps the first four and
  bounds the rest as goals.
- The router's coupling estimate of release 1.0's final stage is -10.6 ps of
  setup at SS and +7.6 ps of hold at FF (``make crosstalk-final``). No ECO
  layout was estimated.
- The risk report now gives each SRAM channel's most used global-route edge:
  on release 1.0 both channels have edges with every free M3 track used
  (318 and 193 full edges, no overflow).

Not run
-------

The whole sign-off of an ECO layout, the project's own scripts on it, the
``--release`` run and the hand-off views of release 1.1 were not run.
