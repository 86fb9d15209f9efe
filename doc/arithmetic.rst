Arithmetic of the detector, decoders and refit
==============================================

This note fixes every value that the block computes, bit for bit. The reference model (``model/``) and the RTL both follow it, and the testbench compares the block's results with the model's. The recursions are the max-log-MAP forward-backward recursions of *Joint Source-Channel Decoding ASIP Architecture for Sensor Networks*, Section 2.2, equations (3) to (6), with the extrinsic exchange between soft-in soft-out stages of the same section. The burst format is that of 3GPP TS 45.002, Section 5.2.3, and the channel code and interleaving are those of 3GPP TS 45.003, Sections 3.1.2 and 3.1.3.

Notation
--------

- All values are two's complement integers. ``x >>> n`` is an arithmetic right shift (rounds toward minus infinity).
- ``clamp(x, lo, hi)`` limits ``x`` to the closed range.
- ``sat8(x)`` is ``clamp(x, -127, 127)``. Every 8-bit LLR in the block lies in this symmetric range, so negation never overflows.
- An LLR is positive when bit 0 is the more likely value. A bit ``v`` maps to the symbol ``1 - 2v`` (bit 0 is +1).
- A modular metric of ``W`` bits is compared by the sign of the difference. ``mmax(u, v)`` returns ``v`` when ``(v - u) mod 2^W`` lies in ``[1, 2^(W-1) - 1]``, and ``u`` otherwise.

Burst positions
---------------

A burst has 148 symbol positions ``n = 0 .. 147``. Each user has its own symbol at every position.

.. list-table::
   :header-rows: 1

   * - Positions
     - Content
     - Known value
   * - 0, 1, 2 and 145, 146, 147 tail bits
     - 
     - bit 0
   * - 3 .. 59
     - data bits ``j = n - 3``
     - none
   * - 60 and 87
     - stealing flags
     - bit 0 (speech)
   * - 61 .. 86
     - training bits ``t = n - 61``
     - the user's training bit ``t``
   * - 88 .. 144
     - data bits ``j = n - 31``
     - none

Each user's 26 training bits come with the job (*Marengo-TJD interface*, section Job packet). Bit ``t`` of the descriptor field is the training bit at position ``61 + t``.

Symbols before the burst (``n = -1, -2``) are taken as +1 by the detector's start state.

Interleaving and ciphering
--------------------------

Code bit ``k`` (0 to 455) of the frame goes to burst ``B = k mod 8`` at data position ``j = 2 ((49 k) mod 57) + ((k mod 8) div 4)``. So bursts 0 to 3 carry the frame's bits at even ``j``, and bursts 4 to 7 at odd ``j``. The other half of each burst belongs to a neighbouring frame and has no code bit in this job.

For a frame position the inverse is ``m = j div 2``, ``q = (8 (m - 49 B)) mod 57`` and ``k = 8 q + B``, because 8 is the inverse of 50 = 392 mod 57. The detector walks ``j`` in steps of two, so ``q`` steps by +8 or -8 modulo 57.

Each user has its own keystream of 114 bits per burst, one bit ``c_j`` per data position. Ciphering is ``e_j = code bit XOR c_j``, so a value moves between the burst domain and the code domain by negating it where ``c_j = 1``.

Channel taps
------------

A burst carries two sets of taps per user, ``h[u][l]`` for user ``u`` (0, 1) and tap ``l`` (0, 1, 2), each a complex value of two signed 8-bit parts. The received sample is modelled as ``r_n = sum over l of (h[0][l] a_(n-l) + h[1][l] b_(n-l))``, where ``a`` and ``b`` are the two users' symbols after derotation by the front end.

In the first iteration the detector uses the supplied training-based taps scaled once by the subchannel power ratio. For a ratio of ``d`` dB (user 0 over user 1, ``d`` from -10 to +10) with ``x = 10^(d/10)``, the gains are ``g0 = round(128 sqrt(2x/(1+x)))`` and ``g1 = round(128 sqrt(2/(1+x)))``, and each part of each tap becomes ``clamp((h g_u + 64) >>> 7, -128, 127)``. At 0 dB both gains are 128. The gains for every ``d``:

.. list-table::
   :header-rows: 1

   * - d
     - g0
     - g1
     - d
     - g0
     - g1
   * - -10
     - 55
     - 173
     - 1
     - 135
     - 120
   * - -9
     - 61
     - 171
     - 2
     - 142
     - 113
   * - -8
     - 67
     - 168
     - 3
     - 148
     - 105
   * - -7
     - 74
     - 165
     - 4
     - 153
     - 97
   * - -6
     - 81
     - 162
     - 5
     - 158
     - 89
   * - -5
     - 89
     - 158
     - 6
     - 162
     - 81
   * - -4
     - 97
     - 153
     - 7
     - 165
     - 74
   * - -3
     - 105
     - 148
     - 8
     - 168
     - 67
   * - -2
     - 113
     - 142
     - 9
     - 171
     - 61
   * - -1
     - 120
     - 135
     - 10
     - 173
     - 55
   * - 0
     - 128
     - 128
     - 
     - 
     - 

In later iterations the detector uses the taps refitted after the previous iteration, unscaled.

Branch metrics
--------------

At position ``n`` the sample is ``r = (rI, rQ)``, each a signed 8-bit value. For each user and tap the correlation is ``p[u][l] = rI hI[u][l] + rQ hQ[u][l]``.

A hypothesis is the six symbols ``(a_n, a_(n-1), a_(n-2), b_n, b_(n-1), b_(n-2))``, each +1 or -1. For it:

- ``corr = sum over l of (a_(n-l) p[0][l] + b_(n-l) p[1][l])``
- ``e = sum over l of (a_(n-l) h[0][l] + b_(n-l) h[1][l])`` in both parts, and ``energy = eI^2 + eQ^2``
- ``s = clamp((2 corr - energy) >>> shift, -256, 255)``, where ``shift`` is the configured metric scaling (0 to 12)
- ``g = s + a_n (La >>> 1) + b_n (Lb >>> 1)``, where ``La`` and ``Lb`` are the a-priori values of the two new symbols in the burst domain

``g`` lies in ``[-384, 383]`` and fits 10 bits. The energy depends only on the taps, and a hypothesis and its negation have equal energy, so 32 values per burst serve all 64 hypotheses.

A-priori values at position ``n``, per user:

- known positions (tail, stealing, training): +127 for a known bit 0 and -127 for a known bit 1,
- data positions of this frame, in iterations 2 and later, for code bits ``k < 378``: the decoder's extrinsic value for ``k``, negated where ``c_j = 1``,
- every other position: 0. This covers the first iteration, the class II code bits 378 to 455, and the neighbouring frames' bits.

Detector trellis
----------------

The state after position ``n`` is ``S = 8 A_n + 4 A_(n-1) + 2 B_n + B_(n-1)``, where ``A`` and ``B`` are the bits (not symbols) of the two users. A transition from ``P`` to ``S`` is allowed when ``S[2] = P[3]`` and ``S[0] = P[1]``. The four predecessors of ``S`` are ``P(x, y) = 8 S[2] + 4 x + 2 S[0] + y``, and the transition's hypothesis is ``A_n = S[3]``, ``A_(n-1) = S[2]``, ``A_(n-2) = x``, ``B_n = S[1]``, ``B_(n-1) = S[0]``, ``B_(n-2) = y``.

Path metrics are 12 bits, modular. They are never normalized in the recursion.

Forward recursion, for ``n = 0 .. 147``:

- start: ``alpha(-1, 0) = 0`` and ``alpha(-1, S) = -1024`` for ``S != 0``
- ``c(x, y) = alpha(n-1, P(x, y)) + g(P(x, y) -> S)``
- ``alpha(n, S) = mmax(mmax(c(0,0), c(0,1)), mmax(c(1,0), c(1,1)))``

The stored forward metric is relative to the step's best state. ``amax(n)`` is the modular maximum over the 16 states, ``arel(n, S) = min((amax(n) - alpha(n, S)) mod 4096, 255)``, an unsigned 8-bit value. ``arel(n, S)`` goes to the forward-metric stores at address ``n``, states 0 to 7 in ``u_fwd_lo`` and 8 to 15 in ``u_fwd_hi``, state ``S`` in bits ``8 (S mod 8) + 7 .. 8 (S mod 8)``.

Backward recursion, for ``n = 147`` down to ``1``:

- start: ``beta(147, S) = 0`` for every ``S``
- the successors of ``P`` are ``S(x, y) = 8 x + 4 P[3] + 2 y + P[1]``
- ``d(x, y) = beta(n, S(x, y)) + g(P -> S(x, y))``, with the branch metric of position ``n``
- ``beta(n-1, P) = mmax(mmax(d(0,0), d(0,1)), mmax(d(1,0), d(1,1)))``

With the spread of 2 steps and ``|g| <= 384`` the modular range of 4096 is never exceeded.

A-posteriori values
-------------------

At each position ``n``, from 147 down to 0, ``bmax(n)`` is the modular maximum of ``beta(n, S)``, ``brel(n, S) = min((bmax(n) - beta(n, S)) mod 4096, 255)``, and ``lambda(S) = arel(n, S) + brel(n, S)`` (0 to 510). Then

- ``LA(n) = min over S with S[3] = 1 of lambda(S)  -  min over S with S[3] = 0 of lambda(S)``
- ``LB(n) = min over S with S[1] = 1 of lambda(S)  -  min over S with S[1] = 0 of lambda(S)``

These raw a-posteriori values lie in ``[-510, 510]`` (11 bits). The extrinsic value of a frame data position is ``EA = sat8(LA(n) - La)``, with ``La`` the a-priori value used at ``n``, and the same for user 1. It is deciphered (negated where ``c_j = 1``) and written to the user's detector LLR store at code bit ``k``.

The soft symbol for the refit is ``x = 7`` or ``x = -7`` at a known position (by its known bit), and ``x = clamp(LA(n) >>> 4, -7, 7)`` elsewhere, for every position including the neighbouring frames' bits.

LLR stores
----------

Each of the four 512x16 stores holds code bit ``k`` in word ``k div 2``, bits 7 to 0 for even ``k`` and bits 15 to 8 for odd ``k``. Words 0 to 227 are used. ``u_llr_det0`` and ``u_llr_det1`` hold the detector's deciphered extrinsic values of all 456 code bits. ``u_llr_apr0`` and ``u_llr_apr1`` hold the decoders' extrinsic values of code bits 0 to 377 (words 0 to 188).

Channel refit
-------------

The refit runs in iterations 1 to N-1 of an N-iteration job, once per burst, from the soft symbols ``x0(n)`` and ``x1(n)`` of that burst's backward pass. Symbols outside ``0 .. 147`` count as 0. The sums are:

- cross-correlation, for each user ``u`` and tap ``l``: ``cI[u][l] = sum over n = l .. 147 of rI(n) xu(n - l)``, and ``cQ`` alike with ``rQ``,
- autocorrelation, for ``d = 1, 2``: ``R[u][d] = sum over n = d .. 147 of xu(n) xu(n - d)``,
- cross terms, for ``d = 0, 1, 2``: ``X[d] = sum over n = d .. 147 of x0(n) x1(n - d)``, and for ``d = -1, -2``: ``X[d] = sum over n = |d| .. 147 of x0(n - |d|) x1(n)``.

The 6 x 6 real matrix ``G`` is indexed by ``i = 3u + l``. Its diagonal is the constant ``D = 7252`` (148 symbols of magnitude 7), ``G[3u+l][3u+l'] = R[u][|l - l'|]`` for ``l != l'``, and ``G[l][3+l'] = G[3+l'][l] = X[l' - l]``. The diagonal is a constant so that the solve needs no divider. It is exact for hard symbols. With weak soft symbols the taps shrink by about the mean of ``|x| / 7`` over the burst, which is why a weak user's taps are held (see Held taps below).

The solve runs separately on the real and the imaginary parts, with four Gauss-Seidel sweeps over ``i = 0 .. 5`` in order, updating in place. The start is the set of taps that the detector used for this burst in this iteration. Each update is

- ``t = 7 c[i] - sum over j != i of G[i][j] h[j]``
- ``h[i] = clamp((2313 t + 2^23) >>> 24, -128, 127)``

where 2313 is ``round(2^24 / 7252)`` and the factor 7 is the soft symbols' scale. The refitted taps are written to the burst buffer (*Marengo-TJD units and their interfaces*, section Burst buffer map) and serve the next iteration.

Held taps
~~~~~~~~~

The constant diagonal assumes soft symbols of full magnitude. When the metric shift is larger than the sample level calls for, most a-posteriori values are small, and a solve on such soft symbols shrinks the taps. The refit therefore holds the taps of a user whose a-posteriori values are mostly weak.

While the backward pass delivers the burst's a-posteriori values, the refit counts for each user the confident data positions, ``strong[0]`` from ``LA(n)`` and ``strong[1]`` from ``LB(n)``. A position counts when it is one of the 114 data positions (neither tail, stealing flag nor training) and its raw a-posteriori value is at least 112 or at most -112. The test is on the raw value, not on the soft symbol, because ``>>>`` rounds toward minus infinity and the soft symbol reaches -7 from -97 but +7 only from +112. Known positions never count. The count is 0 to 114 and starts from 0 for each burst in each iteration that has a refit (1 to N-1), so a one-iteration job has neither refit nor count.

When ``strong[u] < 64``, user ``u`` is held. The solve then skips the updates of rows ``i = 3u .. 3u + 2`` in every sweep, so those taps keep their start values, and the updates of the other user's rows read them as they are. When both users are held, the refitted taps equal the start taps. A held user's taps are still written back to the burst buffer as the refit's result, so the next iteration reads its start taps again.

The result reports the holds. A user's taps held bit (bit 30 of its quality beat, *Marengo-TJD interface*, section Result packet) is 1 when ``strong[u] < 64`` in at least one refit pass of the job, that is for at least one burst in at least one of iterations 1 to N-1, and 0 when the user was refitted in every pass. A job of one iteration has no refit pass, so its flags are 0. The bit says only that a hold happened. It does not count the holds, and it does not tell which burst or iteration was held.

The count is a deliberately simple measure. It does not weigh how weak the other positions are, so a burst with 64 confident positions and 50 positions near zero is refitted, and one with 63 confident positions and 51 just below the threshold is held. The threshold of 64 is a fixed value of the block. We chose it with the reference model from the tap-error ratios that *Marengo-TJD integration notes*, section Metric shift, tabulates for every shift: in the table's jobs, most bursts count more than 64 at a shift one step above the one that the sample level calls for, and almost none two steps above. It does not keep every burst above the rule's shift from shrinking: in jobs with independent channels per burst and user, refitted taps up to 1.6 times worse than supplied were seen at shifts one and two above the rule's, and at the default of 8 for samples of 68 LSB.

Decoders
--------

Each user's decoder runs the max-log-MAP algorithm on the TCH/FS code of TS 45.003, Section 3.1.3: rate 1/2, constraint length 5, ``G0 = 1 + D^3 + D^4`` and ``G1 = 1 + D + D^3 + D^4``. Steps are ``k = 0 .. 188``, the last four inputs are the tail bits (0), and code bits ``2k`` and ``2k+1`` come from ``G0`` and ``G1`` at step ``k``. The recursions still allow both inputs at these steps, and only window 2's start uses the termination.

The state after step ``k`` is ``T = 8 u(k) + 4 u(k-1) + 2 u(k-2) + u(k-3)``. The predecessors of ``T`` are ``Q(z) = 2 (T mod 8) + z`` for ``z = 0, 1``, where ``z`` is ``u(k-4)``. The transition's code bits are ``c0 = u(k) ^ u(k-3) ^ u(k-4)`` and ``c1 = u(k) ^ u(k-1) ^ u(k-3) ^ u(k-4)``.

With ``L0`` and ``L1`` the detector's values of code bits ``2k`` and ``2k+1`` (from ``u_llr_det``), the branch metric is ``gd(c0, c1) = (c0 ? -L0 : L0) + (c1 ? -L1 : L1)``, in ``[-254, 254]``.

Path metrics are 13 bits, modular, compared with ``mmax`` at ``W = 13``.

Forward recursion, continuous over the whole frame:

- start: ``alpha(-1, 0) = 0`` and ``alpha(-1, T) = -1024`` for ``T != 0``
- ``alpha(k, T) = mmax(alpha(k-1, Q(0)) + gd(Q(0) -> T), alpha(k-1, Q(1)) + gd(Q(1) -> T))``
- the stored value ``arel(k-1, T) = min((amax(k-1) - alpha(k-1, T)) mod 8192, 255)``, the metric entering step ``k``, goes to the window store at address ``k mod 64``, states 0 to 7 in ``win0`` and 8 to 15 in ``win1``, state ``T`` in bits ``8 (T mod 8) + 7 .. 8 (T mod 8)``.

Windows are ``w = 0, 1, 2``, covering steps 0 to 63, 64 to 127 and 128 to 188. Each window runs its forward part, then the backward part of the same window.

Backward recursion for window ``w``:

- the successors of ``Q`` are ``T(u) = 8 u + (Q div 2)``, and ``beta(k-1, Q) = mmax(beta(k, T(0)) + gd_k(Q -> T(0)), beta(k, T(1)) + gd_k(Q -> T(1)))``
- window 2 starts from the terminated end: ``beta(188, 0) = 0`` and ``beta(188, T) = -1024`` for ``T != 0``
- windows 0 and 1 start with an acquisition of 32 steps: ``beta(e, T) = 0`` for every ``T`` at ``e = 64w + 95``, and the recursion runs from ``k = e`` down to ``64w + 64``, which gives ``beta(64w + 63, .)``. The acquisition's outputs are discarded.

Outputs at step ``k``, from the window's last step down to its first:

- ``brel(k, T) = min((bmax(k) - beta(k, T)) mod 8192, 255)``, with ``bmax`` the modular maximum over the 16 states,
- for every transition ``Q -> T`` with input ``u`` and code bits ``(c0, c1)``: ``cost = arel(k-1, Q) + brel(k, T) - gd(c0, c1)``,
- ``M[c0][c1]`` is the least cost over the 8 transitions with those code bits, and ``U[v]`` the least cost over the 16 transitions with input ``v``,
- decision ``u(k) = 1`` when ``U[0] > U[1]``, else 0,
- a-posteriori code-bit values ``P0 = (min(M[1][0], M[1][1]) - min(M[0][0], M[0][1])) >>> 1`` and ``P1 = (min(M[0][1], M[1][1]) - min(M[0][0], M[1][0])) >>> 1``, since ``gd`` counts each channel value twice,
- extrinsic values ``E0 = sat8(P0 - L0)`` and ``E1 = sat8(P1 - L1)``, written to the user's a-priori store at code bits ``2k`` and ``2k + 1`` in every iteration.

Quality figure
--------------

In the last iteration each decoder counts the code bits ``k`` in ``0 .. 377`` at which the a-posteriori value and the detector's value disagree in sign, with a negative value read as bit 1 and zero as bit 0. The count (0 to 378) estimates the channel bit errors of the frame.

The result also reports whether the frame's class Ia parity holds. With ``d(2i) = u(i)`` and ``d(2i+1) = u(184 - i)`` for ``i = 0 .. 90``, and ``p(i) = u(91 + i)`` for ``i = 0 .. 2``, the parity holds when ``d(0) D^52 + ... + d(49) D^3 + p(0) D^2 + p(1) D + p(2)`` leaves the remainder ``1 + D + D^2`` on division by ``D^3 + D + 1`` (TS 45.003, Section 3.1.2.1).

Class II bits
-------------

Code bits 378 to 455 carry the 78 class II bits uncoded. After the last iteration each is decided from the user's detector LLR store: bit 1 when the value is negative, else 0.
