Scioto-BMC integration notes
============================

Scioto-BMC equalizes the bandwidth mismatch between the eight sub-converters
of an eight-way interleaved 9 GS/s ADC and keeps that correction calibrated in
the background. You place it as one flat ASAP7 hard macro, ``scioto_bmc``,
between the ADC's retiming flops and the downconverter. Each cycle of
``clk_core`` (1.125 GHz, 888.8 ps) it takes eight 12-bit samples on the west
edge and delivers eight corrected 14-bit samples on the east edge 6 cycles
later, with no stall. A host on the register port (``clk_reg``, 200 MHz,
asynchronous) freezes the loop, reads the coefficients and loads stored
profiles. The block holds six SRAMs and has two modes, ``func`` and
``shift``.

The ports, the register map and the handshake are defined in the Scioto-BMC
interface specification, and the arithmetic, the calibration sequence and
the resets in the Scioto-BMC specification. These notes cover what you need
at the chip level.

Release 1.4
-----------

Release 1.4 is the release to integrate. It was signed off from a clean
checkout and passed its release run (run 23). Release 1.4 differs from
release 1.3 in two repairs and in nothing else that you see at the ports. A
register read whose acknowledge rises in the ``clk_reg`` edges before a
register reset acts now carries the read data, where release 1.3 gave zero
(see the reset table under Resets). The scan enable's tree now meets hold at
the SE pin of every scan flop in shift, which the shift constraints of
releases 1.0 to 1.3 did not time. Timed so, release 1.3's layout misses it
by up to 17.2 ps at TT, and releases 1.0 to 1.2 were not timed against
these constraints (see Scan). Release 1.3 differs from release 1.2 only in
the timing of the coefficient update and of the COEF register read, which
close the router's coupling estimate that release 1.2 left open (see
Crosstalk under What was not checked). A COEF read takes one ``clk_core``
cycle more from release 1.3 on, which can show as one more ``clk_reg``
cycle before ``reg_ack``, and returns the same value as before. Release 1.2
differs from release 1.1 only in the update's timing, and release 1.1 from
release 1.0 only in the coefficient update, which no longer drifts on a
broadband input below 1.125 GHz (see Calibration in use below). Each was
made as an ECO on the routed layout before it, and their sign-off
configurations hold the ports, pin shapes and order, outline and clock trees
to release 1.0's but for the listed clock leaf buffers and registers, so the
abstract, the port list, the register map and the reset values are
unchanged. The timing views, parasitics, netlist and GDS of each release are
its own. Integrate release 1.4's views: build them with ``make
handoff-compare-release14``, which writes the files listed below into
``build/flow_release14/handoff``, reads them back and compares them with the
sign-off timing (Timing views against sign-off, below). ``make
handoff-timing13``, ``make handoff-timing`` and ``make handoff-eco`` write
and read back the views of releases 1.3, 1.2 and 1.1 as first released.
Releases 1.1 to 1.3 add or remove flip-flops on the scan chains, so the
chains' lengths and polarities differ between releases (table below), and
release 1.4 keeps release 1.3's chains: generate the test patterns from the
netlist of the release you integrate.

The sections below give release 1.0's figures from run 09. The later
releases' figures from their clean sign-offs differ as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, run 23
     - Release 1.3, runs 19 and 20
     - Release 1.2, run 17
     - Release 1.1, run 13
     - Release 1.0, run 09
   * - Setup at SS, hold at FF (functional)
     - +25.2 ps, +12.1 ps
     - +23.1 ps, +12.1 ps
     - +21.0 ps, +11.7 ps
     - +22.3 ps, +12.1 ps
     - +22.3 ps, +12.1 ps
   * - Shift: setup at SS, hold at FF
     - +4.64 ns, +12.1 ps, SE pins included
     - +4.64 ns, +12.1 ps, SE pins not timed
     - +4.64 ns, +11.7 ps
     - +4.64 ns, +12.1 ps
     - +4.64 ns, +12.1 ps
   * - Power on the workload (TT), static IR drop
     - 47.08 mW; 1.28%
     - 47.04 mW; 1.27%
     - 46.59 mW; 1.25%
     - 46.28 mW; 1.18% on VDD, 1.10% on VSS
     - 46.26 mW; 1.17% on VDD, 1.09% on VSS
   * - Scan chains
     - as release 1.3
     - chains 0 and 1 of 850 flops, not inverting; chains 2 to 7 of 851,
       inverting
     - chains 0 to 5 of 830 flops, not inverting; chains 6 and 7 of 831,
       inverting
     - chains 0 to 3, 5 and 6 of 817 flops, inverting; chains 4 and 7 of
       818, not inverting
     - chains 0 to 6 of 817 flops, inverting; chain 7 of 816, not inverting
   * - Router's coupling estimate, setup at SS and hold at FF
     - +1.1 ps with no failing end, and +5.9 ps
     - +4.4 ps with no failing end, and +5.9 ps
     - -27.1 ps on 22 ends and +1.8 ps
     - -139.3 ps and +7.9 ps
     - -10.6 ps and +7.6 ps
   * - COEF register read, core side
     - as release 1.3
     - served one ``clk_core`` cycle after the request reaches the core
     - served in that cycle
     - served in that cycle
     - served in that cycle

Speed grade 2
-------------

Speed grade 2 is the same block closed at 1.18125 GHz (846.5 ps) for a
9.45 GS/s converter. It has release 1.4's function, latency, ports,
register map, reset values, outline, pins and pin order, so either grade
drops into the same place on the die with the same top-level wiring. Only
the core clock and the figures that follow from it change. It is a new
layout of release 1.3's RTL and one timing patch, with release 1.4's
change made on it as an ECO, and it is not released yet: its sign-off is
open on six testbench runs (see the note under the table). Build its views
with ``make handoff-compare-sg2``, which writes them into
``build/flow_sg2/handoff`` with the same conventions as release 1.4's,
reads them back and compares them with the grade's sign-off timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade 1, release 1.4 (run 23)
     - Speed grade 2 (run 23)
   * - ``clk_core``
     - 1.125 GHz, 888.8 ps
     - 1.18125 GHz, 846.5 ps
   * - Left inside the block for ``adc_*``, ``ddc_*``, ``reg_*``
     - 284 ps, 464 ps, 2.475 ns
     - 241.5 ps, 421.5 ps, 2.475 ns
   * - Setup at SS, hold at FF (functional)
     - +25.2 ps, +12.1 ps
     - +33.8 ps (``adc_data[39]``), +11.7 ps
   * - Shift: setup at SS, hold at FF, SE pins included
     - +4.64 ns, +12.1 ps
     - +4.67 ns, +11.7 ps
   * - Router's coupling estimate, setup at SS and hold at FF
     - +1.1 ps and +5.9 ps, no failing end
     - +0.3 ps and +6.7 ps, no failing end, 43 ADC input ends within
       10 ps of setup
   * - Power on the workload (TT), static IR drop
     - 47.08 mW; 1.28%
     - not measured by sign-off, which takes the activity from the
       failing workload run; about 49 mW, release 1.4's dynamic power
       scaled by the clock ratio, is an estimate
   * - Placed cells (without fill and taps), SLVT share
     - 52,671 cells (7,473 um2), 19.2% SLVT
     - 51,337 cells (7,505 um2), 23.0% SLVT
   * - Utilization of the core, final
     - 59.2%
     - 59.3%
   * - Scan chains
     - chains 0 and 1 of 850 flops, not inverting; chains 2 to 7 of 851,
       inverting
     - chains 0 to 6 of 851 flops, inverting; chain 7 of 850, not inverting
   * - Hand-off views against sign-off, SS and FF
     - 1,204 arcs a corner within 3 ps (-0.69 to +1.19 ps)
     - 1,204 arcs a corner within 3 ps (-0.73 to +1.20 ps)

The port timing of the grade follows from its own period: the ADC's data
must change no later than L + 580 ps, and the downconverter captures at
L + 846.5 ps, where L is the grade's own clock latency at the macro's pin.
Balance your tree to the grade you place, because its clock tree is its
own. The register port, the resets and scan shift are timed as in speed
grade 1.

The register port stays at 200 MHz, so fewer register accesses fit in one
calibration iteration of speed grade 2 (1.11 us against 1.17 us). The
testbench's own reader gets 23 COEF reads into an iteration, where release
1.1's testbench asks for 24, and in one run an iteration ended within one of
its read-backs. These six of the testbench's 12 runs fail on the grade with
no mismatch in any compared group. So do the sign-off checks that replay
them (the runs on the netlists, coverage, mutants, power and IR drop), so
the grade's power and IR drop are not measured, and each stands in
``signoff/pending``.
The grade's RTL is proved equal to release 1.4's in every cycle, and a
lockstep simulation of the grade against release 1.1 for 20 million cycles
found no difference (run 23). If your host reads the bank back, expect it
to take two iterations of either grade.

Hand-off views
--------------

``make handoff`` builds the routed layout if it is missing or out of date and
then writes every view into ``build/flow/handoff``. The timing view and
parasitics of each corner are written in a separate session of the
place-and-route tool with only that corner's libraries loaded, because a view
written with several corners loaded takes the slow corner's delays. The views
are timed with the built clock tree and freshly extracted parasitics (release
1.3.1's views with the sign-off command's own parasitics), from the
functional constraints without their port driving cell, which the view would
otherwise count into every arc.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``scioto_bmc.lef``
     - abstract: outline, signal and supply pins, obstructions
   * - ``scioto_bmc.gds``
     - layout of the routed block, in which the six SRAM cells are empty
       because the kit has no SRAM layout
   * - ``scioto_bmc.v``
     - netlist of the routed block, without fillers, decaps and taps
   * - ``scioto_bmc_func.sdc``, ``scioto_bmc_shift.sdc``
     - each mode's constraints as the timer resolved them on the routed
       block, with the port budgets written as delays against a register
       inside the block, so they apply to the netlist with its parasitics
   * - ``scioto_bmc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing view of the functional mode at each corner, with setup and
       hold arcs on ``scan_en`` as well
   * - ``scioto_bmc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed block at each corner, for a flat analysis
   * - ``inputs/``
     - the constraints as they were read, with their checksums

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The kit's SRAM views are abstract and typical only, and the same SRAM timing
file is read at every corner. Every timing figure through an SRAM and the SRAM
power are therefore estimates. Every port of the block is registered, so no
port arc of the timing views passes through an SRAM. What rests on the SRAM
views is the block's internal timing to and from the six SRAMs, which
sign-off derates by 10% instead of 5%, and the SRAM share of the power and IR
drop below. The kit has one set of extraction rules, so the three SPEF files
carry practically the same parasitics.

Note that the timing views cover the functional mode only. The shift mode is
signed off inside the block and is described by its SDC alone. With both
clocks timed together, run 09 gave +4.64 ns of setup slack at SS and +12.1 ps
of hold at FF in shift. You must merge the SRAM layouts
into the GDS before any layout check of the chip.

The views described here were written by ``make handoff`` from the layout of
run 09, the clean sign-off of release 1.0, and read back by ``make
check-handoff``. Run 10 records what that check read and compared.

Timing views against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Integrate release 1.4's views. They have release 1.4's DEF, GDS and
netlist, and their Liberty views are timed with the sign-off command's own
parasitics of that layout, which the hand-off folder carries as its SPEF
files. Build them with ``make handoff-compare-release14``, which writes them
into ``build/flow_release14/handoff``, reads them back and compares them
with sign-off as described below. ``make handoff-compare-timing13`` does the
same for release 1.3.1's views of release 1.3's layout. Release 1.3's views
as first written were timed with the router's own extraction, and their
clock-to-output arcs differ from sign-off by up to 6.2 ps at FF (run 21).

The views reproduce the sign-off timing of the block when your timer follows
the conventions below. These are what a top-level timer does by default with
a Liberty cell, apart from the derate, which you must set as stated.

.. list-table::
   :header-rows: 1

   * - Item
     - Convention
   * - OCV derate
     - The clock-to-output arcs carry no derate. Apply the block's derate,
       0.95 early and 1.05 late, to the macro's cell delays, as the block's
       own constraints do design-wide. The setup and hold arcs of the inputs
       already carry it, so do not derate the macro's timing checks.
   * - Input pins
     - Each arc starts at the macro pin and contains the block's own wire
       from the pin to its first cell. The pin's capacitance is that whole
       net (7.25 fF on ``clk_reg`` and 2.81 fF on ``clk_core`` in the FF
       view), and your timer puts your driver's delay into that capacitance
       plus your own wire.
   * - Output pins
     - Your timer reads the tables at your load plus the pin's own
       capacitance, as for any Liberty output.
   * - Clocks
     - Each arc is measured from the clock pin and holds the block's clock
       latency. Time your clocks as propagated up to the pin and add no
       latency for the block.

In a top level written in OpenSTA, with the macro instantiated as a cell
and your port drivers and loads set as usual, the derate is the following.

.. code-block:: tcl

   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late 1.05 -cell_delay

A cell-delay derate reaches the delay arcs of a timing model but not its
timing checks. Never add ``-cell_check`` for the macro, because that would
derate its setup and hold arcs a second time.

Note that the block's own timing books the wire behind each driven input pin
into the driver's delay, so its figures from the pin to a register are
shorter than the view's by that wire (2.35 ps on ``clk_reg`` at FF, late,
in run 21). Measured from the driver's input, as your timer measures them,
the two agree. The project's probes of the ``clk_reg`` pin show this.

How the views are compared
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make handoff-compare-release14`` times the final netlist of release 1.4 as
sign-off times it, with the sign-off command's Liberty files and parasitics
and the functional constraints (``BUFx2_ASAP7_75t_L`` drivers, 4 fF loads,
5% derates). It then times each view as a cell of a small top level, under
the same clocks, uncertainties, derates, drivers and loads and the
conventions above. Every arc is measured from the ideal clock edge and from
the external delay, through the drivers, to the register's check or to the
port. For each compared port it takes the worst path for a rising and a
falling port, at the late and the early side, at SS and FF. The tolerance is
3 ps on every arc. It is under half of the 8 ps hold uncertainty and an
eighth of the 25 ps setup uncertainty, so a view within it keeps most of the
margin that the constraints reserve for the chip.

On release 1.4's layout every one of the 1,204 arcs at each corner is within
the tolerance, and the comparison passes (run 23). The table gives view
minus sign-off.

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS (ps)
     - FF (ps)
   * - ``adc_*`` setup and hold
     - -0.13 to +0.23
     - -0.04 to +0.12
   * - ``ddc_*`` clock-to-output, late and early
     - -0.69 to +0.79
     - -0.44 to +0.45
   * - ``reg_*`` inputs, setup and hold
     - -0.56 to +1.19
     - -0.67 to +1.10
   * - ``reg_ack``, ``reg_rdata``, late and early
     - +0.53 to +1.12
     - +0.64 to +1.10
   * - ``scan_in`` setup and hold, ``scan_out`` clock-to-output
     - -0.43 to +0.52
     - -0.29 to +0.28

The ports are treated as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - Compared
     - Reason
   * - ``adc_*``, ``ddc_*``, ``reg_*``
     - yes
     - functional budgets against their clocks
   * - ``scan_in``, ``scan_out``
     - yes
     - the functional constraints give them budgets on ``clk_core``, and
       their paths end and start at the same scan flops as in shift
   * - ``reg_wdata[31]``, ``reg_wdata[30]``
     - no path
     - read by no register, so neither side has an arc, and the comparison
       fails if either gains one
   * - ``clk_core``, ``clk_reg``
     - inside every arc
     - clock pins
   * - ``rst_core_n``, ``rst_reg_n``
     - no
     - asynchronous (see below)
   * - ``scan_en``
     - no
     - held at 0 in the functional mode, so the functional sign-off has no
       path from it, and the shift mode times it against its own budget

The reset pins reach only the first stage of the block's synchronizers, and
sign-off bounds that path inside the block with ``set_max_delay 888.8
-ignore_clock_latency`` and no hold check. The view states each reset pin as
an ordinary setup arc against the clock pin, which subtracts the block's
clock latency to the synchronizer. That arc is correct for a synchronous
check of the reset's release at the pin, but it is not the block's bound,
and under ``-ignore_clock_latency`` it would be optimistic by that latency.
Time your reset tree up to the pins with your own constraints. ``scan_en``
is written into the view with its case analysis lifted, so its arcs cover
every scan enable and clock gate of the block. Sign-off times the same
paths in the shift mode, with the 4 ns budget of the Scan section, and the
functional mode holds ``scan_en`` at 0, so the view's ``scan_en`` arcs are
not compared.

``make handoff-compare-broken`` shows the comparison failing on four broken
copies of the SS view: a setup table shifted by 10 ps, a missing pin, late
clock-to-output tables that carry the 5% derate already, and parasitics
other than the sign-off's.

The following are not compared: the TT view, drivers other than
``BUFx2_ASAP7_75t_L`` and loads other than 4 fF, a derate set on the macro
instance alone in place of a design-wide one, and the shift mode as a mode.
The view writer also leaves out every exception with ``-to`` or
``-through``, which are the functional mode's two clock-crossing bounds
(``set_max_delay 888.8 -ignore_clock_latency``) and their hold false paths,
all written to a clock. No compared arc crosses between the clocks, so none
of them changes. The views hold no shift-mode constraints, which stay in the
written shift SDC.

Abstract
--------

The figures below are read from the abstract that ``make handoff`` wrote from
the run 09 layout. Its 310 pins were compared with that layout's DEF by name,
direction, layer and rectangle (run 10).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (the macro's size)
     - 205.578 x 129.33 um
   * - core
     - 203.418 x 127.17 um, 1.08 um inside each die edge
   * - signal pins
     - 0.024 um wide and 0.084 um deep, on the die edge
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, ten straps each
   * - routing inside
     - signals on M2 to M7, power grid on M1, M2, M5, M6, M8 and M9
   * - obstructions
     - the whole die on M1 to M9, and on the threshold-voltage layers (LVTN,
       LVTP, RVTN, RVTP, SLVTN, SLVTP)

Every metal layer is obstructed over the whole die, so your top-level routes
must go around the macro on every layer. You reach it only at its pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - Positions (um)
   * - west
     - M4
     - ``adc_data[0]`` to ``adc_data[47]``, ``clk_core``, ``adc_valid``,
       ``adc_data[48]`` to ``adc_data[95]``, from south to north
     - y = 1.308 to 43.980, ``clk_core`` at 22.428, all south of the SRAM
       row
   * - east
     - M4
     - ``ddc_data[0]`` to ``ddc_data[55]``, ``ddc_valid``, ``ddc_data[56]``
       to ``ddc_data[111]``, from south to north
     - y = 1.644 to 127.692, ``ddc_valid`` at 64.668
   * - north
     - M5
     - ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[9]``,
       ``reg_wdata[0]`` to ``[31]``, ``clk_reg``, ``rst_reg_n``,
       ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, from west to east
     - x = 2.172 to 14.988, west of the profile SRAM (which starts at
       x = 17.064)
   * - south
     - M5
     - ``scan_in[i]`` and ``scan_out[i]`` in the i-th of eight equal slices
       from the west, ``scan_en`` and ``rst_core_n`` at the middle
     - ``scan_in[0]`` at 7.452, ``scan_out[7]`` at 198.156, ``scan_en`` at
       101.772, ``rst_core_n`` at 103.788

The lanes of ``adc_data`` (12 bits each) and ``ddc_data`` (14 bits each)
therefore run in order from south to north on both edges. The supply straps
run the full height of the core, from y = 1.071 to 128.259 um, and are 1.6 um
wide on a 21.6 um pitch. The ``VDD`` straps start at x = 8.88 um and each
``VSS`` strap lies 3.2 um west of a ``VDD`` strap, the first at x = 5.68 um.

Clocks and port timing
----------------------

``clk_core`` is the ADC's sample clock divided by eight. It enters on the
west edge at the middle of the ADC pins and clocks the whole datapath and the
calibration. ``clk_reg`` clocks only the register port and is asynchronous to
``clk_core``. The register handshake is the only path between the two.

Every budget counts from the mean arrival of the clock at the block's port
registers (called L below), not from the clock pin, as the constraints state
it with ``set_input_delay`` and ``set_output_delay``. The port registers of
each clock lie within 21.9 ps of that mean (run 09).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Left inside the block
   * - ``adc_valid``, ``adc_data``
     - 0 to 580 ps input delay
     - 284 ps
   * - ``ddc_valid``, ``ddc_data``
     - 0 to 400 ps output delay
     - 464 ps
   * - ``reg_*``, both ways
     - 0 to 2.5 ns against ``clk_reg``
     - 2.475 ns

For these budgets to hold, your ADC retiming flops must launch, and your
downconverter must capture, on the rising edge of ``clk_core`` delayed by L
from the edge at the block's clock pin. The ADC's data must change at the
``adc_*`` pins no earlier than L and no later than L + 580 ps after each
rising edge at ``clk_core``. The downconverter captures on the next edge, at
L + 888.8 ps, and may spend up to 400 ps of that cycle on its wire and setup.
Its hold time must be covered by its own wire delay. A launch clock that leads
L gains the same time on setup and loses it on hold, and a capture clock that
lags L does the same. In practice, you balance your top-level clock tree with
the macro's clock pin taken as a sink whose insertion delay is L at each
corner. The timing views give the same information as arcs from the clock
pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - L of ``clk_core``, run 09
     - L of ``clk_reg``, run 09
   * - SS
     - 294 ps
     - 89 ps
   * - TT
     - 216 ps
     - 64 ps
   * - FF
     - 172 ps
     - 51 ps

The constraints model every input as driven by a ``BUFx2_ASAP7_75t_L`` and
every output as loading 4 fF. The register port follows the same rules
against ``clk_reg``, with its data changing between L and L + 2.5 ns of
``clk_reg`` and captured at the next edge.

Resets
------

Both resets are active low and asynchronous at the pins. Each one enters
every clock domain that it resets through a two-flop synchronizer, so both
clocks must run while either reset is asserted. The datapath registers have
no reset, and the outputs are undefined until the resets have acted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (7.2 ns)
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (20 ns)

At power-up, assert both with both clocks running, hold each for at least its
minimum, and release them. The specification sets no order between the two.
A register request raised while the core is still in reset waits and is served
once the core has left it.

Each reset can also be used alone.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Sample ports
     - Register port
     - Calibration
   * - ``rst_core_n``
     - ``ddc_valid`` low and ``ddc_data`` zero until the first accepted
       group (``E0 + 3``) has passed the pipeline, where ``E0`` is the first
       edge that samples the pin high
     - service is held off. A request that is open is neither acknowledged
       nor lost and is served once after the core leaves reset. CONTROL
       writes and PROFILE accesses also wait for the clear and load, which
       end when the loop enters CAPTURE at edge ``E0 + 269``
     - CONTROL returns to FREEZE 0, PROFILE 0 and STEP 7, the bank to zero,
       and all 32 profiles are cleared. The loop starts again by itself
   * - ``rst_reg_n``
     - no effect
     - with ``a`` the first ``clk_reg`` edge that samples the pin low, an
       acknowledge that rises at ``a``, ``a + 1`` or ``a + 2`` carries the
       read data, and ``reg_ack`` can fall at ``a + 2`` with ``reg_req``
       still high. ``reg_ack`` is low and ``reg_rdata`` zero from edge
       ``a + 3`` to the third edge after release. The core side of the
       handshake is reset 3 to 4 ``clk_core`` cycles after the pin falls,
       and a command that it served before then has taken effect, whether
       or not it was acknowledged. Repeat any transfer that was not
       acknowledged. A request still high when the port leaves reset is
       served once, as a new transfer
     - no effect

The Resets section of the specification gives the cycle-by-cycle sequence,
and the interface specification's section on resets in a transfer gives every
case at the register port.

Register port
-------------

Every transfer is a four-phase handshake on ``clk_reg``.

.. list-table::
   :header-rows: 1

   * - Step
     - You
     - The block
   * - 1
     - drive ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and
       raise ``reg_req`` in the same or a later cycle
     -
   * - 2
     - hold all four stable
     - raises ``reg_ack`` and in the same cycle loads ``reg_rdata`` with the
       read data, or with zero for a write
   * - 3
     - lower ``reg_req`` once you see ``reg_ack`` high
     -
   * - 4
     - raise the next ``reg_req`` only once you see ``reg_ack`` low
     - lowers ``reg_ack``

``reg_rdata`` keeps its value until the next acknowledge or register reset.
A plain register read takes about 5 ``clk_reg`` cycles from request to
acknowledge. Accesses that meet the calibration control take longer, but the
core serves every request within 300 ``clk_core`` cycles of seeing it, plus
the synchronizer cycles. A request that you lower before its acknowledge is a protocol error.
The interface specification's Register map section lists the registers.

Calibration in use
------------------

After a core reset the loop runs by itself, unfrozen, from profile 0 (all
coefficients zero) with STEP 7. Each iteration captures 256 rows, correlates
them and steps every coefficient, in 1,313 cycles (1.17 us). Every update is
written back to the active profile, so after each write-back that profile
holds the bank.

The loop reduces the interleave images when the signal lies mainly below the
group rate (1.125 GHz). With four terms it needs at least three tones, none
the mirror image of another about a multiple of the group rate, or a
broadband signal. Content higher in the band can make it raise the images,
and under a single tone the coefficients stay bounded but do not converge to
the mismatch. The specification's Excitation section gives the reasons.

Release 1.1 changes only the coefficient update. Release 1.0 drifted on a
broadband input below 1.125 GHz: the images fell by 8 dB in 20 iterations and
were back at their start by iteration 300, so the host had to freeze the loop
by hand. Release 1.1 holds every input below 1.125 GHz for at least 1,000
iterations in the model, and you no longer need to watch the images there.
Release 1.1 is signed off (run 13), and ``make handoff-eco`` writes its
views. If you still integrate release 1.0, freeze the loop on a broadband
input once the images stop falling, because they drift back within 300
iterations.

The bit-exact model shows this on the mismatch of the workload case. Images
are the total power in the image bins over the signal power, and each "after"
reading is averaged over the ten updates that end at that iteration. The
mismatch left compares the bank with the lanes' bandwidth mismatch over 0 to
1.125 GHz (100% with no correction, 1.6% for the least-squares bank), and
50% or less counts as converged toward the mismatch.

.. list-table:: Calibration on named inputs, release 1.1 (model/excitation.py --rule 1.1, seed 1, STEP 7, 300 iterations)
   :header-rows: 1

   * - Input
     - Images before (dB)
     - After 20
     - After 300
     - Release 1.0 after 300
     - Mismatch left after 300
     - Coefficients
   * - three tones below 1.125 GHz (144, 392, 882 MHz)
     - -50.8
     - -63.1
     - -64.3
     - -60.3
     - 22%
     - toward the mismatch
   * - broadband below 1.125 GHz (256 tones)
     - -48.5
     - -58.2
     - -60.2
     - -48.9
     - 12%
     - toward the mismatch
   * - two tones (392, 648 MHz)
     - -50.2
     - -61.4
     - -67.7
     - -60.6
     - 22%
     - toward the mismatch
   * - flat band to 4.5 GHz (256 tones)
     - -38.7
     - -37.3
     - -34.0
     - -21.2
     - 168%
     - bounded only
   * - six tones from 392 MHz to 3.3 GHz
     - -39.3
     - -39.8
     - -39.3
     - -26.7
     - 105%
     - bounded only
   * - single tone (648 MHz)
     - -48.6
     - -46.2
     - -45.6
     - -44.2
     - 118%
     - bounded only

Run ``make excitation RULE=1.1`` to repeat the table (about three minutes on
one core), and ``make drift-study`` for the 1,000-iteration figures on three
seeds, which the specification's Excitation section lists.

The leak of release 1.1 pulls every coefficient above 16 LSB back toward its
term's mean by about 1/32 an iteration. On a mismatch that needs coefficients
of a few hundred LSB, the loop then settles 1.4 dB above where release 1.0
did in the model's strong-mismatch case. For such a converter, store a
profile that you have measured and load it.

The block does not detect the band of its input, so your system must decide
from what it knows of the signal. The Freeze and profiles section of the
specification defines the following actions.

- On an input below 1.125 GHz with three or more tones, or broadband, leave
  the loop running. With release 1.1 it holds the images for as long as the
  input lasts (1,000 iterations in the model), and no freeze is needed. With
  release 1.0, freeze it on a broadband input once the images stop falling.
- Two tones below 1.125 GHz held as well in the model (-69.1 dBc after 1,000
  iterations, mean of three seeds), although the specification expects one
  combination of the odd terms to stay unseen. If your input may stay at two
  tones for long, read the images in your own processing and freeze when
  they stop falling.
- On an input with content above 1.125 GHz, or with a single tone, write
  CONTROL with FREEZE 1 and the number of a stored profile. Once that
  write is acknowledged, the bank holds the profile and no update starts.
- To keep the bank that the loop has reached, write CONTROL with FREEZE 1 and
  the active profile. Write-back keeps that profile equal to the bank, so the
  same coefficients are reloaded unless you have written those rows meanwhile.
- To resume calibration, write CONTROL with FREEZE 0 and the profile to start
  from. Its rows then take every update.
- To store a profile, write its 8 rows through PROFILE, with term 3 of each
  row written to PROFILE_HIGH before the row. Write rows of a profile that is
  not active, or freeze first, because a write to the active profile while
  the loop runs changes only the memory and the next write-back overwrites it.
- A core reset clears all 32 profiles and CONTROL. Keep your profiles in the
  host and write them again after every core reset.
- COEF reads of several coefficients can mix two iterations unless FREEZE is
  set.

Power and IR drop
-----------------

The figures below come from the sign-off power analysis of run 09 on the
testbench's workload (``clk_core`` at 888.8 ps, ``clk_reg`` at 5 ns,
functional mode, TT), with parasitics extracted from the layout, summed by
kind of cell with ``make power-breakdown``. They are estimates, because the
SRAM figures rest on the kit's typical-only views, and glitch power is left
out because the activity comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
     - Share
   * - SRAMs, from their own views (3.2 mW each at 1.125 GHz)
     - 6
     - 19.23
     - 41.6%
   * - clock trees and clock gates
     - 511
     - 3.54
     - 7.7%
   * - registers and lockup latches
     - 6,541
     - 10.61
     - 22.9%
   * - logic and buffers
     - 41,808
     - 12.87
     - 27.8%
   * - total
     -
     - 46.26
     -

.. list-table::
   :header-rows: 1

   * - Rail
     - Static IR drop, run 09
     - Limit
   * - ``VDD``
     - 8.20 mV (1.17%)
     - 3% (21 mV at 0.70 V)
   * - ``VSS``
     - 7.65 mV (1.09%)
     - 3%

The drop is static, fed at the ten M9 straps of each rail as ideal supplies.
Your own grid's drop to those straps comes on top.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched
by location after placement and balanced to within one flop. In run 09 chains
0 to 6 hold 817 flops each and chain 7 holds 816. ``scan_en`` is also the test
enable of every clock gate, so every register shifts. The SRAM contents are
not on the chains. Hold ``scan_en`` low in functional mode, and assert the
core reset after any scan load before functional use. A scan load can leave
registers that the update reads as settled, such as the bank's Booth digits
and, from release 1.2, the update's copy of STEP, unlike the registers they
derive from, and only the reset's pass through CLEAR and LOAD reloads them.

.. FIGURES: shift

In shift mode you drive ``scan_en`` high and both clocks from the tester at
the same 10 ns period and in the same phase, with their rising edges together
at the pins. Where a chain passes from one clock domain to the other (three
chains do), it does so through a lockup latch on the clock that it leaves,
which passes the data on half a period after the launching edge. Skew between
the two pins and the two clock trees, up to the amount that the interface
specification's Scan section gives, therefore does not disturb the shift. No
chain ends on the first stage of a synchronizer. Change ``scan_in`` between L
and L + 4 ns after each rising edge of ``clk_core``, and strobe ``scan_out``
between L + 6 ns after the edge and L after the next edge. These windows
follow from the shift budgets of 4 ns each way, which count from the mean
``clk_core`` arrival because every chain begins and ends on a ``clk_core``
flop. ``scan_en`` is timed in shift like ``scan_in``, with a 4 ns budget
against the same mean arrival, to the SE pin of every scan flop and to the
test enable of every clock gate, at SS, TT and FF. In release 1.4 every SE
pin meets hold there by at least 39.3 ps at SS, 20.4 ps at TT and 16.0 ps
at FF (run 23). Change it in the same window as ``scan_in``. Scan capture at the functional clock is not
constrained, so take the capture cycle at the shift period.

The kit's scan flop has only an inverted output, so every stage inverts. A
chain's output is its input delayed by the chain's length and inverted when
the chain holds an odd number of inverting stages. Repair has put inverters
into the chains as well, always an even number of them (0 to 68 a chain in
run 09). In run 09 chains 0 to 6 invert and chain 7 does not, as the floorplan
and scan check prints them (``make check-floorplan STAGE=final``). Take each chain's length and polarity for your
patterns from the chain report of the final netlist, which ``make
scan-shift`` writes to ``build/checks/scan_shift/chains.rpt``.

What was not checked
--------------------

The items below were not checked by the sign-off command or by the project's
own scripts. The notes of run 09's sign-off report and the sign-off
command's help texts are the sources.

- The TT Liberty view, the shift mode as a mode and the ``rst_*`` and
  ``scan_en`` ports are not compared with the sign-off command's own
  timing. The SS and FF Liberty views are, on every other port, and they
  agree with it within 1.2 ps (Timing views against sign-off, above).
- Every figure through an SRAM is an estimate, because the kit's SRAM views
  are abstract and typical only. DRC and LVS take the SRAMs as their LEF pins.
- Crosstalk. The sign-off command's timing has no coupling between wires,
  so crosstalk is not signed off. The layout is routed and repaired with the
  router's coupling model in view, and 92 buffers went on the 78 nets that
  their neighbours throw. Timed by that model alone (``make crosstalk``), the
  routed stage of run 09 has -10.5 ps of setup slack at SS (a total of
  -39.1 ps on a few ``clk_core`` endpoints, the coefficient readback into
  the register handshake the worst) and +7.6 ps of hold at FF. Treat those
  paths as the ones at risk
  if your chip-level analysis includes crosstalk. Release 1.1 is worse here:
  its ECO routes the changed nets with plain timing and repairs only their
  hold under the coupling model, and the estimate of its final stage is
  -139.3 ps of setup at SS and +7.9 ps of hold at FF (``make
  crosstalk-final FLOW=build/flow_eco``, run 13). Of the 510
  ends that miss setup in it (24 in release 1.0), 410 are the update's
  changed registers (``next_coef``, ``quotient`` and ``limit``), whose new
  leak reads each coefficient a second time from the bank; the rest are
  release paths beside the new wires. These update paths run once an
  iteration in the UPDATE phase and the correction path does not depend on
  them within a cycle, but a late bit there writes a wrong coefficient.
  Release 1.2 is made to close most of this: its update registers the
  leak beside the bank, its ECO repairs every path that missed under the
  coupling model, and the estimate of its final stage is -27.1 ps of setup
  at SS on 22 ends and +1.8 ps of hold at FF (``make crosstalk-classes
  FLOW=build/flow_timing``, run 17). The worst seven are the update's leak
  sum, quotient and coefficient-less-leak registers from the calibration
  control's term count (-27.1 ps); the rest are the update's restore and
  limit registers (-10.0 ps), release 1.0's coefficient readback into the
  register handshake (-9.8 ps), one correction register from ``next_coef``
  (-8.2 ps) and nine sample and regressor paths (-4.9 ps at worst). The
  update paths run once an iteration in the UPDATE phase, and a late bit
  there writes a wrong coefficient.
  Release 1.3 closes the estimate: it registers the update's term selects a
  cycle ahead, writes a term only once its registered range check has
  passed, registers the COEF read before the handshake, and its ECO repairs
  every path within 10 ps of setup or 5 ps of hold under the coupling model.
  The estimate of its final stage is +4.4 ps of setup at SS with no end
  that misses, and +5.9 ps of hold at FF (``make crosstalk-classes
  FLOW=build/flow_timing13``, run 19). Of the 28 ends below +10 ps, 25 are
  the ADC inputs into the sample registers (``adc_valid`` and ``adc_data``
  to ``p_data``, +4.4 ps at worst), whose paths carry the hold buffers that
  the port's hold budget needs, two are the update's leak sum from the bank
  and one a correction register from ``next_coef``. Release 1.4's ECO
  keeps the estimate met: +1.1 ps of setup at SS with no end that misses,
  and +5.9 ps of hold at FF (``make crosstalk-classes
  FLOW=build/flow_release14``, run 23). Of its 49 ends below +10 ps, the
  worst are the correlator's accumulators behind the calibration control's
  count (+1.1 ps at worst), whose paths share cells that the ECO resized on
  paths through its new read data cones, and most of the others are the ADC
  inputs as in release 1.3. Treat the ADC input and accumulator paths as the
  ones at risk, and include the block in your chip-level crosstalk analysis
  if you have one.
- Clock-domain crossings are judged by structure only. Gray coding, pulse
  width, data stability, reconvergence, reset-domain crossings, scan paths
  and the inside of macros are not judged, and the shift mode was not
  searched. The register reset's effect on a read in flight is tested on
  the RTL with zero delays, for reads of CONTROL and PROFILE_HIGH (the
  testbench's ``reset_reg`` run), and not on a netlist.
- The equivalence proofs compare the functional mode only (``scan_en`` at 0)
  and do not compare ``scan_out``. They do not judge glitches, delays or the
  power-up state. In run 09, 18 of 20,617 compare points against the RTL rest
  on random simulation instead of proof.
- Scan capture is neither constrained nor simulated, and the shift
  simulation runs with zero delays. No test patterns were generated and no
  fault coverage was measured.
- The power leaves out glitches, because the activity comes from a simulation
  without cell delays. IR drop is static, and current density is not judged.
- The DRC deck ran on 55 of the die's 273 windows in run 09, and 31,280
  markers in 14 rules that stock blocks also break were not judged.
- The kit has no LVS deck. The layout's metal and vias were traced to the
  cells' pins, and no device was extracted.
- The kit has no antenna rules, so no antenna check was made.
- One set of extraction rules serves the slow and the fast corner, and nets
  with a non-default rule were held to the LEF's spacing, not to that rule's.
