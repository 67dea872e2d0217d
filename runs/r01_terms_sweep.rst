Run 01: size at TERMS 2, 3 and 4
================================

The first full-size synthesis and placement was run at each value of TERMS
to choose the one whose placed cell count comes nearest the specification's
50,000 cells. Each run went through synthesis, floorplan, scan flop swap,
global placement with cloning and stitching, and detailed placement at
888.8 ps, on the RTL of commit ``8c2addc`` with the datapath as it stood
during its timing work.

.. list-table::
   :header-rows: 1

   * - TERMS
     - Synthesized cells (registers)
     - Cell area (um2)
     - Placed cells, taps excluded
     - Placed WNS before the tree (ps)
   * - 2
     - 22,709
     - 7,764
     - 24,649
     - +13.2
   * - 3
     - 33,216
     - 10,690
     - 35,415
     - +55.8
   * - 4
     - 40,634
     - 13,442
     - 43,726
     - +26.6

A later pass on the finished datapath gave 24,655, 34,430 and 42,014 placed
cells, the same order. The plan's estimate of 50,000 cells for TERMS = 3 was
high, so TERMS = 4 is nearest, 6,274 cells short against 14,585 for TERMS = 3.
The clock tree, hold buffers and port buffers add a few thousand cells, which
only brings TERMS = 4 closer.

TERMS = 4 changes the macro count to six (a fourth regressor history and a
fakeram_256x64 profile memory for 40-bit rows), so the change was reviewed
like any change of architecture before it was adopted. Cases 15 to 22 of the
review table came from that review. The specification, model, RTL,
testbench and floorplan were then changed to TERMS = 4.
