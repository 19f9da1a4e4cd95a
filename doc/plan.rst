Tabla-EQ design plan
====================

Tabla-EQ is the receive equalizer of one lane of a four-lane short-reach
optical DSP. The lane arrives from the band-split front end as six CAP bands,
each as complex baseband at two samples per symbol, one symbol per clock.
Every band is equalized by its own partition, ``eq_band``, which is hardened
once and placed six times in a row (``u_band0`` at the west end to
``u_band5`` at the east end). The top level, ``tabla_eq``, holds the register
port, the acquisition sequencer, the MSE and lock status of each band, the
memory BIST controller, the TAP and the spine that carries traffic along the
strip. The kit is ASAP7 and the core clock is 1.35 GHz (740.7 ps) at SS,
0.63 V, 100 C. Every band delivers 1.35 GBd, so the lane carries
6 x 6 x 1.35 = 48.6 Gb/s raw at 64-QAM.

The ports and registers are specified in ``interface.rst``. This document
covers the function, the number formats, the pipeline budgets, resets and
modes, the floorplan and the power grid.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 740.7 ps
     - every register of both levels except those below
   * - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - the register port's side of the bridge
   * - ``tck``
     - 10 ns, asynchronous to both
     - the TAP

Setup uncertainty is 22 ps and hold uncertainty 8 ps on every clock in every
mode, with 5% OCV early and late on cells and nets and 10% on the SRAMs, which
have only a typical view. Setup is signed at SS and FF and hold at FF and SS,
with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - ``func``
     - all three clocks at their periods, ``scan_en`` and ``test_mode`` low
   * - ``shift``
     - ``clk`` and ``reg_clk`` at 10 ns, ``scan_en`` and ``test_mode`` high
   * - ``mbist``
     - ``func`` with the BIST controller driving every SRAM through its collar

Each clock has its own active-low reset (``rst_n``, ``reg_rst_n``,
``trst_n``), and all three are asserted together at power-up. ``rst_n``
and ``reg_rst_n`` assert asynchronously through the first stage of a
two-stage reset synchronizer and release through both stages. The logic behind them samples the synchronized reset synchronously,
because no ASAP7 scan flop has an asynchronous reset, so the clock must run
for at least two cycles while the reset is held. ``trst_n`` resets the TAP
asynchronously, as IEEE 1149.1 requires, even with ``tck`` stopped.

The synchronized core reset travels east along the spine, one register per
band, and reaches ``u_bandN`` as its ``rst_n`` N + 1 cycles after the top's
synchronizer. The partition registers it once more at its boundary, because
it fans out to every flop inside, so band N leaves reset N + 2 cycles after
the synchronizer. Inside the partition the reset is synchronous. The top's own
core logic (sequencer, MSE and lock, BIST controller, the core side of the
register bridge) is held in reset by a drain counter for 24 cycles after the
synchronizer releases, so it leaves reset at least 16 cycles after ``u_band5``
does, and no status that a band sent before the reset can reach it as new.

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears every core register of both levels but the bridge's read
       data and a raised acknowledge: taps to zero, acquisition idle, lock
       and loss of input cleared, BIST idle with its fail flags clear,
       configuration registers to their reset values. An access that the
       bridge has acknowledged when the reset reaches it keeps its
       acknowledge, and a read its data, until the port's request falls,
       so the master sees it acknowledged once and it is not done again.
       The reset undoes such a write. Any other access that is waiting or
       in progress is held, not acknowledged, until the core has left reset
       and drained, and is then done once. BIST keeps its acknowledge of a
       TAP start in the same way: a start it took before the reset does not
       run again, and one it had not yet taken is served after the reset.
   * - ``reg_rst_n``
     - Clears the register port's side of the bridge. ``reg_ack`` is low
       during and after the reset. An access that the core had already
       taken completes in the core (a write lands), but is not acknowledged.
       The port accepts a new request only once the core has dropped its
       side of the handshake.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and the BIST
       request low. BIST itself, once started, runs to its end.

Scan shift and BIST details are under Test below.

The band partition
------------------

Data flow
~~~~~~~~~

Samples enter the partition on ``smp_data`` (two complex 8-bit samples) with
``smp_valid``, and pass through the boundary register to the capture and
replay unit. That unit either forwards the live samples or replays the stored
acquisition block. Its output is shifted into the FIR's delay line, whose
input register is the equalizer input that all latencies below count from.
The FIR output is rotated by the carrier-phase NCO, sliced, and sent to the
soft demapper. The error unit forms the adaptation error from the rotated
output and its decision, rotates it back into the FIR's frame, and broadcasts
it to every tap's update multiplier.

.. list-table:: Units of ``eq_band``
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - boundary registers
     - ``eq_band``
     - every functional input and output is registered
   * - capture and replay
     - ``eq_capture``
     - packs samples into 64-bit words, writes 512 words, replays them
   * - SRAM wrapper
     - ``eq_sram``
     - one ``fakeram_256x64`` with its BIST collar
   * - FIR
     - ``eq_fir``
     - delay line and ``NUM_TAPS`` complex products, carry-save sum
   * - tap update
     - ``eq_tap_update``
     - delayed-LMS update, saturation, starting sets and best snapshot
   * - error unit
     - ``eq_error``
     - slicer, region decision, blind and decision-directed error, step size
   * - rotator and carrier loop
     - ``eq_rotator``, ``eq_carrier``
     - rotation, de-rotation, phase detector, PI filter, NCO, sine table
   * - soft demapper
     - ``eq_demap``
     - quadrant turn and 4-bit max-log LLRs
   * - band control
     - ``eq_band_ctrl``
     - registers, acquisition state, cost, MSE windows, status messages

Number formats
~~~~~~~~~~~~~~

All values are two's complement integers. Shifts to the right are arithmetic
and round toward minus infinity unless a rounding constant is added first.
``sat_n(v)`` clamps ``v`` to the range of an ``n``-bit signed value.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Scale
   * - sample ``x`` (I and Q)
     - 8
     - 64-QAM points at 16 x {+-1, +-3, +-5, +-7} for unit channel gain
   * - tap ``w`` (I and Q)
     - 16
     - 4096 is a gain of one
   * - FIR output ``y``
     - 10
     - same as the sample
   * - rotator coefficient ``(c, s)``
     - 10
     - 256 is one, ``c = round(256 cos p)``, ``s = round(256 sin p)``
   * - rotated output ``z``
     - 10
     - 64-QAM decisions at 16 x {+-1, +-3, +-5, +-7}, 16-QAM at 32 x {+-1, +-3}
   * - error ``e``, de-rotated error ``u``
     - 12
     -
   * - NCO phase ``p``
     - 16
     - 65536 is one turn

The FIR
~~~~~~~

The delay line ``d[0..NUM_TAPS-1]`` holds complex samples, ``d[0]`` the
newest. On a cycle with a valid symbol, the two samples ``s0`` (the earlier,
``smp_data[15:0]``) and ``s1`` (the later, ``smp_data[31:16]``) enter:
``d[0] = s1``, ``d[1] = s0`` and ``d[k] = d[k-2]`` for ``k >= 2``. On a cycle
without one the delay line holds, and an invalid token travels down the
pipeline in its place. The taps are therefore T/2-spaced and the output is at
the symbol rate.

The output formed from the delay line of cycle ``t`` is

``y = sat_10((sum_k w_k(t) * d_k(t) + 2048) >> 12)``

for I and Q separately, where the complex product is
``(wI xI - wQ xQ) + j (wI xQ + wQ xI)``, and ``w_k(t)`` is the tap register
in cycle ``t``. The sum is a carry-save tree of all ``4 NUM_TAPS`` partial
product arrays per rail with one final adder, in three stages.

Rotation and slicing
~~~~~~~~~~~~~~~~~~~~

The rotator turns ``y`` by minus the NCO phase, with the coefficient
``(c, s)`` that is in its register in the cycle that the products are formed:

``zI = sat_10((yI c + yQ s + 128) >> 8)`` and
``zQ = sat_10((yQ c - yI s + 128) >> 8)``.

The slicer decides each rail alone. At 64-QAM the decision is
``d = clamp(((z >> 5) << 5) + 16, -112, 112)``, and at 16-QAM
``d = clamp(((z >> 6) << 6) + 32, -96, 96)``.

Error unit
~~~~~~~~~~

In the slicer stage each rail also forms ``q = z >> 2``, the region's
modulus ``r = v >> 2`` and ``g = sat_12(q*q - r*r)``. The region decision
``v`` is the level of the rail's magnitude ``a``, which is ``z`` for
``z >= 0`` and ``-z - 1`` below, against boundaries that scale with the mean
rail magnitude ``M = L >> 9``, where ``L`` is 256 times the running mean of
``|zI| + |zQ|``. At 64-QAM ``|v|`` is 112 when ``a >= M + (L >> 10)``, 80
when ``a >= M``, 48 when ``a >= L >> 10`` and 16 below, and at 16-QAM 96
when ``a >= M`` and 32 below, with the sign of ``z``. At the nominal gain
``M`` is 64 at both orders, and the boundaries are the slicer's (32, 64 and
96) for both signs. For example, ``z = -32`` has ``a = 31`` and lies in the
inner level, as the slicer decides.

``L`` moves for every valid token, ``L = L + |zI| + |zQ| - (L >> 8)``, in 19
bits, after the token's own decision. It sums the true magnitudes, not ``a``. Reset and every restart set it to
32,768 (``M`` = 64). With fixed boundaries the blind error has a false
equilibrium at about 0.85 of the nominal gain: the outer level then arrives
near 95, inside the region of the next level, and the error holds it there.
Boundaries that follow the gain decide every level into its own region, so
the error pulls the gain back to nominal from any gain.

- Blind (multi-modulus) error: ``e = sat_12((z * g) >> (SHIFT_BLIND + m))``.
- Decision-directed error: ``e = sat_12(((z - d) << DD_GAIN) >> (SHIFT_BLIND + m))``.

``m`` is the step index, 0 (largest step) to 3. The decision-directed gain
``DD_GAIN`` makes the two errors about equal near a decision, since
``z (q^2 - r^2)`` is about ``d^2 (z - d) / 8`` there and the mean of ``d^2``
at 64-QAM is 5376.

The step index follows a smoothed error magnitude. For every valid symbol,
``a = min(|zI - dI| + |zQ - dQ|, 255)`` and
``h = h + (((a << 4) - h) >> 5)``, with ``h`` 13 bits and set to 4095 at every
restart. ``m`` is 0 while ``h >= STEP_T0``, 1 while ``h >= STEP_T1``, 2 while
``h >= STEP_T2`` and 3 below. The test bit ``MODE.step_hold`` holds ``m`` at 0.

The error power ``(zI - dI)^2 + (zQ - dQ)^2`` and the trial cost term of a
token are formed in the two cycles after the slicer, beside the error
product, and reach the band control at ``t + 8``. They feed neither loop, and
two squares and a sum do not fit in the slicer's cycle.

The de-rotation uses the same coefficient as the symbol's rotation:
``uI = sat_12((eI c - eQ s + 128) >> 8)`` and
``uQ = sat_12((eQ c + eI s + 128) >> 8)``.

Tap update
~~~~~~~~~~

``u`` is registered once beside every tap (the broadcast stage), then each
tap forms ``p = u * conj(x)`` from the delay-line sample that it multiplied
for that symbol: ``pI = uI xI + uQ xQ``, ``pQ = uQ xI - uI xQ``. The
delay-line vector is carried down the pipeline with its token, so the sample
is the right one even when symbols are missing. The update is

``w = sat_16(w - ((p + (1 << (SHIFT_UPDATE - 1))) >> SHIFT_UPDATE))``

in one cycle, for a token that is valid and marked for adaptation.

Restart
~~~~~~~

A restart (at each trial and at the load of the best taps) loads the taps,
clears the delay line, the NCO phase and the loop integrator, sets the
smoother to 4095 (the largest step), the mean square radius ``R`` to that of
the constellation and the level mean ``L`` to 32,768. The band control starts it only after
the pipeline has drained, so no token is in flight.

A restart in the same cycle as a token clears the delay line before the
token shifts in, and wins over any tap, smoother or loop update landing in
that cycle. After ``rst_n`` the taps are zero, the coefficient is (256, 0),
the phase and integrator are zero and the smoother is at 4095. In the carrier
loop the phase detector holds on an invalid token, the filter moves only for
a valid token in the detector register, and the NCO adds only for a valid
token in the filter register. Only the low 16 bits of ``f`` reach the phase.

Order of updates
~~~~~~~~~~~~~~~~

The pipeline is exact to the cycle, and the reference model follows it cycle
by cycle. A token in the delay-line register in cycle ``t`` multiplies the
taps of cycle ``t``, which hold every update from tokens of cycle ``t - 14``
and earlier. Its rotation uses the coefficient of cycle ``t + 3``, which
holds the phase from tokens of cycle ``t - 9`` and earlier. The step index of
its error comes from the smoother after every earlier valid token. Tables of
sine and cosine give ``round(256 cos(2 pi k / 1024))`` and
``round(256 sin(2 pi k / 1024))`` for ``k`` the top 10 bits of the phase,
rounded half away from zero.

.. list-table:: Constants (``rtl/eq_pkg.sv``)
   :header-rows: 1

   * - Name
     - Value
   * - ``SHIFT_BLIND``
     - 9
   * - ``DD_GAIN``
     - 9
   * - ``SHIFT_UPDATE``
     - 7
   * - ``STEP_T0``, ``STEP_T1``, ``STEP_T2``
     - 1536, 768, 384
   * - ``LOOP_KP``, ``LOOP_KI``
     - 4, 10
   * - ``PULL_IN_T`` at 64-QAM and 16-QAM
     - 192, 384
   * - ``RADIUS_SHIFT``
     - 6

Loop budgets
~~~~~~~~~~~~

The adaptation loop runs from the FIR's delay-line input register (cycle
``t``) to the tap register that adds the update formed from it, which holds
the new value in cycle ``t + 14``. The requirement is at most 15 cycles.

.. list-table:: Adaptation loop
   :header-rows: 1

   * - Stage
     - Cycles
     - Register at
   * - FIR products and carry-save tree, final adder
     - 3
     - ``t + 3`` (``y``)
   * - rotation
     - 2
     - ``t + 5`` (``z``)
   * - slicer, region decision and squares
     - 1
     - ``t + 6``
   * - error product and step shift
     - 2
     - ``t + 8`` (``e``)
   * - de-rotation
     - 2
     - ``t + 10`` (``u``)
   * - broadcast, one register per tap
     - 1
     - ``t + 11``
   * - update product
     - 2
     - ``t + 13``
   * - accumulate with saturation
     - 1
     - ``t + 14`` (tap)
   * - total
     - 14
     -

The carrier-phase loop runs from the rotator's coefficient register (cycle
``c``) around to the same register, nine cycles against the bound of 11.

.. list-table:: Carrier-phase loop
   :header-rows: 1

   * - Stage
     - Cycles
     - Register at
   * - rotation
     - 2
     - ``c + 2`` (``z``)
   * - decision
     - 1
     - ``c + 3``
   * - phase detector, tracking or pull-in
     - 2
     - ``c + 5``
   * - loop filter
     - 1
     - ``c + 6``
   * - NCO accumulate
     - 1
     - ``c + 7``
   * - sine and cosine table
     - 2
     - ``c + 9``

The loop filter keeps a 20-bit integrator,
``i = sat_20(i + ((pd + 2^(LOOP_KI - 1)) >> LOOP_KI))``, and sends
``f = (pd >> LOOP_KP) + i``, with the new ``i``, to the NCO, which adds it to the 16-bit phase
modulo one turn. The table turns the top 10 bits of the phase into ``c`` and
``s`` from a 256-entry quarter-wave table. The phase detector, filter and
NCO only move on valid tokens.

The two loop latencies are checked by assertions in the RTL, which follow a
token from the delay-line input register to the tap register and from the
coefficient register back to itself.

Phase detector and pull-in
~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase detector has a tracking form and a pull-in form, and the smoother
chooses between them for each token. While ``h`` is below ``PULL_IN_T`` the
detector is decision-directed on the slicer's decisions,
``pd = zQ dI - zI dQ``. Past a phase error of some degrees this detector
decides many inner points into a neighbouring level, and its mean falls to
zero and turns round. On noiseless points the first such false zero lies at
11 degrees at 64-QAM and 18.5 degrees at 16-QAM, and noise brings it closer,
so a loop that starts beyond it settles off the true phase or slips a quarter
turn (``runs/r13_pull_in_miss.rst``).

While ``h >= PULL_IN_T`` the detector takes only the outermost points. A
token counts when ``r = zI^2 + zQ^2`` reaches ``2 R + (R >> 5)`` at 64-QAM or
``R + (R >> 2) + (R >> 3)`` at 16-QAM, where ``R`` is the running mean of
``r``. These are the squares of the radii halfway between the corner points
and the next ring (158.4 and 137.6 at 64-QAM, 135.8 and 101.2 at 16-QAM)
over the mean square radius, 2.03 and 1.375 times. Its decision is the
corner of its quadrant, ``cI = 112`` when ``zI >= 0`` and ``-112`` otherwise
(``96`` at 16-QAM), ``cQ`` likewise, and ``pd = zQ cI - zI cQ``. Every other
token gives ``pd = 0``. A rotation changes no magnitude, and the threshold
follows the mean, so the choice of tokens holds at any phase and at any gain
that blind acquisition leaves, as long as ``R`` is near the mean square
radius. ``R`` follows the data, so after a run of inner points it can lie
some 13% lower, and the threshold then admits a point of the next ring: at
``R`` = 9,250 the threshold is 18,789, and (-80, -112) with ``r`` = 18,944
counts with its quadrant's corner and turns the phase by about a degree on
clean data. The corner of the quadrant is the right decision for any phase
error inside +-45 degrees, so this detector has no false zero within a
quarter turn. Only one token in 16 at 64-QAM and one in
4 at 16-QAM counts, so the loop pulls in more slowly than it tracks, in about
300 to 500 symbols for 40 degrees.

``R`` moves for every valid token, ``R = R + ((r - R) >> RADIUS_SHIFT)``, in
20 bits, and a token is compared with ``R`` before its own update. Reset and
every restart set ``R`` to the mean square radius of the constellation, 10,752
at 64-QAM and 10,240 at 16-QAM. ``PULL_IN_T`` is three quarters of half the
decision spacing in units of ``h``: 192 at 64-QAM and 384 at 16-QAM. The
pull-in flag of a token is read from the smoother after every earlier valid
token, as its step index is. After a restart ``h`` is 4095, so every trial
and the live stream start in pull-in. A phase step beyond the tracking
detector's range lifts ``h`` above the threshold within a few tens of
symbols. In tracking at the SNRs that lock, ``h`` stays far below it (about
16 at 36 dB and 110 at 24 dB at 64-QAM), and the tracking detector is that of
release 1.0.

In the RTL the first detector stage forms ``r`` and the corner cross products
beside the tracking ones, and the second stage compares ``r`` with the
threshold from ``R``, updates ``R`` and picks the detector output by the
comparison and the flag. The loop stays at nine cycles.

The stated pull-in is +-30 degrees at both orders, from lock, and the
carrier offset that the loop must hold is +-0.001 turn per symbol (+-1.35 MHz
at 1.35 GBd), entered as a step from lock. The bench's ``pullin`` run checks
both at every band (Test).

.. list-table:: Pull-in in the reference model (``make pull-in-sweep``, ``model/pull_in.py --capture-sweep``)
   :header-rows: 1

   * - Measure
     - 64-QAM
     - 16-QAM
     - Release 1.0
   * - single phase steps from lock, every step up to
     - 40 degrees
     - 43 degrees
     - 12 and 19 degrees
   * - the bench's schedule with steps of 10 to 40 degrees, 28 seeds
     - a -40-degree step slips in 1
     - all pass
     - 16-QAM fails from 20 degrees
   * - acquisition from a carrier phase of 0 to 85 degrees in steps of 5,
       8 seeds
     - all lock
     - all lock
     - fails at most phases from 20 to 70 degrees
   * - 96 random acquisitions from 20 to 30 degrees of either sign, 0.78
       of the levels, 32 to 36 dB (``--capture-draws 16``)
     - all lock
     -
     -

The step sweep locks one band on each of three seeds at each order, as the
bench's ``pullin`` run does (Test), then turns the input by every whole
number of degrees from 1 to 45 of either sign. A step passes when the band is
locked in decision-directed mode with its window below the lock threshold
4,096 symbols later, and then stays locked with at most one wrong decision in
1,000 over 2,048 symbols. The capture sweeps turn the input from the first
captured symbol on and ask for lock within 16,384 symbols. The random
acquisitions send each symbol and then the mean of it and the next, with
Gaussian noise, and resume about 4,500 symbols after the first captured one.
With the slicer's fixed boundaries in the blind error, 18 of those 96 never
locked (Error unit). Release 1.0's
figures come from the same model with ``PULL_IN_T`` above the range of
``h``.

A pull-in of +-40 degrees is not held at either order. Single 40-degree
steps pass in the sweep, but in the bench's schedule, after the steps before
it, a 40-degree step slips a quarter turn in 1 of 28 model seeds at 64-QAM,
and the bench saw one slip at 64-QAM and one at 16-QAM among its sequences.
Traced in the model, the tracking detector, whose mean is reversed near 36
and 41 degrees, and the loop's integrator turn the NCO a few degrees the
wrong way in the tens of symbols before ``h`` reaches the threshold. The
integrator's wrong-way frequency then outlasts the slower pull-in detector
until the corner points cross the quadrant's edge. Three changes were tried
and none held 40 degrees: the ring at the running mean (the design), holding
the decision-directed tap updates while in pull-in (2 of 28 slipped), and a
pull-in flag from a smoother four and eight times faster (3 of 28).

Tracking stays that of release 1.0 wherever ``h`` stays below the threshold.
Below the SNRs that lock, noise lifts ``h`` to it now and then, and the
pull-in detector then takes some symbols (``model/pull_in.py --tracking``,
2 seeds of 20,000 symbols, the same symbols and noise for both):

.. list-table::
   :header-rows: 1

   * - Order, SNR
     - Error power per symbol
     - Release 1.0
     - Symbol error rate
     - Release 1.0
   * - 64-QAM, 24 dB
     - 45.5
     - 45.5
     - 0.00165
     - 0.00172
   * - 64-QAM, 22 dB
     - 70.1
     - 70.1
     - 0.0139
     - 0.0134
   * - 64-QAM, 20 dB
     - 102.9
     - 102.9
     - 0.0619
     - 0.0618
   * - 16-QAM, 18 dB
     - 167.8
     - 167.8
     - 0.00090
     - 0.00090
   * - 16-QAM, 16 dB
     - 259.0
     - 258.9
     - 0.00923
     - 0.00907
   * - 16-QAM, 14 dB
     - 382.5
     - 380.5
     - 0.0483
     - 0.0471

Soft demapper
~~~~~~~~~~~~~

The demapper takes ``z`` turned by ``MODE.quadrant`` x 90 degrees, outside
both loops, since both the multi-modulus error and the phase detector are
blind to a quarter turn and the band can settle on any of four phases.
Software sets the quadrant from the FEC decoder's frame synchronization. A
quarter turn maps ``(zI, zQ)`` to ``(-zQ, zI)``. For each rail, with ``v`` the
turned value, the max-log LLRs are ``L0 = v``, ``L1 = 64 - |v|`` and, at
64-QAM only, ``L2 = 32 - ||v| - 64|``, each sent as ``sat_4(L >> 3)``. A
positive LLR favours a zero bit. The bit mapping per rail is Gray:

.. list-table::
   :header-rows: 1

   * - Level (x 16)
     - -7
     - -5
     - -3
     - -1
     - 1
     - 3
     - 5
     - 7
   * - bits b0 b1 b2 (64-QAM)
     - 111
     - 110
     - 100
     - 101
     - 001
     - 000
     - 010
     - 011

At 16-QAM the levels are 32 x {-3, -1, 1, 3} with bits b0 b1 of 11, 10, 00
and 01, and the LLR2 fields are zero.

Acquisition
~~~~~~~~~~~

Acquisition follows the reference documents on the choice of initial taps
(Liu et al., "Initial Tap Setup of Constant Modulus Algorithm for
Polarization De-multiplexing in Optical Coherent Receivers", section 3) and
on convergence from independent starting points (Johannisson et al.,
"Convergence Comparison of the CMA and ICA for Blind Polarization
Demultiplexing", section VIII). A band captures 1,024 symbols, replays them
once or more from each of three starting tap sets, and keeps the adapted taps
of the trial with the lowest modulus cost. The step size that falls with the
smoothed error follows Di et al., "Adaptive Step-Size Constant-Modulus
Algorithm for High-Speed Optical Coherent Communication System", section
2.2, in a form of four fixed steps that suits the hardware.

1. ``CAPTURE``: the band writes the next 1,024 valid symbols into the SRAMs,
   two symbols per 64-bit word (the earlier in bits 31:0), even words in
   SRAM 0 and odd words in SRAM 1, each at address ``word >> 1``. If 4,096
   cycles pass before the block is complete, the step ends with loss of
   input.
2. ``REPLAY`` of set 0, 1 and 2 in turn. A trial first lets the pipeline
   drain for 16 cycles with no input, so that every update in flight lands
   before the load. It then loads the starting set into the taps, clears the
   NCO phase and the loop integrator, restarts the step-size smoother at the
   largest step, and clears the cost. The block is then replayed at one
   symbol per cycle ``MODE.passes + 1`` times (1 to 4 passes), with
   adaptation on. The cost is summed over the last pass only. After 16 more
   drain cycles the band compares the cost with the best so far (set 0
   always becomes the best) and keeps a snapshot of the taps and the set
   number of the best.
3. ``LOAD_BEST``: after the drain, the snapshot is loaded into the taps, and
   the loop and smoother restart as for a trial.
4. ``RESUME``: the live stream returns in blind mode, with adaptation on and
   the LLRs valid.

Tokens reach the equalizer only from the replay and, after ``RESUME``, from
the live input, and every such token adapts. Before the first acquisition,
during capture, drains and the gap before ``RESUME`` the equalizer gets no
input and its LLRs are not valid. Every accepted step command clears the live
and decision-directed flags, and ``RESUME`` sets live again, so a band always
resumes in blind mode. A step command other than ``RESUME`` that reaches a
live band ends its output 5 cycles after the command reaches the partition's
input pin (``interface.rst``, Pipeline latencies), so a symbol that entered
fewer than 7 cycles before it gets no LLR; a window that the symbols still in
the pipeline would complete is not sent, and the taps take the updates still
in flight and are defined again only at the next restart. A ``RESUME`` that
reaches a live band leaves its output running, ends decision-directed mode as
code 0 does, and starts the window count again from the symbol that entered
9 cycles before it.

Each step sends an acquisition-done message, and the sequencer sends the next
step when it sees it. One acquisition with one pass per trial takes about
3 x (1,024 + 32) + 1,024 = 4,200 cycles plus the spine round trips, and with
four passes about 13,400.

The trial cost uses one fixed modulus per constellation, with no region
decision, because a trial whose output collapses into the innermost region
has a small region-based cost. Per valid symbol and rail,
``k = ((q*q - RF) >> 6)^2`` with ``RF = 592`` at 64-QAM and 525 at 16-QAM
(16 times the ratio of the fourth to the second moment of the levels, 37 and
32.8), summed over both rails into a 32-bit saturating accumulator.

Decision-directed mode is switched by the top: on when a band's MSE falls
below the lock threshold, off when it has risen above the unlock threshold
(MSE and lock, below).

MSE windows and loss of input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band sums the error power ``(zI - dI)^2 + (zQ - dQ)^2`` over windows of
1,024 valid symbols (32-bit saturating), so that missing samples do not lower
the result, and sends each sum to the top. A window that began before the
last ``RESUME`` is marked as not live, and the top ignores it for lock. The
window count starts again at every accepted step command, so no window spans
a step, and the windows of a trial are sent as not live. A
separate counter counts windows of 1,024 cycles from ``RESUME`` on, so a
window never spans acquisition; a ``RESUME`` that reaches a live band does
not restart it. One with fewer than 512 valid symbols sends
a loss-of-input message, which forces the
band out of lock and sets its loss-of-input status.

MSE and lock
~~~~~~~~~~~~

The top's lock unit (``eq_lock``) keeps each band's last live window sum as
its MSE, and its lock state. An unlocked band that is not acquiring locks on
a live window below ``LOCK_THRESH``. Since release 1.3 a locked band
unlocks on the second live window in a row above ``UNLOCK_THRESH``. A
register a band (``over``) holds whether the band's last live window was
above the threshold while the band was locked and not acquiring. It loads
on every live window of its band and holds otherwise, so it is cleared by
reset, by a live window at or under the threshold, by the window that
unlocks the band, and by any live window while the band is unlocked or
acquiring. The window that locks a band therefore always clears it. A band
start and a new acquisition unlock the band at once, as before, and the
next live window clears ``over``, so a window over the threshold before a
start never counts after it. A loss-of-input message still unlocks the band
at once. The lock state drives the decision-directed commands as before.

The rule is there for review row T3: a 64-QAM carrier step of 10 to 12
degrees, just past the tracking detector's range, raised one window over
the threshold and sent the band into blind mode for a window. We measured
the excess in the reference model (``model/unlock_margin.py``, ``make unlock-margin``, 8 seeds,
every 16th symbol of a window for each step, 3,072 cases a setting) with
the band held in decision-directed mode, against the same symbols without
the step. A step lifts the window in which it falls by up to 53,900, and
nearly all of it lands within about 80 symbols of the step, so only a step
in the last 80 or so symbols of a window (offsets 930 to 1,008) spreads it
over two windows. There the second window takes up to 28,000 and both
windows at least 15,900 in the worst case.

.. list-table:: Unlocks on 10 to 12 degree steps, by rule (3,072 cases each)
   :header-rows: 1

   * - Source and thresholds
     - Normal window sum
     - Margin to unlock
     - Worst excess over margin
     - Release 1.2 unlocks
     - Release 1.3 unlocks
   * - bench source (about 32 dB), ``LOCK_THRESH`` 0x4000,
       ``UNLOCK_THRESH`` 0x8000 (bench runs ``pullin``, ``t3step``)
     - 8,129 mean, 8,522 max
     - 24,639
     - 2.19
     - 680
     - 0
   * - about 36 dB, reset thresholds (0x2000, 0x4000)
     - 3,041 mean
     - 13,343
     - 3.93
     - 2,230
     - 4

At the bench's thresholds no sampled step puts both windows over. At the
reset thresholds a step late in a window can: 4 of the 3,072 cases unlock
in release 1.3, against 2,230 in release 1.2. That is a stated limit (review
row T3). The bench's own source does not hold lock at the reset thresholds
at all, since its window sum is close to ``LOCK_THRESH``.

A real loss of lock is now seen one window later. The worst case is a
sustained rise that starts just after a window begins: the first window
over ends about one window later, the second one a window after that, and
the command leaves 22 cycles after the window's last symbol. At the lowest
input rate that sends no loss message (512 valid symbols in every 1,024
cycles) a window lasts 2,048 cycles.

.. list-table:: Worst delay of decision-directed off after a sustained rise, and on after it ends (cycles)
   :header-rows: 1

   * - Rule
     - Input rate
     - Bound for off
     - Off, worst seen
     - On after the rise, worst seen
   * - release 1.2
     - full
     - 2,048 + 22
     - 1,333
     - 1,990
   * - release 1.2
     - lowest
     - 4,096 + 22
     - 2,869
     - 4,038
   * - release 1.3
     - full
     - 3,072 + 22
     - 2,357
     - 1,990
   * - release 1.3
     - lowest
     - 6,144 + 22
     - 4,917
     - 4,038

Relock is unchanged: after the rise ends, the first live window under
``LOCK_THRESH`` locks the band again, at most two windows and 22 cycles
later. The bench's ``t3rise`` case checks both bounds, at full rate and at
the lowest rate. It sees the design only at its ports, reading
``LOCK_STATUS`` every 50 to 100 cycles, so it allows 64 cycles of latency and
256 of read resolution on top: decision-directed off within 3,392 and 6,464
cycles of the rise, and on within 2,368 and 4,416 of its end. The worst it
saw was 2,343 and 4,378 for off.

The top level
-------------

.. list-table:: Units of ``tabla_eq``
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - register port
     - ``eq_reg_port``
     - request/acknowledge port in ``reg_clk``, four-phase handshake crossing
   * - register bridge
     - ``eq_reg_bridge``
     - decodes core accesses, top registers, band accesses over the spine
   * - acquisition sequencer
     - ``eq_sequencer``
     - steps each band through capture, three trials, load and resume
   * - MSE and lock
     - ``eq_lock``
     - keeps each band's MSE and lock state, sends decision-directed commands
   * - memory BIST
     - ``eq_bist``
     - March C- on all twelve SRAMs over the spine
   * - TAP
     - ``eq_tap``
     - IEEE 1149.1 controller with IDCODE, BYPASS and a BIST register
   * - spine stage
     - ``eq_spine_stage``
     - one beside each band: eastbound bus, westbound bus with its queue
   * - reset
     - ``eq_reset_sync``, ``eq_reset_drain``
     - synchronizers and the drain counter

The register port reaches the core through a four-phase handshake: a request
level synchronized into ``clk``, and an acknowledge level synchronized back.
The address, write data and read data are held stable while they cross. A
core reset clears the core's side of the handshake but a raised
acknowledge, which stays up until the request falls, so the two sides
agree about an access across the reset (Clocks, resets and modes). Top
registers answer in the core. A band register is reached by a request on the
eastbound spine and answered by a read reply on the westbound spine.

Memory BIST runs March C- (``up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0``) on all twelve SRAMs at once. The controller broadcasts
one operation per cycle east on the spine, with the address and an all-zero
or all-one data pattern. Each collar compares its SRAM's read data with the
pattern in the next cycle and sets its sticky fail flag on a mismatch. The
flags return west on a 12-bit vector. The controller takes the returning fail
vector until 37 cycles after the last operation, which covers the round trip
to ``u_band5`` (6 + 1 + 2 + 1 + 6 registers) with margin, so a fault in the
last band's SRAM shows before done. It raises done 38 cycles after the last
operation and drops busy two cycles later, at 40. Both the TAP and the
register port can start it.

The TAP synchronizes busy, done and fail into ``tck`` one bit each, so the
controller changes busy alone and at least two cycles away from any change
of done or fail. A start raises busy and clears done and fail in the first
March cycle, two cycles later. Two cycles cover the crossing's maximum
delay of one ``clk`` period, so the arrival windows of the two changes at
the first ``tck`` stage never overlap, and a capture that meets a change
reads the state before or after it, or busy 1. A core reset clears busy and
done at once and fail two cycles later, so a capture that meets it reads
done 0 or the state before it. Assertions in ``eq_bist`` check this order
in every run that starts BIST.

Test
----

Every register is a scan flop, except the reset synchronizers' own stages
and the TAP's registers, which need an asynchronous reset. Clock gates are
``eq_clock_gate`` wrappers around the kit's ICG cell, with the test enable
driven by ``test_mode | scan_en``. ``scan_en`` and ``test_mode`` reach the
flops through buffer trees from the pins, never through registers. Each band
has eight chains of about 762 flops, stitched by location after global
placement. At the top, chain i of the eight ``clk`` chains runs from
``scan_in[i]`` through chain i of every band from west to east, with a lockup
latch in the channel at each band boundary, then returns west through its
share of the top's own ``clk`` flops in the channel and the west block, to
``scan_out[i]`` (about 4,800 flops a chain). Chain 8 holds the 88 ``reg_clk``
registers. Outside the chains stay the four reset synchronizer stages, the 46
TAP registers with an asynchronous reset and the 30 synchronizer flops on
``tck``, listed in each layout's chain report. No chain ends on a
synchronizer's first stage. The flush simulation runs in zero delay, so it
does not show a lockup latch of the wrong polarity; shift-mode hold timing
covers that.

Carrier pull-in run
~~~~~~~~~~~~~~~~~~~

The bench's ``pullin`` run checks the pull-in of every band after lock. Bands
0, 2 and 4 run 64-QAM and bands 1, 3 and 5 16-QAM, on random symbols at three
quarters of the nominal levels, so that a turned corner point stays inside
the 8-bit sample, with uniform noise of -2 to 2 on each rail (an SNR of about
32 dB). From capture on the carrier phases of bands 0 to 5 are 0, 40, 30,
-40, -30 and 30 degrees (``+capture=`` sets one phase for every band), so the
64-QAM bands capture at the stated limit of either sign. Every
starting set has its tap at 5,461 (4,096 / 0.75), and the lock and unlock
thresholds are 0x4000 and 0x8000. After acquisition every band must lock in decision-directed mode within 16,384 cycles, and 1,024 cycles
later the bench finds each band's quarter turn and LLR lag from the bits, as
the FEC decoder would. Both then stay fixed.

The input of every band then changes nine times, every 6,144 cycles: phase
steps of +10, -10, +20, -20, +30 and -30 degrees, then a carrier offset of
+0.001 turn per symbol, none, and -0.001. Each change must leave
the band locked in decision-directed mode with its last MSE window below the
lock threshold 4,096 cycles later. Over the next 2,048 cycles it must stay
locked, and at most one decoded symbol in 1,000 may differ from the sent
bits at the turn and lag found at first lock, so a quarter-turn slip fails.
``+steps=`` runs a chosen list of step sizes alone. The ``acq30`` test,
in one simulation with ``acq16``, starts all six bands at 64-QAM on random
symbols at 0.78 of the levels, each sent as itself and then as the mean of
it and the next, with Gaussian noise of 32 to 36 dB and carrier phases of
+30, -30, +26, -23, +28 and -21 degrees, from starting taps of 5,251, and
every band must lock within 16,384 symbols of its first captured symbol. In the bench's list the
run follows ``lockreplay`` in one simulation, since sign-off takes at most
twelve runs. ``model/pull_in.py`` runs
the same schedule in the reference model, and ``--sweep`` measures the
pull-in range (Phase detector and pull-in).

Mutants that no port shows
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutation check leaves six changes alive in its current draws
(releases 1.1 and 1.2, r14 and r16, the same mutants), three at the top and
three in the partition. None of them
changes a value at a port or in a register that the register map defines
while ``scan_en`` and ``test_mode`` are low, so we answer them here and not
with a bench test. Each passes the bench's twelve runs in sign-off's check,
and each passed the sequences below when release 1.0's draw left it alive.
That draw also left the rotator's cosine kept for one cycle through a
restart (``rtl/eq_carrier.sv``), which the current draw does not hold: a
restart follows at least 16 cycles without a token, and the first replayed
token uses the coefficient of the sixth cycle after it or later.

Top, ``rtl/eq_band_ctrl.sv`` line 290, the step-done event held high in a
trial's tail (``u_band2``)
   The band then sends its last step-done message again in each cycle of
   the 16-cycle tail drain, before the real one. Each copy carries the code
   of the step before, and the sequencer takes a step-done message only when
   its code matches the command in flight, so it drops them. The lock unit
   and the bridge do not read step-done messages. What is left is traffic on
   the westbound bus. Bands 0 and 1 send their own messages up to about 17
   cycles later, which the spine allows, since passing traffic goes first
   (``interface.rst``, Collisions) and the round trip stays under 30 cycles
   (``interface.rst``, Register port). We read band 0 and band 1 registers
   back to back through two acquisitions of band 2, 84 reads, and each read
   took 8 ``reg_clk`` cycles, with the change and without it.

Top, ``rtl/eq_spine_arbiter.sv`` line 61, bit 27 of the data of sequencer messages
   A band reads only ``acq_cmd``, bits 2:0, from an acquisition message. The
   other bits reach its ``cfg_wdata`` pins and boundary register, but
   ``MODE`` and the starting sets load that register only on a register
   write, and a write brings its own data in the same message.

Top, ``rtl/eq_band_ctrl.sv`` line 444, no reset of the loss-of-input slot (``u_band0``)
   In reset the slot takes its next value from the logic that sends it.
   From the first reset cycle on the band is not live and has no read reply
   or step-done message waiting, so the slot is empty from the second reset
   cycle. The synchronizer holds the core reset for at least two cycles for
   a pulse of any length, and the spine passes it on in full. A message that
   the band forms in its first reset cycle stops at the output boundary,
   which is in reset, and the top's core logic stays in reset for 24 more
   cycles in any case (Clocks, resets and modes). We let band 0 run live on
   40 symbols, so that its first loss window ends in a loss message, and
   pulsed ``rst_n`` for 0.2 ns, two cycles and 12 cycles, starting from 8
   cycles before that message to 4 cycles after it. ``ACQ_STATUS`` and band
   0's ``STATUS`` read zero after the drain in all 39 cases.

Partition, ``rtl/eq_band.sv`` line 112, bit 16 of the reset value of the write data boundary register
   The valid and write flags of the same boundary stage reset with it, so
   the reset value does not go with a write. Only with ``test_mode`` or
   ``scan_en`` high do the starting-set clock gates open in the first cycle
   after reset and take it. We held a write to a starting set of each band
   through a 12-cycle core reset. Each read back as written, with set 0 at
   its reset values.

Partition, ``rtl/eq_tap_update.sv`` line 124, the update condition of tap 6 stuck high
   The tap register is clocked through the tap gate, which opens only for
   reset, a restart or an update that is due. Reset and restart take
   precedence in the register, so the update condition is read only when it
   is high anyway. The register would take a step on other cycles only with
   the gate's test enable high.

Partition, ``rtl/eq_band_ctrl.sv`` line 273, the load of the best taps reports through the trial's branch
   The step-done value of ``LOAD_BEST`` is then formed as at a trial's end.
   Its step code is still that of ``LOAD_BEST``, and its set field is still
   the best set. The cost sum holds the cost of set 2 up to the load, and
   set 2 becomes the best only with a cost below the best before it, so
   the sum is not below the best cost and the trial's comparison fails.
   The value formed at the end of a trial's first drain is replaced in the
   tail before it is sent. This holds while the band steps through
   ``CAPTURE``, ``REPLAY`` of sets 0 to 2 and ``LOAD_BEST`` in that order,
   which is the only order the sequencer sends (Acquisition). The clean runs
   include sets 1 and 2 with equal costs.

Sizing
------

``NUM_TAPS`` (3 to 7, 5 planned) is set after the first synthesis to bring
the partition nearest 50,000 cells. The count and the choice are recorded in
``runs/``.

Seven taps, the largest setting, give the partition 34,257 cells, and the
plan's estimate of 50,000 is not reached: the estimate assumed wider
multipliers than the number formats above need (``runs/r01_sizing.rst``).
The top's own logic is 6,034 cells against 30,000: its units are control
and a narrow spine, and all of the arithmetic is in the partitions. What
sets the size is the datapath of one band at seven taps, six times over.
We neither pad the design nor cut its function to meet the estimate, so the
planned size is corrected to what the layouts hold.

.. list-table:: Planned size against the final layouts (r16)
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Placed cells, routed layout
   * - ``eq_band``, each
     - 50,000
     - 35,197
     - 38,692
   * - ``tabla_eq``, own logic
     - 30,000
     - 6,034
     - 10,099
   * - whole block (six partitions and the top)
     - 330,000
     - 217,216
     - 242,251
   * - spare cells, not counted above
     - none
     - none
     - 574 in each partition, 252 at the top, 3,696 in all

Placed cells are the routed layout's logic cells, without fill, well taps
and spare cells: scan flops, buffers from repair and the clock trees, and
hold buffers come on top of synthesis. Twelve SRAMs come in addition. Spare
cells are no logic of the function, so they count toward neither the
estimate nor the sizing parameter (see Spare cells).

Floorplan
---------

The die is a strip of about 6:1. The top's own logic sits at the west end
beside the west-edge pins (clocks, resets, register port, TAP and scan). The
six partitions follow in a row, all in R0, 2 um apart. A plain channel of
9.984 um, the 10 um rounded down to the 0.048 um track grid, runs along
the south side of the row from the west block to the east end. It
carries every east-west net of the top on M4 and M6, with the spine
registers, lockup latches, repeaters, clock buffers and well taps in its
rows. ASAP7's M7 is vertical and the partitions own M1 to M6, so nothing of
the top runs east over a partition. The channel gives 364 tracks on M4
and M6 together, so the spine is one eastbound bus and one westbound bus of
about 60 bits each.

Regions hold the top's own logic in the west block and each spine stage in
the channel under its own band, where its clock tap is. They name the
registers by module; the logic cells between them, which synthesis leaves
without a module name, join the region of the nearest register through the
netlist (``flow/groups.tcl``). The regions guide global placement only and
are dropped once the cells are legal, so buffers that later steps add go
wherever there is room. Left free, the placer had spread the top's logic
and the spine stages over the first half of the channel, the last stage
from 243 to 628 um, and left the west block empty.

Inside the partition the data flow runs north to south. The sample pins and
capture logic sit along the north edge. The two SRAMs are stacked on the
east edge, flush with the core edges, both with their pins facing west into
open core. The FIR and tap update form the middle band, taps in a row from
west to east, with the error unit at the end nearest the rotator. The
rotator, carrier loop and demapper sit below. The LLR, spine and scan pins
share the south edge, which faces the channel. The outline is derived from
the synthesized cell area at 63% utilization and is recorded here at RTL
freeze.

A strip of 23 rows (6.21 um) runs along the north edge of the top, over the
partitions, to hold a buffer for each sample port. 22 rows are what an M8
pair of its own needs (see the power grid below), and the 23rd keeps the
outline at its frozen height with the channel at 9.984 um. At 6 rows its
supply was fed only along M6 and dropped 22.6% (``runs/r08_top_grid.rst``).
Each top port sits straight over or under the partition pin that it feeds, so its net crosses
the strip or the channel without running sideways. Without that, the sample
nets ran along the 1 um margin above the partitions and global routing
overflowed by 3,259. The band's sample data inputs get three delay cells
each inside the partition, because at the fast corner the partition's
boundary registers are clocked up to 50 ps after the top's port clock.

.. list-table:: Outline, fixed at RTL freeze (commit 935836c); the top's height since r08
   :header-rows: 1

   * - Item
     - Size
   * - partition core
     - 104.920 x 105.300 um (390 rows), from (5,108.8 + 444.3 + 1,404.5) um2 / 0.63
   * - partition die
     - 106.000 x 106.380 um
   * - west block
     - 47.088 um wide
   * - channel
     - 9.984 um, 364 tracks on M4 and M6 (10.032 um before r10)
   * - top die
     - 694.656 x 123.660 um, 5.62 to 1 (694.656 x 119.340 um at freeze, with a
       6-row port strip)

The partition's area is synthesized cells plus the growth of the scan flops
plus both SRAMs, over 63%. The top's width is the west block, six partitions
and five 2 um gaps. Its height is the partition, the channel and the port
strip, with the margins that the rows need.

Clock tree
----------

The partition's tree is the tool's own, balanced to 17 ps at SS over its
6,095 registers and two SRAMs, which join the register tree after it is
built. Since release 2.0 each SRAM's clock comes from a clock gate at its
collar (Clock gating, below). The SRAM is alone on the gate's output, and
the gate's clock input takes the SRAM's place: ``flow/cts.tcl`` finds the
gate that drives each SRAM's clock pin, places it at that pin, takes its
clock input off the net before the tree is built, and joins it afterwards
to the nearest leaf of the registers that shared the net, the collar's
among them. Left to the tree builder, the SRAM would go on a macro tree of
its own and be clocked about 150 ps before its registers, as r14 found.

On that leaf the gate's own delay clocked the SRAM late instead: an
``ICGx2`` drives the macro's 25 fF clock pin in 106 ps at SS. Sign-off of
the partition still passed, but its timing view then gave the SRAM's pin
as the latest clock-tree path (287 ps against 216 in release 1.3), the
top's taps balanced the bands' pins against it, and the top missed setup by
89 ps from the scan lockup latches into the bands' scan inputs and by 8 ps
into the sample pins (r23). The stage therefore sizes the gate up to
``ICGx8DC`` (about 50 ps into the pin) and, once the tree stands, moves its
clock input to the tree net within 30 um whose arrival at SS is nearest to
the leaf's less the gate's delay, one or two levels up. The SRAMs are then
clocked at 190 to 205 ps at SS, with the registers' 180 to 202. At the top, ``flow/clock_trunk.tcl`` lays out the trunk and finds its
sinks by query:

- a root buffer by the ``clk`` pin on the west edge, and a feeder of buffers
  every 120 um along the channel to its middle (354 um);
- a balanced tree from there: one buffer for each half of the row, by the
  clock pin of the half's middle band and one M9 pitch aside from its tap,
  and a tap beside each band's ``clk`` pin, 108 um (one partition pitch)
  apart. Every tap is the same number of buffers from the middle, and the
  same length of trunk but for the short leg to each half's middle band;
- each tap drives its band's ``clk`` pin and every top clock pin in the
  channel under that band, and the first tap also the west block's. The tree
  builder builds a tree below each tap only, and balances the band's pin by
  the insertion delay that the partition's timing view gives (about 205 ps
  at SS), so the spine stage and the partition's boundary registers are
  clocked together. The nets behind the top's clock gates get their trees
  first, so that the taps' trees take the gates' insertion into account;
- ``reg_clk`` and ``tck`` get small trees of their own in the west block.

The trunk's nets take twice the width and spacing and are left alone by
timing repair: slew repair had once split one branch with two buffers,
60 ps late against the other. The tree builder meets the partition's
insertion delay with a chain of buffers at the root of each tap's tree, all
within a few microns, so each chain is laid out along the channel one M9
pitch a buffer, and a strap-pair cell (one M9 pitch by one M8 pitch) that
still holds several clock buffers keeps one and moves the others up to two
cells along the row. That leaves some cells with more than one
(``runs/r10_closure.rst``). The project's clock report
(``make clock-report-tabla_eq``) gives insertion and skew by level at SS and
FF. The ports' budgets count from the mean arrival at the top's registers,
so the bands' own registers are kept within a few picoseconds of it.

Clock gating
------------

Every register that holds its value for long stretches of either workload
loads through a clock gate (``eq_clock_gate``, the kit's ``ICGx2``) on
its own enable. The gate's test enable is ``test_mode | scan_en``, so
every gate is open in ``shift`` and while ``test_mode`` is high. A gate
whose registers have a synchronous reset takes ``!rst_n`` into its
enable, so that the reset still loads them. Release 2.0 gates the
following, each because the breakdown of release 1.3's power showed it
clocked without need (``runs/r22_breakdown.rst``):

.. list-table:: Clock gates of release 2.0
   :header-rows: 1

   * - Registers
     - Enable
     - Held in
   * - each SRAM (the macro's clock)
     - the collar's access enable, a capture write, a replay read or a
       BIST operation
     - sustained traffic, and three cycles in four of a replay
   * - error unit: region terms, their copy of ``z``
     - ``blind_in_two``
     - decision-directed mode
   * - error unit: the four half products of ``z * g``
     - ``blind_in_one``
     - decision-directed mode
   * - error unit: squares, deviations and cost term
     - a valid cost token at that stage
     - every cycle but a trial's last pass
   * - band control: cost term, cost sum, three trial costs, window value
     - a cost token; a restart or cost token; the end of the set's trial;
       a window's end
     - live traffic
   * - capture: the held symbol
     - the first symbol of each capture word
     - everything but a capture
   * - spine stages: eastbound message, read, done, loss and window slots,
       westbound message
     - a message in, a message of that kind from the band, a message out
     - between messages
   * - spine arbiter: eastbound message; bridge: band message, read data
     - a grant; the access's decode; the decode or the reply
     - between messages

The multi-modulus stages compute values that only blind mode reads. Gated
on ``dd_mode`` alone they would hold the values from when the band locked,
and the first two blind errors after a band unlocks would come from them
and reach every tap (review row P1). So each stage wakes a pipeline depth
ahead of its use. Decision-directed mode ends on a reset or on an
acquisition command other than ``DD_ON``, one cycle after the band's
boundary register holds it. The product stage is read one cycle after it
loads, so its enable is ``blind_in_one``, which is high while the band is
in blind mode or the boundary registers hold a reset or such a command.
The region stage is one cycle earlier still, so ``blind_in_two`` adds the
reset pin and the command at the band's pins. Both stages therefore hold
fresh values whenever a blind error is formed. The cost stages load
exactly when their stage holds a valid cost token, which is the only case
in which the band control reads the cost term.

Every gated register holds the value that it would hold ungated whenever
it is read, so the gates change no port of ``tabla_eq`` in any cycle.
``make port-compare`` shows that over every bench run against release 1.3's
RTL with release 2.1's mends applied (``tests/port_compare/reference_mends.patch``),
and fails on ``tests/faults/late_wake.patch``, which wakes the region stage
one cycle late. The level mean ``L`` of the region decision is not gated,
since it loads on every valid token.

The SRAM's clock structure is the gate at the collar, its clock input on
the tree one gate delay ahead of the collar's leaf, and the SRAM alone on
its output (Clock tree, above). Sign-off times what the gate moves in every
mode: hold at the SRAM's pins, and the BIST read-compare path from the
SRAM's output to the fail flag.
Each gate's enable is timed as a clock-gating check, setup at SS and hold
at FF, in every mode. BIST runs at the core clock through the SRAM's gate
(the bench's ``bist`` runs, on the RTL and on both netlists), and the
scan flush and the four-state reset run pass through every new gate.

Synthesis keeps every other enable as a multiplexer in front of its
flops. Those registers either load on nearly every cycle of both workloads
(the FIR, the tap update, the carrier loop) or are under eight bits wide,
where a gate costs about what it saves. The product multipliers stop
switching in decision-directed mode, since both their operands (the region
terms and their own copy of ``z``) are held. The region's squares still see
``z`` in every cycle. Isolating them would put a gate into the region
decision's path, which has to close at 1.35 GHz (review row R2), so it was
not done. Every other multiplier's result is used in every cycle.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix found after the base
layers are made can be made in metal alone. The changes that a block like
this takes after tapeout set the group. A window that must be seen twice
before the band unlocks (review row T3) is a flop and a few gates per band:
a register that remembers the last window, an AND into the unlock term and a
hold-or-load selection in front of the register. A new reset value or a
register field at the top is a flop and a tie cell. A threshold, a sign or a
saturation in the carrier loop or the error unit is a compare bit, an
exclusive OR and a two-way selection. A slow or long spine net takes an
inverter pair or a repeater. Each group therefore holds:

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - For
   * - ``SDFHx1`` (the design's register)
     - 2
     - state, reset values, register fields
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - control terms
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-way selection (with an inverter), hold or load
   * - ``XOR2x2``
     - 1
     - sign, compare bit
   * - ``INVx2``
     - 2
     - polarity, selection
   * - ``BUFx4``
     - 1
     - repeater on a long net
   * - ``TIEHIx1``
     - 1
     - a new constant one
   * - ``TIELOx1``
     - 1
     - holds the group's inputs (its net can also give a new constant zero)

Every cell is LVT, the threshold of the registers and of most of the logic.
A metal fix cannot change a cell's threshold, and SLVT would leak about
seven times as much at SS for cells that do nothing until they are used.
The gates are the x1 and x2 sizes that synthesis uses most, and the group
takes 6.80 um of row (1.84 um2), laid out in two abutting rows.

.. list-table:: Spare groups by level (the layout figures are r16's)
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Spare cells
     - Area
     - Utilization, 1.1 to 1.2
   * - ``eq_band``
     - 41
     - a 6 x 5 grid over the logic west of the SRAMs, 4 by the carrier loop
       and rotator, 3 by the error unit, 3 by the band control, 1 by the
       capture logic, and since release 2.0 1 in the rows between the two
       SRAMs
     - 588 (1.5% of the partition's cells)
     - 77.1 um2
     - 67.0% to 67.7% (1.2)
   * - ``tabla_eq``
     - 18
     - one by each of the sequencer, the register port, the BIST
       controller and the TAP, two by the MSE and lock unit, two in the
       channel under each partition
     - 252 (2.4% of the top's own cells)
     - 33.1 um2
     - 81.3% to 81.3%

Utilization is cells and SRAMs (at the top, partitions) over the core, at
the frozen outline. ``flow/spares.tcl`` finds each unit's region from the
places of its registers after global placement. It splits them into as many
slices as the unit gets groups, along the unit's longer side, and puts a
group at the centre of each slice, on the nearest two free rows. Grid
groups sit at the centres of the grid's cells, the partition's last group
in the middle of the rows between its two stacked SRAMs, and channel groups at a
quarter and three quarters of each partition's width, off the rows of the
clock trunk and its taps. The groups are fixed before timing repair, so
every later step (repair, the clock tree, fill, the ECO) places around them.

The farthest logic cell of the partition is 19.5 um (Manhattan) from its
nearest group (r16), and every group holds every type. In release 2.0 the
SRAMs' clock gates drew the collar registers, and with them the capture
group, about 4 um west, which left tap-update logic between the SRAMs
20.8 um from a group, so that space got a group of its own (r22). The top's farthest cell in
the west block and the channel is 31.6 um from one. The port strip over the
partitions, which holds only the sample ports' buffers, is up to 125 um
from the channel's groups, and a change there would take a repeater from
the channel. At SS, with the platform's wire estimate of 32 ohm and
0.17 fF per um, 19.5 um of wire is 3.4 fF: it adds about 17 ps to a spare
``NAND2x1`` that drives it and 4.5 ps to the group's ``BUFx4``, of which the
wire's own resistance gives 1 ps. At 31.6 um the same figures are 28 ps,
7 ps and 3 ps. A fix on a path with less slack than that goes through the
group's buffer. The floorplan check (``scripts/check_floorplan.tcl``) holds
each routed level to these distances: 20 um in the partition and 35 um at
the top.

Wiring follows from what a metal fix has to cut and join:

- Every input of a group is tied to the group's own ``TIELOx1``. A fix cuts
  the pins it needs off that net, and no net of the design runs to the
  group, so none has to be cut.
- Outputs stay open, so an unused spare drives nothing and is never timed.
- Flop clocks join the level's clock before the tree is built, so the tree
  builder hangs each on its nearest ungated leaf and balances it with the
  rest. A fix that uses a spare flop then adds no load to the tree and
  moves no clock arrival, which a flop joined to a leaf later would do.
  The ASAP7 scan flop has no reset pin, and a reset value is made with a
  spare gate in front of ``D``, as in the design.
- Spare flops join no scan chain. ``D``, ``SI`` and ``SE`` are tied low,
  so a spare flop holds zero in every mode and the chains, their lengths
  and the flush are those of release 1.1. A fix that uses one can stitch
  it into the chain of its nearest neighbour in metal (``SI`` from that
  register's output, ``SE`` from the enable tree next to it) or leave it
  untested; the fix's own record says which.
- Gates and ties are ``dont_touch``, so timing repair neither sizes nor
  removes them. Flops are not, since the tree builder stops at a
  ``dont_touch`` sink. They have no timing path of their own, so repair
  leaves them as they are, and each stage's report counts the spares and
  their ties.

Release 1.3 made the T3 fix this way in the top's west block, with 50
spare cells of six groups (``doc/releases.rst``). Release 2.0 carries that
rule in the RTL, so its top has all 18 groups unused again.

Power grid and IR drop
----------------------

Supply enters from bumps on a 50 um pitch over the whole outline, VDD and VSS
alternating, landing on M9. The top's grid is M9 vertical and M8 horizontal
straps, with stacked vias down to the partitions' M6 supply pins and to the
top logic's own M5 and M6 straps. Partitions have M1 and M2 rails with M5
vertical and M6 horizontal straps, denser over the multiplier band.

Bumps sit on a 50 um grid centred on the die, 14 columns by 3 rows, 21 for
each rail. VDD takes the south-west bump and the nets alternate along rows
and columns. A bump at this pitch is taken as half the pitch across, 25 um,
which leaves 25 um of clearance to its neighbours, and its pad on M9 as two
thirds of the bump, 16 um. The top's M9 straps repeat every 5.4 um for each
net, 1.7 um wide and 1 um apart, so every pad covers at least two whole
straps of its own net (16 um is more than 2 x 5.4 + 1.7 um) wherever the
array falls. Sign-off feeds each bump along the centre line of each M9 strap
of its net that lies whole under its pad, at points one strap width apart.
``scripts/bumps.tcl`` finds those straps in the routed top and writes them
to ``signoff/tabla_eq.bumps.toml``, and is run again whenever the outline or
the grid changes. The channel's M6 pair lies under an M8 VSS strap, so the
channel's VDD has an M6 strap of its own under a 0.6 um M8 VDD strap. The
port strip has an M8 pair of its own, 1.2 um straps 1 um apart, over the
pattern's VDD strap of M6 and an M6 VSS strap of its own.

M8 straps over the partitions lie over every other pin pair, one net each:
a VSS and a VDD pin lie 0.384 um apart, and the kit's deck wants long M8
wires 1 um apart (M8.S.8). Narrower M8 over every pin and M7 straps across
them were both tried and both break the deck (``runs/r08_top_grid.rst``).

Each M6 supply pin of the partition is defined as the abutting pieces
through which its own M5 straps draw current: one M5 strap pitch (5.4 um)
each, centred on an M5 strap of the same net, the first and last running on
to the pin's ends (``flow/pin_pieces.tcl``, in the partition's grid stage,
which finds the straps by query). The metal is unchanged; only the pin
shapes are cut, and the partition's DEF and the abstract written from it
agree. The pieces of one pin meet at the partition's one node in sign-off's
solve, which stands for the partition's own grid: the partition's drop
from its pins is judged in its own run against 0.7%, the top's from the
bumps to the pin pieces against 1.7%, and the two add to at most 2.4% at
the virus power (3% at 1.25 times). With whole pins, the solve took each
partition's current in along one line across its middle and read 2.8% at
the top (``runs/r08_top_grid.rst``); with the pieces it reads under 0.8%.
The top's grid generator lands its vias on one shape of a pin row only, so
the top's own flow reads a copy of the abstract in which each row of pieces
is also whole, over the same metal (``scripts/pin_rows.py``); sign-off and
the hand-off read the pieces.

The requirement bounds static drop at 3% of 0.7 V per rail at 1.25 times the
virus power. Drop scales with current, so the bound is 2.4% at the virus
power itself, which sign-off measures. Drops add across the hierarchy, so we
give 0.7% to the partition (from its M6 pins) and 1.7% to the top (from the
bumps to the partition pins and in its own logic).

.. list-table:: Static drop by level and rail, sign-off at virus power (r24, release 2.0, commit 67a49c4)
   :header-rows: 1

   * - Level, rail
     - At virus power
     - At 1.25 times, scaled
     - Share, at virus power
   * - ``eq_band``, VDD
     - 0.469%
     - 0.586%
     - 0.7%
   * - ``eq_band``, VSS
     - 0.489%
     - 0.611%
     - 0.7%
   * - ``tabla_eq``, VDD
     - 0.569%
     - 0.711%
     - 1.7%
   * - ``tabla_eq``, VSS
     - 0.654%
     - 0.818%
     - 1.7%
   * - worst partition plus worst top
     - 1.143%
     - 1.429%, against 3%
     - 2.4%

Static drop is linear in current, so the figures at 1.25 times the virus
power are the measured ones scaled by 1.25. The partition's drop is taken
from its pins, the top's from the bumps to the partition pins' pieces and
in its own logic. The sustained workload reads lower at both levels: 0.430%
(VDD) and 0.449% (VSS) in the partition, 0.503% and 0.577% at the top, where
each partition counts with its own sustained run (``runs/r24_release.rst``).
Release 1.2 and 1.3 read 0.499% and 0.522% in the partition and 0.600% and
0.679% at the top (r16, r21); the clock gates lowered every figure with the
power. Release 1.1 read 0.471% and 0.505% in the partition and 0.690% and 0.649% at
the top at virus power (r14), release 1.0 0.511% and 0.488% and 0.587% and
0.718% (r12); r16 explains what the spares moved. Every power and drop figure
rests on the SRAMs' estimate, 2.3 mW of the partition's 40.42 mW at virus
power since release 2.0 (8 mW of 47.60 before), and on the SRAM's
typical-only model, so each is an estimate in that part.

Hot spots
~~~~~~~~~

``make ir-maps`` draws each level's map from sign-off's pin voltages
(``doc/images/ir_LEVEL_WORKLOAD.png``, VDD above VSS, the colour scale from
0 to the level's share: 4.9 mV in the partition, 11.9 mV at the top) and
lists each rail's worst pins at least 20 um apart. The spots below are
those of release 1.0's maps at virus power (r12). Release 1.1's maps (r14)
show the same kinds of spot: at the top the clock buffers of band 1's tap
tree in the channel (0.690% VDD at ``clkbuf_2_0_0_clk_tap_11081``, 181.9 um;
0.649% VSS at ``clkbuf_leaf_3_clk_tap_11081``, 230.5 um) and the trunk's
``clk_middle`` (0.592%), in the partition clock buffers along its north edge
(0.505% VSS at ``clkbuf_leaf_114_clk``, (84.4, 96.7) um).

.. list-table::
   :header-rows: 1

   * - Level, place
     - Drop, VDD / VSS
     - Cause
     - What the grid or the clock-buffer placement does
   * - top, channel under band 1, x = 203 to 226 um: the tap tree of
       band 1 (``clkbuf_7_1__f_clk_tap_1``, ``clkbuf_leaf_3_clk_tap_1``)
     - 0.54% / 0.72%
     - clock buffers: the root chain of a tap tree, which meets the band's
       insertion delay with up to eight buffers
     - the chain is laid out one M9 pitch a buffer along the channel, and a
       strap-pair cell with several buffers keeps one and moves the rest up
       to two cells along the row
   * - top, channel, the trunk's buffers ``clk_half_0`` (192.6, 3.0),
       ``clk_middle`` (354.6, 3.0), ``clk_half_1`` (516.6, 3.2)
     - 0.59% / 0.62%
     - channel and clock buffers: the trunk's strongest buffers sit in the
       channel, whose VDD is one M6 strap under a 0.6 um M8 strap
     - the channel has a VDD strap of its own on M6 and M8, and each half
       buffer stands one M9 pitch aside from its tap
   * - top, channel under bands 0, 3, 4 and 5 (``clkbuf_leaf_13_clk_tap_0``
       at 122.4 um, ``clkbuf_7_0__f_clk_tap_4`` at 538.2 um, and the like)
     - 0.56% / 0.67%
     - clock buffers of the other taps' trees, as under band 1
     - as under band 1
   * - top, foot of the west block (63.0, 8.9), ``clkbuf_4_0__f_clk_tap_0``
     - 0.54% / 0.36%
     - clock buffers: the MSE registers' clock gates and their trees, up to
       nine buffers under one strap pair
     - the same spreading; moving them further cost skew and setup
       (``runs/r10_closure.rst``)
   * - top, port strip, y = 122.8 um (``input846``, ``input880``)
     - 0.54% / 0.30%
     - port strip: the sample ports' input buffers, a row of strong cells
       along the north edge
     - the strip has 22 rows and an M8 pair of its own, 1.2 um straps 1 um
       apart (``runs/r08_top_grid.rst``: 22.6% before)
   * - partition, (63.4, 80.7), ``rebuffer3119``, just north of the dense
       band
     - 0.51% / 0.49%
     - grid: a repeater just north of the multiplier band, where the M6
       pitch is the regular 5.4 um
     - the multiplier and tap-update band (30% to 72% of the height) has an
       extra M6 pair halfway between the regular ones
   * - partition, (13.3, 90.5), ``clkbuf_leaf_9_clk``
     - 0.43% / 0.48%
     - clock buffers at the west end of the capture logic
     - the partition's tree is the tool's; the spot is under its share

No spot was cleared by lowering the clock or by weakening the virus. Each
fix was followed by timing at SS and FF in every mode:

.. list-table:: Timing after each fix of the grid or of the clock buffers
   :header-rows: 1

   * - Fix
     - First run with it
     - Setup / hold
   * - the strip's own M8 pair and 22 rows
     - r08, then r09's sign-off
     - flow after routing: SS +18.3 / +24.5 ps, FF +193.7 / +5.2 ps;
       sign-off, every mode, SS and FF: +8.9 / +5.4 ps
   * - the partition's pins in pieces (the metal unchanged)
     - r10, then r11
     - the partition's sign-off in r11: +23.8 / +10.0 ps
   * - the clock trunk, its chains one M9 pitch a buffer, the rest spread
       up to two cells
     - r10, then r11
     - sign-off, every mode, SS and FF: +12.3 / +11.2 ps
   * - all of them, the releases
     - r12, r14, r16
     - below (r16)

.. list-table:: Sign-off's slack by mode and corner at release 2.0 (r24, ps, setup / hold, port paths included; ``scripts/slack_table.py``)
   :header-rows: 1

   * - Level, corner
     - ``func``
     - ``shift``
     - ``mbist``
   * - ``eq_band``, SS
     - +20.5 / +24.5
     - +4,696.1 / +24.5
     - +20.5 / +24.5
   * - ``eq_band``, TT
     - +154.2 / +17.6
     - +4,783.8 / +17.6
     - +154.2 / +17.6
   * - ``eq_band``, FF
     - +202.7 / +10.5
     - +4,832.4 / +10.5
     - +202.7 / +10.5
   * - ``tabla_eq``, SS
     - +42.2 / +31.3
     - +2,309.5 / +31.3
     - +42.2 / +31.3
   * - ``tabla_eq``, TT
     - +137.2 / +17.8
     - +2,369.4 / +17.8
     - +137.2 / +17.8
   * - ``tabla_eq``, FF
     - +184.5 / +10.3
     - +2,401.9 / +10.3
     - +184.5 / +10.3

The top's shift setup is set by ``tdo``, launched on the falling edge
against its 2.5 ns output delay. Release 1.2's figures (r16, also 1.3's)
were +28.3 / +8.6 ps in the partition and +32.2 / +10.6 ps at the top; the
partition's worst setup at SS is now the error power's adder, whose
placement the clock gates moved. Release 1.1's figures are in r14, and
release 1.0's table (r12) held only the register-to-register setup items.

Virus margin
~~~~~~~~~~~~

``scripts/power_ratio.py`` takes each level's switching power from
sign-off's runs of both workloads and counts the top as six partitions plus
its own logic. At release 2.0 (r24), the virus gives 6 x 15.938 + 0.934 =
96.56 mW of switching power and the sustained run 6 x 11.406 + 0.901 =
69.34 mW, a ratio of 1.393 against at least 1.3 (1.353 at releases 1.2 and
1.3, r16 and r21, and 1.355 at release 1.0, r12). Every clock gate of
release 2.0 saves at least as much in sustained traffic as at the virus,
so the ratio rose with each (``runs/r22_breakdown.rst``). The bench's virus run checks,
over the whole span that power is taken from, that each band's window sums
stay at their acquisition level and equal the model's, that at least 75% of
the sample bits toggle in every cycle, and that every band is still in a
replay trial at the span's end. Each band captures its block before the
span and replays it from its SRAMs throughout.

Two bench runs give the activity for power. The sustained run carries
64-QAM traffic on all six bands once they are locked, and its window is the
one over which it measures ``lane_gbps``. The virus keeps every band adapting
at once on maximum-toggle samples: full-scale pseudo-random symbols with the
whole sample word inverted on alternate cycles, the step held at its largest
(``MODE.step_hold``) and a trial restarted every 128 symbols
(``MODE.short_trials``), with four passes per trial so that replay runs for
most of the run. An inverted word on every cycle alone would be a tone that
the equalizer fits within a few hundred symbols, after which the error and
update arrays stop switching. The bench checks that at least 75% of the
sample bits toggle each cycle and that the error power stays at its
acquisition level. Each run prints the window that power is taken over
(``FIGURE power_from_ns`` and ``power_to_ns``). The virus's switching power
must be at least 1.3 times the sustained run's. At the top, each partition
counts with its own run's power, so the ratio is six times the partition's
figure plus the top's own, for each workload.

Release 2.0 recovers power at both workloads. Its targets are for the
whole block, from the top's runs that count each partition with its own
run: at most 191.54 mW in sustained traffic (80% of release 1.3's
239.43 mW) and at most 261.82 mW at the virus (90% of 290.91 mW). They stand
in the power script (keys ``power_sustained`` and ``power_virus``), not as
sign-off goals, because a goal on ``power_mw`` would be read by both
workloads' runs. Release 2.0 draws 182.05 and 245.77 mW (r24); the
partition draws 29.82 and 40.42 mW of it, against 39.03 and 47.60 at 1.3.
Setup slack at SS stays at +10 ps or more at both levels, where recovery
would stop.

Each SRAM is estimated at 4 mW at one access per cycle, so at 4 mW times
its access rate in a workload. The figure is an estimate, like the SRAM's
typical-only timing model. Sign-off charges each SRAM its Liberty power on
the clock edges that it sees, 1.345 pJ on each rising and each falling
edge, its leakage of 0.129 mW, and the 0.225 mW that ``power.macro_mw``
adds (set in release 1.0, when the clock ran on every cycle and this
brought 3.775 mW to 4 mW). Since release 2.0 the SRAM's clock runs only in
cycles with an access, so the charge is about
0.354 + 2 x 1.345 pJ x 1.35 GHz x rate = 0.354 + 3.63 x rate mW (plus a
little on its outputs), which is at least 4 mW x rate for every rate up to
0.95 and within 0.4% of 4 mW at one access per cycle. No workload here
comes near that rate.

The rate is counted from the power run's own activity: the duty of the
SRAM's enable pin (``ce_in``) over the window that power is taken from.
The bench cannot count it, since it judges at the ports. A replay reads
each SRAM every fourth cycle, but short trials pause after every 128
symbols, so the virus's rate is 0.216, not 0.25. The power script
(``scripts/power_ratio.py``, key ``sram_estimate``) compares each SRAM's
charge with the estimate in both workloads:

.. list-table:: SRAM charge against the estimate (r22, partition, each SRAM)
   :header-rows: 1

   * - Workload
     - Access rate
     - Estimate
     - Charged by sign-off
   * - virus
     - 0.216
     - 0.866 mW
     - 1.152 mW
   * - sustained
     - 0
     - 0
     - 0.354 mW
   * - release 1.3, either workload (clock on every cycle)
     - as above
     - as above
     - 3.99 to 4.00 mW
