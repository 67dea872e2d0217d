Run 18: the cause of each end under the coupling estimate
==========================================================

The crosstalk class report now gives a cause for every end that misses
under the router's coupling estimate and for every end within its margin
(setup below +10 ps with coupling at SS, hold below +5 ps at FF). It takes
the worst path with coupling to each such end, times the same pins again
without coupling, and writes one row for the end: start, class, cells on the
path, slack with coupling and the end's own slack without it, what coupling
costs the path, the three longest nets with their routed length by layer and
their largest aggressors, and the cause. The rows are in the report under
"Ends by cause" and in ``crosstalk_classes_ends.tsv`` beside it. The ends
within the margin do not change the exit status. The previous script, run
on the same timing files, wrote the same report but for the new section, the
same class table and the same summary lines.

``make crosstalk-classes`` was run with ``FLOW=build/flow_timing``,
``build/flow`` and ``build/flow_eco`` on CPUs 6-7 at two threads (50, 73
and 107 s). The final databases were those already built. Their DEFs hash
as in run 17 (``4c3992b91fa1b23d...``, ``7d405cbf5c9730c4...``
and ``5f994fa52dc277bd...``); the stages were not rebuilt.

.. code-block:: text

   release 1.2 (FLOW=build/flow_timing)
   crosstalk-classes: select or decode in the same stage as the wide read: 7 ends miss, 13 within the margin
   crosstalk-classes: the wire's neighbours: 0 ends miss, 1 within the margin
   crosstalk-classes: placement of the cone: 5 ends miss, 34 within the margin
   crosstalk-classes: too many levels for the stage: 10 ends miss, 79 within the margin
   setup slow: 22 ends miss, worst -27.1 ps, total -133.4 ps
   hold fast: 0 ends miss, worst 1.8 ps, total 0.0 ps

   release 1.0 (FLOW=build/flow)
   crosstalk-classes: select or decode in the same stage as the wide read: 0 ends miss, 138 within the margin
   crosstalk-classes: the wire's neighbours: 0 ends miss, 2 within the margin
   crosstalk-classes: placement of the cone: 22 ends miss, 138 within the margin
   crosstalk-classes: too many levels for the stage: 2 ends miss, 87 within the margin
   setup slow: 24 ends miss, worst -10.6 ps, total -43.6 ps

   release 1.1 (FLOW=build/flow_eco)
   crosstalk-classes: select or decode in the same stage as the wide read: 364 ends miss, 22 within the margin
   crosstalk-classes: the wire's neighbours: 15 ends miss, 1 within the margin
   crosstalk-classes: placement of the cone: 111 ends miss, 59 within the margin
   crosstalk-classes: too many levels for the stage: 20 ends miss, 90 within the margin
   setup slow: 510 ends miss, worst -139.3 ps, total -44022.2 ps

Releases 1.0 and 1.1 have no end within 5 ps of hold at FF. Release 1.2 has
five, all of which the rule puts down to placement.

How the cause is assigned
-------------------------

What coupling costs a driver is the delay of its cell and of its net's wire
on the path with coupling, less that without it (the reverse for hold). Each
driver's cost goes to one part, in this order:

.. list-table::
   :header-rows: 1

   * - Part
     - Drivers
   * - select
     - Every driver from the start until the path leaves the buffers and
       inverters behind the first net that reaches 32 or more loads through
       buffers and inverters, where the path then passes 2 or more cells
       other than buffers and inverters.
   * - neighbours
     - A cost of at least 5 ps and of half the driver's own delay, on a net
       whose three largest aggressors hold 40% or more of its coupling
       capacitance.
   * - placement
     - A net of 15 um or more that reaches fewer than 32 loads.
   * - levels
     - Any other driver.

The cause is the part with the largest cost, and a tie goes to the part
listed first. The wire into the end pin is left out of the parts and given
on its own, because the model adds delay there on every end, whatever its
net (4.8 to 17.6 ps on the ends of these three layouts). The thresholds are constants at the top of the report script, and
the report prints the rule with each part's cost, so that every row can be
checked by hand. They were set on the paths of these three layouts.

Release 1.2: the ends that miss
-------------------------------

Slacks are with coupling and, for the same end, without it. The cost is the
slack that coupling takes on the path reported. Parts are select, neighbours,
placement and levels, in ps. The rows are those of the report
(``build/flow_timing/final/crosstalk_classes.rpt``).

.. list-table::
   :header-rows: 1

   * - End, from
     - Class
     - Cells (buffers)
     - Slack (ps)
     - Cost (ps)
     - Parts (ps)
     - Longest nets and largest aggressors
   * - **Select or decode in the same stage as the wide read**
     -
     -
     -
     -
     -
     -
   * - ``leak_sum[8]`` from ``count[0]``
     - 1
     - 25 (8)
     - -27.1 / +62.8
     - 105.4
     - 57.8 / 0 / 3.0 / 36.4
     - ``net14418`` 52.9 um (M6 36.5), ``net14890`` 42.8 um (M6 32.8), both
       in the term select's buffer tree of 176 loads; ``net14222`` 1.04 fF,
       ``eco12_12299`` 0.86 fF
   * - ``leak_sum[7]`` from ``count[0]``
     - 1
     - 25 (8)
     - -19.1 / +69.0
     - 103.7
     - 57.8 / 0 / 3.0 / 34.7
     - as ``leak_sum[8]``
   * - ``quotient[2][14]`` from ``count[6]``
     - 2
     - 21 (6)
     - -17.4 / +110.5
     - 138.1
     - 107.6 / 0 / 0 / 23.7
     - ``net14339`` 95.0 um (M6 63.3), driven by a BUFx2 in a select tree of
       37 loads, 67.0 ps on that one driver; ``_06832_`` 1.01 fF
   * - ``leak_sum[6]`` from ``count[0]``
     - 1
     - 24 (8)
     - -10.8 / +79.5
     - 105.8
     - 57.8 / 0 / 3.0 / 36.8
     - as ``leak_sum[8]``
   * - ``quotient[2][15]`` from ``count[6]``
     - 2
     - 21 (5)
     - -10.4 / +117.4
     - 138.0
     - 107.6 / 0 / 0 / 23.6
     - as ``quotient[2][14]``
   * - ``coef_less_leak[1][9]`` from ``count[0]``
     - 8
     - 27 (10)
     - -2.4 / +76.7
     - 82.8
     - 57.9 / 0 / 6.2 / 10.4
     - as ``leak_sum[8]``
   * - ``quotient[7][13]`` from ``count[6]``
     - 2
     - 21 (5)
     - -0.7 / +112.8
     - 124.9
     - 106.9 / 0 / 0 / 9.9
     - as ``quotient[2][14]``
   * - **Placement of the cone**
     -
     -
     -
     -
     -
     -
   * - ``restore`` from ``sum[6]``
     - 3
     - 23 (5)
     - -10.0 / +70.2
     - 145.5
     - 0 / 8.0 / 101.4 / 27.0
     - ``_00856_`` 35.4 um (M6 21.6), the register's own output to 6 loads,
       100.2 ps on its clock-to-output delay; ``eco12_14753`` 1.16 fF
   * - ``core_rdata[1]`` from ``coef[51]``
     - 4
     - 20 (3)
     - -9.8 / +61.0
     - 122.9
     - 0 / 0 / 108.0 / 5.1
     - ``_00129_`` 27.5 um (M4 19.5) from the bank register, 83.4 ps;
       ``net287`` 32.9 um, 23.0 ps
   * - ``correction_q[9]`` of register 6 from ``next_coef[143]``
     - 5
     - 20 (7)
     - -8.2 / +111.0
     - 119.2
     - 0 / 0 / 61.4 / 48.2
     - ``_09329_`` 70.7 um (M6 19.3, M7 17.6), driven by an INVx2 after two
       hold buffers, 61.4 ps; ``net1504`` 1.78 fF
   * - ``regressor_q[13]`` of term 3, lane 0, from ``a2_sample[72]``
     - 6
     - 19 (5)
     - -4.9 / +80.5
     - 120.7
     - 0 / 0 / 88.0 / 23.3
     - ``_03618_`` 46.6 um (M4 20.4, M5 24.8), the register's own output,
       86.7 ps
   * - ``limit[0]`` from ``sum[6]``
     - 9
     - 23 (6)
     - -2.2 / +86.4
     - 143.4
     - 0 / 8.0 / 101.9 / 25.3
     - as ``restore``
   * - **Too many levels for the stage**
     -
     -
     -
     -
     -
     -
   * - ``core_rdata[0]`` from ``coef[0]``
     - 4
     - 24 (4)
     - -4.1 / +58.6
     - 65.9
     - 0 / 0 / 25.2 / 31.0
     - ``net259`` 41.7 um, 21.9 ps; ``net8467`` 61.8 um (M6, M7), 3.2 ps
   * - ``p_data[39]`` from ``adc_valid``
     - 7
     - 9 (7)
     - -3.8 / +23.3
     - 27.1
     - 0 / 0 / 0 / 14.8
     - ``net1594`` 30.7 um of the ``adc_valid`` tree, 3.1 ps; 12.3 ps at the
       end pin
   * - ``core_rdata[2]`` from ``coef[2]``
     - 4
     - 24 (5)
     - -0.7 / +55.0
     - 57.9
     - 0 / 0 / 20.2 / 27.9
     - ``net13162`` 32.2 um (M4 23.5), 18.1 ps
   * - ``sum_q[16]`` of the Hilbert filter, term 2, lane 4, from ``p_data[62]``
     - 10
     - 23 (6)
     - -0.6 / +50.1
     - 50.7
     - 0 / 0 / 0 / 41.1
     - no net over 13.7 um
   * - ``p_data[62]`` from ``adc_valid``
     - 7
     - 9 (7)
     - -0.5 / +24.0
     - 24.5
     - 0 / 0 / 0 / 12.0
     - ``net1595`` 91.6 um of the ``adc_valid`` tree, 4.8 ps
   * - ``sum_q[11]`` of the same filter from ``p_data[37]``
     - 10
     - 18 (3)
     - -0.4 / +45.7
     - 46.8
     - 0 / 0 / 4.5 / 31.5
     - ``net2621`` 15.3 um, 4.5 ps
   * - ``p_data[82]`` from ``adc_valid``
     - 7
     - 9 (7)
     - -0.2 / +30.0
     - 30.2
     - 0 / 0 / 0 / 16.1
     - ``net1595``, 5.1 ps
   * - ``p_data[43]`` from ``adc_valid``
     - 7
     - 9 (7)
     - -0.1 / +24.4
     - 24.5
     - 0 / 0 / 0 / 12.2
     - ``net1594``, 3.1 ps
   * - ``p_data[34]`` from ``adc_valid``
     - 7
     - 9 (7)
     - -0.047 / +32.4
     - 32.4
     - 0 / 0 / 0 / 18.3
     - ``_29102_`` 14.0 um, 10.6 ps
   * - ``p_data[59]`` from ``adc_valid``
     - 7
     - 9 (7)
     - -0.033 / +35.7
     - 35.7
     - 0 / 0 / 0 / 23.1
     - ``net1595``, 6.3 ps

The seven select ends are the update's first stage, as in the record of
"Run 17: release 1.2, balanced chains, sized clock leaves and the release
run" (section Coupling estimate by class). The calibration control's
``count`` is decoded into the term select, whose buffer trees (176 loads on
the ``leak_sum`` paths, 37 on the ``quotient`` paths) run 52.9, 42.8 and
95.0 um, mostly on M6, before the coefficient multiplexers. The decode and
the trees carry 58 to 108 ps of the 83 to 138 ps that coupling costs. In
four of the five placement ends the start register's own output runs 27.5
to 46.6 um (``sum[6]`` twice, ``coef[51]``, ``a2_sample[72]``) and carries
83 to 100 ps. In the fifth an INVx2 drives 70.7 um and carries 61.4 ps.
Registering the term select beside the bank, and placing these registers and
that inverter by their cones, would act on the two groups. Neither was
tried.

Of the ten level ends, six are the sample registers behind ``adc_valid``.
Their stage starts at an input port, so only 23 to 36 ps are left without
coupling. Its 9 cells include 7 buffers (the ``adc_valid`` tree and the hold
buffers before each register), and coupling adds up to 11 ps on a driver and
12 to 14 ps at the end pin. Two of those six miss by less than 0.05 ps. The two
readback ends ``core_rdata[0]`` and ``[2]`` are close calls. Their placement
parts (25.2 and 20.2 ps, mostly on nets of 41.7 and 32.2 um) are 6 and 8 ps
below their level parts, which hold 16.1 and 12.6 ps of the bank register's
own clock-to-output delay on nets of 4.2 and 1.9 um. The two Hilbert sums
are 18 and 23 cells with no net over 15.3 um.

Release 1.2: the ends within the margin
---------------------------------------

The 127 ends that meet by less than the margin, by cause and class. A class
marked with a number above 10 is listed under "Classes within the margin" in
the report. Slacks are the range over the class's ends.

.. list-table::
   :header-rows: 1

   * - Cause
     - Class (end from start)
     - Ends
     - Slack with / without coupling (ps)
     - Cost (ps)
     - Cells
   * - Select
     - 22, ``accumulator`` from ``count``
     - 7
     - +4.1 to +9.7 / +50.5 to +62.6
     - 46 to 54
     - 21 to 25
   * - Select
     - 2, ``quotient`` from ``count``
     - 2
     - +5.3, +7.9 / +100.0, +102.2
     - 133
     - 23
   * - Select
     - 29, ``u_profile`` write data from ``count``
     - 2
     - +8.4, +9.7 / +109.6, +112.2
     - 102, 103
     - 14
   * - Select
     - 13, ``next_coef[52]`` from ``count[3]``; 8, ``coef_less_leak[0][9]``
       from ``count[0]``
     - 2
     - +0.7, +5.4 / +106.4, +88.1
     - 106, 86
     - 15, 25
   * - Neighbours
     - 12, ``p_data[5]`` from ``adc_data[5]``
     - 1
     - +0.6 / +41.0
     - 46
     - 8
   * - Placement
     - 7, ``p_data`` from ``adc_valid``
     - 11
     - +0.7 to +6.5 / +27.7 to +41.2
     - 24 to 42
     - 7 to 9
   * - Placement
     - 12, ``p_data`` from ``adc_data``
     - 11
     - +4.6 to +9.97 / +33.6 to +47.4
     - 29 to 44
     - 6 to 8
   * - Placement
     - 9, ``limit[1..3]`` from ``sum[6]``
     - 3
     - +1.6 to +2.1 / +84.1 to +90.3
     - 143
     - 23
   * - Placement
     - 14, 21, 26, 28: ``correction_q`` of register 7, ``leak_sum[5]`` from
       ``coef``, a weighted-sum row from a regressor, a regressor lane from
       ``a1_sample``
     - 4
     - +0.9 to +7.6 / +61.5 to +146.2
     - 54 to 163
     - 10 to 24
   * - Placement (hold)
     - 30, ``coef_less_leak`` scan inputs from ``coef_less_leak``
     - 2
     - +1.8, +2.7 / +40.2, +38.3
     - 38, 36
     - 0
   * - Placement (hold)
     - 31, 32, ``u_capture.regressor_data`` from regressor lanes of term 0
     - 3
     - +4.0 to +4.5 / +18.1 to +23.8
     - 14 to 20
     - 1
   * - Levels
     - 7, ``p_data`` from ``adc_valid``
     - 45
     - +0.4 to +9.0 / +23.0 to +37.3
     - 21 to 35
     - 8 to 9
   * - Levels
     - 18 and 24, weighted-sum lanes 3 and 0 from their ``b`` rows
     - 16
     - +2.4 to +9.8 / +48.4 to +55.2
     - 44 to 48
     - 19 to 20
   * - Levels
     - 10, 11, 16, 19, 20, 23, 25, 27: regressor lanes and Hilbert filter
       registers
     - 13
     - +0.1 to +8.8 / +40.5 to +60.8
     - 34 to 56
     - 16 to 25
   * - Levels
     - 12, ``p_data`` from ``adc_data``
     - 3
     - +1.4 to +9.7 / +40.3 to +41.8
     - 32 to 40
     - 7
   * - Levels
     - 15, 17: a weighted-sum lane from its ``b`` row, ``correction_q`` of
       register 1
     - 2
     - +1.0, +1.8 / +40.7, +82.1
     - 40, 80
     - 21, 18

The sample registers split between causes by the length of their nets. Of
the 71 ``p_data`` ends within the margin, 22 have nets of 15 um or more
whose cost is the largest part, 48 are levels and one is neighbours. The two scan inputs
within the margin of hold are single links of 45.0 and 36.5 um from one
``coef_less_leak`` register to another, which coupling makes 23.6 and 18.0
ps faster and 14.8 and 17.6 ps faster again at the end pin.

Releases 1.0 and 1.1
--------------------

Release 1.0's 24 misses are 22 placement and 2 levels. The placement ends
are 20 ``next_coef`` and 2 ``core_rdata`` ends, each from a bank register
whose output runs 28 to 41 um and carries 52 to 123 ps; 19 of them start at
``coef[110]``, whose output runs 41.2 um. The level ends are ``p_data[39]``
from ``adc_valid`` and a regressor lane. Release 1.1's 510 are 364 select, 111 placement, 20
levels and 15 neighbours (worst -131.4, -139.3, -4.6 and -92.5 ps). Its
worst end, ``quotient[3][16]``, is placement: its worst path starts at the
bank register ``coef[34]``, not at the select, and the net behind the ECO's
copied INVx1 (``eco_09120``, 44.9 um) carries 145.6 of its 214.6 ps.

Checks
------

``make crosstalk-classes-broken FLOW=build/flow_timing`` passed: the report
failed, each with its own FAIL line, on a folder without a database and on
six broken copies of the run's files (a line that does not parse, no summary
of the sides, no wire lengths, an end outside the margin, a row's path
report cut short, no load counts).

``make crosstalk-timing XTALK_NEWEST=build/flow_timing`` still reported the
estimate as open (``crosstalk-timing: OPEN``) from the new report.

What was not done
-----------------

- The rule reads where the model puts its delay on one path, the worst with
  coupling, to each end. It does not prove that acting on that cause would
  close the end, and no fix was tried. Other paths to the same end, such as
  the select paths behind release 1.1's worst quotient end, are not examined.
- The thresholds were set on these three layouts and not on any other.
  Where two parts are within a few picoseconds (``core_rdata[0]`` and
  ``[2]``), a small change to a threshold changes the cause.
- The model does not add delay in proportion to the coupling capacitance of
  the extraction that gives the aggressors. On ``p_data[5]``, ``input5264``
  has 0.19 fF of coupling out of 2.46 fF and costs 11.5 ps. The aggressor
  lists therefore do not account for every cost.
- The parts and the end pin add up to the path's cost within 0.7 ps in
  release 1.2 (0.1 and 0.2 ps in 1.0 and 1.1). The difference was not traced.
- One corner is timed for each side, as in the estimate.
