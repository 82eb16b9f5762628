Gyrolite-UPT interface specification
====================================

This is what ``upt`` does as seen at its ports. The reference model
(``model/upt_model.py``) implements every rule below bit-exactly, and the
testbench compares the block with it beat by beat. Where two requests can
meet on one resource, the outcome is given here, or the order is said to be
free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south
     - the only clock, 941 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs (tied low in the RTL, stitched after synthesis)
   * - ``fft_valid``
     - in
     - 1
     - west
     - input beat offered
   * - ``fft_ready``
     - out
     - 1
     - west
     - input beat accepted on a rising edge where both are high
   * - ``fft_data``
     - in
     - 85
     - west
     - input beat
   * - ``dmp_valid``
     - out
     - 1
     - east
     - output beat offered
   * - ``dmp_ready``
     - in
     - 1
     - east
     - output beat taken on a rising edge where both are high
   * - ``dmp_data``
     - out
     - 90
     - east
     - output beat
   * - ``mac_valid``
     - out
     - 1
     - north
     - record offered
   * - ``mac_ready``
     - in
     - 1
     - north
     - record taken on a rising edge where both are high
   * - ``mac_data``
     - out
     - 64
     - north
     - record

All three interfaces are valid/ready. Once the block raises ``dmp_valid`` or
``mac_valid`` it holds the beat stable until it is taken. The block never
waits for ``fft_valid`` before raising ``fft_ready``, and a source may drop
``fft_valid`` between beats. ``dmp_ready`` and ``mac_ready`` may change in any
cycle.

Number formats
--------------

Samples are complex, 16 bits for I and 16 bits for Q, two's complement Q1.15,
with I in the low half of each 32-bit field. Taps are complex Q2.14 in the same
layout. A phase is a 16-bit integer in which 65,536 is a full turn. A delay
(phase slope) is a signed 16-bit integer in units of 1/64 of a phase step per
subcarrier.

Every narrowing below rounds half up and then saturates:
``rnd(v, s) = (v + 2^(s-1)) >> s`` with an arithmetic shift (``rnd(v, 0) = v``),
and ``sat16`` clips to -32,768..32,767. A phase wraps modulo 2^16 instead of
saturating, and so does the fine phase correction.

Input beats
-----------

A data beat carries two subcarriers.

.. list-table::
   :header-rows: 1

   * - bits of ``fft_data``
     - field
   * - [15:0], [31:16]
     - I and Q of subcarrier 2j
   * - [47:32], [63:48]
     - I and Q of subcarrier 2j+1
   * - [72:64]
     - user (0 to 511)
   * - [76:73]
     - channel (0 to 15)
   * - [80:77]
     - QAM order in bits per subcarrier: 0 excluded, 1 BPSK to 12 for 4096-QAM, 15 a control beat
   * - [82:81]
     - kind of subcarrier 2j
   * - [84:83]
     - kind of subcarrier 2j+1

The kind is 0 for data, 1 for a pilot, 2 for a complementary pilot and 3 for
an excluded subcarrier.

A control beat has QAM order 15 and an opcode in [63:60]. Beats that follow a
header as its payload are taken as payload whatever their fields.

.. list-table::
   :header-rows: 1

   * - opcode
     - beat
     - fields
   * - 1
     - symbol start
     - channel in [76:73], minislot count less one in [7:0], frame end in [8]
   * - 2
     - configuration write
     - target in [59:56], first address in [55:44], item count less one in [43:32]
   * - 3
     - configuration read
     - target in [59:56], first address in [55:44], item count less one in [43:32]

A symbol start with N minislots (1 to 256) is followed by exactly 4N data
beats, minislot 0 first. Subcarrier k = 8m + i is subcarrier i of minislot m,
and beat 4m + b carries subcarriers 8m + 2b and 8m + 2b + 1. Inside a symbol
every beat is a data beat, even if its QAM order is 15. A write header is
followed by its items, one payload beat each. A read header has no payload.
Any other beat outside a symbol or a packet (a data beat, or an unknown
opcode) is accepted and dropped. Bits of a header that the table does not name
are ignored.

The user, channel and QAM order of a minislot are those of its first beat.
The channel of the symbol start is the symbol's channel, and the channel fields
of its data beats are ignored. A QAM order of 13 to 15 inside a symbol is
treated as 0.

Runs
----

A minislot with QAM order 0 is excluded. A run is a maximal sequence of
consecutive minislots of one symbol, none of them excluded, with the same user.
Runs are the unit of tracking: each run updates its user's loop state once.
Each user has at most one run in a symbol, so the MAC must not split a user's
grant. If a user has two runs in one symbol, the second one is tracked from the
state that the first run left, as if it belonged to a later symbol, so its
integrators are added twice in that symbol.

Processing of a symbol
----------------------

Every symbol is processed in three steps, in order, and the next symbol or
configuration packet sees all their effects:

1. Pilot pass: each run, in order, measures its user's phase and delay and
   updates the user's loop state.
2. Data pass: every subcarrier is rotated with the updated state, equalized with
   its minislot's tap, sliced and sent east, and each minislot's tap gets one
   LMS update from that symbol's errors.
3. Frame-end walk, only when the symbol start had its frame-end flag set: users
   whose tracked phase or delay is over the threshold get their taps rotated
   by it, their phase and delay cleared and an adjustment record queued.

The block overlaps these steps with each other and with writing the next
symbol, but the results are always those of this order.

Loop state
~~~~~~~~~~

Each user u has four signed 16-bit fields: phase θ, phase integrator Iθ,
delay τ and delay integrator Iτ. The rotation phase of subcarrier k under a
state (θ, τ) is

    φ(θ, τ, k) = ((θ·64 + τ·k + 32) >> 6) mod 2^16

which can be computed in 22 bits modulo 2^22. The phase used by the data pass
is φ(θ, τ, k) plus the lane's fine correction.

Sine and cosine
~~~~~~~~~~~~~~~

For a phase p, the table index is ``t = ((p + 32) >> 6) mod 1024``, and
``cos(p) = round(32767·cos(2πt/1024))``, ``sin(p) = round(32767·sin(2πt/1024))``,
rounding half away from zero. The rotator of p is the Q1.15 value
r(p) = cos(p) − j·sin(p).

Complex products
~~~~~~~~~~~~~~~~

``(a + jb)(c + jd)`` is formed exactly as ``(ac − bd) + j(ad + bc)``, and each
part is then narrowed by ``sat16(rnd(·, s))``. The block uses these products:

.. list-table::
   :header-rows: 1

   * - product
     - operands
     - s
   * - rotated sample u = x·r
     - Q1.15 by Q1.15
     - 15
   * - equalized sample y = u·w
     - Q1.15 by Q2.14
     - 14
   * - pilot coefficient c = w·r
     - Q2.14 by Q1.15
     - 15
   * - pilot sample z' = x·c
     - Q1.15 by Q2.14
     - 14
   * - rotated tap w' = w·r
     - Q2.14 by Q1.15
     - 15

Pilot pass
~~~~~~~~~~

For a run of user u from minislot m_a to m_b, let (θ, Iθ, τ, Iτ) be the user's
state when the run starts, and predict

    θp = (θ + Iθ) mod 2^16,   τp = sat16(τ + Iτ)

For each minislot m = m_a + j of the run, with tap w_m, the pass uses the first
two subcarriers of the minislot, in order of i, whose kind is 1 or 2. Other
pilots of the minislot are not used. The minislot's tap is first combined with
the predicted rotation at the minislot's centre, and each used subcarrier k is
equalized with the result, so that only the residual error is left:

    c_m = w_m·r(φ(θp, τp, 8m + 4)),   z' = x_k·c_m

Within a minislot the prediction's own slope is not removed, which leaves a
subcarrier turned by at most 4·|τp|/64 phase steps. This costs one complex
product a minislot instead of one for each pilot.

* A pilot (kind 1) has a known BPSK value. Bit (k mod 32) of the channel's
  pilot polarity register gives it: 0 for +1, 1 for −1. Then v = ±z', where
  −z' is ``sat16(−z')`` for each part.
* A complementary pilot (kind 2) is decided. If j ≥ 3 and at least one
  subcarrier was used in minislots 0 to j−3 of the run, the metric is
  q = z'_I·R_I + z'_Q·R_Q with the reference R = A(j−3) narrowed to 16 bits:
  both parts are shifted right (arithmetic, no rounding) by the least s that
  brings both into −32,768..32,767 (s ≥ 0). Otherwise the metric
  is q = z'_I, the prediction alone. The decision is d = +1 if q ≥ 0, else −1,
  and v = d·z', negated as for a pilot.

The sums of minislot j are M(j) = Σ v over its used subcarriers, and
A(j) = A(j−1) + M(j), starting from A(−1) = 0. For the slope, each M(j) is
narrowed to M'(j) = sat16(rnd(M(j), 1)) per part, and where minislots j and
j−1 both used a subcarrier, P(j) = M'(j)·conj(M'(j−1)), narrowed by
``sat16(rnd(·, 15))`` per part (real part ac + bd, imaginary part bc − ad),
is added to B.

The phase measurement is valid when the run used at least one subcarrier and
``(|A_I| + |A_Q|) >> 4`` is at least min_phase_energy. The slope measurement is
valid when at least one P(j) was added and ``(|B_I| + |B_Q|) >> 4`` is at least
min_slope_energy. A user that sent nothing, or only noise below these levels,
therefore leaves its loop to the prediction.

At the run's end both sums go through the CORDIC below, giving the angles
α = angle(A) and β = angle(B) as 16-bit phases, taken as signed. The errors are

    eθ = α if the phase is valid, else 0

    eτ = sat16(8·β) if the slope is valid, else 0

so eθ is the residual phase near the run's pilots and eτ the residual slope in
delay units (β is the phase step over eight subcarriers).

CORDIC
~~~~~~

Before the angle is taken, X and Y are both shifted right (arithmetic, no
rounding) by the least s ≥ 0 that brings both into −131,072..131,071 (18 bits). The
angle is then computed in 20-bit two's complement. If X < 0, then
X and Y are negated and z starts at 32,768, else at 0. Then for i = 0 to 13,
if Y ≥ 0: X += Y >> i, Y −= X_old >> i, z += T(i); else X −= Y >> i,
Y += X_old >> i, z −= T(i); all shifts arithmetic and all updates using the
values from before the step. T(i) = round(atan(2^−i)·65536/(2π)), which is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The angle is
z mod 2^16.

Loop filter
~~~~~~~~~~~

With the gains of the loop gain register (shifts, so a gain is 2^−shift) and
the run's centre subcarrier ``kc = (8·m_a + 8·m_b + 7) >> 1``:

    Iθ' = sat16(Iθ + rnd(eθ, ki_phase))

    Iτ' = sat16(Iτ + rnd(eτ, ki_delay))

    τ'  = sat16(τ + Iτ' + rnd(eτ, kp_delay))

    θ'  = (θ + Iθ' + rnd(eθ, kp_phase) + rnd((τp − τ')·kc, 6)) mod 2^16

The last term pivots the delay correction about the run's centre, so a change of
delay does not move the phase where the user's subcarriers are. A run with no
valid measurement advances its user by the prediction (θ' = θp, τ' = τp). The sums in each line are exact before the final wrap or
saturation.

Data pass
~~~~~~~~~

Subcarrier k of a symbol goes to lane k mod 2. A lane processes the subcarriers
of a run in order, and n counts them from 0 at the run's first subcarrier in
that lane. With the run's updated state (θ', τ'), subcarrier k of minislot m
with tap w_m and lane count n is processed as

* p = (φ(θ', τ', k) + f(n)) mod 2^16, where f is the lane's fine correction
* u = x_k·r(p), then y = u·w_m
* for a data subcarrier of a minislot with order b: slice y into d, then
  e = y − d per part, saturated to 16 bits

The fine correction starts at 0 with each run and is
f(n) = Σ Δ(l) for l = 0 to n − 10, modulo 2^16, so a decision corrects the
phase ten subcarriers later in the same lane and never reaches another run.
For a data subcarrier Δ = sat16(rnd(e_Q·d_I − e_I·d_Q, fine_shift)), and for
any other subcarrier Δ = 0.

Slicing uses a rectangular constellation with mI = (b + 1) >> 1 bits on I and
mQ = b >> 1 bits on Q (BPSK has one bit on I). An axis with m ≥ 1 bits
decides v as

    d = clip(((v >> (15 − m)) << (15 − m)) + 2^(14 − m), ±(2^14 − 2^(14 − m)))

and an axis with no bits decides 0. The points are odd multiples of
2^(14 − m) within ±0.5, so an equalized signal lies on the grid at an amplitude
of about 0.5.

The quality weight of a data subcarrier is
``63 − min(62, (|e_I| + |e_Q|) >> (9 − mI))``, so it lies from 1 to 63. Weight 0
is reserved for subcarriers that carry no data: pilots, complementary pilots,
excluded subcarriers and excluded minislots. An excluded minislot sends zero
samples.

LMS tap update
~~~~~~~~~~~~~~

After the data pass has sent minislot m, its tap becomes

    w_m' = sat16(w_m − rnd(S, 8 + mu_shift)) per part,  S = Σ e'_k·conj(u'_k)

over the minislot's data subcarriers, where e' = rnd(e, 4) and u' = rnd(u, 4)
per part (13 bits each, never saturated), and the products are summed exactly (real part
e'_I·u'_I + e'_Q·u'_Q, imaginary part e'_Q·u'_I − e'_I·u'_Q). The gradient's
low bits are dropped because only its top bits reach the tap, which keeps each
product to 13 by 13 bits. An excluded minislot keeps its tap.

Frame-end walk
~~~~~~~~~~~~~~

The walk visits the symbol's runs in order, and handles at most 8 crossings.
For each run it reads the user's state (θ, Iθ, τ, Iτ). The user crosses if
|θ| > phase_threshold or |τ| > delay_threshold, with the magnitude of −32,768
taken as 32,768. For each of the first 8 crossings of the walk:

* each minislot m of the run gets w_m' = w_m·r(φ(θ, τ, 8m + 4)),
* θ and τ are set to 0, and the integrators Iθ and Iτ keep their values,
* an adjustment record with the user, θ and τ is queued. If the record queue
  already holds 16 records, the walk waits for room.

A later run of a user that crossed earlier in the same walk is rotated with the
same θ and τ, even after the eighth crossing, queues no record and does not
count as a crossing. Crossings after the eighth are left alone:
the user keeps its state in the loop and is tested again at its channel's next
frame end. So each crossing moves the tracked phase and delay into the taps
once, with one record that carries the same figures, whatever the MAC does. The
integrators keep the user's frequency and delay drift, so the loop goes on
without a transient.

The taps then hold the record's θ and τ. A MAC that has the modem apply a
record must, between the modem's last symbol without the change and its first
with it, write the user's loop state back with θ and τ lowered by the record's
figures (θ modulo 2^16, τ saturated), Iθ and Iτ unchanged.

Output beats
------------

Every minislot of every symbol gives four beats on ``dmp_data``, in input order.

.. list-table::
   :header-rows: 1

   * - bits of ``dmp_data``
     - field
   * - [15:0], [31:16]
     - I and Q of y for subcarrier 2j
   * - [47:32], [63:48]
     - I and Q of y for subcarrier 2j+1
   * - [69:64]
     - weight of subcarrier 2j
   * - [75:70]
     - weight of subcarrier 2j+1
   * - [84:76]
     - user of the minislot
   * - [88:85]
     - QAM order of the minislot (0 when excluded)
   * - [89]
     - last beat of the symbol

Records
-------

.. list-table::
   :header-rows: 1

   * - bits of ``mac_data``
     - adjustment record
     - readback record
   * - [63:60]
     - 1
     - 2
   * - [59:56]
     - channel
     - target
   * - [55:44]
     - user in [55:47], zeros below
     - address
   * - [43:33]
     - zeros
     - zeros
   * - [32]
     - zero
     - half
   * - [31:0]
     - τ in [31:16], θ in [15:0]
     - data

Records leave in the order they are queued. The record queue holds 16 records
that the MAC has not taken yet, those in the port's output registers and skid
buffer included. A unit that must queue a record while 16 are waiting waits
for room.

Configuration
-------------

Configuration packets are applied in stream order. A packet waits at the input
until every earlier symbol has finished its three steps, and it is applied
before any later symbol starts, so it never meets a pass or a walk. Items are
applied one by one at up to one per cycle, at address first + item number.

.. list-table::
   :header-rows: 1

   * - target
     - address
     - item
     - reset value
   * - 0 registers
     - 0, loop gains
     - kp_phase [3:0], ki_phase [7:4], kp_delay [11:8], ki_delay [15:12],
       fine_shift [20:16], mu_shift [27:24]
     - 0x0414_6262
   * - 0 registers
     - 1, thresholds
     - phase_threshold [15:0], delay_threshold [31:16], unsigned
     - 0x1000_2000
   * - 0 registers
     - 2 to 17, pilot polarity of channel address − 2
     - 32 bits, bit k mod 32 for subcarrier k
     - 0
   * - 0 registers
     - 18, measurement levels
     - min_phase_energy [15:0], min_slope_energy [31:16], unsigned
     - 0x0040_0080
   * - 1 loop state
     - user, in [8:0]
     - θ [15:0], Iθ [31:16], τ [47:32], Iτ [63:48]
     - undefined
   * - 2 taps
     - channel [11:8], minislot [7:0]
     - I [15:0], Q [31:16]
     - undefined

A write item is the payload beat's ``fft_data[63:0]``, of which a 32-bit item
uses [31:0]. Addresses are 12 bits and wrap from 4,095 to 0 within a
packet. Writes to an unknown register address or target are dropped, and
address bits that a target does not use are ignored. Register bits that the
table does not name read as 0.

A read queues one readback record per 32-bit item, or two for a loop-state item
(half 0 with [31:0] first, then half 1 with [63:32]). The record carries the
item's full 12-bit address, ignored bits included. Reading an unknown register
address or target returns one record per item, half 0, with data 0. The
registers use all 12 address bits, so addresses 19 to 4,095 are unknown. A read waits for room in the record queue,
and the input waits with it.

Memory contents are undefined after reset. A symbol must only use users and
taps that have been written since the last reset, or tracked since then.

Reset
-----

``rst_n`` is sampled on each rising edge of ``clk``. Take edge E0 as the first
that samples it low. The last input or output transfer before reset can happen
at edge E1, and none happens at E2 or later while reset lasts. From E2 on,
every register is at its reset value, and everything in flight is lost:
buffered symbols, pending beats and queued records. Configuration registers
return to their reset values.

Take R0 as the first edge that samples ``rst_n`` high again. ``fft_ready`` is
low at every edge from E2 to R2 and high after it, so the first input beat is
taken at R3. With a one-cycle reset R0 is E1, where a beat can still be taken,
and it is lost.
The control registers all take their reset values. Data registers (samples,
taps and sums in flight) may hold any value, which never reaches a port.

A reset of the block alone loses every symbol and packet in flight. The FFT
source must restart at a symbol start or a packet header, because a payload
beat offered after reset would be read as a header. Nothing at the ports marks a
reset, so the FFT source, the demapper and the MAC must be reset with ``upt`` or
told of its reset by the chip, and drop what it cut short. The least
width of ``rst_n`` is one cycle, sampled low at a single edge, and it acts the
same whether or not the demapper or the MAC is stalling.

Throughput
----------

With ``dmp_ready`` and ``mac_ready`` high and input always offered, the block
sustains a symbol of 238 minislots at most every 1,390 cycles on average over
frames of six symbols, each frame end's walk included, whatever the split of
minislots among users, when no symbol is on the same channel as the symbol
before it. Such a symbol starts its pilot pass only when the symbol before it
is done. The testbench reports this figure as
``symbol_cycles``. A frame's last symbol can take a few
hundred cycles longer than the others because of its walk, and a configuration
packet waits for every earlier symbol to finish, so the FFT source must be able
to hold its output for about one symbol.

Source requirements
-------------------

* Every bin from a symbol's first active subcarrier to its last is delivered,
  so k counts frequency. Exclusion bands inside the span are sent as excluded
  minislots (order 0) or kind 3 subcarriers. An exclusion band inside a user's
  grant is sent as kind 3 subcarriers.
* Users are numbered 0 to 511 across all 16 channels of the block.
* Input samples have a magnitude of at most 1 (I^2 + Q^2 ≤ 1), so a rotation
  never saturates.
* Taps belong to a channel's minislot, not to a user. When the MAC gives a
  minislot to another user, it writes that minislot's tap (and the new user's
  state, if the user is new) by configuration before the symbol.
* Complementary pilots are used for tracking only. They leave with weight 0,
  and their data is not passed to the demapper.
