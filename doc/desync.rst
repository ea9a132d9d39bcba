Desynchronizer
==============

Every channel of the demap path has its own store, a numerically
controlled oscillator (NCO) that paces its output bytes, and a second-order
phase filter that sets the NCO's increment from the store fill. The filters
are computed by FILTER_ENGINES time-shared engines. An arbiter sends the
bytes requested by the NCOs on ``trib_out``, at most one a cycle. The byte
rate is set by the NCOs alone, and the engine count sets only how often an
increment changes. The arithmetic below is exact, and the RTL and the
reference model (``model/lmap_model/desync.py``) must agree on it bit for
bit.

.. list-table:: Fixed values
   :header-rows: 1

   * - name
     - value
   * - clk period
     - 7.518 ns
   * - NCO width
     - 28 bits
   * - channel update length U
     - 16 cycles
   * - FILTER_ENGINES E
     - 1 (legal 1 to 6), set from the first synthesis count
   * - update period of a channel
     - ceil(12 / E) x U cycles (192 for E = 1)
   * - FILTER_GAINS reset value
     - 0x75 (proportional shift 5, integral shift 7)
   * - pending bytes a channel
     - at most 2
   * - ``trib_out_wait`` limit
     - 15

NCO
---

The NCO of a running channel adds its increment to a 28-bit accumulator in
every clk cycle. The carry out of the addition requests one output byte, and
the accumulator keeps the sum modulo 2^28. The addition and the carry
complete in one cycle, and this loop must not be pipelined.

The nominal increment is round(R x 7.518 ns x 2^28 / 8) for a tributary
rate R, so a carry comes on average once every 8 / (R x 7.518 ns) cycles.
One increment step is 0.089 ppm of a DS3, so 1 ppm is resolved.

.. list-table:: Nominal increments
   :header-rows: 1

   * - rate
     - R
     - nominal increment
     - steps a ppm
     - cycles a byte
   * - DS3
     - 44.736 Mbit/s
     - 11 285 203
     - 11.29
     - 23.79
   * - E3
     - 34.368 Mbit/s
     - 8 669 748
     - 8.67
     - 30.96
   * - E4
     - 139.264 Mbit/s
     - 35 131 046
     - 35.13
     - 7.64

Phase detector
--------------

Each channel counts W, the information bits that the demapper has written
into its store, and K, the carries that its NCO has made and the arbiter has
accepted. W counts the information bits of a byte that is on the
partition's ``sdh_in`` pins in cycle t from cycle t + 6. The store fill is
W - 8K bits. The fill target is half the store:
256 bits of 512 for DS3 and E3, 1024 of 2048 for E4.

The filter input is not the fill at an arbitrary time, because the fill
swings with the position in the container row (section and path overhead,
fixed stuff, whole bytes). It is latched once for every justification
opportunity, when the demapper reports the opportunity's event, with W
counting every information bit of the container byte that holds the S bit
and of all bytes before it. That position is the same in every row, so the
latched value carries no row-position swing. The latch takes W, K and
acc[27:25] as they stand in the second cycle after the event is on the
partition's ``evt_demap`` pins, before that cycle's NCO addition. The three most significant
bits of the accumulator are subtracted as well, since they give the part
of the next output byte that is already due. The latched error is::

    e = sat12(W - 8K - acc[27:25] - target)

where sat12 saturates to a 12-bit signed value (-2048 to 2047). A
justification therefore enters the filter as a one-bit phase step: an
opportunity that carries stuff writes one bit less than one that carries
data, and the next latched e is one lower. The filter spreads that step
over many updates.

Phase filter
------------

The filter is proportional plus integral. Its gains are right shifts:
Gp = FILTER_GAINS[3:0] and Gi = FILTER_GAINS[7:4]. Every shift is
arithmetic, so it rounds toward minus infinity. Every value of the register
is computed as given, and the fill limits and the loop, ramp and step
figures below hold at its reset value. One channel update, in
this order:

.. list-table:: Channel update
   :header-rows: 1

   * - step
     - operation
     - result width
   * - scale
     - x = e x 2^16
     - 28 bits signed
   * - integrate
     - q = sat24(q + (x >>> Gi))
     - 24 bits signed, 8 of them below the increment's LSB
   * - correct
     - d = sat19((x >>> Gp) + (q >>> 8))
     - 19 bits signed (-262 144 to 262 143)
   * - increment
     - inc = nominal + d
     - 28 bits unsigned

Saturation clamps to the most negative or most positive value of the width.
The integral q uses the value after this update's step. The correction
range of 262 143 steps is 2.3% of a DS3 and 0.75% of an E4, and the
integral alone covers 32 767 steps (2900 ppm of a DS3, 930 ppm of an E4),
well beyond the 20 ppm of a legal tributary.

The loop gains follow from the output phase that an increment change moves
in one update period P: 8P / 2^28 bits a step. Per update, the proportional
path corrects kp = 2^(16 - Gp) x 8P / 2^28 of the latched error, and the
integral adds ki = 2^(8 - Gi) x 8P / 2^28 of it to the phase slope. The
damping is kp / (2 sqrt(ki)). The reset gains give kp = 1/256 and
ki = 1/2^18 at E = 3, so the loop is critically damped with a time constant
of 256 updates (16 384 cycles, 123 us, close to one frame). That is short
enough to settle in a testbench run of a few frames and long enough to
spread a one-bit step over several hundred updates. The proportional time
constant does not depend on E, but the integral gain per unit time scales
with 1/P.

.. list-table:: Loop at the reset gains
   :header-rows: 1

   * - E
     - update period P
     - kp
     - ki
     - damping
   * - 1
     - 192
     - 0.01172
     - 1.14e-5
     - 1.73
   * - 2
     - 96
     - 0.00586
     - 5.72e-6
     - 1.22
   * - 3
     - 64
     - 0.00391
     - 3.81e-6
     - 1.00
   * - 4, 5
     - 48
     - 0.00293
     - 2.86e-6
     - 0.87
   * - 6
     - 32
     - 0.00195
     - 1.91e-6
     - 0.71

Phase ramp bound
~~~~~~~~~~~~~~~~

A one-bit stuff event lowers the latched error by one. At the next update
the increment falls by 2^(16 - Gp) + 2^(8 - Gi) steps (2050 at the reset
gains), which moves the output phase by 2050 x 8P / 2^28 = 0.00391 bit in
one update period at E = 3. Until the next event the integral adds
2^(8 - Gi) steps an update, and after it the error has shrunk by what the
output has already moved. The closed loop, with the error latched once a
row (DS3, E4) or once a subframe (E3), reaches its largest phase step a
few updates before the next latch. The values below come from the model's
linear loop (``python3 -m lmap_model.desync``, run in ``model/``), without
byte or bit quantization. The whole step of one bit is delivered, 90% of it
within 380 updates at E = 3, with an overshoot of at most 0.15 bit.

.. list-table:: Largest output phase change per update after a one-bit event, reset gains
   :header-rows: 1

   * - E
     - first update
     - DS3, E4
     - E3
   * - 1
     - 0.01173
     - 0.01183
     - 0.01205
   * - 2
     - 0.00587
     - 0.00597
     - 0.00619
   * - 3
     - 0.00391
     - 0.00402
     - 0.00424
   * - 4, 5
     - 0.00293
     - 0.00304
     - 0.00326
   * - 6
     - 0.00196
     - 0.00206
     - 0.00229

The bound at the reset gains is 0.0043 bit per update for every rate at
E = 3, and 0.0121 bit at E = 1, the engine count of this design.
For each update after an event it is compared with
(inc - inc before the event) x 8P / 2^28. The bound scales with the size of
the step, and in traffic the latched error also moves by the one-bit
quantization of the output phase, so a change of n bits in e at an event
gives up to n times the bound. A justification without the filter would
move the output by a whole bit at once.

Step response
~~~~~~~~~~~~~

The same loop sets how fast a justification is delivered. If the error
were read at every update, the part of a one-bit step not yet delivered
after n updates would be::

    e(n) = (r1 exp(-r1 n) - r2 exp(-r2 n)) / (r1 - r2)

where r1 and r2 are the roots of r^2 - kp r + ki = 0. At E = 1 and the
reset gains, r1 = 0.01064 and r2 = 0.00108, so half of the step is
delivered after 57 updates and 90% after 164. The slow root lies close to
the integral's zero at ki / kp and leaves an overshoot of 0.06 bit, which
decays over about 900 updates. The error is latched only once a row (about
ten updates at E = 1), and between latches the correction follows the
larger error of the last latch, so the real loop is a little faster. The model's linear loop
(``python3 -m lmap_model.desync``) counts the updates from the latch of the
step. A range gives the fewest and the most over the phase of the update
schedule against the latch.

.. list-table:: Updates after the latch of a one-bit step, reset gains
   :header-rows: 1

   * - E
     - half, DS3 and E4
     - 90%, DS3 and E4
     - half, E3
     - 90%, E3
     - largest phase
   * - 1
     - 54 (10 368 cycles, 78 us)
     - 154 (29 568 cycles, 222 us)
     - 48 to 49
     - 134 to 136
     - 1.06 bit
   * - 3
     - 152 to 153
     - 375 to 376
     - 137 to 138
     - 329 to 330
     - 1.14 bit (1.15 for E3)

``+test=ramp`` holds the RTL to this response. It moves the containers of
half of the channels by one byte, which delays their bytes by 12 lane
slots and steps their input phase by about -6.9 bits, and takes the
output phase of each moved channel less that of an untouched twin, in
windows of round(1024 / P) update periods (960 cycles at E = 1). For each
of the 36 windows after the move, ``tests/cases/ramp_response.hex`` gives
the lowest and highest window mean of the model's linear response to a
one-bit step, over a first latch from 0 to one row after the move and over
every phase of the update schedule. The measured phase must lie within
0.75 bit of that range times the step. The tolerance covers the
quantization of the latched error to whole bits, which in the model's
integer loop moves a channel against its twin by up to 0.54 bit
(a -6.9 bit step from 400 random starts), and the 0.03 bit to which a
window's mean is known. A proportional shift one away from 5 moves the
range by at least 1.41 bit at this step and fails. An integral shift one away from 7 moves it by at
most 0.20 bit and passes, because the proportional path sets the speed at
E = 1. These figures come from ``python3 -m lmap_model.desync ramp``.

Update schedule
---------------

Engine e (0 to E - 1) serves channels e, e + E, e + 2E and so on, one
after another, so a round has S = ceil(12 / E) slots of U = 16 cycles. A
free-running cycle counter is 0 in the cycle that ends at the first ``clk``
edge at which the partition's ``rst_n`` is high. Slot s of round k takes
cycles (kS + s)U to (kS + s)U + 15, and in it engine e updates channel
c = e + sE when c < 12. The update reads the channel's latched error in its
first cycle, Gi from the shadow's outputs in cycle (kS + s)U + 4 and Gp in
cycle (kS + s)U + 6, and the new increment is used by the NCO from cycle
(kS + s + 1)U, the cycle after the update completes. An engine whose channel is disabled, or not yet locked, leaves
the nominal increment and a zero integral.

Channel start
-------------

While a channel is disabled its counts W and K, its accumulator, integral,
latched error and pending bytes are cleared and its increment is the
nominal one. After it is enabled the demapper writes the bits of every
container that follows the first start byte. The NCO is held, with no
carry, until the fill W - 8K first reaches the target. It runs from the next
cycle with the nominal increment, so its first addition is in the cycle after
W first reaches the target. The channel is locked at its first event
after that, and its next update is the first to use the filter. The start
offset is at most the row-position swing of the fill, which the first
updates remove.

The store must neither overflow nor underflow. The physical content of a
store is the fill plus the pending bytes (up to 16 bits) plus a partly
written word (up to 31 bits), so the fill of a DS3 or E3 channel must stay
between 40 and 464 bits, and that of an E4 between 40 and 2000. The model
(``python3 -m lmap_model.desync fill``) runs lanes of 20 frames with the
tributaries between -20 and +20 ppm. In the DS3 lane the control bits of
nearly half of the rows are corrupted in one or two of five places, and
two containers move by 6 bytes each through pointer adjustments. The fill
of every channel after lock stayed well inside the limits, and every output
byte matched the tributary:

.. list-table:: Fill after lock in the model (20 frames, E = 3, reset gains)
   :header-rows: 1

   * - lane
     - fill range (bits)
     - target
   * - 12 DS3, corrupted control bits, pointer moves
     - 209 to 303
     - 256
   * - 12 E3
     - 223 to 282
     - 256
   * - 4 E4
     - 959 to 1063
     - 1024

Output arbiter
--------------

Each channel counts its pending bytes, the carries not yet sent, up to two.
A carry that finds two pending is dropped: the count stays at two, K does
not advance, and no byte is lost from the store, so the filter sees the
larger fill and speeds the NCO up. A drop cannot happen in legal operation,
because no channel carries twice within its worst wait.

In every cycle the arbiter sends one pending byte, if there is one. E4
channels (0, 3, 6, 9) come first, the lowest number first. Otherwise the
DS3 and E3 channels are served in rotation: the first channel with a
pending byte at or after a pointer, in the order 0 to 11, is sent, and the
pointer moves to the next channel. The pointer is 0 after reset and does
not move when an E4 byte is sent. The byte is the next 8 bits of the
channel's store in time order.

A byte becomes eligible in the cycle after its carry. Its wait is the
number of cycles from then until the cycle in which the arbiter sends it.
``trib_out_wait`` gives that wait, saturated at 15, beside the byte, so
that the byte reaches the ``trib_out`` pins OUT_LATENCY + ``trib_out_wait``
cycles after its carry. OUT_LATENCY is fixed by the RTL and given in the
specification. A line interface can subtract the wait to recover the
NCO's timing.

.. list-table:: Worst wait
   :header-rows: 1

   * - lane
     - E4
     - DS3 or E3
   * - 4 E4
     - 3
     -
   * - 1 E4, 9 DS3
     - 0
     - 10
   * - 2 E4, 6 DS3
     - 1
     - 9
   * - 12 DS3 or 12 E3
     -
     - 11

The E4 worst case is four E4 carries in one cycle. The DS3 worst case is
twelve carries in one cycle. Both figures are bounds of the rule. The
model reached every figure of the table with aligned and random NCO phases
at 0 and +/-20 ppm (``python3 -m lmap_model.desync waits``). The shortest
carry interval is 7 cycles for an E4 and 23 for a DS3, so no channel has
more than one byte pending in legal operation.
