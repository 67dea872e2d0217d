Run 13: clean sign-off of both releases, release run and hand-off of 1.1
=========================================================================

Run 13 cloned commit ``29f839e`` into a fresh folder with an empty build
folder and ran ``make signoff BACKEND_CPUS=0-14``. That rebuilt release 1.0
from its frozen RTL, signed it off and ran every project script on it, then
patched the RTL, built release 1.1's ECO on release 1.0's final database,
signed it off and ran the same scripts on it. It took 57.5 minutes on 15
cores and exited with status 0. On the same build, ``signoff run
signoff/scioto_bmc_eco.toml --release`` then ran the release bars on the ECO
configuration, and ``make handoff-eco`` wrote release 1.1's hand-off views
and read them back.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS scioto_bmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scioto_bmc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scioto_bmc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

The ``--release`` run took 35.8 minutes; its report gives ``release: true``
and no check left out. Both configurations' ``record`` check compared 18 figures with
``runs/signoff.csv`` and passed. Release 1.0's layout came out as in run 09
(setup +22.3 ps, hold +12.1 ps, 48,860 cells, 46.26 mW).

Release 1.1 before and after
----------------------------

The ECO's own summary (``build/flow_eco/eco/summary.txt``), made in 142 s:

.. code-block:: text

   cells added: 5415 (4691 copied from the cones, the rest by repair)
   cells removed: 3837
   registers added: 3, each on a scan chain
   cells of the release moved or resized: 0
   nets rerouted: 8116
   rule violations: 0, antenna violations: 0
   slow setup worst slack: 24.0 ps before, 17.2 ps after
   fast hold worst slack: 12.4 ps before, 12.3 ps after

.. list-table:: Sign-off figures, release 1.0 against release 1.1 (run 13)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup at SS, functional (worst path)
     - +22.3 ps (``adc_valid`` to ``u_sample_input.p_data[88]``)
     - +22.3 ps (the same path)
   * - hold at FF / SS, functional
     - +12.1 ps / +31.0 ps
     - +12.1 ps / +31.0 ps
   * - shift: setup at SS, hold at FF
     - +4.64 ns, +12.1 ps
     - +4.64 ns, +12.1 ps
   * - port registers from the mean ``clk_core`` arrival (limit 44.4 ps)
     - 21.9 ps
     - 21.0 ps
   * - placed cells, cell area
     - 48,860, 7,079.5 um2
     - 50,438, 7,216.5 um2
   * - utilization, SLVT share
     - 57.7%, 18.1%
     - 58.2%, 15.5%
   * - wire length, vias
     - 378,432 um, 463,434
     - 395,971 um, 494,108
   * - power on the workload (TT), IR drop VDD / VSS
     - 46.26 mW, 1.17% / 1.09%
     - 46.28 mW, 1.18% / 1.10%
   * - timed endpoints
     - 27,808
     - 27,820
   * - ECO figures of the frozen check
     -
     - 5,415 cells added (bound 5,900), 3,837 removed (4,000), 0 moved, 0
       resized, 13,312 nets routed again (18,000)
   * - coverage of the RTL, mutants
     - 99.0% / 98.4%, 28 of 30 and 19 of 20
     - 99.0% / 98.4% of the patched RTL, 28 of 30 and 19 of 20

The frozen check passed 5 of 5 items: pins, pin order, outline and clock
tree unchanged, with the note ``clock_tree: frozen.except allows 3 changes``
for the three first-phase flip-flops. ``equiv`` passed 6 of 6 items on the ECO netlist against the patched RTL,
comparing with ``scan_en`` at 0 only; its note says that 21 of 20,626
compare points, the three first-phase flip-flops among them, rest on 20,000
random cycles and not on a full proof.

Project scripts on both layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.0
     - Release 1.1
   * - lockup links in shift (``make lockup-links``)
     - 6 latches, 24 checks at SS and at FF, 0 failures
     - the same
   * - power breakdown
     - SRAMs 19.23, clock 3.54, registers 10.61, logic 12.87 mW
     - SRAMs 19.24, clock 3.55, registers 10.62, logic 12.87 mW
   * - known risks, SS: worst ``adc_*`` setup, ``ddc_*`` setup
     - +22.3 ps, +167.4 ps
     - +22.3 ps, +161.6 ps
   * - channels' most used global-route edge
     - 100% of 16 free M3 tracks in both; 318 and 193 full edges; 44% and
       28% cell area; no congested edge
     - 100% of 16 free M3 tracks in both; 315 and 253 full edges; 44% and
       29% cell area; no congested edge
   * - stage spread (limit 120 ps), fanout
     - 114.2 ps; at most 15 loads (limit 16)
     - 114.2 ps; at most 15 loads
   * - floorplan and scan check
     - placed and final, 0 failures
     - final, 0 failures; chains of 817 and 818 flops
   * - scan shift through all eight chains
     - PASS
     - PASS (13,222 bits compared)
   * - four-state reset checks, RTL and final netlist
     - PASS
     - PASS, on the patched RTL and the ECO netlist
   * - router's coupling estimate of the final stage, setup SS / hold FF
     - -10.6 ps / +7.6 ps
     - -139.3 ps / +7.9 ps

The risk report of release 1.1 takes its tightest-area line from release
1.0's routing log, because the ECO writes no congestion report of its own;
its channel figures come from a fresh global route of the ECO's placement.
Run 12 gives where and why the ECO's coupling estimate is worse.

Hand-off views of release 1.1
-----------------------------

``make handoff-eco`` wrote every view into ``build/flow_eco/handoff`` in
67 s, each corner and mode in a session of its own, and ``check-handoff``
read them back and passed every part:

.. code-block:: text

   lef: read build/flow_eco/handoff/scioto_bmc.v: 308 ports, 50444 instances
   lef: compared 310 DEF pins with the abstract by name, direction, layer and rectangle
   lef: PASS
   liberty SS: worst adc_* setup -51.2 ps, hold 210.5 ps; ddc_* clock to output 585.9 ps late, 428.8 ps early; reg_* clock to output 272.4 ps (20 ps input slew, 4 fF load)
   liberty SS: PASS
   corners: adc_setup: SS -51.2, TT -41.6, FF -31.6 ps, no order required
   corners: PASS
   sdc func: PASS
   sdc shift: PASS
   gds: PASS
   check-handoff: PASS on build/flow_eco/handoff

``make handoff`` on the same build wrote release 1.0's views into
``build/flow/handoff``, and the two abstracts (``scioto_bmc.lef``) are byte
for byte the same.

.. image:: r12_eco_final.png
   :width: 480

The picture is release 1.1's final stage; run 12 drew it from the same ECO
layout, which run 13 rebuilt with the same figures.
