Run 08: routing with crosstalk in view
======================================

Up to run 06 the router's crosstalk repair was turned off, because no limit
of the specification asks for it and the sign-off command's timing has no
coupling between wires. At 1.125 GHz, with long wires in the SRAM channels
and over the SRAMs, that left the layout's sensitivity to switching
neighbours unknown. ``make crosstalk`` now times a routed stage with the
router's coupling model (its sign-off aim with coupling and no other factor),
and that showed run 06's layout to be far from closed under crosstalk:

.. code-block:: text

   == route with coupling                          (run 06 layout)
   slack slow setup: worst -116.2 ps, total -33617.6 ps
   slack slow hold: worst -11.1 ps, total -54.2 ps
   slack fast hold: worst -17.3 ps, total -818.2 ps

Turning the cures of noisy nets back on changed nothing: the layout was
byte-identical to run 06's. The router runs those cures only inside its
routed repair rounds, and those that go by timing windows need the coupling
model, neither of which the routing stage used.

The attempt
-----------

The routing stage now sets the coupling model right after it reads the
constraints, so that global routing, every repair and the hold fixing see
the coupling, and it ends with the router's routed repair, which runs rounds
of repair, routing and extraction, undoes a round that loses, and cures the
nets that their neighbours throw. The coupling model is then turned off, so
that the finishing stage and the hand-off views time as the sign-off command
does. Placement and the clock trees are unchanged.

It was judged at global route first, then through detailed routing:

.. list-table::
   :header-rows: 1

   * - Routing stage
     - Run 06
     - Coupling in view
   * - overflow, first routes / final global route
     - 1,344 / 2 tracks
     - 1,461 / 1 tracks
   * - setup at SS after global route, with coupling
     - (not timed so)
     - -242.9 ps, total -110.3 ns
   * - setup at SS after repair on global routes
     - +17.4 ps
     - -52.4 ps (with coupling)
   * - buffers from the repair on global routes
     - 101
     - 1,073
   * - hold buffers after detailed routing
     - 722
     - 2,713
   * - nets that neighbours throw, cured
     - not looked for
     - 60 (69 buffers)
   * - detailed-routing violations
     - 0
     - 0
   * - design area
     - 14,567 um2
     - 14,859 um2

Timed with the coupling model at the end of the routing stage, with the
stage skew buffers of run 06, five ``clk_core`` endpoints still miss setup at
SS, and hold is met at both corners:

.. code-block:: text

   == route with coupling                          (run 08 layout)
   slack slow setup: worst -23.7 ps, total -186.3 ps
   slack slow hold: worst 20.6 ps, total 0.0 ps
   slack fast hold: worst 2.8 ps, total 0.0 ps

   u_reg_handshake.core_rdata[1]$_DFFE_PP_/D                         -23.69
   u_weighted_sum.g_lane[3].g_b_row[0].row_q[12]$_DFF_P_/D           -16.93
   u_regressor.g_term[3].g_lane[2].regressor_q[13]$_DFF_P_/D         -14.29
   u_regressor.g_term[2].g_lane[4].g_hilbert.u_filter.g_stage[1].g_sum_register.sum_q[17]$_DFF_P_/D  -13.51
   u_regressor.g_term[1].g_lane[0].regressor_q[12]$_DFF_P_/D         -12.61

The worst is the coefficient readback into the register handshake, a chain
of about 20 AO and OA gates from a bank register that is clocked 66 ps late
for stage B's sake. The routed repair's first round gained on this path but
lost in total slack and was undone.

Sign-off
--------

The whole sign-off of this layout (``signoff run -D flow=build/flow7b``, the
same DEF that the committed scripts build) passed every check but two.
``record`` failed because the figures moved, and ``exceptions`` failed
because the shift constraints were edited while the run was reading them.
A run of ``--only sdc,constrained,exceptions`` on the finished constraints
passed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 06
     - Coupling in view, BUFx4f
   * - setup slack, func, SS
     - +19.6 ps
     - +25.5 ps
   * - hold slack, FF / SS
     - +9.9 / +27.2 ps
     - +10.5 / +29.7 ps
   * - placed cells, cell area
     - 44,966, 6,724.6 um2
     - 48,078, 7,016.7 um2
   * - utilization, wire length
     - 56.3%, 378,609 um
     - 57.4%, 386,972 um
   * - power, IR drop (estimates)
     - 63.5 mW, 1.43% (18 mW counted twice)
     - 46.4 mW, 1.27%

Stage balance
-------------

The project's stage report on this layout then missed the specification's
stage balance::

    B            809                   186.4  u_weighted_sum.g_lane\[0\].g_b_row\[0\].row_q\[14\]$_DFF_P_
    A2           585                    61.3  u_regressor.g_term\[2\].g_lane\[2\].regressor_q\[14\]$_DFF_P_
    spread of A1..C: 125.1 ps (limit 120)

The coupling-aware repair had gained on every stage, and most on stage B,
whose short compressor paths cost little to speed up. An area recovery round
in the routed repair (``-recover``) was tried and changed nothing, because
the repair's worst slack under the coupling model was negative. The clock
tree already delays the stage A2 and coefficient bank registers, which launch
stage B, behind one buffer for each eight clock pins (run 06). That buffer is
now a BUFx3 in place of a BUFx4f, which moves about 10 ps more from stage B to
stage A2:

.. list-table::
   :header-rows: 1

   * - Worst setup slack at SS (ps)
     - P
     - A1
     - A2
     - B
     - C
     - Spread A1 to C
   * - run 06
     - +22.6
     - +69.4
     - +56.0
     - +149.5
     - +64.5
     - 93.5
   * - coupling in view, BUFx4f
     - +37.5
     - +77.4
     - +61.3
     - +186.4
     - +83.7
     - 125.1
   * - coupling in view, BUFx3 (kept)
     - +28.6
     - +76.1
     - +55.2
     - +169.3
     - +76.9
     - 114.2

The slower buffers change the clock tree and so the placement that routing
starts from. Global routing of the kept layout ends with no overflow (997
tracks on the first routes, 5 before its one extra iteration), and detailed
routing is clean after each of its three passes.

On the kept layout the router's coupling estimate is -10.5 ps of setup at SS
(total -39.1 ps) and +7.6 ps of hold at FF, and the sign-off command's slack,
electrical and clocks checks pass (setup +22.3 ps, hold +12.1 ps, clock slew
36.5 ps, port skew 21.9 ps). Run 09 signs this layout off from a clean
checkout.

The sign-off command does not analyze crosstalk, so the coupling figures
above are the router's estimate alone. Crosstalk is therefore not signed
off. The integration notes state the estimate of the kept layout.
