Run 05: layout from the committed scripts, whole sign-off and record
====================================================================

The kept floorplan of run 03 was rebuilt from the committed scripts of commit
``80d8aa1`` through the clock trees, routing, finishing and the GDS merge
(``make gds``, 52 s), and then through one whole run of the sign-off command
with ``--record`` (``make signoff-record``, 16 minutes). It ends::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS scioto_bmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +26.3 ps
   * - hold slack, func, FF / SS
     - +10.6 / +27.8 ps
   * - setup slack, shift, SS
     - +4.68 ns
   * - clock latency, skew, port skew, clock slew
     - 292 ps, 35.4 ps, 19.0 ps, 38.1 ps
   * - power on the workload, of which SRAMs
     - 62.6 mW, 37.2 mW (estimate, 3 mW per SRAM)
   * - static IR drop
     - 1.26% (8.8 mV; estimate)
   * - router violations, DRC
     - 0, 0
   * - placed cells, utilization
     - 44,134 (fill excluded), 56.1%
   * - global-route overflow
     - 0 at the final iteration (862 tracks on the first routes)

The project's own scripts on the routed database (``make reports
check-floorplan STAGE=final``, ``make scan-shift reset-xcheck``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - stage balance (P / A1 / A2 / B / C)
     - +52.9 / +65.2 / +39.4 / +175.7 / +71.9 ps, spread 136.3 ps: a miss
   * - fanout of sample and regressor registers
     - 15 at most, none over 16
   * - SLVT share
     - 6.9% of cells
   * - outline
     - core 203.42 x 127.17 um (1.600), die 205.58 x 129.33 um
   * - floorplan and scan targets
     - every item passes
   * - scan shift through all eight chains
     - pass (7 chains of 817 flops and 1 of 816)
   * - four-state reset check on the RTL, the synthesized and the final netlist
     - pass

The stage-balance miss comes from stage B. Its worst path runs from the
coefficient bank's registered Booth digits through about 650 ps of
compressor logic, and it is short in wire, so extraction priced it far better
than the placement estimate did (+25 ps at placement, +175.7 ps routed),
while stage A2's regressor paths from the west filters kept their long wires.
The fix is in the RTL: move work from stage A2 into stage B. It is listed in
``signoff/pending`` and was not made in this run. A power-recovery step in
the routing stage was tried in a scratch folder and changed no slack.

.. image:: r05_final.png
