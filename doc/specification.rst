Windflower-ANC specification
============================

Windflower-ANC is the adaptive noise and feedback cancellation core of a
hearing-aid and earbud audio chip. It is one flat block, ``windflower_anc``,
in IHP SG13G2 with a 140 MHz core clock, about 53,600 standard cells and
twelve two-port SRAMs arranged in four lanes. Each 384 kHz frame the core
takes one sample from each of the two feedforward reference mics, the error
mic and the hearing-aid forward path, and returns one speaker sample, which
is the forward path plus anti-noise. Every eighth frame it also takes a
48 kHz hearing-aid mic sample and returns it to the hearing-aid processor
with the acoustic feedback removed.

The work of a frame is one pass over all taps of all filters. A lane reads
a tap, accumulates its product and writes the tap back updated, all in one
pass, so each coefficient is read and written once a frame. The frame
is 364 or 365 core cycles long (140 MHz / 384 kHz = 364.58), and all passes
must be finished within 260 of them.

The ports and registers, and the outcome wherever two requests meet, are
given in the Windflower-ANC interface document.

Filters
-------

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Filter
     - Taps
     - Rate
     - Update
   * - control filters ``w0``, ``w1``, one per reference
     - 256
     - 384 kHz
     - filtered-x LMS from the error sample
   * - secondary-path model ``s``
     - 128
     - 384 kHz
     - LMS against the injected noise ``v``
   * - feedback canceller ``b``
     - 128
     - 48 kHz
     - proportionate NLMS on prewhitened signals
   * - prediction-error prefilter ``a``
     - 16
     - 48 kHz
     - NLMS on the cancelled mic signal

The speaker sample is the forward path minus the sum ``y`` of both control
filters plus the LFSR noise ``v``. The model ``s`` filters both references
into the filtered-reference histories ``x0f`` and ``x1f``, which drive the
control filters' update, and the model's output on ``v`` is removed from
the error before the model adapts on it. The canceller runs on ``u``, the
mean of the speaker samples of each 48 kHz period, and returns the cancelled
mic sample ``c = mic - b*u``. The prefilter whitens both ``u`` and ``c``
before they reach the canceller's update.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Format
     - Width
   * - samples and every 16-bit signal (``x0``, ``x1``, ``e``, ``fwd``,
       ``mic``, ``v``, ``spk``, ``f``, ``x0f``, ``x1f``, ``u``, ``uw``,
       ``c``, ``cw``, step terms)
     - Q1.15, two's complement
     - 16
   * - coefficients
     - Q2.22, two's complement
     - 24
   * - gain byte
     - unsigned Q1.7 (128 = 1.0)
     - 8
   * - products of a coefficient and a sample
     - signed, 37 fraction bits
     - 40
   * - accumulators
     - signed
     - 48
   * - power estimates ``Pc``, ``Puw``
     - unsigned
     - 32

The coefficient bank word holds the gain in [31:24] and the coefficient in
[23:0]. Sums are kept modulo 2^48. The only sum that can leave the 48-bit
range is ``y`` in the single case in which all 512 products are
(-2^23)(-2^15), which gives exactly 2^47 and wraps. Each rounding
below adds half an LSB and shifts arithmetically, so ties round towards plus
infinity.

The arithmetic is bit-exact, and the reference model follows it::

    sat16(x)        = x limited to [-32768, 32767]
    sat24(x)        = x limited to [-8388608, 8388607]
    rnd22(acc)      = sat16((acc + 2^21) >>> 22)
    step(x, mu)     = sat16((x * mant + 2^(15+shift)) >>> (16+shift))
                      with mu = {shift[3:0], mant[15:0]} and mant unsigned
    delta(me, h, g)  = (me * h * g + 2^22) >>> 23     control filters, model
    fdelta(me, h, g) = (me * h * g + 2^14) >>> 15     canceller, prefilter
    update           w_new = sat24(w + delta(me, h, g)), or fdelta

``me * h`` is a 32-bit product, and times the gain byte it needs 40 bits.
With ``mu`` the step register's value ``mant * 2^-(16+shift)``, the update
in real terms is ``w += g * mu * 2^-8 * x * h``, where ``x`` is the error
sample behind the term. The canceller and the prefilter use ``fdelta``,
which is ``delta`` scaled up by 2^8, so their update in real terms is
``w += g * mu * q * h`` with ``q`` the normalized term behind ``me``
(section Prefilter and normalization). For example ``step(16384,
{4, 32768}) = 512`` (0.5 times 2^-5), and ``delta(512, 16384, 128) = 128``
coefficient LSBs (2^-15).

For the LMS filters ``w0``, ``w1``, ``s`` and ``a`` the gain byte stays 128
and is written back unchanged. The canceller reads its gain, uses it in
``fdelta`` and writes back a gain recomputed from the new coefficient::

    g_new = min(255, 32 + (|b_new| >> 14))

A tap whose bit in its tap-enable register is 0 adds nothing to any sum and
is written back unchanged, gain byte included. A pass whose adaptation is
off uses ``me = 0``, so its coefficients do not move. The canceller's gain is
then recomputed from the unchanged coefficient, which gives the stored value
again.

Noise
-----

The noise comes from a 23-bit Fibonacci LFSR with the
polynomial x^23 + x^18 + 1. ``rst_core_n`` sets the state to 23'h000001, and nothing else resets it.
At each frame start, bypass frames included, the LFSR advances 16 steps. In
each step ``new = s[22] ^ s[17]`` and ``s = {s[21:0], new}``. The 16 new bits
form ``lfsr16`` with the first one in bit 15, and the injected noise is
``v = NOISE_EN ? (lfsr16 >>> NOISE.shift) : 0``. A strobe set that is
discarded as an overrun is not a frame start and does not advance the LFSR.

The first four values of ``lfsr16`` after the core reset are 0x0000, 0x4200,
0x1004 and 0x0421.

``v`` is close to uniform over ``[-2^(15-shift), 2^(15-shift))``, so each
step of the shift lowers the level by 6.02 dB. The table gives the RMS of
the integer values.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - ``NOISE.shift``
     - peak (LSB)
     - RMS (LSB)
     - RMS (dBFS)
   * - 0
     - 32768
     - 18919
     - -4.8
   * - 4
     - 2048
     - 1182
     - -28.9
   * - 8
     - 128
     - 74
     - -52.9
   * - 12
     - 8
     - 4.6
     - -77.0
   * - 15 (reset)
     - 1
     - 0.7
     - -93.3

The functional power workload uses full noise injection, which is shift 0.

Frame algorithm
---------------

This is the definition that the reference model implements. Frame n has the
samples ``x0(n)``, ``x1(n)``, ``e(n)`` and ``fwd(n)``. Histories are indexed
by tap k, with k = 0 the newest word. All state is zero after a memory clear
except the gain bytes, which are 128 for ``w0``, ``w1``, ``s`` and ``a`` and
32 for ``b``. All values from before the clear, ``e(-1)`` and ``f(-1)``
included, are 0.

Every frame that is not a bypass frame runs these steps in order.

1. Noise. ``v(n)`` is formed as in the section Noise.

2. Anti-noise. The passes C0 and C1 form one 48-bit sum over both filters
   and all lanes::

       y(n)   = rnd22( sum_{k<256} w0_k(n) * x0(n-k) + sum_{k<256} w1_k(n) * x1(n-k) )
       spk(n) = sat16( fwd(n) - (ANC_EN ? y(n) : 0) + v(n) )

3. Control filter update, in the same passes::

       meC(n)     = (ANC_EN and ADAPT_C and not hold(n)) ? step(e(n-1), MU_C) : 0
       w0_k(n+1)  = sat24( w0_k(n) + delta(meC(n), x0f(n-1-k), 128) )

   and likewise ``w1`` with ``x1f``. The ``x0f`` history in frame n holds
   ``x0f(n-1-k)`` at tap k, because ``x0f`` of frame n is produced in frame n
   and enters the history at frame n+1.

4. Filtered references, passes F0 and F1, with the model before this frame's
   update::

       x0f(n) = rnd22( sum_{k<128} s_k(n) * x0(n-k) )

   and likewise ``x1f(n)`` from ``x1``.

5. Model on the noise, pass A::

       vhat(n)    = rnd22( sum_{k<128} s_k(n) * v(n-k) )
       f(n)       = sat16( e(n) - vhat(n) )
       meA(n)     = (ADAPT_S and not hold(n)) ? step(f(n-1), MU_S) : 0
       s_k(n+1)   = sat24( s_k(n) + delta(meA(n), v(n-1-k), 128) )

   The ``v`` history in frame n holds ``v(n-k)`` at tap k, so the update of
   tap k takes the word of tap k+1.

   ``hold(n)`` is 1 when the frame that ran before frame n reused its error
   sample (section Reused error sample). It is always 0 in release 1.2.

6. Canceller slice, pass B, and in the frame after a mic frame the prefilter,
   pass P, as given in the next two sections.

The tap-enable masks apply to all sums and updates of their filter.
``TAPEN_C0`` bit t covers taps 8t to 8t+7 of ``w0``, and so on for the other
filters as listed in the interface document.

Feedback canceller
------------------

The canceller works in 48 kHz periods. Period q starts at mic frame F_q and
lasts until the next mic frame F_{q+1}. Its 128 taps are read in eight
slices of 16, one slice a frame, so frames F_q to F_q+7 run slices 0 to 7.
Slice s covers taps ``32j + 4s + i`` for lane j and i = 0 to 3, which is four
taps a lane and four issue cycles. All eight slices of a period see one state
of the ``u`` and ``uw`` histories and one update term. The histories shift,
and the term is latched, only at the boundary between periods.

The period's mean speaker sample is::

    U(q) = sat16( (sum of spk over the first min(8, length) frames of period q + 4) >>> 3 )

During period q the ``u`` history holds ``U(q-1-k)`` at tap k, and the ``uw``
history holds ``uw(q-3-k)``, where ``uw(m)`` is ``U(m)`` whitened by the
prefilter. The whitened word that P produces in period q is ``uw(q-2)`` and
becomes tap 0 in period q+1.

The B pass of each slice accumulates and updates each enabled tap::

    accB(q)  += b_k * u_k                          (only when FBC_EN)
    meB      =  (FBC_EN and ADAPT_B) ? meB(q) : 0
    b_k      <- sat24( b_k + fdelta(meB, uw_k, g_k) )
    g_k      <- min(255, 32 + (|b_k| >> 14))

At the start of mic frame F_{q+1}, the boundary steps are, in order:

1. The cancelled sample ``c(q+1) = FBC_EN ? sat16(mic(q+1) - rnd22(accB(q)))
   : mic(q+1)`` is formed, sent on ``smp_fbc_data`` in this frame, and ``Pc``
   is updated with it.
2. The ``u`` history shifts in ``U(q)``. The ``uw`` history shifts in
   ``uwn(q)``, the word that P of period q produced, and ``Puw`` is updated
   with it.
3. ``meB(q+1)`` is latched from P of period q, ``accB`` restarts at 0 and the
   slice counter restarts at 0.

The terms take their settings from different frames. ``meB(q+1)`` is latched
as ``step(qB(q), MU_B)`` with the ``MU_B`` of the mic frame that latches it,
and each frame of the period then applies ``(FBC_EN and ADAPT_B) ? meB : 0``
with its own settings. In the same way each frame's ``FBC_EN`` decides whether
its slice adds to ``accB``, while ``c`` uses the ``FBC_EN`` of the mic frame.

The pairing is exact. ``c(q)`` was formed from ``U(q-2-k)`` at tap k, and its
update term is used in period q+1, in which ``uw`` tap k is ``uw(q-2-k)``,
the same sample whitened. So tap k of ``b`` pairs with slot k of ``uw``.

After a memory clear no period is running. Frames before the first mic frame
run neither B nor P and add nothing to any ``U``. The first mic frame runs the
boundary steps with ``accB``, ``U`` and ``uwn`` all 0, so it returns the mic
sample unchanged and starts period 0.

Timeline of one period
~~~~~~~~~~~~~~~~~~~~~~

The table follows one period of the usual length of eight frames, from the
mic strobe to the returned sample.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - Frame
     - At the frame start
     - B pass
     - Other work
   * - F_q
     - The mic strobe latched during frame F_q-1 is taken. Boundary steps
       1 to 3 for period q-1. ``smp_fbc_valid`` carries ``c(q)``.
     - slice 0
     - The divider starts on ``Rp`` and ``Rb``. ``spk(F_q)`` is the first
       sample summed into ``U(q)``.
   * - F_q+1
     -
     - slice 1
     - P forms ``cw(q)``, ``uwn(q)``, ``qP(q)`` and ``qB(q)`` and updates
       ``a``.
   * - F_q+2 to F_q+6
     -
     - slices 2 to 6
     - Speaker samples summed into ``U(q)``.
   * - F_q+7
     -
     - slice 7
     - ``spk(F_q+7)`` completes ``U(q)`` and ``accB(q)``. The next mic strobe
       usually arrives in this frame.
   * - F_q+8 = F_{q+1}
     - Boundary steps for period q. ``c(q+1) = mic(q+1) - rnd22(accB(q))``
       leaves on ``smp_fbc_data``. ``u`` takes ``U(q)``, ``uw`` takes
       ``uwn(q)``, ``meB(q+1)`` comes from ``qB(q)``.
     - slice 0 of q+1
     - As frame F_q.

The mic strobe comes every 2,916.7 core cycles and a frame every 364.6, so
the strobe drifts across the frame. When it lands close to a frame start it
can be taken one frame early or late, and two mic frames then come 7 or 9
frames apart. The example below has mic frames at 0, 8, 15 and 24.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 28 40

   * - Period
     - Mic frame
     - Length
     - B slices
     - Summed into U
   * - q
     - 0
     - 8
     - 0 to 7 in frames 0 to 7
     - frames 0 to 7, ``U = (sum + 4) >>> 3``
   * - q+1
     - 8
     - 7
     - 0 to 6 in frames 8 to 14
     - frames 8 to 14, seven samples, still shifted by 3
   * - q+2
     - 15
     - 9
     - 0 to 7 in frames 15 to 22, none in frame 23
     - frames 15 to 22, frame 23 in no ``U``
   * - q+3
     - 24
     - 
     - 0 onwards from frame 24
     -

In the short period slice 7 never runs, so taps ``32j + 28`` to ``32j + 31``
are neither summed nor updated in it, and ``c`` of the next mic frame lacks
their part. In the long period the extra frame runs no B pass. Nothing else
changes, and the histories, term and divider keep to the boundary. Mic frames
are never closer than two frames (section Frame start and strobes), so P of
each period runs before the next boundary.

Prefilter and normalization
---------------------------

P runs in frame F_q+1, the frame after each mic frame, so it is inside period
q. It reads ``a_i`` for i = 1 to 16 and the short ``c`` and ``u`` histories.
Both sums use the prefilter as it was before this P updates it::

    cw(q)  = sat16( c(q)   - rnd22( sum_{i=1..16} a_i * c(q-i) ) )
    uwn(q) = sat16( U(q-2) - rnd22( sum_{i=1..16} a_i * U(q-2-i) ) )
    meP    = ADAPT_P ? step(qP(q-1), MU_P) : 0
    a_i   <- sat24( a_i + fdelta(meP, c(q-1-i), 128) )

``u`` is whitened one period late, so that ``uwn(q) = uw(q-2)`` pairs with
the taps that formed ``c(q)``. ``qP(q-1)`` is the normalized prediction
error of the previous P, 0 after a clear.

The power estimates are unsigned 32-bit and change only at the boundary::

    Pc  <- Pc  - (Pc  >> 4) + ((c * c) >> 4)          when c(q) is formed
    Puw <- Puw - (Puw >> 7) + ((uwn * uwn) >> 7)      when uwn enters uw

One serial divider forms both reciprocals. It starts in the mic frame, after
the boundary steps, and both results are ready before P of that period::

    Rp    = floor( 2^23 / ((Pc  >> 15) + 16) )
    Rb    = floor( 2^23 / ((Puw >> 15) + 16) )
    qP(q) = sat16( (cw(q) * Rp + 2^15) >>> 16 )
    qB(q) = sat16( (cw(q) * Rb + 2^15) >>> 16 )
    meB(q+1) = step(qB(q), MU_B)

The reciprocals are at most 2^19, so the products fit in 36 bits. The divider
starts in cycle 16 of the mic frame and takes 24 cycles for each reciprocal,
so both are ready by about cycle 65, long before P issues in the next frame.
``meP`` is ``step(qP, MU_P)`` gated by ``ADAPT_P``, both taken in the P frame.

Step sizes
~~~~~~~~~~

In real terms, with ``sigma_u^2`` the power that ``Puw`` tracks and
``sigma_c^2`` the power that ``Pc`` tracks, ``qB = cw / (2^8 sigma_u^2)``
and ``qP = cw / (2^8 sigma_c^2)`` while the signals are above the floor of
2^-11 (-33 dBFS) that the ``+ 16`` in ``Rb`` and ``Rp`` sets. With
``fdelta`` the canceller's update is therefore::

    b_k += mu_B * g_k * cw * uw_k / (2^8 sigma_u^2)
         = (mu_B * g_k / 2) * cw * uw_k / ||uw||^2        with ||uw||^2 = 128 sigma_u^2

so the normalized NLMS step of tap k is ``mu_B * g_k / 2``, where ``mu_B``
is the register's ``mant * 2^-(16+shift)`` and ``g_k`` the gain byte over
128. At the largest setting (``MU_B`` = 0x0FFFF, ``mu_B`` just under 1) the
step is 2^-3 at the starting gain of 32 and at most 1 at the largest gain of
255, which a tap reaches at a magnitude of 0.871. Below the floor the step
shrinks by ``sigma_u^2 / (sigma_u^2 + 2^-11)``.

Because ``step`` rounds ``me`` to 16 bits before ``fdelta`` scales it, a
setting of ``mu_B`` at or below 2^-16 gives ``me = 0`` for every ``qB``.
The slowest setting that still adapts is about 2^-19 at the starting gain,
a time constant of hours, so the register covers every slow setting that an
aid needs.

The prefilter, with 16 taps and a gain of 1, gets a normalized step of
``mu_P / 16``, which is 2^-4 at the largest ``MU_P``. A fast prefilter keeps
changing the whitening under the canceller and slows it down, so we keep
``mu_P`` at 2^-3 or less (a prefilter step of 2^-7 or less). Even at that
setting an adapting prefilter can hold the canceller well past its bound
(see below), so the prefilter is held wherever the canceller must converge
at its full rate.

The error that drives an update comes from coefficients two updates older
(``c(q-1)`` is formed with ``b`` as it was in period q-2), and delayed LMS
stays stable only well below a normalized step of 2. The largest step of 1
needs a tap of 0.871 or more, and every tap under 0.375 gets 0.5 or less.

For white ``uw`` and a fixed feedback path, NLMS with normalized step ``m``
reduces the misalignment ``||b - h||^2 / ||h||^2`` by about
``m (2 - m) / 128`` a period. At the largest ``MU_B`` and the starting gain
(``m`` = 2^-3) a 20 dB fall therefore takes at most about::

    n_20 = ln(100) * 128 / (0.125 * 1.875) = 2,515 periods (52 ms)

This holds with the prefilter held at zero taps (``ADAPT_P`` at 0 since a
reset or clear), which makes ``uw`` equal to ``u``, and with a forward input
white frame by frame at -20 dBFS or louder. Because ``u`` is the mean of
eight frames, it then lies 9 dB lower, at -29 dBFS or louder. At lower
levels the 16-bit ``me`` loses the small terms before ``fdelta`` scales them,
and the power floor adds to it. In the reference model on the bench's path,
with such a forward input, the 20 dB fall took 1,230 periods at -13.5 dBFS
and 1,834 at -20 dBFS, and reached only -19.3 dB at -22 dBFS and -6.4 dB at
-30 dBFS within the bound.
Taps that grow get a larger gain and converge faster, so a real path gets
there sooner, and the canceller follows a path change near the ear within
tens of milliseconds. ``test=canceller`` checks the bound on a fixed 128-tap
path with the prefilter held at zero taps and a white forward input at
-13.5 dBFS (uniform, peak 12,000, a new sample every frame).

An adapting prefilter gives no such bound. It whitens ``c``, which is the
remaining error ``h - b`` applied to ``u``, so ``uw`` takes on the inverse
of that error's spectrum. The canceller is then excited least where its
error is largest, and the last few decibels come slowly. The table was made
by ``scripts/canceller_paths.sh 150 1`` on the reference model. Its paths
have 128 random taps (Gaussian, decaying as exp(-k/24), norm 0.5), ``u`` is
white at -13.5 dBFS with each sample held for its period, and the settings
are ``MU_B`` = 0x0FFFF and ``MU_P`` = 0x28000 (2^-3).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Prefilter
     - 20 dB within 2,515 periods
     - Slowest 20 dB fall
     - Misalignment of the slowest path at 2,515 periods
   * - held at zero taps
     - 150 of 150 paths
     - 1,843 periods
     - -26.9 dB
   * - adapting
     - 136 of 150 paths
     - 16,251 periods (339 ms)
     - -15.6 dB

The slow tail has no clear limit. Among a further 50 paths
(``scripts/canceller_paths.sh 50 2``) one took 46,948 periods, about 1 s.

Delayed-LMS pairings
--------------------

All updates are delayed LMS. A pass
forms each tap's update from a term known at the start of its frame and from
a history word that the same pass reads. The table fixes each pairing.

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 36

   * - Pass
     - Term
     - History word at tap k
     - Last tap of a segment
   * - C0, C1
     - ``meC(n)`` from ``e(n-1)``
     - ``x0f(n-1-k)`` (``x1f`` for C1), slot k of frame n
     - slot 31 of the segment, like any other tap
   * - A
     - ``meA(n)`` from ``f(n-1)``
     - ``v(n-1-k)``, the word of tap k+1
     - the segment's handoff word, which is the lane's own oldest word of
       frame n-1. For tap 127 this is the word that the last lane drops.
   * - B
     - ``meB(q)`` from ``qB(q-1)``
     - ``uw`` slot k, which is ``uw(q-3-k)``
     - slot 31, like any other tap
   * - P
     - ``meP`` from ``qP(q-1)``
     - ``c(q-1-i)``, the word of tap i+1
     - the lane's handoff word, its own oldest ``c`` word of period q-1. For
       ``a_16`` this is the word that the last lane drops.

Where the pairing needs the next tap's word, the lane keeps each coefficient
one cycle so that it meets the word read for the next tap. Taps are issued
from the newest (offset 0) to the oldest (offset 31) of each segment for this
reason.

Frame schedule
--------------

Each frame runs the passes in a fixed order, and all lanes issue the same
address in each cycle. Cycles are counted from the frame start, which is
cycle 0, the cycle after the last strobe of the set. A pass's cycles are the
cycles in which its tap commands reach the lanes.

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 10 22

   * - Pass
     - Reads
     - Writes
     - Issue cycles
     - Cycles
   * - C0
     - ``w0``, ``x0``, ``x0f``
     - ``w0``
     - 64
     - 5 to 68
   * - C1
     - ``w1``, ``x1``, ``x1f``
     - ``w1``
     - 64
     - 69 to 132
   * - PU, P frame only
     - ``a``, short ``u`` history
     -
     - 4
     - 133 to 136
   * - PC, P frame only
     - ``a``, short ``c`` history
     - ``a``
     - 4
     - 137 to 140
   * - F0
     - ``s``, ``x0`` taps 0 to 127
     -
     - 32
     - 133 to 164 (141 to 172)
   * - F1
     - ``s``, ``x1`` taps 0 to 127
     -
     - 32
     - 165 to 196 (173 to 204)
   * - A
     - ``s``, ``v``
     - ``s``
     - 32
     - 197 to 228 (205 to 236)
   * - B, one slice
     - ``b``, ``u``, ``uw``
     - ``b``
     - 4
     - 229 to 232 (237 to 240)

The figures in parentheses apply in a P frame, the frame after a mic frame,
in which the prefilter takes the eight cycles after C1. The other fixed
events of a frame are these.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - settings and samples held for the frame, LFSR advanced
     - 0
   * - lane 0 writes ``x0(n)``, ``x1(n)``, ``v(n)``
     - 2, 3, 4
   * - mic frame: oldest ``u`` and ``uw`` slots read, moved words written
     - 3, 8
   * - mic frame: ``smp_fbc_valid`` (bypass mic frames too)
     - 3
   * - step terms reach the lanes for C, A, B and P
     - 6, 7, 10, 11
   * - mic frame: the divider starts
     - 16
   * - ``smp_spk_valid``, in every frame
     - 145

The mic frame reads the oldest ``u`` and ``uw`` slots in a cycle of their
own, and not in slice 7, because a period of seven frames never runs slice 7.

The schedule obeys these rules.

* F0 and F1 run before A, so both filter the references with ``s(n)``.
* Each lane holds a copy of the term of each pass (C, A, B, P), and a
  pass tag travels down the lane pipeline with each tap to select it. The next
  pass's term is loaded while the last taps of the previous pass are still in
  the update stages, so a tap must not take the term of another pass.
* A coefficient read for an update in cycle t is written back in cycle t+8
  in every adapting pass. No pass reads that address in cycles t+1 to t+8.
* No macro is read and written at one address in the same cycle, because the
  macro has no conflict handling. A read requested in the cycle after a write
  request to the same address returns the new word.
* P forms the ``u`` sum first (PU), from reads that write nothing, and then
  the ``c`` sum and the update (PC) from a second read of each ``a`` word.
  Both see the same ``a``, the second read never falls inside an open update,
  and P needs no bubble. Taking the sums in the other order would need bubble
  cycles and would read updated words.
* History moves and readbacks use the write port and idle read cycles only,
  under the same two rules.

The frame budget at four lanes counts taps per lane. C0 and C1 have 2 x 256
/ 4 = 128 issue cycles, F0 and F1 have 2 x 128 / 4 = 64, A has 32, B 4 and P
8. A P frame therefore issues 236 taps in cycles 5 to 240. The sequencer
stays busy for 13 cycles after the last tap, which covers its write-back
8 cycles later and the last history moves, so the frame's work ends in cycle
253 and 254 of the 260 allowed cycles are used. That leaves at least 110
idle cycles a frame for the readback and the BIST start.

The speaker sample needs only C0 and C1. The last C1 tap reaches the lanes in
cycle 132, and the 13 cycles after it cover the macro read, the multiply and
accumulate stages, the three-stage lane sum, the rounding and the output
register. ``smp_spk_valid`` is high in cycle 145 of every frame, bypass frames
included, within the 160 allowed.

Busy window
~~~~~~~~~~~

A frame's busy window starts in its start cycle and ends in the cycle in
which the sequencer is idle again, with all passes issued and drained and the
history moves done. A frame can start in the first idle cycle. A strobe set
whose frame would start inside the window is discarded as an overrun.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Frame kind
     - Window (cycles)
     - Measured by the testbench
   * - without a B slice (before the first mic frame after a clear, or past
       slice 7 of a long period)
     - 242
     - 242
   * - with a B slice, the mic frame included
     - 246
     - 246
   * - P frame
     - 254
     - 254
   * - bypass frame
     - 146
     -

The testbench measures the window from the ports, by bringing strobe sets
closer until frames start being discarded. A readback or a BIST start is
served only in an idle cycle, after the window.

Frame start and strobes
-----------------------

A frame needs one strobe from each of the four 384 kHz inputs (``ref0``,
``ref1``, ``err``, ``fwd``) and starts in the cycle after the last of them.
The decimators must deliver the four strobes of a frame within 32 cycles of
the first one. The core's limits are wider, as follows.

* Time-out. The first strobe of a set opens it in cycle t0, and strobes up to
  cycle t0+47 belong to the set. If any is still missing in cycle t0+47, the
  set is closed there and the frame starts in cycle t0+48. The missing inputs
  reuse the sample of the previous frame (0 after the core reset) and
  ``STATUS.MISSING`` is set. A strobe in cycle t0+48 or later opens the next
  set.
* Late strobe. A strobe within the 48 cycles is taken normally, with no flag.
* Doubled strobe. A second strobe of one input before its frame starts
  replaces the held sample and sets ``STATUS.DOUBLE``. It does not move t0.
* Frame start cycle. A strobe in the cycle in which a frame starts belongs
  to the next set.
* Overrun. The check is made in the frame start cycle. A set whose frame
  would start while the sequencer is still busy with the previous frame is
  discarded. It gives no frame and no speaker sample, does not advance the
  LFSR and sets ``STATUS.OVERRUN``. Its samples stay in the input registers
  as the previous values for a later missing strobe.
* Mic strobe. The mic strobe is latched whenever it comes. A frame takes it
  when it came no later than the frame's last 384 kHz strobe (cycle t0+47 on a
  time-out) and the frame is at least two frames after the previous mic
  frame, which makes that frame a mic frame. A mic strobe in the start cycle
  waits for a later frame. A second mic strobe before one is taken replaces it
  and sets ``STATUS.DOUBLE``. A discarded set takes no mic strobe.
* Mic spacing. Bypass mic frames count for the two-frame spacing, and the
  count runs on across a memory clear, because the clear leaves the sample
  path alone. After the core reset the first frame may take a mic sample.

The RTL and the reference model both follow these rules, and the testbench
checks the start of a timed-out frame to the cycle. ``test=strobes`` places
the last strobe of a set in each cycle from t0+46 to t0+49.

With strobes within 32 cycles, frame starts are at least 364 - 32 = 332
cycles apart. Against a busy window of at most 254 that leaves 78 cycles, so
an overrun cannot happen while the decimators keep to their bound. A frame
that starts on a time-out starts at most 48 cycles after its first strobe,
so even then the spacing stays above 315 cycles.

Reused error sample
~~~~~~~~~~~~~~~~~~~

Every update is delayed LMS (section Delayed-LMS pairings). When the set of
frame n closes on the time-out without an error strobe, ``e(n)`` is the
reused ``e(n-1)``. Frame n's own updates are still right, since its C passes
take ``meC(n)`` from ``e(n-1)`` for the first time. Frame n+1 would apply the
same sample again: ``meC(n+1)`` comes from ``e(n)``, which is ``e(n-1)``
once more, and ``meA(n+1)`` comes from ``f(n)``, which frame n formed from
the stale error.

From release 1.3 the frame that runs next after a frame whose set closed on
the time-out without an error strobe holds the adaptation of ``w0``, ``w1``
and ``s``, as if ``ADAPT_C`` and ``ADAPT_S`` were 0 for it. That frame still
forms its anti-noise, filtered references, ``vhat`` and ``f``, sends its
speaker sample, and lets ``b`` and ``a`` adapt as usual. The frame that
missed the error adapts as before. For example, with the error strobe
missing from the set of frame 40 only, frame 40 adapts on ``e(39)``, frame
41 holds ``w0``, ``w1`` and ``s``, and frame 42 adapts on ``e(41)`` and
``f(41)``.

* A set that closes on the time-out with only reference, forward or mic
  inputs missing sets no hold. An error strobe in cycle t0+47 belongs to
  the set, so such a set has its error and sets no hold. An error strobe in
  cycle t0+48 opens the next set, so the set that closed without it sets the
  hold. In a frame of normal length that next set closes inside the busy
  window and is discarded as an overrun, and the hold reaches the frame after
  the discard.
* When two sets in a row miss the error, both following frames hold.
* The hold is kept from one frame start to the next. A set that is
  discarded as an overrun gives no frame, so it neither sets nor clears the
  hold, and the hold still reaches the next frame that runs.
* A bypass frame (during a memory clear or BIST) takes the hold and sets it
  from its own set like any other frame. It adapts nothing itself, and the
  first frame after a memory clear adapts from zero error terms (section
  Frame algorithm), so a hold that reaches that frame changes nothing.
* The memory clear leaves the hold alone, as it leaves the sample path. The
  core reset clears it, so the first frame after a reset is not held.
* ``STATUS.MISSING`` is set as before, and ``CTRL`` reads back as written.
  The hold has no status bit of its own.

The sample path keeps one more register, set in the cycle in which a set
closes on the time-out without an error strobe, and the sequencer takes it
into the hold register at each frame start. The hold gates ``ADAPT_C`` and
``ADAPT_S`` as the sequencer copies them into the frame's settings, so it
costs two flops and a few gates. Release 1.3 builds them from spare cells on
release 1.2's layout (section Metal-only change), and later releases have them
in the RTL.

Settings
--------

Settings written over AHB cross to ``clk_core`` as one set and are applied
at the next frame start after they arrive. The sequencer copies the set in
every idle cycle and holds it from the frame start, so each frame runs with
one set throughout. A write whose AHB data phase ends at least 64 ``clk_core``
cycles (457 ns) before a frame start is applied at that frame start. For a
write closer than that the order is free, and it takes effect at this frame
or the next. The bound has a wide margin. One write was measured at 66 ns
from its data phase to the core, and a write that has to wait for the
previous transfer's acknowledge takes about 5 ``hclk`` and 7 ``clk_core``
cycles (150 ns) in all. After either reset the whole set is sent again, as
described under Resets.

Lanes and memories
------------------

Each lane owns three macros, banked by tap index in segments of 32 taps. Lane
j holds taps 32j to 32j+31 of each 128-tap block, so each 256-tap control
filter has a low segment (taps 32j+i) and a high segment (taps 128+32j+i) in
each lane, and taps 0 to 127 of the references are spread over all lanes.
The F passes read the same reference words as the C passes, and all lanes
read the same address in each cycle. The short histories of the prefilter
are banked by four, so lane j holds ``a_i`` for i = 4j+1 to 4j+4 and the
matching history words.

Port A of each macro reads and port B writes. The byte masks are tied high
and ``A_DLY`` and ``B_DLY`` are tied to 1.

Memory map
~~~~~~~~~~

In the tables i is the offset inside a segment. Coefficient addresses are
fixed. History addresses rotate as described under Circular buffers. Every
32-word segment starts at a multiple of 32, so a slot's address is the base
with the offset in its low five bits, and the two 4-word short histories lie
in one 8-word block at 0xA0.

Coefficient bank, ``RM_IHPSG13_2P_256x32_c2_bm_bist``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Address
     - Contents of lane j
   * - 0x00 to 0x1F
     - ``w0`` tap 32j+i
   * - 0x20 to 0x3F
     - ``w0`` tap 128+32j+i
   * - 0x40 to 0x5F
     - ``w1`` tap 32j+i
   * - 0x60 to 0x7F
     - ``w1`` tap 128+32j+i
   * - 0x80 to 0x9F
     - ``s`` tap 32j+i
   * - 0xA0 to 0xBF
     - ``b`` tap 32j+i, so slice s is at 0xA0+4s to 0xA0+4s+3
   * - 0xC0 to 0xC3
     - ``a_i`` for i = 4j+1 to 4j+4, at 0xC0+(i-4j-1)
   * - 0xC4 to 0xFF
     - unused

Reference bank, ``RM_IHPSG13_2P_256x16_c2_bm_bist``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Address
     - Contents of lane j
   * - 0x00 to 0x1F
     - ``x0`` low segment, taps 32j to 32j+31
   * - 0x20 to 0x3F
     - ``x0`` high segment, taps 128+32j to 128+32j+31
   * - 0x40 to 0x5F
     - ``x1`` low segment
   * - 0x60 to 0x7F
     - ``x1`` high segment
   * - 0x80 to 0x9F
     - ``v`` taps 32j to 32j+31
   * - 0xA0 to 0xBF
     - ``u`` taps 32j to 32j+31
   * - 0xC0 to 0xFF
     - unused

Filtered bank, ``RM_IHPSG13_2P_256x16_c2_bm_bist``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Address
     - Contents of lane j
   * - 0x00 to 0x1F
     - ``x0f`` low segment
   * - 0x20 to 0x3F
     - ``x0f`` high segment
   * - 0x40 to 0x5F
     - ``x1f`` low segment
   * - 0x60 to 0x7F
     - ``x1f`` high segment
   * - 0x80 to 0x9F
     - ``uw`` taps 32j to 32j+31
   * - 0xA0 to 0xA3
     - short ``c`` history, ``c(q-i)`` for i = 4j+1 to 4j+4
   * - 0xA4 to 0xA7
     - short ``u`` history, ``U(q-2-i)`` for i = 4j+1 to 4j+4
   * - 0xA8 to 0xFF
     - unused

The banks hold 196, 192 and 168 of their 256 words.

Circular buffers
~~~~~~~~~~~~~~~~

Each history segment is a circular buffer. Offset i of a 32-word segment at
base address B is stored at ``B + ((p + i) mod 32)``, and offset i of a
4-word short history at ``B + ((p + i) mod 4)``. The 384 kHz histories share
the pointer p384, which steps from p to ``(p - 1) mod 32`` at each frame
start that is not a bypass frame. The 48 kHz histories share p48, which
steps at each period boundary, and the short histories have a pointer of
their own, which steps at the end of each P pass. All three are 0 after a
clear. When p steps, the slot that held the oldest word becomes the slot of
the newest, and all other words move one tap older without being rewritten.

History moves
~~~~~~~~~~~~~

Once a frame, or once a period for the 48 kHz and short histories, the
oldest word of each segment moves to the next segment of its chain. Lane 0's
low segment takes the new sample, lane j takes the oldest word of lane j-1,
lane 0's high segment takes the oldest word of the last lane's low segment,
and the last segment drops its oldest word. The 128-tap and short histories
have one segment a lane and the same chain without the high half. Only
neighbour lanes are wired together, apart from the one word a frame that goes
from the last lane back to lane 0 through the sequencer.

Each lane captures the oldest word of a segment in that segment's handoff
register when its pass reads the slot. After the last read of the slot in the
old state, it writes the upstream lane's handoff word into that slot, which
becomes its newest when the pointer steps. The handoff register keeps its
word through the next frame (or period), where the last tap of an A or P
segment needs it for its update. That pass also captures the new oldest word,
so the last tap's update must take the old word before the capture replaces
it, or the lane keeps both.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - History
     - Oldest word read by
     - Move written
     - New word of lane 0
   * - ``x0``, ``x1`` low
     - C and F of frame n-1
     - in frame n-1, after F has read the slot
     - ``x0(n)``, ``x1(n)`` at the start of frame n
   * - ``x0``, ``x1`` high
     - C of frame n-1
     - in frame n-1, after C has read the slot
     - last lane's low oldest word
   * - ``v``
     - A of frame n-1
     - in frame n-1, after A has read the slot
     - ``v(n)`` at the start of frame n
   * - ``x0f``, ``x1f`` low and high
     - C of frame n-1
     - in frame n-1, after C has read the slot
     - ``x0f(n-1)``, ``x1f(n-1)`` from F of frame n-1
   * - ``u``, ``uw``
     - mic frame F_{q+1}, cycle 3
     - in cycle 8 of that frame, before its B pass
     - ``U(q)``, ``uwn(q)``
   * - short ``c`` and ``u``
     - P of period q
     - at the end of that P pass, in frame F_q+1
     - ``c(q)``, ``U(q-2)``

So each slot holds its new word before the first pass of the new state reads
it. Lane 0's new samples are written at the start of frame n, before C0 reads
them. The boundary must be done in the mic frame itself, because whether a
frame is a mic frame is known only at its start.

Memory clear
------------

After the core reset and after each BIST run, the sequencer clears all
twelve macros through port B, one address a cycle in all macros at once, in
256 cycles. History words become 0. Coefficient words become 0 with a gain
byte of 32 in the ``b`` range (0xA0 to 0xBF) and 128 at every other address.
A zero gain byte would stop all updates for good, so the gain byte is not
cleared to 0.

The clear starts as soon as the sequencer leaves reset (section Resets) and
in the cycle after the ``bist_done`` pulse that ends a BIST run. Counting the
first cycle of the sequencer out of reset as cycle 0, the write of address k
goes out in cycle k+1, and frames that start from cycle 258 on are not bypass
frames. ``st_clear_done`` comes from a flop and rises in cycle 259. After BIST
the clear likewise ends 258 cycles after it starts.

The clear also resets the state of the frame algorithm that lives in
registers (handoff registers, ``e(n-1)``, ``f(n-1)``, the step terms,
``qP``, ``qB``, ``Pc``, ``Puw``, the reciprocals, the period and slice state
and the pointers). It keeps the LFSR, the settings, the sample input
registers and the status flags.

A frame whose start falls in the clear or in a BIST run is a bypass frame.
It produces ``spk = sat16(fwd + v)`` with the LFSR advanced, a bypass mic
frame returns ``fbc = mic``, and nothing else changes. No history, period or
filter state moves, and ``e(n-1)`` and ``f(n-1)`` stay those of the last frame
that was not a bypass frame. ``STATUS.CLEAR_DONE`` is 1 from the end of the
clear.

Memory BIST
-----------

``wf_mbist`` tests each macro through its BIST port at speed on
``clk_core``, all twelve in parallel, with the compare logic in each SRAM
wrapper. It is started by a rising edge of ``test_bist_start`` or by a write
to ``BIST_CTRL.START``. A start is taken only between frames. The
sequencer decides the grant in its first idle cycle, with no frame, clear or
frame start in it, and raises ``bist_go`` in the next cycle. A readback that is
waiting is served first. When a frame starts in the cycle of ``bist_go``, the
grant is withdrawn, that frame runs as a normal frame and the request waits for
the first idle cycle after its busy window. From ``bist_go`` until the first write of the following clear every
bank enable stays low, and each frame in that time is a bypass frame. A
request while BIST is running is ignored.

The sequencer holds ``bist_busy_q`` at 1 from the cycle after it takes a
request until the cycle after ``bist_done``, through the grant and any
withdrawal. This one flop is the busy level that the bus side synchronizes
for ``BIST_BUSY``, so a start that waits for its grant also reads as busy
after a bus reset, when the bus side's own record of the ``START`` write is
gone.

The macro datasheet forbids any access one cycle before and after a change of
``BIST_EN``. The controller therefore keeps ``MEN`` and ``BIST_MEN`` of both
ports low for at least one cycle on either side of each ``BIST_EN`` edge.
``BIST_EN`` has no timing arc in the Liberty model, so this rule is checked by
an assertion in each SRAM wrapper, in every bench run, and not by timing. Each ``BIST_CLK`` pin is
tied to its port's ``CLK`` net, because the Liberty model times ``DOUT``
from ``CLK`` alone.

The test is March C-, with 10 operations per address::

    up-or-down(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up-or-down(r0)

It runs four times. Two runs write on port B and read on port A, and two
write on port A and read on port B. In each direction one run uses the solid
background and one the alternating background. Each wrapper drives the even
data bits from background bit 0 and the odd bits from background bit 1.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Data "0"
     - Data "1"
   * - solid
     - all bits 0
     - all bits 1
   * - alternating
     - even bits 1, odd bits 0 (0x5555)
     - even bits 0, odd bits 1 (0xAAAA)

The alternating run writes opposite values into neighbouring bits, so a short
between two data bits shows. With one background bit per port it would not.
Each read is compared in the wrapper and a mismatch sets that macro's sticky
fail flag. The result is reported per macro in ``BIST_RESULT`` and as one
flag on ``test_bist_fail``.

Four runs of 10 x 256 operations are 10,240 cycles. With the guard cycles
on either side of the ``BIST_EN`` edges and the compare pipeline, ``bist_done``
comes 10,259 ``clk_core`` cycles (73.3 us) after ``bist_go``. It is high in
the first cycle in which the controller is no longer busy. The 258-cycle
clear starts in the next cycle, and the filters then start again from the
cleared state, so frames are normal again from 10,518 cycles (75.1 us) after
the grant. ``STATUS.CLEAR_DONE`` follows through its flop and the crossing.
The done and fail levels are cleared at the next granted start and by the
core reset.

A core reset during BIST ends the run at once, with no ``bist_done``. In that
case ``BIST_EN`` falls in the same cycle as ``MEN``, against the datasheet's
guard rule. We accept this, because the clear after the reset rewrites every
word of every macro.

Resets
------

``rst_core_n`` is asserted asynchronously and released through the two-flop
synchronizer ``u_core_reset_sync`` on the G4 clock. Each core group then
takes the synchronized reset through a two-flop stage on its own clock
(``gen_group_reset[g].u_reset_pipe`` and ``u_reset_pipe_bist``), so that no
reset net has to cross the die in one cycle. Their input is already
synchronous, so every ``clk_core`` register leaves reset on the same edge,
the fourth after ``rst_core_n`` rises. ``hresetn`` is released in step with
``hclk`` by the fabric, as AHB requires, so the ``hclk`` side uses it
directly and a master may start a transfer on the first edge after it rises.
Each reset reaches the other domain's side of the crossings through a
two-flop synchronizer on that side's clock (``wf_reset_bridge``), so it is
asserted and released there on a clock edge. ``u_hreset_core_sync`` takes
``hresetn`` into ``clk_core``, and ``u_cdc_bus.u_core_reset_bus_sync`` takes the
core reset, after its pipe, into ``hclk``. No register can then sample a
handshake register that the other domain's reset clears in mid-cycle. The
bridge's flops have no reset of their own and follow the other domain's reset
alone, so a reset of one domain never makes the other look reset. The same
holds for the synchronizer of the core's status levels on the ``hclk`` side.
These flops are known two edges after power-up, because both clocks run while
the resets are low. In test mode every synchronizer passes the raw reset, so
scan controls it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it resets
     - What is kept
   * - ``rst_core_n``
     - All ``clk_core`` registers: sample path, sequencer, lanes, lane sum,
       normalization, LFSR, BIST controller, the core side of the crossings
       and the output registers. A running BIST stops and its result is lost.
       After release the memory clear runs and the settings are sent again.
     - The ``hclk`` side. Registers, sticky flags and ``RB_DATA`` keep their
       values. Requests in flight to the core are dropped, and writes to
       ``RB_SEL`` and ``BIST_CTRL`` get ERROR while the core is in reset.
   * - ``hresetn``
     - The bus slave, every register and both sides of the crossings.
       ``RB_READY`` and ``RB_DATA`` are cleared and a readback in flight is
       dropped. The reset values are then sent to the core as a settings set.
     - The core. Frames, filter state, memories and a running BIST carry on,
       on the settings the core holds until the reset values arrive. The
       ``hclk`` side's view of the core reset and of the core's status levels
       is kept, so writes to ``RB_SEL`` and ``BIST_CTRL`` are carried out from
       the first edge after the release.
   * - both
     - Everything above. The core starts from the clear with the reset
       values.
     -

No port accepts a transfer while the logic behind it is in reset. Strobes
are ignored until the sample path leaves reset, and a strobe in the cycle
after that edge is taken.

Every handshake between the clocks is reset on both sides when either domain
is reset. Its ``hclk`` side is held while ``hresetn`` is low or the bridged core
reset is low, and its ``clk_core`` side while the core or the bridged
``hresetn`` is in reset. Each side enters its reset before the other side's
first clock edge out of its own, so no handshake can be left half done. The settings
crossing starts with a set pending, and after either reset the whole set is
sent again without a write. Until it arrives after a core reset, the core
holds the reset values of the settings, so a bypass frame that starts in
those few cycles runs with ``NOISE_EN`` at 0.

A reset must be held long enough for every clock, pipeline and handshake that
it clears. Each reset is asserted asynchronously in its own domain, but it
reaches the other side of the crossings only on that side's clock edges, so
both clocks must run while either reset is low. The other side enters its
reset on the second edge of its clock after the reset falls, or on the third
when the fall meets the first edge. The core side therefore enters it within
21.4 ns of ``hresetn`` falling. The bus side takes its first step on the first
``hclk`` edge after ``hresetn`` rises, at least 40 ns after the fall, because
``hresetn`` is low for at least one ``hclk`` period and rises just after an
edge. The bus side enters it within
60 ns of ``rst_core_n`` falling, and the core side of the crossings must not
leave its reset before that. It leaves on the fourth ``clk_core`` edge after
``rst_core_n`` rises (21.4 ns), so ``rst_core_n`` must be low for 60 ns, three
``hclk`` periods. A shorter core reset can let the core side take a request
again that the bus side is about to reset, for example a ``BIST_CTRL`` start
that has already run. Both minimum lengths are far below 1 us, so one
chip-level reset pulse of 1 us meets both. The testbench applies each reset at
1 us and at its minimum length (nine ``clk_core`` cycles for ``rst_core_n``).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Figure
     - Value
   * - Minimum low time of ``rst_core_n``
     - 60 ns (three ``hclk`` periods)
   * - Minimum low time of ``hresetn``
     - 20 ns (one ``hclk`` period)
   * - ``clk_core`` edge after ``rst_core_n`` rises at which
       ``u_core_reset_sync`` releases
     - 2nd
   * - ``clk_core`` edge after ``rst_core_n`` rises at which the core
       registers leave reset
     - 4th
   * - First write of the memory clear
     - the cycle after the 5th edge (section Memory clear)
   * - ``hclk`` edge after ``rst_core_n`` falls at which the bus side of
       the crossings enters reset
     - 2nd, or 3rd when the fall meets the first edge
   * - ``hclk`` edge after the core registers leave reset at which the bus
       side sees the core ready
     - 2nd, or 3rd when the release meets the first edge
   * - ``clk_core`` edge after ``hresetn`` falls at which the core side of
       the crossings enters reset
     - 2nd, or 3rd when the fall meets the first edge
   * - ``clk_core`` edge after ``hresetn`` rises at which the core side of
       the crossings leaves reset
     - 2nd, or 3rd when the rise meets the first edge
   * - Time after either reset until the settings set has arrived
     - within about 5 ``hclk`` and 7 ``clk_core`` cycles (150 ns) of the
       release, well inside the clear

A write to ``RB_SEL`` or ``BIST_CTRL`` is checked against the core's state in
its address phase. Its outcome is free in two ``hclk`` cycles. A write whose
address phase is sampled on the first or second ``hclk`` edge after
``rst_core_n`` falls gets OKAY with the request dropped, on the third ERROR or
OKAY with the request dropped, and from the fourth on ERROR. A write whose
address phase is sampled on the third edge after the core registers leave
reset gets ERROR, or OKAY and is carried out. Before the third edge it gets
ERROR, and from the fourth edge on OKAY.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 20 26

   * - Clock
     - Period
     - Modes
     - Setup uncertainty
     - Reaches
   * - ``clk_core``
     - 7.142 ns
     - func, bist
     - 0.215 ns
     - groups G0 to G4 and the core side of G5
   * - ``hclk``
     - 20 ns
     - func, bist
     - 0.6 ns
     - bus side of G5
   * - ``clk_scan0`` to ``clk_scan5``
     - 40 ns
     - shift, capture
     - 1.2 ns
     - group G0 to G5 each

``hclk`` is asynchronous to ``clk_core``, and each crossing is a handshake
through ``wf_sync``. Setup uncertainty is 3% of each period, rounded up to
the next picosecond, and hold uncertainty is 50 ps. Setup and hold are checked with 5% OCV at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C). Port delays are
listed with the ports in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Mode
     - ``test_mode``
     - ``test_se``
     - Notes
   * - func
     - 0
     - 0
     - BIST idle, ``A_BIST_MEN`` and ``B_BIST_MEN`` of every macro held at 0
   * - shift
     - 1
     - 1, by case analysis
     - group g's clock rises at 3g ns, ``rst_core_n`` and ``hresetn`` held
       at 1
   * - capture
     - 1
     - timed input
     - all scan clocks aligned in timing, one group pulsed per capture,
       ``rst_core_n`` and ``hresetn`` held at 1
   * - bist
     - 0
     - 0
     - BIST running at speed on ``clk_core``, every functional ``A_MEN`` and
       ``B_MEN`` held at 0

The macro's Liberty model conditions the checks of the functional pins on
``MEN`` and those of the BIST pins on ``BIST_MEN``. Holding the idle port's
enable at 0 by case analysis therefore makes func time the functional pins
and bist the BIST pins, and each mode matches what the hardware does in it.

Each group has a separate clock tree below a ``wf_clock_mux``. The muxes
``gen_group[g].u_clk_mux`` select ``clk_core`` or ``clk_scan<g>`` for the
lanes (g = 0 to 3) and the common core logic (g = 4). ``u_clk_mux_bist``
selects ``clk_core`` or ``clk_scan5`` for the sample path, the LFSR, the
normalization, the BIST controller and the core side of the crossings, and ``u_clk_mux_bus`` selects ``hclk`` or
``clk_scan5`` for the bus slave, the registers and the bus side of the
crossings. Clock gates are ``sg13g2_slgcp_1`` with ``test_se`` on ``SCE``.

The clock targets are an insertion delay of at most 3.0 ns on ``clk_core``
and a skew of at most 0.6 ns in every mode, and in shift mode within each
group.

Scan
----

Every functional flop is on one of the 16 scan chains. The 148 spare flops
(section Spare cells) are on none until a metal change puts one to use. The
chains are balanced within 5%,
so the longest is at most 5% longer than the shortest. In run place-7 the
6,716 scan flops make 16 chains of 419 or 420 flops, and one load takes
420 x 40 ns = 16.8 us at 25 MHz. Release 1.2 (run clean-8) has 6,795 scan
flops in chains of 424 or 425, and the mended RTL of run clean-11 has 6,782
in chains of 423 or 424.

Release 1.3 puts two spare flops on chains by metal (section Metal-only
change). ``spare_g08_dff_1`` holds ``u_sample_in.ready_err_missing`` and sits
in chain 12 ahead of ``u_sample_in.smp_x0[10]`` in G5, and
``spare_g14_dff_0`` holds ``u_sequencer.hold_adapt`` and sits in chain 10
ahead of ``u_sequencer.ctrl[3]`` in G4, each on the same clock net as the
flop after it (run metal-2). Chain 10 then has 426 flops and chain 12 has 425, there are
6,797 scan flops, G4 holds 1,448 and G5 1,470, and a load takes 426 x 40 ns
= 17.04 us.

The shift clocks are staggered in six groups at four lanes (lanes + 2 in
general).

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 56

   * - Group
     - Scan clock
     - Shift edge
     - Contents
   * - G0 to G3
     - ``clk_scan0`` to ``clk_scan3``
     - 0, 3, 6, 9 ns
     - lane j with its SRAM wrappers
   * - G4
     - ``clk_scan4``
     - 12 ns
     - sequencer, lane sum, core-side output registers, core reset
       synchronizer
   * - G5
     - ``clk_scan5``
     - 15 ns
     - sample path, LFSR, normalization, BIST controller and the core side
       of the crossings (through ``u_clk_mux_bist``), bus slave, registers
       and the bus side of the crossings (through ``u_clk_mux_bus``)

No group may hold more than a quarter of the scan flops. The four identical
lanes are always below that because the common logic takes its share, and G4
and G5 are balanced by moving units between them. In run place-1 G4 held
1,969 of 6,556 scan flops (30%). The sample path, the LFSR and the
normalization then moved to the core clock of G5, and run place-7 gives the
following shares.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 14 14

   * - Group
     - G0
     - G1
     - G2
     - G3
     - G4
     - G5
   * - scan flops
     - 956
     - 949
     - 949
     - 949
     - 1,444
     - 1,469
   * - share
     - 14.2%
     - 14.1%
     - 14.1%
     - 14.1%
     - 21.5%
     - 21.9%

The chains are cut in equal lengths from the flops sorted by group and, inside
a group, in a serpentine over the placement. A cut is moved so that no chain
ends on the first stage of a synchronizer. A chain that crosses from group g
to a later-clocked group gets a lockup latch (``sg13g2_dllrq_1``, with
``RESET_B`` tied high) on group g's clock, and place-7 has five of them, one
at each boundary from G0 to G5. The latch is closed while that clock
is high, so the later group, which captures 3 ns after group g has launched,
still sees the old bit. A crossing into an earlier-clocked group needs no
latch, because the capturing edge comes at least 3 ns before the launching
one.

In test mode the read-data register of each SRAM wrapper takes its
write-data register through the bypass mux, so no macro output reaches a scan
flop. The bypassed word is taken from the nets at the macro pins, after any
hold delay cells, and each functional and BIST address and control net of
both ports is XORed into one bit of it. Scan therefore observes the logic
that drives all macro input pins, and BIST covers the array behind them.

In test mode the ten sample inputs (``smp_*_data`` and ``smp_*_valid``) are
held at 0 ahead of the sample registers. The tester may move an input 0 ns
after the scan clock edge at its pin, and the registers behind it see that
edge about 3 ns later, so a capture could take the new value. Delay cells
cannot close that race, since the sample inputs' functional budget of 3.2 ns
against the core clock's mean arrival leaves about 3.4 ns from the pin to the
register at the slow corner, and the capture-mode hold check asks for more
than the clock's 3 ns insertion at the same corner. In run route1-signoff
capture-mode hold missed by 1.859 ns at these inputs. The bus inputs have 9 ns
of their 20 ns period outside the block and take their hold delay cells.
With ``test_mode`` held high the sample inputs and their port buffers are not
observed by scan.

The tester holds both resets at 1 in capture, as in shift. In test mode
``hresetn`` reaches the bus-side reset pins and, through the bypass of
``u_hreset_core_sync``, the core side of the crossings directly, and those registers see the scan clock edge about 3 ns after it
reaches the pins, so a reset that the tester may move at 0 ns asks for 3 ns or
more of delay cells on the port for removal. In the functional mode
``hresetn`` has 9 ns of the fabric and one core period to the first stage of
``u_hreset_core_sync``, which after the bus clock's mean arrival leaves about
3.4 ns from the pin at the slow corner. In run clean-2 the capture-mode hold
repair put six delay cells (3.5 ns) on the port, next to six fixed ones on the
bus-side branch, and recovery missed by 0.880 ns in func and bist. Moving the
resets later in the tester cycle is not open, since the port limits of the
scan modes fix every input's earliest change at 0 ns. With the resets held,
scan does not test the reset nets or the synchronizer bypass in test mode.

Capture rule
~~~~~~~~~~~~

Each capture pulses exactly one group's scan clock, and the other five stay
low. The six clocks come from separate tester pins whose alignment is not
controlled, so a capture that pulsed two groups could race on the paths
between them. With one group pulsed, each path into that group is launched
by the last shift and captured by the one pulse. ATPG covers all paths by
cycling the pulsed group from pattern to pattern. Timing in capture mode keeps
all scan clocks aligned with 50 ps hold uncertainty, so the paths between
groups are still checked as a margin.

``test_se`` is held at 1 by case analysis in shift mode only. In capture mode
it is a timed input, and like every tester input it may change up to 16 ns
after the edge of ``clk_scan5`` (integration notes, section Test modes and
tester timing). The scan-enable tree then has 40 - 16 - 1.2 = 22.8 ns to
reach all ``SE`` and ``SCE`` pins. The tester keeps to this sequence of
40 ns cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Tester cycle
     - Scan clocks
     - ``test_se``
   * - shift
     - all groups, group g rising at 3g ns
     - 1
   * - after the last shift
     - none
     - falls at most 16 ns into the cycle
   * - capture
     - one group, rising at 0 ns
     - 0, rises at most 16 ns into the cycle
   * - next shift
     - all groups, staggered
     - 1

Floorplan
---------

The outline is a 3:2 rectangle, wide along x, at 53% starting utilization.
Utilization counts standard cells and macros over the core area, taken from
the synthesized netlist with scan flops. The outline was computed from the
synthesis of the frozen RTL (section RTL freeze) and is now fixed in the
flow's settings.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area or size
   * - 4 coefficient banks, 702.83 x 136.97 um each
     - 385,067 um2
   * - 8 reference and filtered banks, 419.95 x 136.97 um each
     - 460,164 um2
   * - standard cells with scan flops, 53,685 cells
     - 848,092 um2
   * - core area at 53%, (845,231 + 848,092) / 0.53
     - 3,194,949 um2
   * - core at 3:2, height sqrt(area / 1.5) to the nearest 3.78 um row
       (386 rows) and width 1.5 times that to the nearest 0.48 um site
       (4,560 sites)
     - 2,188.80 x 1,459.08 um
   * - utilization of that core
     - 53.02%
   * - die, with margins of 3 rows (11.34 um) in y and the 35 sites
       nearest 1.5 times that (16.80 um) in x, and no core ring
     - 2,222.40 x 1,481.76 um, 3,293,063 um2

The cells came out well above the planned 540,000 um2. Run place-1 showed
about 8,000 cells a lane for its three multipliers (the kit has no adder
cells) and about 6,300 and 4,600 for the sequencer and the normalization. The
outline was therefore computed from the synthesis and not from the plan.
Synthesis gives 57,458 cells, and 53,685 remain once the floorplan has
removed the buffers that ABC inserts.

The macros form four rows of three, one row per lane, ordered west to east as
reference bank, coefficient bank and filtered bank. The rows have 40 um
channels between the macros and are flush with the east core edge, so a row
is 419.95 + 40 + 702.83 + 40 + 419.95 = 1,622.7 um long. Lane 0's row lies on
the south core edge, flipped (MX) so that its pins face north. Lane 1's row
(R0) faces south onto the same band, band A. Lanes 2 (MX) and 3 (R0) do the
same around band B, so the rows of lanes 1 and 2 sit back to back, 20 um
apart, and lane 3's row lies on the north edge. Each macro has a 10 um halo,
and the channels between the banks carry soft placement blockages, because
cells placed there choke global routing at the channel mouths.

Four rows and the 20 um gap take 4 x 136.97 + 20 = 568 um of the 1,459 um,
which leaves two bands of about 446 um. Each band holds its two lanes' logic,
with each lane's datapath under the middle of its coefficient bank. The
2,188.8 - 1,622.7 = 566 um west of the rows form the west column. It holds
the sample path, sequencer and final lane sum in the middle, the bus slave
and registers at the north end under the AHB pins, and the BIST controller
and test logic at the south end above the test pins. Placement runs at a
target density of 0.60. After global placement, any register of a lane that
lies outside its band is moved back into it, with the combinational cells
that feed only such registers, by whole rows and at the same x.

Pins are placed on the die edge from the pin order file, sample ports on the
west edge, AHB-Lite on the north and test and BIST pins on the south. The
integration notes give the positions. Signals use Metal1 to Metal5. The macro
rows block Metal1 to Metal4, so lane-to-lane and lane-to-sequencer wiring
runs along the bands and through the west column. The lane sum adds lanes 0
and 1 in band A and lanes 2 and 3 in band B, and then the two results in the
west column.

The lane count is four. Five lanes would mean fifteen macros, about 61,000
cells and a new outline, computed the same way from that synthesis.

Clock tree
----------

``clk_core`` enters on the west edge, 20 um from the south-west corner, from
the clock generator. A trunk runs north through the west column and east
along the middle of each band to the group muxes. The trunk, the macro
branches and the scan clock routes are routed with a double-width rule on
Metal4 and Metal5 (0.40 um wide, 0.42 um apart), and the trunk carries
``sg13g2_buf_16`` about every 500 um. Each group mux is placed at the centre
of its own registers and drives one ``sg13g2_buf_16`` beside it, which feeds
the group's tree. ``hclk`` and each scan clock get their own buffered route
to the muxes. Every clock net may use Metal2 to Metal5.

Two choices keep the routed tree close to the tree stage's estimate, which
cannot see detours. The clock nets may use Metal2 as well as Metal4 for their
vertical runs. In run clean-2, held to Metal4 and Metal5, the global route took
G4's tree nets in the west column up to 345 um past their pins, and G4's
latest register read 3.476 ns on the extraction against 3.113 ns at the tree.
A lane's registers also stay in the band between its pair's macro rows
(section Floorplan), so that no lane tree has to cross a macro row. In
clean-2 the top accumulator bits of lanes 2 and 3 had been placed across the
middle rows, and their gated tree reached them 0.9 ns below the gate over nets
of up to 2,060 um.

Every sink of ``clk_core`` counts towards skew and insertion: register, latch,
clock-gate and macro clock pins, in every mode and at both corners. In shift
mode each scan group is measured on its own. The limits are 0.6 ns of skew and
3.0 ns of insertion at the slow corner.

Skew grows after the tree, through the per-mode repair, the ECO rounds and the
step from placement estimates to the extraction. On the released layout the
register clock pins spread 0.373 ns in the tree's own report and 0.606 ns on
the final extraction, a growth of 0.233 ns. Most of it came from G4, which
went from 0.180 ns to 0.422 ns. Its latest registers hung on leaf buffers up
to 790 um from their parent buffer, and the placement estimate reads such a
wire well short of the extraction. The target at the tree is therefore
0.35 ns, which keeps 0.25 ns of the limit for the growth measured there.

Insertion did not grow after the tree. The latest sink of the released layout
read 2.925 ns in the tree report and 2.922 ns on the extraction, because the
extraction reads most of the tree faster than the estimate and the long G4
wires slower. Without the macro advance only the earliest sinks move, so the
latest sink stays where the group padding puts it. The target is 2.85 ns,
which keeps 0.15 ns of the limit in case the growth falls on the latest sink
next time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slow corner, tree report
     - Released tree
     - Target
     - Limit
   * - ``clk_core`` skew, register clock pins
     - 0.373 ns
     - 0.35 ns
     - 0.6 ns
   * - ``clk_core`` insertion, latest register
     - 2.925 ns
     - 2.85 ns
     - 3.0 ns

The tree report is written by the tree stage itself (``cts_groups.txt``). It
uses the wire values fitted to this block's extraction, with Metal4 for every
clock net. The project's clock report (``make check-clocks`` with
placement estimates) uses the platform's clock wire value, which has about
five times the resistance, and reads the same tree later and wider. Both are
quoted in the run records.

Below each mux the group tree is built with a fanout of 8 and about 200 um
between buffers. A leaf buffer that the tree builder places more than 200 um
from its parent is moved to the nearest buffer of the same tree at the same
depth, if that one is less than half as far away and has room for another
load. This took 39 leaf buffers off long wires. It cannot help where a whole
branch sits near the mux, as on the east side of G4, whose tree still keeps
one leaf 786 um from its parent. A register more than 200 um from its leaf
buffer moves to the nearest leaf of the same tree and depth in the same way,
since such a pin can miss the 150 ps clock slew limit at the typical corner
(162.9 ps at 340 um in run clean-2).

The macro clock pins (``A_CLK``, ``B_CLK`` and the BIST clocks) of each lane
are fed from their own branch at the group mux. That branch is padded to the
mean register arrival of the lane, so the macros are clocked with the
registers and not ahead of them. Late clock gates are lifted up their tree
and early ones padded, in the same way.

The groups are then balanced at the muxes. Each group's trunk is padded until
its latest register meets the latest register of all groups. Pads are
``sg13g2_buf_2`` cells placed at the pin they drive, and they go in over
several rounds. In each round a pin gets only as many pads as fit wholly into
its remaining shortfall, at the step measured in the round before. The first
pad on a pin costs about 0.3 ns instead of about 0.1 ns, because it takes over
the wire in front of the pin, so it goes in alone and its delay is not used as
the step. The scan clock routes are padded to the functional arrival at their
mux, so that hold between groups in capture mode is the same as in the
functional mode.

The tree stage stops when its own estimate misses the limits: ``clk_core``
insertion over 3.0 ns or skew over 0.6 ns over the register and macro clock
pins of the groups on the trunk, or a spread over 0.6 ns within one group
mux. A tree that misses them before routing cannot meet them after it.

Insertion, skew and the slew at each clock pin are measured at each corner
and in each mode by the project's clock report (``make check-clocks``). The
released layout measured its 0.776 ns of ``clk_core`` skew from a macro clock
pin, advanced by 0.35 ns, to a sequencer register of G4.

In run tree-1 the tree report read 0.350 ns of register skew and 2.931 ns of
insertion at the slow corner, so the skew target is met and insertion is
0.08 ns over its target. G4 is the latest group, and its long east-side leaf
wires are the part of the tree that is most likely to grow. The clock report
on the repaired tree read 0.482 ns of skew over all sinks and 3.014 ns of
insertion, against 0.699 ns and 3.046 ns for the released tree read the same
way.

SRAM timing and hold repair
---------------------------

The SRAM read path sets the lane pipeline. Clock to ``DOUT`` is 5.32 ns at
the slow corner, 5.59 ns with 5% OCV. With the bypass mux and the setup of
the read-data register the path needs about 6.24 ns of the 6.93 ns that the
period leaves after uncertainty, so the read-data registers sit at the macro
pins. ``A_DOUT`` passes one mux level before its register, and ``B_DOUT``,
which is read only under BIST, passes two. The flow keeps these registers at
the pins, because in the runs before place-7 the placer pulled them up to
400 um towards their loads and the read paths failed by up to 0.42 ns.

The macros are clocked with their lane's registers
(``macro_clock_advance`` is 0), so the tree adds no skew between a macro and
the registers around it. An advance of 0.35 ns would add that much read
slack, but it takes more than half of the 0.6 ns skew limit. With the rest of
the group spread around it the released layout came to 0.776 ns, and a
smaller advance still takes room from the ECO rounds. The hold at the macro
inputs is repaired with delay cells instead.

Without the advance the read paths keep about 0.6 ns of slack at the slow
corner (estimate). The basis is the released layout (run route-4), timed on
its extraction with the OCV derates. There the worst read path has 0.88 ns of
slack in func mode (``A_DOUT``) and 0.86 ns in bist mode (``B_DOUT``, two mux
levels), and the macro clock pin arrives about 0.27 ns ahead of its read-data
register. Taking that lead away leaves about 0.6 ns on both paths. The
0.69 ns of the placement-stage estimate is an ideal-clock figure and is not
used here.

The macro inputs are the hold problem, and it is worst at the slow corner.
The plan estimated that ``DIN`` needs about 1.0 ns of hold there, ``ADDR``
0.85 ns and the control pins about 0.4 ns, against 0.31 ns of clock to Q from
the wrapper registers. The wrapper drives the BIST address and data pins of
both ports from one set of registers, and all BIST data pins of a port from
the two background bits, so many pins share one net and one delay cell.

The hold estimate of run place-7 times the 1,272 driven SRAM input pins with
ideal clocks, in func and bist mode, and counts the ``sg13g2_dlygate4sd3_1``
cells that each net would need. One such cell adds 0.71 ns at the slow
corner and 0.32 ns at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pins (func)
     - Pins
     - Worst shortfall, slow
     - Worst shortfall, fast
     - Mean, slow
   * - ``DIN``
     - 256
     - 0.61 ns
     - 0.24 ns
     - 0.27 ns
   * - ``ADDR``
     - 192
     - 0.38 ns
     - 0.18 ns
     - 0.15 ns
   * - ``MEN``, ``WEN``, ``REN``
     - 48
     - 0
     - 0
     - 0

In bist mode the worst shortfall is 0.32 ns at the slow corner and 0.16 ns at
the fast corner, on ``BIST_ADDR``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Case
     - Delay cells
     - Area
     - Share of cell area
   * - hold estimate, macros clocked 0.35 ns early
     - 103
     - 1,682 um2
     - 0.16%
   * - hold estimate, clocks aligned
     - 584
     - 9,536 um2
     - 0.90%
   * - released layout (run route-4), all hold repair cells
     - 1,601
     - 26,165 um2
     - 2.48%
   * - released layout with the clocks aligned (estimate)
     - about 2,080
     - about 34,000 um2
     - about 3.2%

The shares are taken of the released layout's 1,056,975 um2 of cell area.
Aligning the clocks adds 584 - 103 = 481 delay cells, or 7,854 um2 (0.74%),
to the released layout. The 584 cells are a lower bound, because one delay
cell covers the worst ``DIN`` shortfall with only 0.10 ns to spare at the slow
corner and 0.08 ns at the fast corner. Clock OCV and the spread between lanes
will put some ``DIN`` pins on two cells. Even a second cell on each of the 256
``DIN`` pins would add only 4,180 um2 (0.40%), so the share stays well under
the limit of 8%. The wrapper's input registers stay on the rising edge,
because the plan moves them to the falling edge only if the share passes 5% at
the first placement. The hold repair runs for each mode after the tree, and
the final share is measured on the final layout by ``make check-hold``. On
the repaired tree of run tree-1 it measured 1,907 cells and 2.97% of the cell
area, against 1,561 cells and 2.44% on the released tree.

Power grid
----------

The grid uses Metal5, TopMetal1 and TopMetal2 over Metal1 followpins. Metal5
runs across each macro row in 2 um straps at 20 um pitch to take the macros'
Metal4 supply pins, and ``VDDARRAY`` joins ``VDD``. TopMetal1 runs north to
south at about 98 um pitch and TopMetal2 east to west at about 95 um pitch.
Each strap pair is a 10 um ``VDD`` strap and a 10 um ``VSS`` strap 5 um apart,
so TopMetal2 lines wider than 5 um that run side by side for more than 50 um
keep the kit's 5 um spacing, in straps and rings alike. The chip grid feeds
each rail at five fixed taps on TopMetal2, three on the north edge at 1/6,
1/2 and 5/6 of the width and two on the east edge on the strap pairs nearest
1/3 and 2/3 of the height, about 2 um off those points. The integration notes
list the tap positions. The south-west corner, where the clock root is, lies
farthest from the taps.

The static IR limit is 2% of the 1.2 V supply (24 mV) per rail at 1.25 times
the measured power of each workload. Static drop is linear in current, so at
the measured power the limit is 2% / 1.25 = 1.6% (19.2 mV). The functional
workload (every filter adapting on broadband noise with full noise injection)
is checked at its measured power against 1.6%. The shift workload (random
fill through all groups, with the activity from the shift simulation) is
checked by the project's script at 1.25 times its measured power against 2%.
The first estimate is 10 to 15 mV at 1.25 times power. On run route-1
sign-off's ``ir`` check passes for the functional workload, and the shift
workload (43.15 mW) drops 5.66 mV on ``VSS`` and 3.35 mV on ``VDD`` at 1.25
times its power.

Spare cells
-----------

The block carries spare gates and flops, so that a logic change after the
masks are made can be built in the metal layers alone. The spares are placed
in groups on a regular grid over the standard-cell rows, and each group holds
the same mix.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Per group
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, polarity fixes
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - any function in two levels
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - enables and qualifiers
   * - ``sg13g2_xor2_1``
     - 1
     - compares, parity, inversion under control
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a bypass
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - three-input control terms
   * - ``sg13g2_buf_8``
     - 1
     - a strong driver for a long or heavily loaded net
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - state, of the scan-flop type of the chains
   * - ``sg13g2_antennanp``
     - 2
     - antenna diodes for nets that a metal change routes anew
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4, 1
     - the group's own ties

A group is 296 um2, two rows of about 40 um straddling its centre. The lower
row holds the two flops and the two diodes with their two tie cells, and the
upper row the gates, each tie cell in front of the gates that it feeds.

There are 74 groups, 1,480 cells and 21,885 um2. Added to the 1,086,399 um2 of
cell area of run clean-4, that is 1.97% of the cell area, and
``make check-spares`` gives the share on each build. The standard-cell area is the west
column and the two bands (section Floorplan). The west column has a grid of
4 x 8 groups and each band one of 7 x 3, with each group at the centre of its
grid cell. The west column holds the sequencer, the bus slave, the registers
and the BIST controller, where control changes are most likely, so it gets
one group per 25,000 um2 of rows, against one per 33,000 um2 in the bands.
No group lies in a macro halo or in a channel between macros. A site in the
west column or a band is at most 137.2 um from the nearest group centre, at
band A's south edge (``make check-spares`` on the trial
spares-grt). The 20 um channels between the macros also have rows, up to
251 um from a group in the gap between the rows of lanes 1 and 2. Their soft
blockages keep logic out of them, and only repair buffers use them, so no
group is put there.

The plan is a table of every spare (instance, cell, group, region, place and
orientation, and the connection of each input pin) written by
``scripts/spare_plan.py`` into the flow's settings. Names are
``spare_g<group>_<cell>``, for example ``spare_g07_nand2``.

Entry and hold
~~~~~~~~~~~~~~

The global placement stage creates the spares after the chains are stitched,
so no chain takes a spare flop in, and before the placement stage's tie,
port and design repair. Every spare is fixed (``FIRM``) at its planned place,
on the row's sites and in the row's orientation, and the stage stops if a
planned place is off a row or in a halo. The supplies are connected first,
because ``global_connect`` passes over held cells. Then the spare gates, the
tie cells and the tie nets are held (``dont_touch``), so the tie fanout
repair, the repairs, the tree stage, the ECO rounds and the sizing stage
never resize, buffer, move, clone or remove them. The tie nets stay held
throughout. The spare flops stay free,
since a held flop stops the tree builder (ODB-0370). They still cannot move,
and with a tied data input and an open output they lie on no timed path that a
repair could size. The final stage releases held cells to connect their
supplies, and holds the spare gates again before it writes the database.

Every spare input is tied through a tie cell of its own group and never
shares a tie net with functional logic. Each tie cell drives at most eight
loads: the first two low ties eight gate inputs each, the third six and the
fourth the flops' ``D`` and ``SCD`` pins and the two diodes, and the high tie
the flops' ``RESET_B``. Outputs are left open.

A spare flop's ``CLK`` is on the ungated clock net of a shift group, the
output of that group's clock mux. Both flops of a group take the group whose
clock most of the 16 chained registers nearest to the group's centre are on,
and the stage writes each spare flop's group and clock net to
``spare_clocks.txt`` in the build folder. Taking the single nearest register
put the groups in the empty south-west corner of the west column on lane 0's
tree, about 350 um from any of its registers, and split some groups over two
trees. Its ``SCE`` is on ``test_se``. Both are connected before the tree
is built, so the tree balances the spare flops with the registers, and the
clock report counts them in every mode and group. A metal change could not
add the buffer that a full leaf would need later. ``D`` and ``SCD`` are tied
low and ``RESET_B`` high.

Checks
~~~~~~

``make check-spares`` reads the final database against the plan. Every
planned spare must be present, of its planned cell, at its planned place and
orientation and fixed, with each input on its group's tie net (or on
``test_se`` and a group clock), each output open and each spare flop's clock
on the tree of the group that ``spare_clocks.txt`` records for it. It
reports the count by cell and region, the share of the cell area and the
largest distance from a standard-cell site to the nearest group.

The scan capture check and the floorplan check count every flop that is on
no chain. They leave out exactly the spare flops of the plan whose outputs
are open, and no other flop. The floorplan check holds the synthesis of the
frozen RTL to 53% utilization as before and reports the spares' share beside
it, since the outline is fixed.

Sign-off's equivalence and RTL checks compare registers and outputs, and the
spares drive neither. Structure, coverage and crossings see flops with tied
inputs and open outputs on a group clock. The configuration adds no entry for
the spares. If a check needs one, it is added with its reason, and no check
is changed or worked round.

Metal-only change
~~~~~~~~~~~~~~~~~

A change for the next release starts from the released final database and
may change the wires and vias of Metal1 to Metal5 (Via1 to Via4). It keeps
every cell, filler and spare where it is, the base layers below Metal1, the
power grid and the pins. The router leaves the special supply nets alone, so
the Metal5 straps and the TopMetal1 and TopMetal2 grid stay as they are, and
sign-off's grid and IR checks would show any change to them. Release 1.3 is
the first such change (section Reused error sample). It is made as follows.

#. The released layout is rebuilt from the release commit by ``make final``,
   which repeats the release build exactly at the same thread count. The
   change's stage checks the start before it does anything: it writes the
   start database as DEF and stops unless the DEF's checksum is the one
   committed with the change (``eco/release13/start.sha256``).
#. The changed RTL, model and bench are a patch (``eco/release13/changes.patch``)
   that ``make`` applies to a copy of the sources in ``build/release13/src``.
   The released RTL and flow stay as they are, so ``make final`` still
   rebuilds the released database. The copy is synthesized by the released
   synthesis script, and that netlist is the change's ``files.synth``.
#. No tool computes the patch. The RTL change is written where the metal
   change is made, because equivalence compares the changed netlist with
   the new synthesis register by register. For release 1.3 the frame's copy
   of ``ADAPT_C`` and ``ADAPT_S`` is gated as it is loaded, which costs a few
   gates, where gating the update terms would need a gate per bit. Each net
   that the change joins is checked to be one net in the released synthesis
   (``eco/release13/joined_nets.py``), and the gates and flops are derived
   from that netlist by hand.
#. A scripted stage on the released database (``eco_metal.tcl``, with the
   change's connections in ``eco/release13/change.tcl``) finds every object
   by query. It starts the incremental global route, takes each spare
   from the plan nearest to the logic that it joins, releases it, moves its
   inputs off their tie nets onto the functional nets, gives its output a
   new net, and moves the functional pins that the change cuts.
   ``odb::dbWire_destroy`` then clears every net whose pins changed, the
   incremental route ends and ``detailed_route`` routes those nets. No
   repair runs, since a resized or added cell would change the base layers.
   A net at the fanout limit of eight is joined on another net of its
   buffer tree. A weak driver would take the group's ``sg13g2_buf_8``, and a
   rerouted net that breaks the antenna rule takes a free diode of the
   nearest group and is routed again.
#. A spare flop that holds new state is chosen by its exact clock, the
   output of the same group clock mux as a register of the module that holds
   the new register in the patched RTL, and takes that register's reset net
   on ``RESET_B``. The nearest group is not enough, because ``wf_sample_in``
   runs on ``u_clk_mux_bist`` and its reset pipe while ``wf_sequencer`` runs
   on group 4's mux and pipe, and equivalence compares each register's clock
   and reset. The flop joins a chain by metal, ahead of a flop of its own
   shift group whose scan input comes from another flop of that group, on
   the same clock net where one is near: its ``SCD`` takes the net that fed
   that flop's scan input, and that flop's ``SCD`` takes the spare's ``Q``.
   A spare on another group's section of a chain would shift on the wrong
   phase, and no lockup latch can be added. The stage writes the new chain
   list. Its clock and scan enable are already on its group's tree and on
   ``test_se``.
#. The final stage, the GDS and the views are made from the changed
   database as for a release, and the sign-off run uses the change's own
   configuration (``signoff/windflower_anc_release13.toml``). It includes
   the same locked limits, takes the patched RTL as its design and the new
   synthesis as ``files.synth``, and adds the frozen comparison with goals
   of no added, removed, moved or resized cell:

.. code-block:: toml

   [frozen]
   start = "build/windflower_anc/final.odb"
   keep = ["base_layers", "pins", "pin_order", "outline"]
   layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

The comparison fails on any cell that moved, changed or was added, on any
change to the pins or the outline, and on any listed layer on which a net
gained or lost a shape. The listed layers are the ones that must not change.
Listing Metal1 to Metal5 there, as an earlier version of this procedure did,
would fail on every rerouted net.

RTL freeze
----------

The RTL was frozen at commit 24bdcb4, after the first full pass to a routed
layout and a GDS, with the sign-off run on it (run route1-signoff). Its
findings were fixed in synthesis settings, the sign-off configuration and the
flow, except one. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and it is recorded with that reason in the
run table.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - The sample inputs are held at 0 while ``test_mode`` is high (section
       Scan).
     - Run route1-signoff: capture-mode hold at the sample inputs missed by
       1.859 ns at the slow corner, and no delay meets both that check and
       the functional input budget.
     - Sign-off on run route-2: no capture-mode hold or removal miss at the
       sample inputs or ``hresetn`` (what is left is 0.14 ns at ``test_si`` and
       0.03 ns at ``rst_core_n``). The benches, which run with ``test_mode``
       low, pass unchanged.
   * - The canceller and prefilter updates use ``fdelta`` (section Step
       sizes), selected by the pass tag in each lane's update stage.
     - Review row 19: at the largest ``MU_B`` the canceller's time constant
       was near 10^5 periods, too slow to follow a feedback path that
       changes within tens of milliseconds.
     - ``test=canceller``, a 20 dB fall in 1,260 of the 2,515 periods that
       the specification allows, bit for bit with the model. The synthesis
       grew to 58,954 cells (861,728 um2 with scan flops, 53.45% on the
       fixed outline).
   * - Each lane's three carry-propagate additions (``product_s6``, the
       accumulator and the coefficient update's total) are instances of a
       module of their own, ``wf_add``. Function, latency and registers are
       unchanged.
     - Run clean-1, sign-off: setup missed by 0.189 ns at the slow corner on
       the lane sum's first stage and by 0.138 ns on lane 0's
       ``product_s6``. Synthesis's generic gate mapping had rebuilt those
       additions' carry trees as carry chains (30 gates on the lane sum's
       24-bit add). As modules of their own, they and the lane sum are
       mapped as Brent-Kung trees without that step, by the synthesis
       script.
     - The benches, unchanged, and sign-off's equivalence proof of the
       netlist against the RTL on run clean-2, which pass. With no wires at the
       slow corner a lane's ``product_s6``, ``acc_q`` and ``coef_s7`` inputs
       come at 1.97, 2.95 and 2.73 ns instead of 4.22, 4.45 and 4.02 ns, for
       1,170 um2 more a lane. On run clean-2 the synthesis has 58,783 cells
       (866,541 um2 with scan flops, 53.60% on the fixed outline), and the
       worst register-to-register setup slack at sign-off is +0.197 ns.
   * - The tester holds ``rst_core_n`` and ``hresetn`` at 1 in capture as in
       shift (section Scan), and the flow no longer puts fixed delay cells on
       ``hresetn``.
     - Run clean-2, sign-off: recovery at ``u_hreset_core_sync`` missed by
       0.880 ns at the slow corner in func and bist, after capture-mode hold
       repair put six delay cells on ``hresetn``. No delay meets both the
       functional recovery budget and removal against a change at 0 ns.
     - Sign-off of run clean-3: no recovery miss in func or bist, and
       setup +0.068 ns at the slow corner.

The outline is fixed with the RTL. The synthesis of the frozen RTL gives
848,092 um2 of standard cells with scan flops, which with the 845,231 um2 of
macros and 53% utilization at 3:2 makes a core of 2,188.80 x 1,459.08 um and
a die of 2,222.40 x 1,481.76 um (section Floorplan). The chip's five supply
taps per rail are placed on this outline.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 28 30 20

   * - Item
     - Plan
     - Built (run)
     - Limit
   * - cells
     - about 33,000 to 34,000 with buffers
     - 53,685 (route-1)
     - about 31,000 planned
   * - cell area
     - 540,000 um2
     - 848,092 um2 (route-1)
     - 53% utilization, 52.87% built
   * - frame
     - 240 issue cycles and 12 of drain
     - 254 cycles in a P frame (RTL, testbench)
     - 260 cycles
   * - latency
     - about 144 cycles
     - 145 cycles (RTL, testbench)
     - 160 cycles
   * - largest shift group
     - below 22%
     - 21.8% (route-1)
     - 25%
   * - clock insertion
     - 2.9 ns
     - mean arrival 2.96 ns at sign-off, latest sink 3.33 ns in the project's
       clock report (route-1)
     - 3.0 ns
   * - hold buffers
     - 1.7 to 4% at the macro inputs
     - 3.00% (route-1)
     - 8% of cell area
   * - static IR drop
     - 10 to 15 mV at 1.25 times power
     - shift 5.66 mV at 1.25 times power (route-1)
     - 24 mV (2%)

The lane count stays at four, which is the nearer to the planned 31,000
cells.
