Run 04: first routed layout and first whole sign-off
====================================================

The first TERMS = 4 placement (the kept floorplan of run 03, before its last
rebuild) went through the clock trees, routing, finishing and the GDS merge,
and then through one whole run of the sign-off command in both modes at every
corner.

The first quick sign-off on it (slack, electrical, clocks) failed on port
buffers::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 90 ports meet logic with no buffer or pad between:
            adc_data[0], adc_data[16], adc_data[20], adc_data[21], adc_data[22] and 85 more

Every input that switches went straight into the zeroing gate of the P
register. The clock-tree stage now puts a buffer on each bare port (295 in
all). The same stage first hung the SRAM clock pins on the macro tree, which
clocked the SRAMs after their registers and called for about 5,500 hold
buffers. The SRAM clock pins are now taken off before the tree and hung on
the free clk_core tree where each SRAM leads its registers by at least 35 ps
at the fast corner, which brought the hold buffers down to 1,361.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold, slow / fast (ps)
     - Skew (ps)
     - Cells
     - Overflow
     - DRC
   * - clock tree
     - +18.6
     - +18.3 / +5.7
     - 28
     - 42,621
     -
     -
   * - routed
     - +30.1
     - +29.6 / +10.4
     - 18.6
     - 43,371
     - 0
     - 0

The whole sign-off took 32 minutes and about 11 GB. Of its checks, 24 passed,
among them slack (setup +28.5 ps at SS, hold +10.2 ps at FF), clocks (skew
18.4 ps, port skew 9.3 ps, clock slew 43.3 ps), power (62.1 mW, 37.2 of it the
SRAMs' 3 mW each, an estimate), IR drop (1.46% against 3%), DRC, LVS, routing,
gate simulation, coverage (99.0% of lines, 98.4% of branches) and mutants.
Five failed, all on the configuration::

    FAIL  structure    fail latch: 2 latches not listed ...: scan_lockup_0_313, scan_lockup_0_393
                       fail unread_input: ...: reg_wdata[30], reg_wdata[31]
    FAIL  crossings    fail unlisted/func: 78 crossings with no [[crossing]] entry
    FAIL  equiv        fail registers: 6480 of 6481 registers' next states differ ...
    FAIL  rtl          fail registers: 6480 of 6481 registers' next states differ ...
    FAIL  record       (no row in runs/signoff.csv yet)

The configuration now lists the two lockup latches, the two write-data bits
that no register stores, the register handshake's synchronizers, both reset
pins and the qualified command and read data, and the scan that the flow
inserts with ``scan_en`` held low. With those entries structure and crossings
passed (7 of 7 items each), and equiv and rtl passed on the same netlist (6
and 7 items; 18 of 20,617 compare points of rtl rest on 20,000 random
cycles). The record failure is answered by run 05.

What was not checked here: the congestion heat map, which the picture script
cannot fill in an offscreen session, so ``r04_routing.png`` shows the wires
and the congestion figures come from the router's log.

.. image:: r04_routing.png
