Run 09: whole sign-off from a clean checkout
=============================================

Run 09 is one ``make signoff`` from a fresh clone of commit ``c457314``,
with ``build/`` linked to an empty folder. It rebuilt synthesis, the
floorplan, placement, the clock trees, routing, fill and the GDS, ran the
whole sign-off and then every project script. It took 16.5 minutes
(``BACKEND_CPUS=0-14``, the router at its pinned six threads) and ended with
exit status 0::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS scioto_bmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lockup-links: PASS on build/flow/final/scioto_bmc.def
    spread of A1..C: 114.2 ps (limit 120)
    largest: 15 functional sinks, 12 pins on one output net; 0 registers over 16
    check_floorplan: 0 failures, 1 not applicable, 5 s on place
    check_floorplan: 0 failures, 0 not applicable, 14 s on final
    scan_shift: PASS (8 chains, 13201 bits compared)
    reset-xcheck: PASS on the RTL in rtl, TERMS 4, seed 1, 0 s
    reset-xcheck-netlist: PASS on build/flow/final/scioto_bmc.v, TERMS 4, seed 1, 2 s

The layout is the one of run 08 with the BUFx3 skew buffers, built again from
the committed scripts. ``runs/signoff.csv`` was renewed from a ``--record``
run on that layout before this run, and the ``record`` check found all 18
figures within their bounds here. That ``--record`` run could not run
``drc`` and ``lvs``, because its trial folder had no merged GDS. Run 09 ran
both on the GDS that it built. A first clean run at commit ``1b8a105``, outside
the folder that holds the locked limits, gave the same figures but stopped at
the risk report, which found no congestion file after a global route without
congestion. Commit ``746355b`` fixed the report, and run 09 was then made.

What changed since run 06
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Record
   * - outline in the limits
     - the locked limits hold the die area, 26,587.4 um2 here
     - this run (``goals``)
   * - outline in the flow
     - the floorplan builds the frozen 3,767 sites by 471 rows and prints the
       utilization the netlist gives, 0.520
     - this run
   * - shift constraints
     - both clocks timed together, exceptions only on the handshake's D pins,
       SE pins held instead of ``scan_en``
     - r07
   * - floorplan and scan check
     - runs on the placed and the routed design
     - this run, ``tests/floorplan/README.rst``
   * - crosstalk
     - routed and repaired with the router's coupling model in view
     - r08
   * - power
     - the SRAMs' own Liberty power alone, 3.2 mW each, with nothing added
     - this run

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 09
   * - setup slack, func, SS
     - +19.6 ps
     - +22.3 ps
   * - hold slack, FF / SS
     - +9.9 / +27.2 ps
     - +12.1 / +31.0 ps
   * - shift setup at SS, hold at FF
     - +4.72 ns, +9.9 ps (no check between the clocks)
     - +4.64 ns, +12.1 ps (clocks in step)
   * - clock skew, port skew, clock slew
     - 64.0, 20.7, 36.2 ps
     - 66.5, 21.9, 36.5 ps
   * - stages P / A1 / A2 / B / C, spread
     - +22.6 / +69.4 / +56.0 / +149.5 / +64.5, 93.5 ps
     - +28.6 / +76.1 / +55.2 / +169.3 / +76.9, 114.2 ps
   * - placed cells, cell area, SLVT
     - 44,966, 6,724.6 um2, 12.6%
     - 48,860, 7,079.5 um2, 18.1%
   * - utilization, wire, vias
     - 56.3%, 378,609 um, 426,219
     - 57.7%, 378,432 um, 463,434
   * - router's coupling estimate, setup SS / hold FF
     - -116.2 / -17.3 ps
     - -10.5 / +7.6 ps
   * - power, IR drop (estimates)
     - 63.5 mW, 1.43% (18 mW of SRAM counted twice)
     - 46.3 mW, 1.17%
   * - coverage, mutants
     - 99.0% / 98.4%, 28 of 30, 19 of 20
     - 99.0% / 98.4%, 28 of 30, 19 of 20

Power by kind of cell (``make power-breakdown``, TT, workload):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total (mW)
   * - SRAMs
     - 6
     - 18.23
     - 0.23
     - 0.77
     - 19.23
   * - clock trees and gates
     - 511
     - 1.26
     - 2.28
     - 0.00
     - 3.54
   * - registers and latches
     - 6,541
     - 9.14
     - 1.46
     - 0.02
     - 10.61
   * - logic and buffers
     - 41,808
     - 5.06
     - 7.70
     - 0.11
     - 12.87

Run 05 reported 37.2 mW in the SRAMs against the specification's model of
3 mW each. The power report showed why: each SRAM's Liberty view already
charges 2.69 pJ a clock cycle and 129 uW of leakage, 3.04 mW of internal
power and 3.2 mW in all at 1.125 GHz, since the SRAM clocks run every cycle.
The sign-off configuration's ``macro_mw`` added another 3 mW to each, which
the command adds on top of Liberty. The entry is gone, and the SRAMs now
count 19.2 mW.

Worst paths
-----------

The five worst setup paths at SS all come from ``adc_valid``, which gates
the sample registers of every lane:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``adc_valid``
     - ``u_sample_input.p_data[88]``
     - +22.3 ps
   * - ``adc_valid``
     - ``u_sample_input.p_data[62]``
     - +23.0 ps
   * - ``adc_valid``
     - ``u_sample_input.p_data[63]``
     - +23.4 ps
   * - ``adc_valid``
     - ``u_sample_input.p_data[33]``
     - +23.7 ps
   * - ``adc_valid``
     - ``u_sample_input.p_data[39]``
     - +23.7 ps

These are the ADC interface into stage P. Of the 888.8 ps, the outside takes
580 ps from the mean clock arrival (316.5 ps at the launch, against 276.2 ps
at this register, so the register's early clock costs 40 ps). Inside, the
input buffer, the valid gate and a BUFx12f that drives 48 gates take 64 ps,
the AND into the register 35 ps, and five hold buffers 106 ps. The hold
buffers meet this input's hold at FF, where the budget's minimum input delay
is 0. The worst
register-to-register stage is P at +28.6 ps, then A2 at +55.2 ps.

The five worst hold paths at FF are chain links of the scan path, timed in
functional mode too, from one flop's QN to the next flop's SI with no cell
between:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_coef_bank.g_correction_register[0].correction_q[1]``
     - ``...correction_q[3]``
     - +12.1 ps
   * - ``u_regressor.g_term[0].g_lane[2].regressor_q[9]``
     - ``...regressor_q[8]``
     - +12.5 ps
   * - ``u_regressor.g_term[3].g_lane[0].regressor_q[13]``
     - ``...regressor_q[11]``
     - +12.7 ps
   * - ``u_regressor.g_term[2].g_lane[4]...g_carry_register.carry_q[16]``
     - ``...g_sum_register.sum_q[16]``
     - +12.7 ps
   * - ``u_update.next_coef[284]``
     - ``u_update.next_coef[282]``
     - +12.8 ps

In the first, the capturing flop's stage-skew buffer reaches it 25.6 ps after
the launching one's, and the clock-to-output of 28.5 ps is the whole data
path. The routing stage repairs hold to a 6 ps margin, and these links sit
just above it.

A period 5% shorter (844.4 ps) would take 44 ps from every path. The ADC
input paths would miss first. What would be tried next is to remove their
106 ps of hold buffers by a minimum input delay from the ADC's retiming
flops, which the interface would then state, so that hold at FF no longer
needs padding. Stage P's gating of
every lane by ``adc_valid`` would get its own register, which the 4 spare
cycles of latency allow. Stage A2 (+55.2 ps) would hold; the SLVT share
(18.1% of the 28% allowed) leaves room to speed the regressor paths. The
coefficient readback into the register handshake, already -10.5 ps under the
router's coupling model, would need its own pipeline register.

Not run here
------------

``make handoff`` and ``make check-handoff`` ran on the same build after this
run (run 10). ``make crosstalk`` and the ``--release`` run also came after.
The floorplan check's bad copies, the lockup-link bad copy and the scan
shift's broken chain were not run again on this layout.

.. image:: r09_final.png
