Run 10: hand-off views, their readback, and the release run
===========================================================

Run 10 built the hand-off views on the build of run 09 (the clean
clone of commit ``c457314``, the layout that run 09 signed off), read each of
them back as an integrator would, and then ran the sign-off command with
``--release`` on the same build.

Views
-----

``make handoff`` wrote the views into ``build/flow/handoff``, each corner and
each mode in a router session of its own, because with several corners
loaded the fast view takes the slow corner's delays.

.. list-table::
   :header-rows: 1

   * - File
     - Session
     - Content
   * - ``scioto_bmc.lef``
     - TT
     - abstract, ``write_abstract_lef -bloat_occupied_layers``
   * - ``scioto_bmc.v``
     - TT
     - netlist of 48,866 instances, without the 65,609 fillers, decaps and
       taps, which have no timing view
   * - ``scioto_bmc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one per corner
     - functional timing view, from the constraints without their port
       driving cell, with the case analysis on ``scan_en`` lifted so that it
       has arcs
   * - ``scioto_bmc_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one per corner
     - parasitics extracted with the kit's rules
   * - ``scioto_bmc_func.sdc``, ``scioto_bmc_shift.sdc``
     - one per mode
     - each mode's constraints from ``write_sdc``, with the port budgets that
       the sign-off helper measures written as plain delays
   * - ``scioto_bmc.gds``
     - none
     - copy of the final GDS
   * - ``inputs/``
     - none
     - the constraints as read, with their checksums

Compared with the views of run 06, the netlist leaves out the physical
cells, ``scan_en`` has setup and hold arcs in every view, both modes' SDC are
handed off, and the router's own SDC of the final stage is not, because it
derates ``fakeram7_256x32``, a library that the flow reads and the design
does not use.

Readback
--------

``make check-handoff`` reads each view in a fresh session and passes only
when every part prints its own PASS line. Lines of this run::

    lef: read build/flow/handoff/scioto_bmc.lef: macro scioto_bmc, class BLOCK, SIZE 205.578 BY 129.330 um, 310 pins
    lef: signal pins by edge and layer: east M4 113, north M5 79, south M5 18, west M4 98
    lef: supply pin VDD: POWER, 10 stripes on M9
    lef: obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    lef: compared 310 DEF pins with the abstract by name, direction, layer and rectangle
    lef: compared the netlist's instances with the DEF's components less 65609 fillers, decaps and taps
    lef: PASS
    liberty SS: compared 308 netlist ports with the view's pins by name and direction, clock pins clk_core clk_reg
    liberty SS: scan_en: hold clk_core, hold clk_reg, setup clk_core, setup clk_reg
    liberty SS: reg_wdata[30:31]: unconnected in the netlist, no arcs
    liberty SS: PASS          (TT and FF: PASS)
    corners: ddc_output_late: SS 581.9, TT 421.9, FF 330.0 ps
    corners: reg_output_late: SS 272.1, TT 193.7, FF 147.7 ps
    corners: adc_setup: SS -50.9, TT -41.5, FF -31.5 ps, no order required
    corners: PASS
    sdc func: messages: 0 names matching nothing, 0 unconstrained endpoints, 0 others
    sdc func: PASS
    sdc shift: PASS
    gds: the bounding box is the abstract's outline, 205.578 x 129.330 um
    gds: compared 328 rectangles of 310 pins with 328 pin shapes and 310 labels
    gds: 2 cells have no layout in this GDS: fakeram_256x128, fakeram_256x64
    gds: PASS
    check-handoff: PASS on build/flow/handoff

The shift constraints passed only after run 07's change. With ``scan_en``
held at 1 on the port, OpenSTA disables the kit's clock gate's
unconditional clock arc, and 3,990 shift endpoints behind the four gates
were unconstrained in an integrator's session. The sign-off command times
them in its own way and had not shown it.

``make check-handoff-broken`` was run on the same views and caught all eight
broken copies (a renamed pin and a pin on another layer in the abstract, a
flipped and a missing pin in the SS view, an unknown port and a removed
output delay in the SDC, a shifted top cell and a removed label in the GDS)::

    broken: PASS, the check failed on each of the 8 broken copies with the expected message

What the readback does not cover
--------------------------------

- The SPEF files were not compared with the sign-off command's extraction.
  The router extracts with one rules model, so the three files carry the
  same nets and practically the same parasitics.
- The Liberty views were not compared with the sign-off command's timing of
  the block. They rest on the SRAMs' typical-only views, which serve all
  three corners, so their figures are estimates. The router warns that a
  view leaves out path exceptions with ``-through`` or ``-to``, so the views
  may be tighter than the block on the bounded paths between the clocks.
- The views cover the functional mode only. Shift is described by its SDC.
- The GDS has no SRAM layouts, which the kit does not ship. They must be
  merged before any chip-level layout check.
- The abstract obstructs M1 to M9 over the whole outline. No chip-level
  router was run on it.

Release run
-----------

``signoff run signoff/scioto_bmc.toml --release`` ran on the same build, in
the clean clone of commit ``c457314``, in 19 minutes on ten cores. Its report
holds ``release: true``, and no check was left out::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  record       18 of 18 items passed
    figures: ... cell_area_um2=7079.5 wire_length_um=3.7843e+05 power_mw=46.256 period_ns=0.8888
             setup_slack_ns=0.02225 hold_slack_ns=0.012142 timed_endpoints=27808 exceptions=12 ...
    SIGNOFF PASS scioto_bmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 09's. Commit ``c457314`` is therefore release 1.0.
``signoff/pending`` has no row.
