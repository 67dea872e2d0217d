Scioto-BMC interface
====================

This document describes what you see at the ports and registers of
``scioto_bmc``. The arithmetic, the calibration sequence, the cycle numbering
and the resets are defined in the Scioto-BMC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - core clock, the sample clock divided by eight: 1.125 GHz in speed
       grade 1, 1.18125 GHz in speed grade 2
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``adc_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - the samples of this cycle are valid
   * - ``adc_data``
     - in
     - 96
     - ``clk_core``
     - west
     - lane ``k`` in bits ``12k + 11`` to ``12k``, two's complement
   * - ``ddc_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - ``adc_valid`` of the group, 6 cycles later
   * - ``ddc_data``
     - out
     - 112
     - ``clk_core``
     - east
     - corrected lane ``k`` in bits ``14k + 13`` to ``14k``, zero while
       ``ddc_valid`` is low
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - register clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - north
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - ``clk_reg``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - scan shift enable, also the test enable of every clock gate; 0 in
       functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - south
     - one input per scan chain
   * - ``scan_out``
     - out
     - 8
     - shift
     - south
     - one output per scan chain

Every input is sampled by a port register and every output is driven by one,
``reg_ack`` and ``reg_rdata`` included. The ADC input has 580 ps of input
delay, the downconverter output 400 ps of output delay, and the register port
2.5 ns of input and output delay, all counted from the clock at the
registers.

Sample stream
-------------

The ADC presents one group of eight samples in every ``clk_core`` cycle with
``adc_valid``. The block accepts a group in every cycle, with no stall and no
back pressure. The corrected group appears on ``ddc_data`` exactly 6 cycles
after its input cycle, in every lane, with ``ddc_valid`` equal to the input's
``adc_valid``. While ``ddc_valid`` is low, ``ddc_data`` is zero.

The samples of an invalid group are taken as zero by the filters, so the
outputs of the valid groups next to it are corrected with zero neighbours. An
invalid group also keeps the rows captured near it out of the calibration
(their residual is zero).

After a core reset, ``ddc_valid`` stays low until the first group accepted
after reset (see the specification's reset section) has passed the pipeline.

Register port
-------------

Handshake
~~~~~~~~~

A transfer is a four-phase handshake on ``clk_reg``:

1. You drive ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and
   raise ``reg_req`` in the same or a later cycle.
2. You hold all four stable until ``reg_ack`` rises. The block loads
   ``reg_rdata`` in the cycle in which it raises ``reg_ack``: with the read
   data for a read, and with zero for a write.
3. You lower ``reg_req`` once you see ``reg_ack`` high.
4. The block lowers ``reg_ack``. You may raise the next ``reg_req`` once you
   see ``reg_ack`` low.

``reg_rdata`` keeps its value until the next acknowledge or register reset.
A request that is lowered before its acknowledge is a protocol error, and
its outcome is not defined. ``clk_reg`` may stop while ``reg_req`` and
``reg_ack`` are low and neither reset is asserted.

The request crosses into ``clk_core`` and the acknowledge back into
``clk_reg`` through synchronizers of two flip-flops. Address, data and the
direction stay in their port registers and are read by the other domain only
while the handshake holds them stable. A read of a plain register takes about
5 ``clk_reg`` cycles from ``reg_req`` to ``reg_ack``. From release 1.3 a
COEF read takes one ``clk_core`` cycle more, which can show as one more
``clk_reg`` cycle, and returns the same value as before. Accesses that must wait
for the calibration control (below) take longer, but the core serves every
request within 300 ``clk_core`` cycles of seeing it, once the core has left
reset. The synchronizers add their own cycles on top.

The register port runs at 200 MHz in both speed grades, so fewer accesses fit
in a calibration iteration of speed grade 2, whose 1,313 cycles last
1.11 us against speed grade 1's 1.17 us. A host that reads COEF back to
back gets about 23 reads into each iteration of speed grade 2 and about 25
into each of speed grade 1 (the testbench's reader, run 21), so reading the
whole bank of 32 coefficients takes two iterations in either grade. An
iteration may also end between two reads of one read-back, which the host
sees as a new ITERATION value.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An address that is not listed reads as zero,
ignores writes and is acknowledged as usual. A write to a read-only register,
PROFILE_UPPER included, is acknowledged at once in any phase and ignored.
Bits that the table does not list read as zero. No read has a side effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x000``
     - CONTROL
     - read, write
     - ``[0]`` FREEZE, ``[12:8]`` PROFILE, ``[19:16]`` STEP; other bits read 0
   * - ``0x001``
     - STATUS
     - read
     - ``[2:0]`` PHASE, ``[12:8]`` active profile (the profile that the bank
       was last loaded from; it changes at the edge that ends LOAD),
       ``[16 + t]`` LIMIT of term ``t`` at the last update
   * - ``0x002``
     - ITERATION
     - read
     - ``[15:0]`` updates since the core reset, wrapping
   * - ``0x003``
     - PROFILE_HIGH
     - read, write
     - ``TERMS = 4`` only: ``[9:0]`` are term 3 (row bits 39 to 30) of every
       PROFILE write; reads 0 for ``TERMS`` below 4
   * - ``0x040 + 4k + t``
     - COEF
     - read
     - live coefficient ``c[t][k]`` of phase ``k`` (0 to 7) and term ``t``,
       sign-extended to 32 bits; zero for ``t`` not below ``TERMS``
   * - ``0x100 + row``
     - PROFILE
     - read, write
     - profile memory row ``row`` (0 to 255), row ``8p + k`` is profile ``p``,
       phase ``k``; term ``t`` (0 to 2) in bits ``10t + 9`` to ``10t``; bits
       above ``10 TERMS - 1`` and above bit 29 read 0 and are not stored
   * - ``0x200 + row``
     - PROFILE_UPPER
     - read
     - ``TERMS = 4`` only: term 3 of row ``row`` (row bits 39 to 30) in
       ``[9:0]``

CONTROL resets to FREEZE 0, PROFILE 0 and STEP 7. The update divides each
accumulator by 2^(STEP + 8), rounded to nearest with ties to even.

Release 1.1 adds no register and no field, and every reset value is
unchanged. Its update also reads ITERATION, which picks the phase that the
remainder of each step starts from (the specification's Update section), so
ITERATION keeps counting as in release 1.0 and you cannot write it. The
outcomes where requests meet are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - PHASE
     - Controller phase
   * - 0
     - IDLE (frozen)
   * - 1
     - CLEAR
   * - 2
     - LOAD
   * - 3
     - CAPTURE
   * - 4
     - CORRELATE
   * - 5
     - UPDATE
   * - 6
     - WRITEBACK

When requests meet
~~~~~~~~~~~~~~~~~~

The profile memory has one port. The calibration control uses it for the
clear, the profile load and the write-back, and the register port uses it for
PROFILE accesses. The table gives the outcome of every combination.

.. list-table::
   :header-rows: 1

   * - Request
     - Meets
     - Outcome
   * - PROFILE read or write
     - WRITEBACK
     - the access waits until write-back ends; a write to a row of the active
       profile then replaces the row just written back
   * - PROFILE_UPPER read
     - WRITEBACK, CLEAR, LOAD or UPDATE
     - as a PROFILE read. Each coefficient comes whole from one access, but a
       row read as PROFILE and PROFILE_UPPER can mix two iterations unless
       FREEZE is set
   * - PROFILE_HIGH read or write
     - any phase
     - served at once; it is a plain register, used by the next PROFILE
       write
   * - PROFILE read or write
     - UPDATE
     - served at once; the write-back that follows overwrites a row of the
       active profile
   * - PROFILE read or write
     - CLEAR
     - the access waits until the clear and the load after it end, so a read
       returns zero and a write lands after the load
   * - PROFILE read or write
     - LOAD
     - the access waits until the load ends
   * - PROFILE write to the active profile
     - a running iteration
     - only the memory changes; the bank keeps its coefficients, and the next
       write-back overwrites the row. Write CONTROL to load the row
   * - CONTROL write
     - CAPTURE or CORRELATE
     - accepted at once; the iteration is abandoned without an update, the
       profile is loaded, and a new iteration starts unless FREEZE is set
   * - CONTROL write
     - UPDATE or WRITEBACK
     - waits until write-back ends, then as above; the update in progress
       completes
   * - CONTROL write
     - CLEAR or LOAD
     - waits until the load ends, then as above
   * - CONTROL write
     - IDLE
     - accepted at once; the profile is loaded, and the loop starts again if
       FREEZE is cleared
   * - CONTROL write, acknowledged
     - any later cycle
     - the bank already holds the named profile, and while FREEZE is set no
       update starts and no coefficient changes
   * - COEF read
     - the bank replacement at the end of UPDATE
     - the read returns the coefficient before or after that edge; reads of
       several coefficients can mix two iterations unless FREEZE is set
   * - STATUS, ITERATION, CONTROL, COEF read
     - any phase, CLEAR and LOAD included
     - served without waiting for the phase (a COEF read one ``clk_core``
       cycle later than the others from release 1.3)

Resets in a transfer
~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_core_n`` asserted before the core serves a request
     - the request waits and is served once. A plain command is served at
       edge ``E0 + 3``, where ``E0`` is the first ``clk_core`` edge that
       samples ``rst_core_n`` high, so a STATUS read then returns PHASE 1
       (CLEAR). CONTROL writes and PROFILE accesses wait further for the
       clear and load
   * - ``rst_core_n`` asserted during the LOAD of an accepted CONTROL write
     - the write is lost with the rest of CONTROL, and its request, which is
       not yet acknowledged, is served once after the clear and load
   * - ``rst_core_n`` asserted after the core has served a request
     - ``reg_ack`` still rises with the data already served, exactly once
   * - ``rst_reg_n`` asserted in a transfer
     - with ``a`` the first ``clk_reg`` edge that samples ``rst_reg_n`` low,
       the port acts normally at edges ``a`` to ``a + 2``, while the reset
       passes its synchronizer, except that ``reg_ack`` can fall at ``a + 2``
       with ``reg_req`` still high. The core side of the handshake is reset
       3 to 4 ``clk_core`` cycles after the pin falls, which can end its
       acknowledge early, and an acknowledge that rises at ``a + 2`` lasts
       one cycle. An acknowledge that rises at ``a``, ``a + 1`` or ``a + 2``
       carries the read data, and ``reg_rdata`` holds it while ``reg_ack``
       is high. From edge ``a + 3`` until 3 edges after ``rst_reg_n`` rises,
       ``reg_ack`` is low and ``reg_rdata`` is zero. A command that the core
       served before its side was reset has taken effect, whether or not it
       was acknowledged. Repeat any transfer that was not acknowledged. A
       request that is still high when the port leaves reset is a new
       transfer, served once
   * - request raised in the first ``clk_reg`` cycle after ``rst_reg_n`` rises
     - served normally, once the port side has left reset 3 ``clk_reg``
       edges later
   * - request raised in the first cycle after ``rst_core_n`` rises
     - served normally once the core has left reset, 3 ``clk_core`` edges
       after ``rst_core_n`` is first sampled high

A core reset clears CONTROL, so settings written before it are lost.

Scan
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, balanced to
within one flip-flop of each other. ``scan_en`` high shifts every chain by one
flip-flop on each clock edge. ``scan_en`` is also the test enable of every
clock gate, so every register is clocked while shifting. Hold ``scan_en`` low
in functional mode.

In shift, drive ``clk_core`` and ``clk_reg`` from the same tester timing: a
10 ns period, 50% duty cycle, with the rising edges of the two pins together
at the block's boundary. Three chains pass between the clock domains, each
through a lockup latch on the clock that it leaves, so data crosses half a
period after the launching edge. This covers any skew between the two pins and
the two clock trees of up to about 4.5 ns at either corner, and the shift
timing is signed off with the two clocks in step. Apply ``scan_in`` and sample
``scan_out`` within the 4 ns budgets of the sign-off configuration, against
the mean clock arrival at the port registers. No chain ends on the first stage
of a synchronizer.

The kit's scan flip-flop has only an inverted output, so every flip-flop of a
chain inverts the bit that it passes on. A bit that enters ``scan_in[i]`` leaves
``scan_out[i]`` inverted if the chain holds an odd number of flip-flops and
unchanged if the number is even.
