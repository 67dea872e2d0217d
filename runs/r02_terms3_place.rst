Run 02: TERMS = 3 placed at 888.8 ps
====================================

This run took TERMS = 3 through the whole front of the flow to read the
correction path's stage timing before the change to TERMS = 4. Timing is at
the slow corner with 5% derates, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - After global placement and cloning (ps)
     - After detailed placement (ps)
   * - P
     - 117
     - +121.0
     - +122.4
   * - A1
     - 1,002
     - +23.2
     - +21.4
   * - A2
     - 458
     - +17.3
     - +24.0
   * - B
     - 617
     - +28.9
     - +51.6
   * - C
     - 113
     - -16.8
     - +3.2
   * - spread of A1 to C
     -
     - 45.8
     - 48.4

The design's WNS was +3.2 ps with no failing endpoint. Stage C holds the
28-bit carry-propagate add, rounding and saturation, about 760 ps of logic,
and is the tightest. Stage B has about 50 ps to spare, so one compressor
level could move back from C into B if the clock tree takes the margin.

The die was 183.7 x 115.8 um (aspect 1.586), with 52.0% starting utilization
and 55.3% after scan, taps and repair. SLVT cells were 11.1% of all cells.
Before cloning the worst sample-path register drove 29 sinks and 44 registers
drove more than 16; after 45 copies the worst drove 15. The eight chains held
727 to 728 flops with 6 lockup latches. Global routing found 0 overflow, with
the busiest spot over ``u_hist_res`` at 131% of its detailed-route capacity.

What failed: the equivalence check of the cloned netlist ended inconclusive
("no relation between the registers was found"), while the synthesized
netlist and the stitched netlist without copies proved equal to the RTL. A
single copy of a register without reset was enough to leave it undecided.
