Run 06: balanced correction stages, whole sign-off and record
=============================================================

Run 05 passed the sign-off command but missed the project's own stage-balance
target on the routed database: stage B had +175.7 ps of worst setup slack and
stage A2 +39.4 ps, a spread of 136.3 ps against the specification's 120 ps.
Stage B's worst path runs from the coefficient bank's Booth digits through
about 650 ps of compressor logic that is short in wire, so it gains far more
on extracted wires than the regressor paths into A2, which come from the west
filters.

The fix moves time from stage B to stage A2 in the clock tree. The stage A2
and coefficient bank registers, which launch every stage B path, are clocked
behind one more buffer. A power-recovery step in the routing stage had been
tried first in a scratch folder and changed no slack.

.. list-table::
   :header-rows: 1

   * - Try
     - Spread of A1 to C (ps)
     - Sign-off
   * - run 05, no skew
     - 136.3
     - PASS
   * - one BUFx2 for each leaf's A2 and bank pins (83 buffers, up to 17 pins)
     - 86.4
     - FAIL clocks: ``slew/func/TT: 95.8 ps (at most 60)``, 1,025 pins
   * - BUFx4f for at most 8 pins (217 buffers)
     - 93.5
     - FAIL electrical: ``slew/func/SS: 22 pins over; worst
       u_reg_handshake.command_address[2]$_DFFE_PP_/SE 0.3384 ns (at most
       0.32)``
   * - the same, with the slew repair of the routing stage run with scan_en's
       case analysis lifted
     - 93.5
     - PASS

The second failure was not new to the skew. Case analysis holds ``scan_en``
constant in both modes, so the timer gives its tree no slew and the repair
never saw the 22 SE pins of the register handshake's command registers. The
routing stage now lifts the case analysis for its slew repair alone, which
found 18 slew violations and inserted 36 buffers.

The last try is built by the committed scripts of commit ``4b88eea``
(``make gds``, 90 s) and was signed off with ``--record`` in 14 minutes::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS scioto_bmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - setup slack, func, SS
     - +26.3 ps
     - +19.6 ps
   * - hold slack, FF / SS
     - +10.6 / +27.8 ps
     - +9.9 / +27.2 ps
   * - clock skew, port skew, clock slew
     - 35.4, 19.0, 38.1 ps
     - 64.0, 20.7, 36.2 ps
   * - P / A1 / A2 / B / C worst slack
     - +52.9 / +65.2 / +39.4 / +175.7 / +71.9 ps
     - +22.6 / +69.4 / +56.0 / +149.5 / +64.5 ps
   * - spread of the correction stages
     - 136.3 ps
     - 93.5 ps
   * - placed cells, SLVT share
     - 44,134, 6.9%
     - 44,966, 12.6%
   * - power, IR drop (estimates)
     - 62.6 mW, 1.26%
     - 63.5 mW, 1.43%

The own scripts on this layout all pass: stage balance and fanout (15 loads
at most) on the routed database, the floorplan check on the placed design,
the scan shift through all eight chains of the final netlist, and the
four-state reset check on the RTL and the final netlist. The floorplan check
was also run on the routed database and failed there on two items that it
was not written for: it counts the M1 ends of vias as M1 wires, and its chain
tracer stops at the inverter pairs that repair put into scan paths, which the
scan shift simulation traces and passes. It is therefore held to the placed
design, as continuous integration runs it.

.. image:: r06_final.png
