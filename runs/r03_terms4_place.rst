Run 03: TERMS = 4 placed, and the profile SRAM's place
======================================================

With TERMS = 4 the SRAM row holds six macros. The floorplan follows the
review table's cases 19 and 20: the profile SRAM is mirrored with its pins
east and a 17 um gap to ``u_hist_0`` for the north-west logic, and the ADC
pins are spread over the west edge south of the SRAM row, from 1.3 to
44.0 um, with ``clk_core`` at 22.4 um. Three variants were placed at
888.8 ps, at the slow corner with 5% derates and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS / TNS (ps)
     - Worst path
     - Congestion after global placement
   * - profile SRAM 16 um from the west edge, register pins over that strip
     - -3.2 / -3.2
     - A2 regressor
     - 0.6% of the die over 100%
   * - profile SRAM in the corner, register pins over its east gap
     - -21.2 / -55.6
     - ``u_hist_res`` read to a correlator accumulator
     - 2.4% of the die over 100%, worst 154%
   * - first variant, rebuilt from the committed scripts
     - -5.1 / -5.1
     - A1 to C within 10.6 ps of each other
     -

Moving the profile SRAM into the corner moved the whole row 16 um west, so
the residual SRAM's read paths to the correlator in the west channels grew
longer and the channel mouths crowded. The first variant was kept: the
register port's 80 pins and their port registers sit in a 16 um strip west
of the profile SRAM, and the pairs and the residual SRAM keep their place.

Figures of the kept variant (``make reports check-floorplan STAGE=place``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - P / A1 / A2 / B / C worst slack
     - +106.1 / +32.1 / +28.3 / +25.0 / +35.6 ps
   * - spread of the correction stages
     - 10.6 ps (the specification's limit is 120)
   * - die, core
     - 205.6 x 129.3 um, 203.4 x 127.2 um (aspect 1.600)
   * - utilization
     - 52.0% at the floorplan, 55.2% placed
   * - SLVT share
     - 16.3% of cells (limit 28%)
   * - largest load of a sample or regressor register
     - 15 after cloning, none over 16
   * - coefficient bank registers (listed apart)
     - up to 31 loads through the update and readback logic

The equivalence check proves the RTL equal to the netlist just before the
register copies, and that netlist equal to the placed one, in two passing
proofs. The second proof pairs each copy with its source by hint, and it
covers the power-ups in which a copy starts like its source. A copy loads
the same D on the same clock as its source, so the two agree from the first
clock edge, but that step is not proved by the tool.

.. image:: r03_place.png
