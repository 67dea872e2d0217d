Scioto-BMC design review
========================

The plan was reviewed against the requirements before design work started,
and a second reading of the plan added cases 11 to 14. The change to
``TERMS = 4``, made after the first full-size synthesis, was reviewed in the
same way and added cases 15 to 22. Release 1.1's change to the coefficient
update was reviewed against the requirements, the specification and the
patch by a reviewer who had no part in it, and added cases 23 and 24.
Release 1.2's timing change to the update (``eco/timing.patch``) and release
1.1's first-phase retiming were reviewed in the same way, by another reviewer
who had no part in either, and added cases 25 and 26. The later change of
that patch, which puts a held term's old values back one cycle after its
candidates, was reviewed again by a reviewer who had no part in it, and
added case 27. Release 1.3's timing change to the update and the COEF read
(``eco/timing13.patch``) was reviewed apart from its design against the
specification, the interface document and release 1.2's RTL, and added cases
28 to 30. Speed grade 2's timing patch (``eco/sg2.patch``), which registers
each ADC pin alone and zeroes an invalid group behind the registers, was
reviewed apart from its design against the specification, the interface
document and release 1.3's RTL, and added cases 32 to 34. Release 1.4
adds cases 35 and 36, a defect of the register handshake and a gap in the
shift constraints, both found in release 1.3's layout, and case 37, which
the review of release 1.4's patch (``eco/release14.patch``) found when it
was reviewed apart from its design against the specification, the interface
document and release 1.3's RTL. Each row gives the
failing case as found, the fix that the specification now carries, and the
test or run that covers it. Runs are named as in the testbench's test plan and
the flow's run records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A change equal in all eight phases of a term makes no image, and an
       arithmetic shift rounds every step down, so each coefficient creeps
       toward +511 on a steady input.
     - serious
     - Steps are rounded to nearest, ties to even, and a term's eight steps
       sum to exactly zero. The specification states the excitation.
     - model check of the long single-tone run; bench runs ``single_tone``
       and ``workload`` (common mode read back after every update)
   * - 2
     - A short core reset during a register read clears the acknowledge; the
       core then serves the same request again and ``reg_ack`` pulses twice.
     - serious
     - The core side of the handshake is reset only by the register reset's
       copy in ``clk_core``. A core reset only holds off service.
     - bench run ``reset_handshake`` (core reset in each cycle of a read and
       of a write)
   * - 3
     - Clock gates closed at power-up keep the synchronous reset from the
       gated units, so the profile SRAM's controls stay unknown.
     - serious
     - Every clock gate is forced open while its domain's reset is asserted,
       and the minimum reset length counts the gate.
     - bench run ``reset_core`` (core reset in each calibration phase); the
       four-state reset simulation
   * - 4
     - The last residual write and the first correlator read meet on the
       single-port residual SRAM, so one row is lost in every iteration.
     - serious
     - CAPTURE ends after the last residual write, and CORRELATE starts one
       cycle later. The image filter runs 8 groups ahead of the first row.
     - bit-exact coefficients against the model after every update, bench
       run ``workload``
   * - 5
     - The lane 7 Hilbert regressor needs six compressor levels and a 20-bit
       carry-propagate add in one cycle, about 1,000 ps against 864.
     - serious
     - The regressor is split over stages A1 and A2, and the latency is 6.
     - placed timing at the slow corner with scan, clock gates, OCV and
       uncertainty
   * - 6
     - With Booth recoding and the compressor tree in stage B, stages B and
       C differ by about 185 ps of slack.
     - serious
     - The bank holds registered Booth digits, one compressor level moves
       into stage C, and the cut follows placed timing.
     - the stage-balance report on the placed and routed databases
   * - 7
     - A profile selected during correlation receives the old profile's
       gradient, or a change during write-back splits rows between profiles.
     - minor
     - A CONTROL write is accepted only in CAPTURE, CORRELATE or IDLE. It
       abandons the iteration, loads the named profile, and restarts.
       Write-back always completes first.
     - bench run ``profile``
   * - 8
     - A 14 um channel between a pair of SRAMs is 68% full with its
       registers, adders and hold buffers.
     - minor
     - Channels of 17 um, about 52% full.
     - floorplan check in CI; placement density and congestion reports
   * - 9
     - Each sample bit of the port register feeds about 34 adder inputs, not
       14.
     - minor
     - Constant multiples are shared per sample, and the port register is
       cloned by placed location until no register drives more than 16 loads.
     - fanout report after cloning, and the equivalence check of the cloned
       netlist
   * - 10
     - A change of TERMS changes the number of history SRAMs, and TERMS = 4
       leaves an odd SRAM that fits no pair.
     - minor
     - Not changed. TERMS is set once from the first synthesis, and a value
       other than 3 is reviewed like any change of architecture.
     - cell counts of the first synthesis, recorded in the run records
   * - 11
     - With ``adc_valid`` low, a paused capture never reaches the point where
       a profile change applies, so the register port hangs or the old
       profile stays in use long after the gap.
     - serious
     - Capture never pauses, so an iteration always takes 1,313 cycles. A
       CONTROL write abandons capture or correlation at once, also while
       frozen.
     - bench run ``profile`` (CONTROL writes with ``adc_valid`` low)
   * - 12
     - A coefficient clipped at +511 while the other seven phases still step
       changes the term's sum by the clipped amount in every iteration.
     - serious
     - A term whose update would take any coefficient out of range keeps all
       eight values in that iteration, and STATUS flags it.
     - model unit check; bench runs ``limit`` and ``single_tone``
   * - 13
     - An invalid group inside the image filter's window leaves a captured
       row with a stale residual, or with a sign made from zeroed samples.
     - serious
     - The residual is always written, and it is zero when any group whose
       samples reach it was invalid. A zero residual adds nothing in the
       correlator.
     - model unit check; bench run ``bursty``
   * - 14
     - A freeze acknowledged while correlation is finishing can still be
       followed by an update, so a host reads a mixture of two sets.
     - serious
     - A CONTROL write is accepted only outside UPDATE and WRITEBACK, and it
       is acknowledged after the profile load, so no update starts after the
       acknowledge.
     - bench run ``profile``
   * - 15
     - With ``TERMS = 4`` three regressors are odd filters, so two tones leave
       one combination of their coefficients unseen, and the loop drifts
       along it on an input that the plan called sufficient.
     - serious
     - The excitation asks for three tones or a broadband signal, and the
       specification states the slower convergence of the weakest direction.
     - model check of a 200-iteration two-tone run (bounded, common mode
       held); the workload uses five tones
   * - 16
     - Four Booth products give the weighted sum a seventh compressor level.
       With all of it in stage B, stages B and C differ by about 200 ps.
     - serious
     - Stage B registers four rows, and stage C keeps the last two 3:2
       levels before the carry-propagate add.
     - the stage-balance report on the placed and routed databases
   * - 17
     - A 40-bit profile row read as two words splits term 3 between them, so
       an update between the two reads assembles a value that was never
       stored.
     - serious
     - PROFILE carries terms 0 to 2, and PROFILE_HIGH and PROFILE_UPPER carry
       term 3 whole. The interface states that a row read in two accesses can
       mix iterations unless FREEZE is set.
     - bench run ``regmap``
   * - 18
     - PROFILE_HIGH had no reset, so a PROFILE write before any PROFILE_HIGH
       write stores an unknown term 3.
     - minor
     - The core reset clears PROFILE_HIGH.
     - bench run ``regmap`` (read after reset, write in the first cycle after
       reset)
   * - 19
     - The profile SRAM's orientation and the room of the north-west logic
       were not stated; unmirrored, its pins face the west edge.
     - minor
     - The profile SRAM is mirrored with a gap to the first history SRAM, and
       the north-west logic has its own region.
     - floorplan check in CI
   * - 20
     - About half of the ADC pins sit beside the SRAM row, so their port
       registers are 170 to 230 um from the filters, which costs 50 to 90 ps
       of the 284 ps input budget.
     - minor
     - The ADC pins are spread over the west edge south of the SRAM row.
     - floorplan check in CI; input-path slack at placement
   * - 21
     - The outline arithmetic used 688 um2 for the profile SRAM instead of
       702, and 160 um is not a whole number of rows.
     - minor
     - The floorplan script computes the outline from the macros' own sizes
       and rounds it to whole rows and sites.
     - floorplan check in CI (utilization and aspect ratio)
   * - 22
     - A registered Booth select bit drives its 17 partial-product bits and
       the negation bit, 17 to 18 loads.
     - minor
     - These registers belong to the coefficient path, not to the sample or
       regressor paths that the fanout limit names. The fanout report lists
       them apart.
     - fanout report after cloning
   * - 23
     - The leak's dead band lies around zero, not around the term's mean. A
       loaded profile with a common mode, such as 22, 10, 22, 10 and so on
       (mean 16), is pulled by 1 LSB an update on phases above 16, while the
       same pattern around zero never moves. The specification claimed a
       pull toward the mean, and the study judged only banks from reset.
     - minor
     - The Update section states the dead band around zero and its effect on
       a loaded profile. The study loads profiles at offsets of 0, 16 and
       208: release 1.1 loses at most 1.3 dB at 16 and stays 10 dB or more
       below release 1.0 on the broadband input at every offset.
     - ``make drift-study``, profile table; specification's Excitation
       section
   * - 24
     - Two sentences of the Excitation section contradicted its table: the
       single tone at 648 MHz was counted as held near -60 dBc, and its rise
       was given as 3 dB in 20 iterations (2.4 dB, then 0.8 dB more).
     - minor
     - The sentences name the inputs that are held and give the single
       tone's rise as measured.
     - ``make drift-study``, fix table
   * - 25
     - The comment on release 1.2's copy of STEP in the update said that STEP
       changes only when a CONTROL write is accepted. A core reset also sets
       STEP to 7, and a distributed reset of one cycle leaves the copy at the
       old value (3, say) through CLEAR. The copy takes 7 only at the first
       edge of the following LOAD, so the function is right, but the stated
       argument was not.
     - minor
     - The comment names both events and says that each is followed by LOAD,
       in which the update's clock runs for ten cycles before any update. No
       RTL change.
     - ``make update-sequences`` (81 one-cycle core resets in UPDATE and one
       in each cycle of LOAD)
   * - 26
     - After a scan load, state that the function takes as settled can
       disagree with the registers it derives from: release 1.2's STEP copy
       with STEP, and in every release the bank's Booth digits and
       correction sums with the coefficients. An update without a core reset
       after scan then uses the stale copy. The integration notes did not say
       that a core reset must follow scan.
     - minor
     - The integration notes require a core reset after scan before
       functional use. The reset passes through CLEAR and LOAD, which reload
       every such register.
     - not simulated: functional use after scan lies outside every test
   * - 27
     - The update sequence test compared ``next_coef`` and ``limit`` after
       every edge, although the specification fixes neither inside UPDATE,
       so release 1.2 failed it on values that nothing reads. It also had no
       profile load right after a core reset in UPDATE, so a copy whose
       put-back flag is loaded only in UPDATE passed all 24,576 sequences,
       though its next profile load writes zeros over seven phases of the
       held term.
     - minor
     - The test checks the bank after every bank load, the limit flags that
       a copy of STATUS takes at the end of UPDATE, and ``next_coef`` while
       write-back reads it. The generator adds core resets at the edges that
       write a held term and put one back, each followed at once by a
       profile load, with a coverage bin for each.
     - ``make update-sequences``; ``make update-sequences-broken`` (the
       put-back flag loaded only in UPDATE)
   * - 28
     - The Update section says of release 1.3 that a core reset clears the
       write selects, so that a reset during UPDATE writes no candidate. The
       selects are cleared only at the reset's first edge, and that edge
       still uses the select loaded one edge before. A reset whose first edge
       falls on count ``t + 3`` therefore writes term ``t`` into
       ``next_coef`` if the term fits (term 0's candidates at count 3 in a
       directed simulation of the unit). The section also says that the
       limit flags are loaded with the write, but a held term's flag is
       loaded at that edge with nothing written.
     - minor
     - The Update section now says that a core reset whose first edge falls
       on count ``t + 3`` can write term ``t``, that the LOAD that always
       follows rewrites every row of ``next_coef``, and that each term's
       flag is loaded at count ``t + 3`` whether or not the term is written.
       No RTL change.
     - ``make update-sequences`` (a term that fits at a reset's first edge
       at each count 3 to ``TERMS + 2``, each followed by the reset's LOAD
       and a bank check)
   * - 29
     - The update sequence test ran only ``TERMS = 4``, and core resets in
       LOAD of 1 and 8 cycles. Release 1.3's selects are ``TERMS`` bits wide
       and its last write falls on count ``TERMS + 2``, so ``TERMS = 3`` was
       not simulated, and a unit whose read selects are not loaded in LOAD
       fails only after a one-cycle reset at count 0 to 2 of UPDATE.
     - minor
     - The test runs releases 1.1, 1.2 and 1.3 at ``TERMS`` 4 and 3, with
       core resets of 1, 2, 3 and 8 cycles in each cycle of LOAD, and its
       broken run adds three faults of release 1.3.
     - ``make update-sequences``; ``make update-sequences-broken`` (read
       selects not loaded in LOAD, a held term written, the write select one
       cycle early)
   * - 30
     - No test placed a COEF read on the cycles around a bank load or a core
       reset, where release 1.3's read register and its pending flag differ
       from release 1.2's read in the cycle of the request.
     - minor
     - The COEF read test aims reads at each cycle around the end of UPDATE
       and of LOAD and around core resets of 1 to 8 cycles. It checks the
       value against the bank and against the loaded profile or the reset
       value, the delay of at most one core cycle and the single acknowledge,
       on releases 1.2 and 1.3 at ``TERMS`` 4 and 3.
     - ``make -f tools/coef_read.mk coef-read``; ``coef-read-broken`` (read
       served in the request's cycle, pending read kept through a core
       reset, no sign extension)
   * - 31
     - Release 1.3 served a COEF read one cycle after taking it, but a core
       reset in that cycle cleared the pending read, so the read was served
       again after the reset and returned the cleared bank, where releases
       1.1 and 1.2 return the value of the cycle in which the read reached
       the core. The lockstep simulation of release 1.1 against release 1.3
       found 457 mismatches in 307 COEF reads in 20 million cycles.
     - serious
     - The pending COEF read is not cleared by a core reset and is
       acknowledged in the next cycle even within a reset, with the value
       taken (the specification's Register service section).
     - ``make lockstep``; ``make coef-read``, whose requests that reach the
       core outside a reset must be served within one cycle, and
       ``make coef-read-broken`` (a core reset that holds off the
       acknowledge of a read already taken)
   * - 32
     - The Pipeline and latency table gives stage P as the port register
       with invalid data zeroed, and the port budgets (Clocks and modes)
       count the zeroing gate inside the ADC input window. Speed grade 2's
       P registers take the samples unmasked, and the zeroing gate follows
       them on every path from P into A1, so neither text describes the
       grade.
     - minor
     - The grade's RTL needs no change. The specification (Sample input,
       Pipeline and latency, and Speed grade 2) now says that the grade's P
       register holds the samples as they came, that they are zeroed on the
       way to A1, and that the grade's ADC window holds no gate.
     - ``make sg2-input-proof`` (the grade's ``p_valid`` and ``p_data``
       equal to release 1.3's in every cycle after the first edge);
       ``make sg2-input-proof-broken`` (mask from the ``adc_valid`` pin,
       valid register not reset, no mask)
   * - 33
     - The mask moves the load of the valid from the ``adc_valid`` pin to
       the valid register. In the grade's netlist as it stood for this
       review, synthesis had moved the mask to the inputs of 343 registers
       of A1 (the 96 aligned-sample registers and 247 Hilbert carry-save
       registers), which the valid now clears synchronously, and
       ``u_sample_input.p_valid`` drove 336 functional sinks in the routed
       layout, where no sample register of release 1.3's layout drives more
       than 15. The fanout report fails on it (1 register over the limit of
       16), and the specification's figure of at most 15 loads on a sample
       or regressor register (Known risks) does not hold for the grade.
     - minor
     - The grade's flow copies the valid register by placed timing like the
       regressor registers, with at most 15 functional loads on each copy,
       and keeps every copy in the west strip beside the ADC pins, so that
       ``adc_valid`` reaches the valid register and its 22 copies on short
       wires (the specification's Speed grade 2 section). In run 21's layout
       no sample or regressor register drives more than 16 loads, the scan
       input included.
     - the fanout report of ``make signoff-sg2`` (``make reports
       STAGE=final`` on the grade); ``make crosstalk-sg2`` for the
       ``adc_valid`` paths
   * - 34
     - The sign-off bench check, with release 1.1's patched testbench,
       failed 6 of its 12 runs on the grade's RTL at 846.5 ps, with no
       mismatch in any compared group. In ``workload``, ``edges``,
       ``bursty``, ``single_tone`` and ``limit`` only 23 coefficients were
       read back after an update, where the testbench requires 24, and in
       ``profile`` ITERATION advanced during a read-back. The register port
       keeps its 200 MHz clock while an iteration of 1,313 core cycles
       shrinks from 1.17 us to 1.11 us, so fewer register reads fit in one
       iteration. The grade's RTL behaves as release 1.3's in every cycle
       (case 32's proof), so the clock causes the failures, not the patch.
     - serious
     - Open. The testbench is locked and stays as it is, so the six runs
       stand in ``signoff/pending``, each by its own key, with the sign-off
       checks that replay them (the runs on the netlists, coverage,
       mutants, power, IR drop and the goals read from the workload run),
       and the grade's sign-off is open on them. The interface document (Handshake) now
       gives the reads that fit in one iteration of each grade.
     - sign-off bench check on the grade's RTL (``make sg2-function`` and
       ``make signoff-sg2``); ``make lockstep-pair LOCKSTEP_PAIR=sg2``
       compares every output cycle and register transfer with release 1.1
   * - 35
     - A read acknowledged in the ``clk_reg`` edges before a register reset
       acts carries ``reg_rdata`` zero. ``rst_reg_n`` resets the core side
       of the handshake through its own synchronizer, 3 to 4 ``clk_core``
       cycles after the pin falls, and that reset cleared ``core_rdata``,
       while an acknowledge already in the port's synchronizer still raised
       ``reg_ack`` at ``a``, ``a + 1`` or ``a + 2`` (``a`` the first edge
       that samples the pin low) and loaded ``reg_rdata`` from it. In
       release 1.3 every such acknowledge at ``a + 1`` and ``a + 2`` carried
       zero, and so did those at ``a`` when the pin fell more than about
       three ``clk_core`` cycles before ``a``.
     - serious
     - Release 1.4 loads ``core_rdata`` only in the cycle in which
       ``core_ack`` rises and leaves it out of the register reset. The
       interface document (Resets in a transfer) and the specification
       (Resets) give the outcome, including the acknowledge that can fall
       at ``a + 2`` with ``reg_req`` still high.
     - the ``reset_reg`` run of the testbench with ``eco/tb14.patch``
       (sign-off bench check of releases 1.4 and the grade); ``make
       reg-reset-read`` and ``make reg-reset-read-broken``, on which
       release 1.3 fails with 61 errors
   * - 36
     - The shift constraints held every scan flop's SE pin at 1 by case
       analysis, so the scan enable's tree was timed to no SE pin in either
       mode, while the integration notes said that ``scan_en`` is timed in
       shift. Timed, release 1.3's layout misses hold at the SE pins of 21
       flops on late clock leaves in shift, by up to 16.3 ps at SS, 17.2 ps
       at TT and 12.3 ps at FF.
     - serious
     - The shift constraints time ``scan_en`` to every SE pin against the
       mean clock arrival. Release 1.4's ECO and the grade's routing stage
       put hold buffers on the scan enable's paths to SE pins under 15 ps of
       hold slack, with every other cell and net held.
     - sign-off's shift timing at SS, TT and FF (``make
       signoff-release14`` and ``make signoff-sg2``)
   * - 37
     - The specification's Minimum reset lengths gave 2 cycles of each
       clock as the need behind the 20 ns of ``rst_reg_n``. The binding
       condition is that the port's reset, up to 4 ``clk_reg`` cycles after
       the pin falls, acts before the core side leaves its reset, 3
       ``clk_core`` cycles after the pin rises, which needs more than
       17.3 ns (17.5 ns in speed grade 2). Below that a request that the
       port still holds is served again. Releases 1.3 and 1.4 behave alike
       here.
     - minor
     - The RTL needs no change, and the 20 ns minimum stands, 2.7 ns above
       the condition. The specification's table now states the condition.
     - no test in the repository. The review's unit-level simulation with
       low times of 10 to 25 ns showed repeated service below 17.5 ns and
       none from 17.5 ns on, and it is not kept

The same review worked these cases through without finding a fault:
accumulators at plus and minus (2^23 - 1), STEP 0 to 15, coefficients at
-512, 511 and the leak's ties, the width of every intermediate signal of the
update, the range check with the leak, the first phase for ITERATION 0 to 8
and at 65535 (20,498 update sequences on the patched update unit against the
formula and the model), CONTROL writes in each phase, core and register
resets in the middle of an update, and the bank and profile-load paths. The
checks of the patched testbench (``eco/tb.patch``) and of the ECO layout were
not part of this review.

The reviewed patch formed ``p`` from ITERATION within the update's last
stage. That path missed setup by about 100 ps in the first ECO layout, so the
patch now loads ``p`` into three flip-flops in the first cycle of UPDATE,
while ITERATION holds still, and the formula is unchanged. The review of
release 1.2 covered this retiming. ITERATION changes only at the edge that
ends UPDATE and in a core reset, UPDATE is entered only at count 0, and the
flip-flops are loaded before their first use at count 2, so the phase is
right for every ITERATION, 65535 and its wrap to 0 included. Loading at count
1 would be equivalent, and loading at count 2 or 7 fails the update sequence
test.

The review of release 1.2 worked these cases through without finding a
fault:

- Every intermediate signal against its width: the rounded quotient reaches
  32,768 at 2^23 - 1 and STEP 0, the held difference spans -33,264 to 33,263
  in 17 bits (16 bits fail), and the candidate stays within 66,048 in 20
  bits. No value wraps, so the single addition of release 1.2 equals release
  1.1's two subtractions, and the range check is unchanged.
- The bank is read for the leak at counts 0 to 3 of UPDATE instead of 2 to
  5. It is replaced only at the end of LOAD and of UPDATE, and cleared by a
  core reset, which ends UPDATE at the same edge.
- Every way that STEP can change while the update's clock is stopped: an
  accepted CONTROL write, a core reset of any length, register writes during
  UPDATE, freeze and profile loads. Each reaches UPDATE only through LOAD.
- The bank write and the profile-load path into ``next_coef``, which neither
  patch changes, and a core reset in each cycle of UPDATE and LOAD.

``make update-sequences`` (``tests/update``) makes the review's sequences a
test. It runs 24,576 update sequences, with 1,241 profile loads and 230 core
resets, on the update units of releases 1.1 and 1.2 against the model and
the specification's formula, checks the bank after each of 25,861 bank
loads, and both pass.

The second review worked a held term at each of the four term positions,
core resets whose first edge falls on each UPDATE count, LOAD and CONTROL
writes right after a reset, freeze, write-back and register reads through
without a fault. ``make proof`` (``tests/proof``) proves release 1.2's update
unit equal to a copy of it that writes ``term_fits ? candidate : coef`` at
once, as release 1.1 does. The proof is a 12-step k-induction without a depth
bound, from any internal state and with core resets of any length. It
compares the bank after every bank load, the limit flags at the end of
UPDATE and the rows that write-back reads, and it passed in 171 s. The same
target proves release 1.3's update unit against the same copy, with lemmas
that equate the two units stage by stage, in 804 s. ``make proof-broken``
found a counterexample for each of four wrong versions of the put-back. A
proof against release 1.1's own unit (``make proof-release-1.1``) gave no
answer within its 40 minutes, because the two units compute the step in
different stages. ``make lockstep`` (``tests/lockstep``) ran the whole block
of release 1.1 beside release 1.2, and beside release 1.3, for 20 million
core cycles each (seed 1). Each run held 11,948 updates, 1,399 of them with a
held term, 3,578 profile loads, about 93,130 register accesses and 2,120 core
resets, and found no difference in any output cycle or transfer, but for 5
COEF reads of release 1.3 acknowledged one ``clk_reg`` edge later. An
equivalence check of release 1.1's RTL against a synthesized release 1.2
netlist gave no answer after 25 minutes. The equality of the releases
therefore rests on simulation, on the cases above and on proofs against a
reference with release 1.2's arithmetic, not on a proof against release 1.1
itself.

The review of release 1.3 worked these cases through without finding a
fault in the RTL:

- Each select at every count. The read selects for count ``c`` are loaded at
  the edge that ends count ``c - 1``, and the update's clock runs only in
  LOAD, UPDATE and a core reset. Every LOAD edge, UPDATE's count 7 and every
  reset edge after the first set the read selects to term 0 and clear the
  write selects, so count 0 of UPDATE reads term 0 after any history. A
  reset's first edge may load a later read select, and the next edge, in the
  reset or at count 0 of LOAD, sets it back before any UPDATE.
- ``TERMS`` 4, 3 and 2. The two-bit term number covers every term, the last
  read select is loaded at count ``TERMS - 2`` and the last write falls on
  count ``TERMS + 2``, one edge before the bank takes ``next_coef``.
- The claim that ``next_coef`` equals the bank whenever UPDATE starts, which
  lets a held term go unwritten. Only LOAD and UPDATE write ``next_coef``,
  each ends with the bank taking it, and every core reset is followed by a
  LOAD that writes all of its rows.
- Freeze, profile loads and register writes and reads during UPDATE, which
  reach the update only through the phase, the count, STEP and the profile
  memory's read data, and the last only at LOAD's counts 1 to 8.
- COEF reads. The register takes the coefficient in the first cycle in which
  the core holds the request, which is the value that release 1.2 returns
  for the same cycle, and the acknowledge follows one core cycle later. A
  core reset in that cycle clears the pending read, and the read is served
  again with the bank's reset value. A register reset drops the request,
  and the pending flag clears itself in the next cycle, before a new request
  can reach the core. A COEF write is still served at once, and term 3
  reads zero at ``TERMS = 3``.
- The four-state reset check (``make reset-xcheck`` on release 1.3's RTL,
  ``TERMS`` 4 and 3) passed. The new registers have no reset and are
  loaded on every edge of their clocks, and the COEF read register reaches
  ``reg_rdata`` only through a served read.

On release 1.3's RTL, ``make update-sequences`` passed at ``TERMS`` 4 and 3
(seed 1), and seeds 2 and 3 and ``TERMS = 2`` passed by hand. The COEF read
test passed at ``TERMS`` 4 and 3. The sign-off bench check, with release
1.1's patched testbench, passed all 12 of its runs. A copy of release 1.3's
unit whose write select is also loaded in a core reset, and one whose read
selects follow the count outside UPDATE, pass the update sequence test,
because nothing that the specification fixes can tell them from the unit.
No lockstep simulation of the whole block against release 1.2, no formal
proof and no equivalence check of release 1.3 were part of this review, and
its netlists, scan chains and timing were not reviewed.

The review of speed grade 2 worked these cases through without finding a
fault in the RTL:

- Latency and the timing of ``p_data``. In both releases group ``n`` is in
  P after edge ``n``, and ``p_valid`` and ``p_data`` show it in the cycle
  after that edge, so the port latency stays 6 cycles. Release 1.3 drives
  ``p_data`` from its register. The grade drives it from the sample register
  through the mask, whose other input is the valid register, so the mask's
  delay leaves the 266.5 ps ADC window and joins the paths from P into A1.
- A core reset asserted or released on any cycle, ``adc_valid`` toggling in
  every cycle, and the first groups after reset. The valid register is
  release 1.3's. A reset edge clears it, and the mask then zeroes
  ``p_data`` in the next cycle, as release 1.3's register is zeroed. Group
  ``E0 + 3`` is still the first accepted.
- An unknown start state. The sample registers have no reset in either
  release, and from any state both units drive the same outputs after the
  first edge. A copy whose sample registers are cleared by a core reset
  drives the same outputs too, because the reset also clears the valid
  register, so such a reset would add area and nothing else. In a
  four-state simulation in which ``core_reset`` itself is unknown, before
  the reset synchronizer has filled, the valid register's ``if`` takes its
  ``else`` branch in both units. Release 1.3's mask then gives unknown bits
  where the grade passes the sample. The hardware sees 0 or 1 there, and
  the units agree on either.
- Scan. The unit keeps 97 flip-flops (96 sample registers and the valid
  register), so the chains keep their lengths. ``scan_en`` does not reach
  the unit at RTL, and the mask lies behind the scan flip-flops that the
  flow inserts. The grade's scan chains were not checked.
- ``TERMS`` 4, 3 and 2. The unit has no ``TERMS`` parameter, and only the
  filters that read ``p_data`` change with ``TERMS``.
- Power. The grade's sample registers follow ``adc_data`` in invalid groups,
  where release 1.3's hold zero. In the grade's netlist the mask sits at the
  inputs of A1 (case 33), so the logic between P and A1 also toggles in
  invalid groups, while A1 and every later stage see zeros as in release
  1.3. Power was not estimated.

``make sg2-input-proof`` (``tests/sg2``) proves the grade's sample input
unit equal to release 1.3's as a 4-step k-induction without a depth bound,
from any state of both units and for any inputs, and it passed in 1 s. It
requires the rest of the grade's RTL to match release 1.3's file for file,
so it covers the whole block. ``make sg2-input-proof-broken`` ended with the
expected counterexample or message for each of five wrong versions: the
mask taken from the ``adc_valid`` pin, the valid register not reset, no
mask, a change to another file, and a prover that is not installed. On the
grade's RTL, ``make reset-xcheck`` passed at ``TERMS`` 4, 3 and 2, and at
``TERMS = 4`` its log was the same as on release 1.3's RTL. The sign-off
bench check on the grade's RTL failed 6 of its 12 runs (case 34), and its
other 6 runs, the register map run and five reset runs, passed.
No lockstep simulation, equivalence check or netlist simulation of the
grade was part of this review. Of its netlist and layout, only the register
names and the fanout report of case 33 were read, and its scan chains and
timing were not reviewed.

The review of release 1.4's patch worked these cases through without
finding a fault in the RTL, with the reasoning cycle by cycle:

- A read whose acknowledge rises at ``a``, ``a + 1`` or ``a + 2``.
  ``core_rdata`` was loaded when ``core_ack`` rose, before the first
  acknowledge flop took it, and the register reset leaves it. The next load
  of ``core_rdata`` needs a new service, at the earliest 6 ``clk_core`` edges
  after the pin rises, which is after the port's last load at ``a + 2``.
- ``reg_ack`` falling early. It shows ``core_ack`` two edges late, and the
  core side clears ``core_ack`` only 3 to 4 ``clk_core`` cycles after the
  pin falls, so an early fall can come only at ``a + 2``.
- A command served in the first or the last cycle of the core side's reset.
  The reset wins in the first, so a write served there takes effect without
  an acknowledge, and nothing can be served in the last.
- A request raised after the reset or held through it, the core reset alone
  and both resets together, and power-up with ``core_rdata`` unknown, which
  reaches ``reg_rdata`` only through a load that follows a service.
- The crossing of ``core_rdata`` into ``clk_reg``. ``reg_rdata`` samples it
  only at the edge after the synchronized acknowledge rises, at least two
  ``clk_reg`` cycles after ``core_rdata`` last changed, and the next change
  needs the request to fall and rise again.
- Scan. No register is added or removed, so the chains keep their lengths.

A unit-level simulation of the port, the handshake, the calibration control
and the reset synchronizers from an unknown start (144 runs at both periods,
three reset kinds, two low times and six transfer kinds, 174,672 trials)
found no wrong read data on release 1.4 and failed on release 1.3, and
formal checks of the two units and of an abstract two-clock model (2-bit
read data) proved that ``core_rdata`` changes only as ``core_ack`` rises and
that every load of ``reg_rdata`` takes the latest served data. These
benches were run for the review and are not kept in the repository. The
review corrected the interface document's edge of the early fall (``a + 2``,
not ``a + 1``), the cycles of the core side's reset (3 to 4) and the
statement that the core side sees the request fall, since its own reset cuts
the command off first, and found case 37. It did not cover the ECO netlist,
gate-level simulation, metastability or ``TERMS`` 3 and 2.

Speed grade 2 plan
------------------

The plan for speed grade 2 was reviewed against its budgets and at mode
changes before the grade's work started. Each finding below is covered by
the test or run named beside it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - Case
     - Finding and fix
     - Test or run
   * - G1
     - A longer latency would fail the locked testbench, which checks every
       output at exactly 6 cycles and the iteration at 1,313 cycles, and the
       lockstep simulation against release 1.1. The latency stays 6 cycles,
       as a goal of the grade's limits, and stages are balanced inside the
       pipeline.
     - the sign-off bench, whose ``FIGURE latency_cycles`` is 6 in every
       run (``make signoff-sg2``); ``make lockstep-pair LOCKSTEP_PAIR=sg2``
       (20 million core cycles, run 21)
   * - G2
     - Port budgets scaled with the period would relax the requirements'
       580 ps and 400 ps. The limits keep them, and each ADC pin drives one
       register with the valid mask behind it.
     - sign-off timing of the ``adc_*`` paths at SS and FF (``make
       signoff-sg2``); the coupling estimate of the same paths (``make
       crosstalk-sg2``)
   * - G3
     - ``make signoff`` could not end within the time bar with the grade's
       lane added. Lanes are budgeted from measured step times, the two
       current releases take most of the CPUs, older releases are held to
       their judged files, and CI leaves the long function checks to
       ``make signoff``.
     - the clean ``make signoff`` of release 2.0 and the CI time of its last
       stop (not run yet)
   * - G4
     - The floorplan check's 52% start cannot hold with the grade's cells in
       release 1.3's outline. The grade is judged on the outline, reports
       its start and holds each placed stage to 62% of the core.
     - ``make check-floorplan`` with the grade's settings on the place and
       final stages (``make signoff-sg2``)
   * - G5
     - A placement gate of 5% of the period would let a layout into routing
       that the coupling estimate then fails. Detailed routing starts only
       once placed timing at SS is within about 10 ps of zero.
     - the placed and routed timing of each trial in run 21's record
       (``make placed-paths``)
