Scioto-BMC specification
========================

Scioto-BMC equalizes the bandwidth mismatch between the eight sub-converters
of an eight-way interleaved 9 GS/s RF-sampling ADC and keeps its own
correction calibrated in the background. It is one flat ASAP7 hard macro,
``scioto_bmc``, clocked by ``clk_core`` at 1.125 GHz (888.8 ps). Every core
cycle carries one sample of each sub-converter, so the block processes eight
samples per cycle and never stalls.

Lane ``k`` of input group ``n`` holds sample ``m = 8n + k`` of the full-rate
stream. A filter tap at offset ``j`` from sample ``m`` therefore reaches lane
``(k + j) mod 8`` of group ``n - 1``, ``n`` or ``n + 1``. Every tap of every
filter in this document lies within one group of the sample.

The ports, registers and handshake are described in the interface
specification. This document fixes the arithmetic, the pipeline, the
calibration sequence and the resets, which together make the block bit-exact
against the reference model in ``model/``.

Cycle numbering
---------------

Rising edges of ``clk_core`` are numbered. Input group ``n`` is the value of
``adc_valid`` and ``adc_data`` sampled at edge ``n``. A register "loaded at
edge ``e``" shows its new value in the cycle after edge ``e``. All cycle
counts in this document use this numbering.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Unit
   * - Input sample ``x``
     - 12
     - two's complement, -2048 to 2047
     - 1 input LSB
   * - Regressor ``R``
     - 16
     - two's complement
     - 1/4 input LSB
   * - Coefficient ``c``
     - 10
     - two's complement, -512 to 511
     - gain of 1/4096 on its regressor
   * - Corrected output ``y``
     - 14
     - two's complement, -8192 to 8191
     - 1/4 input LSB
   * - Residual ``e``
     - 16
     - two's complement
     - 1/4 input LSB
   * - Correlator accumulator ``a``
     - 24
     - two's complement
     - 1/4 input LSB

Every rounding in the block is to nearest with ties to even, written
``rne(v / 2^s)`` below. Saturation to ``w`` bits clips to
``[-2^(w-1), 2^(w-1) - 1]``.

Correction path
---------------

Sample input
~~~~~~~~~~~~

The sample of an invalid group enters the filters as zero:
``x[m] = adc_valid ? adc_data[12k+11:12k] : 0`` for group ``n``, lane ``k``.
Speed grade 2 zeroes it behind the P register instead of ahead of it (Speed
grade 2, below), with the same result at stage A1.

Regressors
~~~~~~~~~~

The block has ``TERMS`` adaptive terms per phase (2 to 4, built with 4, the
value whose placed cell count comes nearest the specification's 50,000). Term
``t`` of lane ``k`` in group ``n`` uses the regressor below, with
``m = 8n + k``.

.. list-table::
   :header-rows: 1

   * - Term
     - Regressor
     - Exact value
     - Range
   * - 0
     - first derivative ``(x[m+1] - x[m-1]) / 2``
     - ``R0 = 2 (x[m+1] - x[m-1])``
     - +/-8190
   * - 1
     - second derivative
     - ``R1 = 4 (x[m+1] - 2 x[m] + x[m-1])``
     - +/-32760
   * - 2
     - 15-tap Hilbert filter, Hamming window
     - ``R2 = rne(H / 64)`` with
       ``H = 157 (x[m-1] - x[m+1]) + 39 (x[m-3] - x[m+3]) +
       12 (x[m-5] - x[m+5]) + 3 (x[m-7] - x[m+7])``
     - +/-13504
   * - 3 (``TERMS = 4`` only)
     - third derivative ``(x[m+2] - 2 x[m+1] + 2 x[m-1] - x[m-2]) / 2``
     - ``R3 = 2 (x[m+2] - 2 x[m+1] + 2 x[m-1] - x[m-2])``
     - +/-24576

``TERMS = 2`` keeps terms 0 and 1. The Hilbert taps are
``round(256 * 2 / (pi j) * (0.54 + 0.46 cos(pi j / 8)))`` for ``j`` = 1, 3, 5
and 7, so ``R2`` is in units of 1/4 LSB like the others. No regressor can
overflow 16 bits.

Weighted sum
~~~~~~~~~~~~

Each lane's output is its sample plus the weighted regressors of its own phase
``k``::

    v = 2^14 x[m] + sum over t of c[t][k] * R_t[m]
    y = sat14(rne(v / 2^12))

``ddc_data`` lane ``k`` carries ``y`` when the group is valid and zero when it
is not. ``ddc_valid`` is ``adc_valid`` of the same group. The coefficient bank
holds ``c[t][k]`` for every term and phase and is replaced all at once.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Loaded with group ``n`` at edge
     - Contents
   * - P
     - ``n``
     - port register of ``adc_valid`` and ``adc_data`` (invalid data zeroed;
       in speed grade 2 zeroed on the way to A1)
   * - A1
     - ``n + 2``
     - regressor partial sums in carry-save form, aligned sample
   * - A2
     - ``n + 3``
     - regressors, 16 bits, rounded
   * - B
     - ``n + 4``
     - weighted sum in carry-save form
   * - C
     - ``n + 5``
     - ``ddc_valid`` and ``ddc_data`` port register

Group ``n`` needs group ``n + 1`` for its next-cycle taps, which is in P after
edge ``n + 1``, so A1 is loaded at edge ``n + 2``. The output of group ``n``
is launched at edge ``n + 5`` and sampled by the downconverter at edge
``n + 6``. The latency from input port to output port is therefore 6 cycles in
every lane, against the 10 that the specification's latency limit allows.

Stage B of group ``n`` uses the coefficient bank as it stands after edge
``n + 3``. A bank replaced at edge ``u`` is used first by group ``u - 3``.

Calibration loop
----------------

Image filter and residual
~~~~~~~~~~~~~~~~~~~~~~~~~

The image filter is a symmetric 7-tap FIR on the corrected output ``y``, with
``ddc_data``'s values (zero in invalid groups)::

    z[m] = 20 y[m] - 15 (y[m-1] + y[m+1]) + 6 (y[m-2] + y[m+2]) - (y[m-3] + y[m+3])

Its response is ``(2 - 2 cos w)^3``, which is never negative, rises from zero
at DC to 64 at the Nyquist frequency of the full-rate stream, and has zero
phase. The residual of lane ``k`` in group ``n`` is ``e = sat16(z[8n+k])``,
except that it is zero when ``adc_valid`` was low in any of groups ``n - 2``
to ``n + 2``, because those are all the groups whose samples reach ``z``.

The sign of the residual is ``sgn(e)``: +1, 0 or -1. A zero residual adds
nothing in the correlator.

Why the loop converges
~~~~~~~~~~~~~~~~~~~~~~

Because the image filter ``h`` is symmetric, the gradient of
``J = E[y (h * y)]`` with respect to ``c[t][k]`` is ``2 E[R_t z]`` taken over
phase ``k``. ``J`` is the output power weighted by the filter's response, so it
grows with every interleave image that lands near the Nyquist frequency. The
loop steps each coefficient against ``sum R_t sgn(e)``, which points the same
way as that gradient.

A change that is equal in all eight phases of a term is a plain filter on the
signal and makes no image, so ``J`` cannot tell it from a change of the signal
itself. The loop therefore never changes a term's common mode (the sum of its
eight coefficients). The bias that signal leaking through the image filter
puts on the gradient is the same in every phase for a stationary input, so the
zero-sum step removes it too.

Excitation
~~~~~~~~~~

The loop minimizes the image power weighted by the image filter's response.
It reduces the images when the signal lies mainly below the group rate
(1.125 GHz), so that its strongest images fall near the Nyquist frequency of
the full-rate stream, where the filter's weight is high. Signal content higher
in the band leaks through the image filter, dominates the residual's sign, and
can make the loop raise the image power. On such inputs, freeze the loop and
load a stored profile.

The first-derivative, Hilbert and third-derivative regressors are all odd
filters, so at one tone each is the same quadrature signal with its own gain.
A single tone therefore makes them proportional, and two tones still leave
one combination of the three unseen. The loop cannot separate those terms and
drifts along the combination it cannot see. With ``TERMS = 4`` the loop needs
an input with at least three tones, none of them mirror images of another
about a multiple of the group rate (1.125 GHz), or a broadband signal, for
every term to be observable. The third derivative's weakest direction is
about nine times weaker than the weakest one with ``TERMS = 3`` on a flat band
below 1.125 GHz, so that direction converges more slowly. Under a single tone the coefficients
stay bounded, because the update holds each term inside its range and keeps its
common mode, but they do not converge to the mismatch.

The bit-exact model gives the figures below for release 1.1 (``make
drift-study``: STEP 7, 1,000 iterations, the workload case's mismatch, seeds
1 to 3, images averaged over ten updates and over the seeds). Every input
below 1.125 GHz with two or more tones, or broadband, is held near -60 dBc or
lower through 1,000 iterations. Inputs with content above the group rate
still end 1 to 4 dB above their starting image power, so on those the host
should freeze the loop and load a stored profile. Under a single tone the
images rise by 2.4 dB in the first 20 iterations and by 0.8 dB more by
iteration 1,000, because one tone cannot tell the terms apart.

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After 20
     - After 300
     - After 1,000
     - Release 1.0 after 1,000
   * - three tones below 1.125 GHz
     - -50.8
     - -62.4
     - -64.8
     - -65.7
     - -53.7
   * - broadband below 1.125 GHz
     - -48.5
     - -58.3
     - -59.4
     - -59.8
     - -42.4
   * - two tones below 1.125 GHz
     - -50.3
     - -61.6
     - -66.8
     - -69.1
     - -56.8
   * - single tone
     - -48.6
     - -46.2
     - -45.6
     - -45.4
     - -42.7
   * - flat band to 4.5 GHz
     - -38.7
     - -37.9
     - -35.4
     - -35.2
     - -12.7
   * - six tones spread to 3.3 GHz
     - -39.3
     - -40.1
     - -39.2
     - -38.2
     - -16.0

Drift of release 1.0
^^^^^^^^^^^^^^^^^^^^

On a broadband input below 1.125 GHz, release 1.0 took the images from -48.5
to -56.8 dBc in 20 iterations and then let them drift back, to -48.9 dBc by
iteration 300 and -39.2 dBc by iteration 1,000 (seed 1). The study in
``model/drift_study.py`` changed one thing at a time and ran the same input
for 1,000 iterations.

.. list-table::
   :header-rows: 1

   * - Run (broadband, seed 1)
     - After 20
     - After 300
     - After 1,000
     - Largest part of the final bank
   * - release 1.0
     - -56.8
     - -48.9
     - -39.2
     - term 0, phase harmonic 1, 979 LSB
   * - third derivative held at zero
     - -56.9
     - -48.5
     - -39.3
     - term 0, harmonic 1, 1,061 LSB
   * - three terms
     - -56.9
     - -48.5
     - -39.3
     - term 0, harmonic 1, 1,061 LSB
   * - residual's value in place of its sign
     - -55.6
     - -47.0
     - -40.0
     - term 1, harmonic 1, 538 LSB
   * - STEP 6
     - -54.0
     - -40.6
     - -31.1
     - term 1, harmonic 1, 1,467 LSB
   * - STEP 9
     - -55.2
     - -48.3
     - -38.8
     - term 1, harmonic 1, 703 LSB
   * - no mismatch, equal lanes
     - -59.6
     - -49.1
     - -39.5
     - term 0, harmonic 1, 1,002 LSB
   * - remainder from phase ``n mod 8``
     - -57.9
     - -58.1
     - -54.1
     - term 0, harmonic 4, 152 LSB
   * - remainder from the scrambled phase ``p``
     - -57.9
     - -59.9
     - -59.6
     - term 0, harmonic 4, 142 LSB

Holding the third derivative or building three terms changes nothing, so the
drift is not the weakly observed combination of the odd terms. Correlating
with the residual's value instead of its sign changes little, so it is not
the sign quantization. A smaller step drifts as far and a larger one further,
so it is not the step size. With equal lanes the loop starts with no image to
remove and still walks to -39.5 dBc, so the loop makes the images itself. The
cause is the zero-sum remainder. Release 1.0 gave it to phases 0 to
``rho - 1`` in every iteration, which moved those phases up by 1 LSB against
the others, most often phases 0 to 3. That pattern is mostly the first phase
harmonic. Its images of a tone at ``f`` below 1.125 GHz fall at 1.125 GHz
plus and minus ``f``, where the image filter's weight is at most 8 against
64 at 4.5 GHz, so the loop pulls the pattern back only weakly. Moving the
remainder's start removes most of the drift. A start that steps through the
phases in order still drifts late (-54.1 dBc at 1,000). Its period of eight
iterations can beat with a periodic input, and the broadband comb repeats
every four captures.

Moving the remainder alone was not enough on every seed. The fix had to keep
the images at or below each seed's release 1.0 figure after 20 iterations at
every update to 1,000, and make no other input more than 0.5 dB worse after
20, 300 or 1,000 iterations (means over seeds 1 to 3).

.. list-table::
   :header-rows: 1

   * - Fix
     - Worst broadband reading, iterations 20 to 1,000
     - Verdict
   * - A: remainder from the scrambled phase ``p``
     - -57.1 dBc on seed 2, limit -58.2
     - fails
   * - B: remainder dealt in turn, each term starting where its last step
       stopped
     - -57.6 dBc on seed 2, limit -58.2
     - fails
   * - C: B, and a step 4 times smaller on the third derivative
     - -58.18 dBc on seed 2 at iteration 20, limit -58.20
     - fails
   * - D: A with the leak ``rne(c / 32)`` (release 1.1)
     - -57.99 dBc on seed 3, limit -57.94; -58.61 on seed 2, limit -58.20;
       -58.20 on seed 1, limit -56.75
     - passes, and every other input is better than in release 1.0

With the remainder's start moved, what is left of the drift lies in the
fourth phase harmonic of term 0 (142 to 158 LSB after 1,000 iterations in the
runs above), a direction that the broadband input observes only weakly. The
leak gives every such direction a pull of 1/32 an iteration toward the term's
mean, and its dead band of 16 LSB leaves small coefficients to the gradient
alone. D needs the ITERATION count, a multiplication by a constant, an adder
in each phase and three flip-flops, which hold ``p`` from the first cycle of
UPDATE so that the multiplication stays out of the update's last stage. The margins of D on seeds 2 and 3 are
small (0.41 and 0.05 dB), so the hold is met, not by much, on the broadband
comb.

The leak has a cost where the mismatch needs large coefficients. On the model
checks' strong mismatch (lane bandwidths of 1 GHz with five times the
workload's offsets, tones at 832 and 1527 MHz), release 1.1 settles at -24.9
dBc after 300 iterations with coefficients up to 273, against -26.3 dBc for
release 1.0, whose coefficients reach the range limit and hold 237 terms
(``make drift-study``, its second table). A mismatch that large is better
served by a stored profile.

Every run above starts from the reset bank, whose terms have no common mode.
A loaded profile may have one, and the leak's dead band then sits off the
term's mean (see the Update section). Loading profile 1 with every
coefficient at the same offset and running 300 iterations (seed 1, ``make
drift-study``, its third table) gives:

.. list-table::
   :header-rows: 1

   * - Input, release
     - Offset 0
     - Offset 16
     - Offset 208
   * - three tones below 1.125 GHz, 1.0
     - -60.1
     - -59.9
     - -55.7
   * - three tones below 1.125 GHz, 1.1
     - -65.1
     - -63.9
     - -65.2
   * - broadband below 1.125 GHz, 1.0
     - -48.7
     - -48.3
     - -45.1
   * - broadband below 1.125 GHz, 1.1
     - -60.1
     - -58.8
     - -59.9

An offset of 16, where half of a pattern can fall inside the dead band and
half outside, costs release 1.1 about 1.3 dB, and it stays well below release
1.0 at every offset.

Iteration
~~~~~~~~~

The calibration control runs the phases below in order. ``s`` is the edge at
which the controller enters CAPTURE.

.. list-table::
   :header-rows: 1

   * - Phase
     - Edges (controller in this phase after them)
     - Cycles
     - Action
   * - CAPTURE
     - ``s`` to ``s + 1038``
     - 1,039
     - row ``r`` (0 to 255) of each history SRAM receives the regressors and
       the residual of group ``s + 8 + 4r``
   * - CORRELATE
     - ``s + 1039`` to ``s + 1296``
     - 258
     - all rows are read, and each accumulator sums its regressor times the
       residual's sign
   * - UPDATE
     - ``s + 1297`` to ``s + 1304``
     - 8
     - every coefficient takes one step; the bank is replaced at edge
       ``s + 1305``
   * - WRITEBACK
     - ``s + 1305`` to ``s + 1312``
     - 8
     - the active profile's 8 rows are written from a copy latched at the
       update
   * - next CAPTURE
     - ``s + 1313``
     -
     - or IDLE when freeze is set

An iteration therefore takes 1,313 cycles from the start of capture to the end
of write-back, against the 4,096 that the specification allows. The new
coefficients reach the output from group ``s + 1302`` on. The first eight
groups of CAPTURE flush the image filter, whose registers are clock gated and
hold stale data while the loop is idle.

Correlator
~~~~~~~~~~

For every term ``t`` and phase ``k``::

    a[t][k] = sum over rows r of sgn(e[r][k]) * R_t[r][k]

The sum of 256 products of at most 32,760 fits in 24 bits.

Update
~~~~~~

The update works on each term separately. With ``shift = STEP + 8`` (8 to 23,
from the CONTROL register) and ``n`` the value of ITERATION while the update
runs::

    q[k] = rne(a[t][k] / 2^shift) + rne(c[t][k] / 2^5)   for k = 0 to 7
    S    = q[0] + ... + q[7]
    f    = floor(S / 8)
    rho  = S - 8 f                                       (0 to 7)
    p    = bits 15 to 13 of (40503 n mod 2^16)           (0 to 7)
    d[k] = q[k] - f - (1 if (k - p) mod 8 < rho else 0)
    c'[k] = c[t][k] - d[k]

The steps ``d`` sum to exactly zero, so the term's common mode is unchanged.
If every ``c'[k]`` lies in -512 to 511, the term takes the new values.
Otherwise the whole term keeps its old values in this iteration and its limit
flag in STATUS is set. ITERATION counts up and the limit flags are loaded at
the edge that replaces the bank. A term is therefore never clipped in one phase only,
which would change its common mode.

The second part of ``q`` is a leak. It is zero while ``|c[t][k]|`` is at
most 16, so its dead band lies around zero, not around the term's mean.
Every term has a common mode of zero from reset, because the loop never
changes it, and the leak then pulls each coefficient beyond 16 LSB toward
the term's mean by about 1/32 of its value in every iteration, since the
mean of ``q`` is removed. A profile loaded with a common mode shifts the
pattern against the dead band: a term of 22, 10, 22, 10 and so on (mean 16)
is pulled toward 16, while the same pattern around zero is left alone. The
Excitation section gives the loop's figures from such profiles. The remainder ``rho`` goes to ``rho`` phases in turn from phase
``p``. The constant 40503 is 2^16 divided by the golden ratio, so ``p``
follows the fractional parts of ``n / 1.618``. Every phase starts the
remainder nearly equally often over any run of iterations, and no periodic
input can line up with it. The Excitation section gives the reason for both.

Release 1.0 had neither part. Its ``q[k]`` was the rounded accumulator
alone, and it gave the remainder to phases 0 to ``rho - 1`` in every
iteration, so ``p`` was always 0. Releases 1.0 and 1.1 differ in nothing
else.

Release 1.2 computes exactly the same update, and the bank takes it at the
same edge. It only moves work between the update's stages, because the leak
of release 1.1 read every coefficient a second time in the first stage and
its longest paths missed the router's coupling estimate by up to 139 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - 1 (UPDATE count ``t``)
     - ``q[k]``, the rounded accumulator plus the leak
     - ``q[k]`` without the leak, and beside it ``c[t][k]`` less its leak
       and the sum of the term's eight leaks
     - as release 1.2, with term ``t`` chosen by one-hot selects that were
       registered at the edge before
   * - 2
     - ``S`` and the held ``q[k]``
     - ``S`` as the sum of the eight quotients and the leak sum, and the held
       difference ``c[t][k] - leak - q[k]``
     - as release 1.2
   * - 3 (count ``t + 2``)
     - ``c'[k] = c[t][k] - (q[k] - f - bump)``, written to ``next_coef``
       only if the whole term fits
     - ``c'[k]`` = held difference ``+ f + bump``, one addition, written to
       ``next_coef`` at once
     - ``c'[k]`` as in release 1.2, registered with its range check
   * - count ``t + 3``
     - nothing
     - a term that does not fit gets its old values back from the bank
     - a term whose eight ``c'[k]`` all fit is written to ``next_coef``, and
       its limit flag is loaded

No intermediate value wraps in either release (the held difference lies
within -33,264 to 33,263 and needs 17 bits), so ``c'`` and the limit flags
are bit-exact with release 1.1. The bank may be read for the leak two cycles
earlier, and for a held term's old values one cycle later, than in release
1.1, because it changes only at the edge that ends LOAD or UPDATE and in a
core reset, never within UPDATE. The last term is put back at count 6, one
edge before the bank takes ``next_coef``. A held term's candidates stand in
``next_coef`` for that one cycle only, where nothing reads them. A core
reset during UPDATE may leave them there, or the bank's reset values, and
the LOAD that always follows the reset writes every row of ``next_coef``
before the bank takes it. The update also
holds its own copy of STEP, loaded on every edge of its gated clock. STEP
changes only at an accepted CONTROL write or a core reset. Each is followed
by LOAD, in which that clock runs for ten cycles before any update, and a
CONTROL write is accepted only in CAPTURE, CORRELATE or IDLE, so the copy
equals STEP in every update, whatever the host writes while freeze is set
or an update runs. Profile loads and register writes during UPDATE touch
neither the bank nor STEP.

Release 1.3 computes the same update again, and the bank takes it at the
same edge. Its aim is the router's coupling estimate: in release 1.2 the
count still chose the term in the stage that reads the accumulator and the
bank, through a select tree that fans out to 1,088 multiplexer inputs, and
the range check drove the put-back's select in the stage that wrote
``next_coef``. Release 1.3 decodes each select from the count one cycle
ahead and registers it as one-hot copies, eight beside the accumulator's
multiplexers and eight beside the bank's, and a write select for each term.
The read selects for count ``c`` are loaded at the edge that ends count
``c - 1``. The update's clock runs only in LOAD, in UPDATE and during a core
reset, so the last edge before every UPDATE ends either LOAD or the previous
UPDATE's count 7, and each of those edges sets the read selects to term 0
and clears the write selects. Count 0 therefore reads term 0, as in release
1.2.

Each candidate and its range check are registered at the edge that ends
count ``t + 2``, and term ``t`` is written at the edge that ends count
``t + 3`` only if all eight candidates fit. A held term is simply not
written, so ``next_coef`` keeps the values that the bank holds. That equals
release 1.2's put-back because ``next_coef`` equals the bank whenever UPDATE
starts: only LOAD and UPDATE write ``next_coef``, each ends with the bank
taking it, and a core reset, which clears the bank, is always followed by a
LOAD that writes every row of ``next_coef``. The last term is written at
count ``TERMS + 2`` (6 for ``TERMS = 4``), one edge before the bank takes
``next_coef``. Each term's limit flag is loaded at the edge that ends count
``t + 3``, whether or not the term is written, and the flags reach STATUS
at the edge that replaces the bank, as before. A core reset clears the write
selects at its first edge, but that edge still writes the term whose select
was loaded at the edge before, if it fits. This is harmless, because the
LOAD that follows every core reset writes every row of ``next_coef``
before the bank takes it. Freeze, profile
loads and register writes during UPDATE reach the update only through the
count, the phase and STEP, exactly as in release 1.2.

Register service
~~~~~~~~~~~~~~~~

The calibration control serves a command from the register handshake in the
first cycle in which the handshake holds it, with these exceptions. Counting
the ``clk_core`` edge at which the first synchronizer flop takes the request
as the first, the two synchronizer flops and the command register take the
command to the handshake at the third edge, and a plain command is served at
the fourth. Counting the ``clk_reg`` edge at which the first acknowledge flop
takes the core's acknowledge as the first, ``reg_ack`` rises at the third.
A PROFILE or PROFILE_UPPER access is served one cycle after its memory
access, a CONTROL write with the load that it starts, and from release 1.3 a
COEF read one cycle later than a plain register. The COEF read returns the coefficient
that the bank held in that first cycle, as in earlier releases, but a register holds the selected coefficient for one
cycle, so that the bank's read multiplexer has a stage of its own ahead of
the handshake's read data register. The extra core cycle (0.89 ns) lies within
the five or so ``clk_reg`` cycles that the interface document's Handshake
section gives for a read. A COEF read is taken in the
first cycle only outside a core reset, and once taken it is acknowledged in
the next cycle even if a core reset starts there, with the value taken. A
read therefore returns exactly what releases 1.1 and 1.2 return, and a
command that meets a core reset in its first cycle is served after the reset,
as before. A PROFILE or PROFILE_UPPER access whose serving cycle falls in a
core reset is served again after the clear and load.

Freeze and profiles
~~~~~~~~~~~~~~~~~~~

The profile memory holds 32 coefficient profiles. Row ``8 p + k`` holds
profile ``p``, phase ``k``: term ``t`` in bits ``10t + 9`` to ``10t``, and
zero above the last term. The active profile is the one named in CONTROL.

Every write to CONTROL that the core accepts abandons a capture or correlation
in progress without an update, loads the named profile into the coefficient
bank (LOAD, 10 cycles, bank replaced at the edge that ends LOAD), and then
starts a new iteration, or goes to IDLE when freeze is set. The core accepts
such a write at edge ``w`` only when the controller is in CAPTURE, CORRELATE or
IDLE after edge ``w - 1``, so an update or write-back in progress always
completes first. If the write is
accepted at edge ``w``, the bank takes the profile at edge ``w + 10``, which is
also the edge ``s`` of the new CAPTURE. The acknowledge follows the load, so
once a host sees it, no update can start while freeze is set and the bank
already holds the named profile. Because write-back keeps the active profile's
rows equal to the bank, rewriting CONTROL with the same profile reloads the
same coefficients unless the host has written those rows in the meantime.

Resets
------

Each reset pin is asynchronous. It enters its clock domain through a
synchronizer of two flip-flops and one further register that distributes it,
and every control register then resets synchronously. Datapath registers have
no reset. While a domain's distributed reset is asserted, every clock gate in
that domain is forced open, so that the registers behind it see the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n``
     - valid pipeline, calibration state, coefficient bank, CONTROL (freeze
       0, profile 0, STEP 7), PROFILE_HIGH, STATUS (PHASE CLEAR, active
       profile 0, LIMIT flags 0), ITERATION; starts the profile memory clear
     - register handshake (core side), datapath registers
   * - ``rst_reg_n``
     - register port (``clk_reg`` side) and, through its own synchronizer into
       ``clk_core``, the core side of the handshake but for its read data
     - the handshake's read data register, which loads only with an
       acknowledge, and everything else

A core reset alone only holds off service at the register port. A request that
is open meanwhile is neither acknowledged nor lost, and it is served once after
the core leaves reset. A register reset alone drops ``reg_ack`` and resets
the core side of the handshake, which keeps its read data.

If ``rst_core_n`` is first sampled high at edge ``E0``, the core registers
leave reset at edge ``E0 + 3``, and group ``E0 + 3`` is the first that is
accepted (``ddc_valid`` can be high for it). Every group before it enters the
filters as zero and counts as invalid for the residual. The controller then clears the
profile memory in CLEAR (edges ``E0 + 3`` to ``E0 + 258``, one row a cycle),
loads profile 0 in LOAD (edges ``E0 + 259`` to ``E0 + 268``) and enters CAPTURE
at edge ``E0 + 269``. A CONTROL write that arrives meanwhile waits and is
accepted at the first edge after the controller enters CAPTURE (``E0 + 270``
at the earliest). The profile memory writes its rows 0 to 255 at edges
``E0 + 3`` to ``E0 + 258``.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Both clocks must run while either reset is asserted. A reset pin must be
sampled low by at least one edge of its clock after the first stage of its
synchronizer has settled, so it must stay low for at least two periods of that
clock. The distributed reset then lasts as many cycles as the pin was sampled
low, and one edge of it resets every control register, those behind a clock
gate included, because the gate is forced open by the same reset. The limits
below keep a margin above that.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Needed
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (7.2 ns)
     - 2 cycles for the synchronizer to see the pin low, 1 edge of the
       distributed reset
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (20 ns)
     - the port side's reset, which acts up to 4 ``clk_reg`` cycles after
       the pin falls, before the core side of the handshake leaves its
       reset, 3 ``clk_core`` cycles after the pin rises: more than 4
       ``clk_reg`` cycles less 3 ``clk_core`` cycles (17.3 ns in speed grade
       1, 17.5 ns in speed grade 2). With less, a request that the port
       still holds is served again

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Organization
     - Content
   * - ``u_hist_0`` to ``u_hist_3``
     - fakeram_256x128
     - 256 x 128
     - regressor history of one term, 8 phases of 16 bits per row
   * - ``u_hist_res``
     - fakeram_256x128
     - 256 x 128
     - residual history, 8 phases of 16 bits per row
   * - ``u_profile``
     - fakeram_256x64
     - 256 x 64
     - row ``8p + k`` is profile ``p``, phase ``k``, 40 bits used

``TERMS = 3`` drops ``u_hist_3`` and uses a fakeram7_256x32 for the profile
memory, and ``TERMS = 2`` also drops ``u_hist_2``. Each SRAM sits behind a
wrapper, so its macro instance is ``u_ram`` inside the wrapper. The kit's SRAM
views are abstract and typical only, so every timing, power and IR figure
that rests on them is an estimate. The power and IR analysis takes each SRAM
at full rate, as the requirements model it. The SRAMs' Liberty views charge
2.69 pJ a clock cycle and 129 uW of leakage, which is 3.2 mW each at
1.125 GHz, so the sign-off configuration adds nothing to them. Their contents are undefined at power-up, which is why the
calibration control clears the profile memory after every core reset.

The SRAMs have a clock-to-output delay of 218 ps, and setup and hold times of
50 ps at every corner. With the 10% derate on their typical-only views, a read
leaves 888.8 - 240 - 25 = 624 ps for wire and logic before the next register,
and every SRAM input needs about 55 ps of hold, which the layout meets with
hold buffers near the pins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_reg``
     - ``scan_en``
   * - func
     - 888.8 ps
     - 5 ns, asynchronous to ``clk_core``
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes. Setup is
signed off at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. The only
crossing between the clocks is the register handshake, whose request and
acknowledge pass through two-flop synchronizers while address, data and read
data stay in registers that the handshake holds stable.

The port budgets leave the following time inside the block, counted from the
mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside the block
   * - ``adc_*`` to the P register
     - 580 ps
     - 888.8 - 580 - 25 = 284 ps for the input buffer, the wire from the west
       edge, the zeroing gate and setup
   * - C register to ``ddc_*``
     - 400 ps
     - 888.8 - 400 - 25 = 464 ps for clock to output, the output buffer and
       the wire to the east edge
   * - register port, both ways
     - 2.5 ns
     - 5 - 2.5 - 0.025 = 2.475 ns

Floorplan
---------

The outline is a rectangle whose width is 1.6 times its height. It was sized
once, before RTL freeze, so that cells and macros fill 52% of the core. With
``TERMS = 4`` the cells take 5,728 um2 once the scan flip-flops are in, and
the six SRAMs take 7,725 um2, so the core is (5,728 + 7,725) / 0.52 =
25,870 um2, which rounds to whole rows and sites as 203.4 x 127.2 um. The die
is 205.6 x 129.3 um. The outline is fixed at RTL freeze.

The RTL is frozen with this outline: a core of 203.42 x 127.17 um and a die
of 205.58 x 129.33 um, at 52% starting utilization and 1.6:1. After the
freeze, every RTL change needs a reason from a report, a review or a failing
test.

The flow settings hold the frozen core as numbers, 3,767 sites of 0.054 um by
471 rows of 0.27 um, and the margin of 1.08 um on each side gives the die. The
floorplan no longer derives the outline from the netlist: it prints the
utilization that the netlist gives in the frozen core (0.520 for the netlist
of run 09), and a netlist change moves the utilization, never the outline.
The specification's limits hold the die at 26,585 to 26,590 um2 (205.578 x
129.33 um = 26,587 um2), and the sign-off configuration holds the core width
and height as goals.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west edge, south of the SRAM row
     - ``adc_*`` pins in lane order, ``clk_core`` at the middle of that span,
       and the port registers in the first rows
   * - west third
     - regressor filters
   * - south band, middle
     - weighted sum and coefficient bank
   * - east edge
     - output stage, ``ddc_*`` pins in lane order
   * - north-east
     - image filter
   * - north edge, middle
     - two mirrored pairs of regressor history SRAMs (``u_hist_0`` with
       ``u_hist_1``, ``u_hist_2`` with ``u_hist_3``), each pair facing a 17 um
       channel that holds its capture, read and accumulator registers, and
       ``u_hist_res`` mirrored with its pins and channel toward the image
       filter
   * - north-west
     - ``u_profile``, calibration control, update and the register port with
       its pins
   * - south edge
     - ``rst_core_n`` and the scan ports

The history SRAMs take 2 x (16.72 + 17 + 16.72) + 16.72 = 117.6 um of the
north edge, and the profile SRAM with its 17 um gap another 33.7 um, so the
row leaves about 50 um for the image filter to the east. A
channel of 17 um holds the 896 capture and read registers of its pair, 16
accumulator adders and about 280 hold buffers in about 52% of its rows.
Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6
straps that also cross the SRAMs to their M4 supply pins, and an M8 and M9
mesh whose M9 straps are the block's supply pins. Static IR drop must stay
within the specification's 3% per rail.

Scan
----

Every flip-flop is replaced by a scan flip-flop after the floorplan, and the
flip-flops are stitched by location into eight chains that differ in length by
at most one. The kit's scan flip-flop has only an inverted output, so a chain
inverts at every stage it passes through. A chain that passes from one clock
domain to the other does so through a lockup latch, and no chain ends on the
first stage of a synchronizer. ``scan_en`` is the scan enable of every
scan flip-flop and the test enable of every clock gate. It is distributed by
a buffer tree that is timed in shift to every one of those pins, against the
mean clock arrival like ``scan_in``, and holds setup and hold at each.

Speed grade 2
-------------

Speed grade 2 is the same block for a 9.45 GS/s converter. ``clk_core``
runs at 1.18125 GHz (846.5 ps), the sample clock divided by eight, and
everything else is as speed grade 1 specifies it: function, the 6-cycle
port latency, the iteration of 1,313 cycles, ports, register map, reset
values, outline, pins and pin order, corners, 5% OCV, uncertainties,
layers, IR drop, modes, scan chains and clock gating. Its RTL is release
1.4's with one timing patch (``eco/sg2.patch``), and its constraints are
``constraints/sg2/func.sdc`` with speed grade 1's shift constraints. It is
laid out anew in release 1.3's outline from release 1.3's RTL and the same
patch, and release 1.4's change is then made on that layout as an ECO, as
for speed grade 1. Its sign-off configuration is
``signoff/scioto_bmc_sg2.toml``.

Every figure that the period sets follows from 846.5 ps. The port budgets of
the converter and the downconverter do not scale, because their launch and
wire do not.

.. list-table::
   :header-rows: 1

   * - Item
     - Speed grade 1
     - Speed grade 2
   * - ``clk_core``
     - 888.8 ps
     - 846.5 ps
   * - ``adc_*`` to the P register, after 580 ps of input delay and 25 ps of
       uncertainty
     - 284 ps
     - 241.5 ps
   * - C register to ``ddc_*``, after 400 ps of output delay
     - 464 ps
     - 421.5 ps
   * - scan ports in func, 40% of the period each way
     - 355 ps
     - 338.6 ps
   * - bound of each clock crossing and of the reset pins
     - 888.8 ps
     - 846.5 ps
   * - SRAM read to the next register
     - 624 ps
     - 846.5 - 240 - 25 = 581 ps
   * - power of each SRAM at full rate
     - 3.2 mW
     - 2.69 pJ x 1.18125 GHz + 129 uW = 3.3 mW
   * - register clock, scan shift, register port budgets
     - 200 MHz, 100 MHz, 2.5 ns
     - the same

In speed grade 1 the ``adc_valid`` pin zeroes all 96 samples ahead of the P
register, so it drives about 97 loads inside the ADC window. In speed grade
2 every ``adc_data`` pin drives one register, placed in a 6 um strip along
the west edge beside its pin, and ``adc_valid`` drives the registered valid.
The samples are zeroed behind the P register, in the logic ahead of stage
A1, so the P register holds the samples as they came and the registered
valid. The value that stage A1 receives, the latency and the reset
behaviour are those of speed grade 1, and a proof shows the two sample
input units equal in every cycle after the first clock edge (``make
sg2-input-proof``). Synthesis folds the zeroing into the synchronous clear
of the stage A1 registers, so the registered valid reaches about 340 loads.
It is copied by placed timing like the regressor registers, with at most
15 loads on each copy, and the copies stay in the west strip, so that the
``adc_valid`` pin reaches each on a short wire.

The outline is release 1.3's, so the floorplan check judges the grade on
the frozen outline and the die area. The grade's netlist takes 5,985 um2 of
cells once the scan flip-flops are in, which starts at 53.0% of the core
against the 52% that sized the outline. Each placed stage must stay at or
below 62% of the core, because release 1.3 routed with no overflow at 59%
and the bar leaves three points for the grade's larger drivers. The SRAMs
and channels stand where speed grade 1 has them. Repair may size the scan
flip-flops up to ``SDFHx4`` in LVT, because a register whose output crosses
the block, such as the coefficient bank's into the update, would otherwise
stay on the weakest drive.

Known risks
-----------

The requirements name four risks of this design. Each is answered below with
the figure from the routed database of release 1.0 (``make risks`` and
``make reports STAGE=final``), of run 09 and, for the channels' most used
edges, of run 13, which rebuilt the same layout. Release 1.1's ECO changes
only the coefficient update, so the first three figures stand for it too
(run 13: worst ``adc_*`` setup +22.3 ps, stage spread 114.2 ps, at most
15 loads on a sample or regressor register).

.. list-table::
   :header-rows: 1

   * - Risk
     - How it was met
     - Figure, run 09
   * - The 65% input budget leaves about 300 ps for pins, wire and setup at
       the west edge.
     - The ADC pins sit on the west edge south of the SRAM row with
       ``clk_core`` at their middle, the port registers are placed beside
       them, and the budget counts from the mean clock arrival at those
       registers, which lie within 21.9 ps of it.
     - worst ``adc_*`` setup +22.3 ps at SS (``adc_valid`` to
       ``u_sample_input.p_data[88]``, 101 um of wire); worst hold +26.8 ps at
       FF (``adc_data[13]``, 24.8 um of wire)
   * - Each input register feeds about twenty filter and adder loads spread
       over all eight lanes.
     - The sample and regressor registers are copied by placed timing, with
       one load of the limit left for the scan chain, and the copies are
       proved equal to the RTL.
     - at most 15 functional loads on any sample or regressor register
       (limit 16)
   * - The 10-cycle latency fixes how much pipelining the multiply and sum
       can have.
     - The correction path uses 6 of the 10 cycles, in the stages P, A1, A2,
       B and C, and the clock tree delays the stage A2 and bank registers to
       move time from stage B to stage A2.
     - worst setup slack P +28.6, A1 +76.1, A2 +55.2, B +169.3, C +76.9 ps at
       SS, a spread of 114.2 ps (limit 120)
   * - The capture write into the history SRAMs competes with the datapath
       for placement near the macros.
     - Each pair of history SRAMs faces a 17 um channel for its capture, read
       and accumulator registers, with soft blockages at the channel mouths.
     - channels of 17 x 84 um at 44% and 28% cell area, no congested gcell
       edge after global routing in either, but each has global-route edges
       at 100% of their free M3 tracks (318 and 193 full edges). The
       tightest area of 4 x 4 gcells in the same global route lies at
       (49.0, 42.2) to (51.3, 44.5) um, at 70% of its free tracks, and no
       such area is above 100% (run 21). Release 1.1, run 13: 44% and 29%
       cell area, no congested edge, most used edges at 100% of free M3
       tracks (315 and 253 full edges)
