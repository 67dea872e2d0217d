Run 14: the coupling estimate of releases 1.0 and 1.1 by class
================================================================

``make crosstalk-classes FLOW=build/flow`` and ``FLOW=build/flow_eco`` were
run on run 13's final databases (the ECO's DEF rebuilt byte-identically). The
report times the final stage with the router's coupling model of neighbouring
wires (slow corner for setup, fast corner for hold, the specification's
uncertainties and 5% OCV), sorts every end that misses into a class by its end
and start register groups, and reports the worst path of each class stage by
stage with and without coupling, with each net's routed length by layer and
its three largest aggressors from an extraction that keeps every coupling
capacitance. No end misses hold in either release (+7.6 and +7.9 ps at FF).

.. code-block:: text

   release 1.0: 24 setup ends miss in 4 classes, worst -10.6 ps, total -43.6 ps
   release 1.1: 510 setup ends miss in 39 classes, worst -139.3 ps, total -44,022.2 ps

Classes and causes
------------------

The classes are grouped here by cause. Ends are those that miss; slacks are
the worst of the group, with coupling and, for the same end, without it.

.. list-table::
   :header-rows: 1

   * - Group
     - Classes (end from start)
     - Ends 1.0 / 1.1
     - Worst 1.0 / 1.1 (ps)
     - Without coupling, 1.1 (ps)
     - Cause
   * - A. Update, first stage
     - ``quotient`` from ``coef``, ``accumulator``, ``step``, ``count``
     - 0 / 90
     - - / -139.3
     - +20.3
     - The leak reads every coefficient a second time within the first
       stage, as a third operand of the rounding adder, over the term select
       of all 320 bank outputs. ``step`` reaches the stage over a buffer tree
       of 175 um.
   * - B. Update, last stage
     - ``next_coef`` and ``limit`` from ``coef``
     - 20 / 324
     - -3.4 / -131.4
     - +22.3
     - The second term select of the bank, two subtractions in series, the
       range check of all eight phases and its fanout to 320 registers, in
       one stage, with the copied cones' undersized drivers.
   * - C. Release paths from the bank
     - ``g_lane[*].g_b_row`` (11 classes), ``core_rdata`` from ``coef``
     - 2 / 53
     - -10.6 / -109.1
     - +32.4 to +138
     - Routing with plain timing and undersized drivers. Where a bank output
       gained loads, the ECO's repair put a copied INVx1 between the register
       and the release's own buffer tree. On the worst weighted-sum path that
       INVx1 drives 12.75 fF (139 ps of slew), 62 ps plain and 173 ps with
       coupling. Release 1.0's two readback ends come from a 21-level mux
       chain whose first net runs 28 um on M4.
   * - D. Release paths from ``next_coef``
     - ``g_correction_register`` (6 classes), ``u_profile`` write data
     - 0 / 19
     - - / -85.1
     - +88 to +130
     - Release wires with new neighbours and heavier loads: each
       ``next_coef`` register now also drives the copied cones, and on the
       worst path its QN carries 15.65 fF (198.5 ps of slew), 152 ps plain
       and 294 ps with coupling.
   * - E. ``step`` fanout
     - ``step`` from ``step``, ``core_rdata`` from ``step``
     - 0 / 2
     - - / -57.6
     - +182 to +189
     - Release wires that got new neighbours: the ECO's repair rebuffered the
       ``step`` tree for the new first-stage cones, and the register's own
       hold mux sits at the end of a 13-buffer, 429 um branch.
   * - F. Other release paths
     - ``regressor``, ``p_data`` from ``adc_valid`` and ``adc_data``,
       ``weighted_sum`` internal, ``accumulator`` and ``u_profile`` from
       ``count``, ``sum`` from ``quotient``
     - 2 / 22
     - -1.9 / -26.7
     - +22 to +129
     - Release paths beside the new wires. Release 1.0 already missed by
       1.9 ps on ``adc_valid`` into the sample registers (seven hold buffers
       in series) and by 0.9 ps inside a regressor lane.

Worst paths
-----------

Pairs are without / with coupling, in ps. The cell column is the stage's
delay; the load and length are of the net that the cell drives.

.. list-table::
   :header-rows: 1

   * - Class (release 1.1)
     - Driver and load
     - Net, length and layers
     - Slew; delay
     - Largest aggressors (fF)
   * - A, ``quotient[3][16]`` from ``coef[34]``
     - ``eco_48909`` INVx1, 13.67 fF
     - ``eco_09120``, 44.9 um, M2 11.3, M3 8.4, M4 11.3, M5 8.3, M6 2.5, M7 3.1
     - 173.7; 77.4 / 221.4
     - ``eco_08588`` 0.58, ``clknet_leaf_4__07186_`` 0.47, ``eco_09403`` 0.27
   * - B, ``next_coef[51]`` from ``coef[194]``
     - ``coef[194]`` SDFHx1 QN, 11.08 fF, then ``eco_49354`` INVx1, 9.00 fF
     - first two nets of the path
     - 144.5; 124.6 / 234.8, then 113.5; 77.6 / 155.6
     - see ``crosstalk_classes.rpt``
   * - C, ``core_rdata[1]`` from ``coef[31]``
     - ``eco_48411`` INVx1, 9.27 fF
     - the bank output behind the copied inverter
     - 104.7; 55.4 / 131.0
     - see ``crosstalk_classes.rpt``
   * - D, ``correction_q[9]`` from ``next_coef[1]``
     - ``next_coef[1]`` SDFHx1 QN, 15.65 fF
     - the register's output net
     - 198.5; 152.1 / 294.2
     - see ``crosstalk_classes.rpt``
   * - E, ``step[3]`` from ``step[3]``
     - ``rebuffer13230`` INVx8, 31.18 fF
     - the ``step`` tree, 429 um in all on the path
     - 58.0; 19.5 / 49.5
     - see ``crosstalk_classes.rpt``

The coupling model lengthens the delay of a stage that drives a long net
slowly far more than its wire: on every worst path above, most of the loss is
the driving cell's delay, and the slews are the same with and without
coupling. A driver sized for its wire therefore gains more than a new route.

What release 1.2 does about each group
--------------------------------------

- A and B are the update's structure. Release 1.2 (``eco/timing.patch``)
  takes the leak apart from the quotient in the first stage, turns the last
  stage's two subtractions into one addition, and writes a held term's old
  values back one cycle later, so that the range check no longer drives the
  320 coefficient registers. It reads the bank once per term.
- C, D and E are physical. The timing ECO opens the release's cells and nets
  on every path that misses under the coupling model, so that repair may
  resize and buffer them, and repairs with that model throughout.
- F is repaired in the same way, release 1.0's four classes included.

Not covered here: the report times one corner for each side, as the
estimate does, and the aggressor lists come from the router's extraction,
not from the sign-off command's, which does not time coupling.
