Legnica-MAP specification
=========================

Legnica-MAP is the asynchronous E4, DS3 and E3 mapper and demapper of an
STM-16 tributary chip. It maps 48 DS3 or E3 tributaries, or 16 E4
tributaries, into C-3 or C-4 containers per ITU-T G.707 and recovers them in
the other direction. The pointer processors, the path overhead units and the
line interface units are its neighbours on the chip. The block is built in
IHP SG13G2 for a 133 MHz core clock and is signed off at two levels, the
hardened partition ``lmap_part`` and the top ``lmap_top``.

What is seen at the ports and registers is specified in
`Interfaces <interface.rst>`__. The container row formats are given in
`Container framing <framing.rst>`__ and the desynchronizer in
`Desynchronizer <desync.rst>`__.

Design
------

Levels
~~~~~~

The STM-16 is handled as four STM-4 lanes. Each lane has a partition with 12
DS3 or E3 channels, or 4 E4 channels, and one AU-4 group of a lane carries
either one E4 or three DS3 or E3 channels. Rates can therefore be mixed by
AU-4 group. The partition is hardened once and placed four times, all copies
in orientation R0. The top holds the logic that the partitions share.

.. list-table:: Instances
   :header-rows: 1

   * - instance
     - module
     - place
     - serves
     - instances (estimate)
     - macros
   * - ``u_part0``
     - ``lmap_part``
     - south-west
     - lane 0, ``part_id`` 0
     - 17,000
     - two RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``u_part1``
     - ``lmap_part``
     - south-east
     - lane 1, ``part_id`` 1
     - 17,000
     - two
   * - ``u_part2``
     - ``lmap_part``
     - north-west
     - lane 2, ``part_id`` 2
     - 17,000
     - two
   * - ``u_part3``
     - ``lmap_part``
     - north-east
     - lane 3, ``part_id`` 3
     - 17,000
     - two
   * - top logic
     - ``lmap_top``
     - south strip
     - AXI4-Lite registers, distributor, justification counters, TAP,
       memory BIST sequencer, resets, port registers
     - 13,000
     - none besides the partitions'

Partition k serves SDH byte lane k (bits 8k+7 to 8k of the top's SDH
buses) and tributary bus k, and its channel n appears in the registers as
channel c = 12k + n. The parameter ``FILTER_ENGINES`` (legal 1 to 6) is declared in ``lmap_part``
and passed down to the desynchronizer. It is 1, the value whose partition
comes nearest the planned 17,000 placed instances at the first synthesis
(``runs/synthesis_count.rst``). The
top instantiates the partition with no parameter override, and the engine
count is set in the partition's source.

.. list-table:: Units of the partition
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_shadow``
     - ``lmap_shadow``
     - shadow copy of the channel settings and filter gains, written over the
       configuration port
   * - ``u_map_path``
     - ``lmap_map_path``
     - ingress packer, frame position decoder, justification decision, bit
       aligner, container row builder
   * - ``u_demap_path``
     - ``lmap_demap_path``
     - frame and container position decode, majority vote, stuff removal,
       bit packer, desynchronizer
   * - ``u_map_store``, ``u_demap_store``
     - ``lmap_sram_2p256x32``
     - the two stores, each one RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``u_bist_engine``
     - ``lmap_bist_engine``
     - pattern generator and comparator for both macros, sticky fail flags,
       pass chain stage

Mapper
~~~~~~

The ingress packer takes the bytes of enabled channels from ``trib_in``,
assembles each channel's bits into 32-bit words and writes them to the map
store on port A. The transmit side asks for one lane byte slot at a time
with ``sdh_out_request``. A frame counter, restarted by ``sdh_out_frame``,
gives each slot its row, its column, its AU-4 group and, in a DS3 or E3
group, its TUG-3. The mapper answers fixed stuff and overhead slots with
zero, sets the control bits of each justification opportunity from the
channel's store fill, and reads the information bits through a bit aligner
that can start at any bit offset. A single justification bit thus shifts the
stream by one bit. Each request is answered on ``sdh_out`` a fixed number of
cycles later (8 at the partition, 10 at the top).

Demapper
~~~~~~~~

A slot counter restarted by ``sdh_in_frame`` gives each received byte its
channel. The position inside the container comes from a counter of that
channel, restarted by the channel's ``sdh_in_start`` byte and advanced only
by its payload bytes. Containers can therefore move against the frame as
pointer adjustments move them. The five control bits of each opportunity are
majority-voted, fixed and justification stuff is removed, and a bit packer
writes the remaining bits to the demap store on port A. Each opportunity is
reported on the event port with its decided kind.

Desynchronizer
~~~~~~~~~~~~~~

Each channel has an NCO whose accumulate and carry complete in one cycle. A
carry requests one output byte. An arbiter sends at most one byte a cycle on
``trib_out``, read from the demap store on port B through a second bit
aligner. E4 channels are served first, and each channel can hold two pending
bytes. A second-order phase filter over the store fill and the justification
events sets each NCO's increment, so a justification leaves as a phase ramp
and not as a step. ``FILTER_ENGINES`` time-multiplexed engines compute the
filter, engine e serving channels e, e + E, e + 2E and so on. The engine
count sets how often a channel's increment changes. The byte rate is set by
the NCOs alone. Each output byte carries on ``trib_out_wait`` the number of
cycles it waited for the arbiter, which the line interface uses to remove
the arbiter's delay from the recovered phase.

Stores
~~~~~~

Each partition has one RM_IHPSG13_2P_256x32_c2_bm_bist for each direction,
written on port A and read on port B. Bits are stored in time order, bit 31
of a word first.

.. list-table:: Store layout (both stores)
   :header-rows: 1

   * - AU-4 group g
     - channel
     - words
   * - E4
     - 3g
     - 64g to 64g + 63
   * - DS3 or E3
     - 3g + t, t = 0, 1, 2
     - 64g + 16t to 64g + 16t + 15

Read data is registered at the macro's pins and is valid two cycles after
``read_enable`` (the macro samples the request at the edge that ends cycle
t and the wrapper registers DOUT at the edge that ends cycle t + 1).

Fixed loops
~~~~~~~~~~~

Two loops of the design must not be pipelined away, and the testbench
asserts both:

* the stuff decision, at most six cycles from the fill sample to the row's
  first control bit at the partition's ``sdh_out`` pins
* each NCO's accumulate and carry, which complete in one cycle

Throughput
~~~~~~~~~~

A lane carries 9,720 bytes in each 125 us frame (16,627 cycles of
``clk``), and its ``valid`` is high on 58.46% of cycles. Twelve DS3 channels
carry 67.10 Mbyte/s, a byte on 50.45% of cycles on each tributary bus in
each direction. The workload run measures these figures on all four partitions.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock (port and SDC name)
     - period
     - domain
   * - ``clk``
     - 7.518 ns (133.0 MHz)
     - partitions, top datapath, counters, memory BIST, resets
   * - ``aclk``
     - 15.036 ns (66.5 MHz)
     - AXI4-Lite slave, register file, distributor
   * - ``tck``
     - 100 ns (10 MHz)
     - TAP

``aclk`` is ``clk`` divided by two outside the block, and its rising edges
coincide with every other rising edge of ``clk`` at the pins. The two are
timed as one synchronous pair, and the ``aclk`` tree is built to the
insertion delay of the ``clk`` tree at the registers that exchange data.
``tck`` is asynchronous to both in the functional modes. Each crossing to or
from ``tck`` goes through a two-flop synchronizer (``lmap_sync``) or a
handshake whose request is synchronized, and is bounded there by
``set_max_delay`` of one ``clk`` period with no hold check. In shift and
capture the three clocks carry the test clock in phase, and the crossings
are timed as paths of one clock, hold included.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - clears
     - synchronized by
   * - ``rst_n``
     - partitions and all ``clk`` registers of the top
     - one ``lmap_reset_sync`` on ``clk`` in the strip
   * - ``aresetn``
     - AXI slave, register file (the master copy of all settings),
       distributor
     - one ``lmap_reset_sync`` on ``aclk``
   * - ``trst_n``
     - TAP
     - none (asynchronous clear of the ``tck`` registers)

The synchronized ``rst_n`` reaches the top's ``clk`` logic and each
partition's ``rst_n`` pin through the same number of register stages, so
both levels leave reset in the same cycle, and the partition's reset pin is
timed as a ``clk`` input. After either ``rst_n`` or ``aresetn`` ends, the
distributor rewrites the shadows of all four partitions in full from the
master copy. What each reset does alone, its minimum length and the
behaviour of the ports during reset are specified in `Interfaces
<interface.rst>`__.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - functional periods
     - ``test_mode`` = 0, ``scan_enable`` = 0
   * - ``mbist``
     - functional periods
     - as ``func``
   * - ``shift``
     - every clock port at 40 ns (25 MHz)
     - ``test_mode`` = 1, ``scan_enable`` = 1
   * - ``capture``
     - every clock port at 40 ns
     - ``test_mode`` = 1, ``scan_enable`` = 0

The memory BIST controls are registers that change while ``clk`` runs, and
the macros' Liberty has no arc that BIST_EN selects, so no case analysis
holds them. The ``mbist`` mode is timed as ``func``, and its reports are read
for the BIST paths (sequencer broadcast, pattern generators, macro BIST
pins). In ``test_mode`` the chip bypasses the ``aclk`` divider, so ``aclk``
carries the 25 MHz test clock in phase with ``clk``. The resets then come
straight from their ports (inside ``lmap_reset_sync``), and each clock gate
(``lmap_clock_gate``) is opened by its test enable.

Scan uses mux-D flops. No chain mixes clock domains, and no lockup latches
are needed between domains. Each partition has two chains, and the top has
two ``clk`` chains, one ``aclk`` chain and one ``tck`` chain, 12 in all. The
``tck`` chain starts with its falling-edge flops (``jtag_tdo`` and the update
stage of the instruction register).

Floorplan
---------

The die is a rectangle with the partitions in a 2 x 2 array and the top's
own logic in a strip along the south edge. Tributary buses leave on the west
edge (line interface side), SDH buses on the east edge (pointer processors),
and AXI4-Lite and test on the south edge. The clocks and resets enter at the
south-west corner, next to the chip's clock pad and divider.

::

   north edge: 3 VDD and 3 VSS taps
   +--------+-------------------+----+-------------------+--------+
   |        | u_part2 (NW)      |    | u_part3 (NE)      |        |
   | west   | stores at north   | VC | stores at north   | east   |
   | margin | pins on south     |    | pins on south     | margin |
   | trib   +-------------------+    +-------------------+ SDH    |
   | pins   |          horizontal channel (HC)            | pins   |
   |        +-------------------+    +-------------------+        |
   |        | u_part0 (SW)      | VC | u_part1 (SE)      |        |
   |        | stores at north   |    | stores at north   |        |
   +--------+-------------------+----+-------------------+--------+
   | clk   south strip: AXI, registers, counters, TAP, MBIST, resets |
   +---------------------------------------------------------------+
   south edge: clocks and resets at the SW corner, AXI, JTAG, test,
   2 VDD and 2 VSS taps

The outline is frozen at the figures below. They were derived from the
instance estimates of the plan (further down this section) and then set from
the first full synthesis and routed runs of each level. ``scripts/floorplan.py``
writes them into the flow, prints the derivation from the current synthesis
beside them, and stops the flow when the frozen outline no longer gives the
partition 52% +- 1.5% routed, or the strip 55% +- 5%.

.. list-table:: Main sizes (frozen)
   :header-rows: 1

   * - item
     - size
   * - partition die
     - 1,450.56 x 831.60 um (1,206,286 um2, goal at most 1,230,000 um2)
   * - partition core
     - 1,445.76 x 824.04 um (3,012 sites by 218 rows), 2.40 um and 3.78 um margins
   * - south strip
     - 325.08 um (86 rows)
   * - vertical channel, horizontal channel
     - 29.76 um, 26.46 um (seven rows)
   * - west and east margins, north margin
     - 30.24 um, 34.02 um
   * - top die
     - 2,991.36 x 2,048.76 um (6,128,490 um2, goal at most 6,250,000 um2)
   * - top core
     - 2,986.56 x 2,041.20 um, 2.40 um and 3.78 um margins
   * - partition origins
     - ``u_part0`` (30.24, 325.08), ``u_part1`` (1,510.56, 325.08),
       ``u_part2`` (30.24, 1,183.14), ``u_part3`` (1,510.56, 1,183.14), all R0

The partition's width is two stores side by side with a 40 um channel
between them (2 x 702.83 + 40 = 1,445.66 um, 1,445.76 um in whole sites).
Its height is the core area for 52% routed divided by that width. The
synthesis of the frozen RTL (19,107 cells, 309,711 um2 without ABC's
buffers), scan (+53,126 um2) and the growth measured on the routed run
(19.3%) give 1,202,772 um2, so 218 rows hold it at 52.5% routed. The top's
width is three 30 um margins and channels and two partitions, rounded to
whole sites. The strip is set by the formula of the south strip below with
the top's measured growth (35%), and the height is the strip, two
partitions, the 30 um channel and the 30 um north margin, rounded up to whole
rows. The horizontal channel is the 30 um cut down to whole rows.

The estimates of the plan, kept below for their derivation, gave a taller
partition. The routed figures replaced them.

.. list-table:: Main sizes (plan estimates)
   :header-rows: 1

   * - item
     - size
   * - partition outline
     - 1,450 x 1,035 um
   * - south strip
     - 2,990 x 275 um
   * - vertical channel, horizontal channel
     - 30 um each
   * - west, east and north margins
     - 30 um each
   * - die
     - 2,990 x 2,405 um (30 + 1,450 + 30 + 1,450 + 30 by 275 + 1,035 + 30 + 1,035 + 30)

Partition outline
~~~~~~~~~~~~~~~~~

The partition's core is sized so that its routed cells and macros fill 52%
of it, counting the area that scan, the clock tree and repairs add:

.. math::

   A_{core} = \frac{N \, a \, (1 + s)(1 + g) + A_{delay} + 2 A_{SRAM}}{0.52}

.. list-table:: Partition area (estimates)
   :header-rows: 1

   * - term
     - value
   * - N, instances at first synthesis
     - 17,000
   * - a, mean instance area
     - 25.9 um2
   * - s, scan insertion on this kit
     - 11 to 13%
   * - g, clock tree and repairs
     - 15 to 20%
   * - cell area after scan, N a (1 + s)
     - 493,000 um2 (at 12%)
   * - cell area routed
     - 579,000 um2 (at 17.5%)
   * - A_delay, hold delay cells on the macro inputs
     - 6,700 um2
   * - A_SRAM, one macro (702.83 x 136.97 um)
     - 96,270 um2
   * - A_core
     - 1.46 to 1.53 mm2, 1.50 mm2 at the middle values

The width is set by the two macros side by side at the north edge,
2 x 702.83 um plus the 10 um halo on each side of each macro, which gives
1,450 um. The height is then A_core / 1,450 um = 1,010 to 1,056 um, and the
outline is planned at 1,450 x 1,035 um. The growth g is measured on the first
placed run and the height recomputed from it. An outline of 1,450 x 910 um
holds the scan-inserted cells and the macros at 52% but reads 58 to 60% once
the tree and repairs are in, so it is not used.

Both macros lie flush with the partition's north edge in orientation R0,
their pins facing south. The demap store is in the west half beside the
desynchronizer that reads it, and the map store in the east half beside the
mapper that reads it. The write paths cross the partition and are registered
at both ends. All partition pins are on the south edge.

.. list-table:: Partition pin fields (south edge)
   :header-rows: 1

   * - part of the edge
     - pins
     - wires
   * - west end
     - ``trib_*``
     - 30 (13 in, 17 out)
   * - west end
     - control (``rst_n``, ``cfg_*``, ``evt_*``, ``bist_*``, ``test_mode``,
       ``scan_*``), and the two ``part_id`` pins, tied at the top, beside them
     - 44 + 2
   * - middle
     - ``clk``
     - 1
   * - east end
     - ``sdh_*``
     - 25 (14 in, 11 out)

Each bus then runs in a horizontal corridor, the strip for ``u_part0`` and
``u_part1`` and the horizontal channel for ``u_part2`` and ``u_part3``. The
control bundle of ``u_part2`` comes up the west margin and that of
``u_part3`` up the vertical channel.

South strip
~~~~~~~~~~~

The strip's height is set from the top's scan-inserted cell area so that
its rows read about 55% once the tree and repairs are in:

.. math::

   H_{strip} = \frac{N_{top} \, a \, (1 + s)(1 + g)}{0.55 \, W_{rows}}

With N_top = 13,000, a = 25.9 um2, s = 12% and g = 15 to 20%, the top's cell
area is 377,000 um2 after scan and 434,000 to 453,000 um2 routed. The rows
span W_rows = 2,930 um (the die less the west and east ring margins), so
H_strip = 269 to 281 um, planned at 275 um. A strip of 220 um would read
about 69% after the tree and repairs. The strip holds the clock entry and the
root of the trunk, and the port registers of the buses of ``u_part0`` and
``u_part1``.

``scripts/floorplan.py`` applies this formula to the synthesized top with the
growth measured on the last routed top in the build folder, or with the 35%
of the first routed top (tree, repairs, hold buffers and antenna diodes) in a
build that has none. That growth gives the strip 325.08 um (86 rows) at 54.6%,
and the die is 2,991.36 by 2,048.76 um. The partition's 15 to 20% is planned
likewise where no routed partition exists.

Channels and margins
~~~~~~~~~~~~~~~~~~~~

Channels between partitions are plain (wires only, apart from the clock
trunk's repeaters) and at most 30 um wide. Widths follow from the wires that
cross the worst cut and the flow's tracks (horizontal layers Metal3 and Metal5
at 0.42 um, vertical layers Metal2 and Metal4 at 0.48 um). A cut of width w
on two layers of pitch p offers 2w/p tracks, and 80% of them are counted as
usable:

.. math::

   w_{min} = \frac{n_{wires} \, p}{2 \times 0.8}

.. list-table:: Wires against tracks
   :header-rows: 1

   * - region and cut
     - wires
     - tracks in 30 um
     - use
     - w_min
   * - vertical channel
     - 44 (``u_part3`` control) + 1 (``clk`` trunk)
     - 124
     - 36%
     - 14 um
   * - horizontal channel, west end (mouth into the west margin)
     - 30 (``u_part2`` tributary) + 44 (``u_part2`` control) + 30 (``u_part3`` tributary)
     - 142
     - 73%
     - 27 um
   * - horizontal channel, past a pin field
     - at most 30 (``u_part3`` tributary past ``u_part2``)
     - 142
     - 21%
     - 8 um
   * - horizontal channel, east end
     - 25 + 25 (SDH of ``u_part2`` and ``u_part3``)
     - 142
     - 35%
     - 13 um
   * - west margin, beside ``u_part0``
     - 44 (``u_part2`` control, vertical)
     - 124
     - 36%
     - 14 um, plus a column of port registers

The west end of the horizontal channel is the tightest cut, and the first
global route confirms it. The west and east margins hold the ring, the pins
and the port registers of the buses that leave the horizontal channel. One
column of scan flops (sg13g2_sdfrbpq_1, 16.8 um wide) beside 14 um of routing
for the control bundle sets the west margin at 30 um. The north margin holds
only the ring and the north taps.

The horizontal channel was cut to seven rows (26.46 um), which leaves 126
horizontal tracks on Metal3 and Metal5 against the 104 wires at its west end,
so the top's global route derates every routing layer by only 5%. Heavier
derating, which the partition uses to keep Metal2 free for pin access, left
overflows at both mouths of the horizontal channel and at the junction of the
channels (runs/top_route.rst).

Pin sides
~~~~~~~~~

.. list-table:: Top pin sides
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``trib_*`` (buses of ``u_part2`` and ``u_part3`` at the mouth of the
       horizontal channel, those of ``u_part0`` and ``u_part1`` at the strip)
   * - east
     - ``sdh_*`` (placed in the same way)
   * - south, at the south-west corner
     - ``clk``, ``rst_n``, ``aclk``, ``aresetn``
   * - south
     - ``axi_*``, ``tck``, ``trst_n``, ``jtag_*``, ``test_mode``,
       ``scan_enable``, ``scan_in``, ``scan_out``

Each SDH and tributary port is registered in the top next to its pin (one
flop in, one flop out), which adds two cycles to the partition's latency.

Clock structure
---------------

``clk`` and ``aclk`` enter at the south-west corner. ``aclk`` serves only the
strip. The ``clk`` trunk is a buffered route east along the strip, north up
the vertical channel and out both ways along the horizontal channel. It is
balanced so that each partition's ``clk`` pin sees the latency of the
longest branch. Insertion delay is at most 4.6 ns to every flop and SRAM
clock pin, and skew at most 0.8 ns, both across the levels. These limits let
the chip balance the block with the pointer processors.

.. list-table:: Trunk length to each partition's clk pin (estimates)
   :header-rows: 1

   * - partition
     - route
     - length
   * - ``u_part0``
     - strip
     - 1.0 mm
   * - ``u_part1``
     - strip
     - 2.5 mm
   * - ``u_part2``, ``u_part3``
     - 1.5 mm east along the strip, 1.3 mm north through the strip and up
       the vertical channel, 0.74 mm along the horizontal channel
     - 3.6 mm

The northern partitions are the longest branches. A 1 mm stage of
double-width Metal4 or Metal5 wire (about 0.2 fF/um) loads a sg13g2_buf_8
with about 210 fF, for which the slow Liberty gives about 0.25 ns, and the
wire adds about 0.03 ns, so the trunk costs about 0.28 ns/mm at the slow
corner. Repeaters on the vertical channel's part stand in a short row segment
of the channel. The final 0.74 mm to each northern pin is driven from a
buffer at the junction of the channels.

.. list-table:: Insertion delay budget at the slow corner (estimates)
   :header-rows: 1

   * - segment
     - delay
   * - entry buffer at the south-west corner
     - 0.2 ns
   * - trunk to a northern ``clk`` pin, 3.6 mm at 0.28 ns/mm
     - 1.0 ns
   * - partition tree, pin to the farthest flop or SRAM clock pin (up to
       1.8 mm, a clock gate and four buffer levels)
     - 2.0 ns
   * - total
     - 3.2 ns
   * - limit
     - 4.6 ns

The shorter branches and the top's registers are delayed to the same
latency. The 0.8 ns skew is divided as follows.

.. list-table:: Skew budget
   :header-rows: 1

   * - part
     - share
   * - flops inside one partition, or inside the strip
     - 0.3 ns
   * - balance of the trunk between partition pins and the top's registers
     - 0.2 ns
   * - SRAM clock pins ahead of their launching flops (hold plan)
     - 0.3 ns

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The trunk is planned in the flow, and the tree builder makes only the
register and leaf trees below it (``flow/lmap_top/pre_cts.tcl``,
``clock_feeds.tcl`` and ``post_cts.tcl``).

.. list-table:: Clock branches of the top
   :header-rows: 1

   * - branch
     - sinks
     - built by
     - fed from
   * - southern partitions
     - ``u_part0/clk``, ``u_part1/clk``
     - the tree builder's macro tree, with a buffer beside each pin
     - the ``clk`` pin
   * - northern partitions
     - ``u_part2/clk``, ``u_part3/clk``
     - a trunk of sg13g2_buf_16 every 450 um from the ``clk`` pin east
       along the strip, up the vertical channel, then both ways along the
       horizontal channel to a buffer 6 um from each pin
     - the ``clk`` pin
   * - strip registers
     - about 4,180 flops
     - the tree builder's register tree
     - the ``clk`` pin, through the tree builder's delay chain
   * - channel registers, west and east
     - the port registers along the horizontal channel (59 and 50)
     - a trunk of three repeaters up the vertical channel, then the tree
       builder's tree of the channel's half
     - a net of the register tree near the channel's foot
   * - margin registers, west and east
     - port registers in the margins beside the southern partitions (9 and 6)
     - a root at the strip's corner and one buffer for up to five registers
     - a net of the register tree
   * - ``aclk``, ``tck``
     - the strip's AXI4-Lite and TAP registers
     - the tree builder, with ``aclk`` delayed at its root
     - their pins

A trunk or group root that is not a sink of the tree builder's ``clk`` tree
is held off it while the tree is built, since as a sink it stretches the
macro tree across the strip and delays the southern pins. Once the tree is
built, each feed is moved to the net of the ``clk`` tree whose arrival, plus
the branch's own delay, meets its target, and made up to it with
sg13g2_buf_16 stages. The northern partitions' target is the southern pins'
arrival. Their trunk is about 3.0 mm and cannot reach it, so the southern
pins are delayed by buffers to the northern trunk's arrival instead. The
target of the register branches is the median latency of the strip's
registers. A feed more than 150 um from its net goes through a relay
buffer beside that net. The reset and leaf steps then follow.

- ``aclk`` serves only the strip, so its tree is about 1.8 ns shorter than
  the ``clk`` tree. The pair is synchronous, so ``aclk`` is delayed at its
  root by a chain of sg13g2_buf_16 until its mean latency at the registers
  equals that of ``clk``.
- A leaf cluster whose mean latency is more than 0.25 ns below the median is
  delayed by buffers in front of its leaf driver.
- The channel groups' registers are sparse, and the tree builder's lowest
  level drove some of them over 900 um. A leaf net with more than 150 ps of
  slew at the slow corner moves the far half of its registers to a buffer of
  its own. No clock driver has more than eight loads.

The figures after the tree and at global route are in
``runs/top_clock_tree.rst``, and those across both levels on the final
layout come from ``make check-clock``. On the layouts of release 1.0 they are
as follows (clean-checkout build, ``runs/signoff_fourth_pass.rst``).

.. list-table:: Clock arrival at the registers and SRAMs, release 1.0
   :header-rows: 1

   * - group
     - slow corner (ns)
     - fast corner (ns)
   * - top registers (4,302)
     - 2.858 to 3.328
     - 1.265 to 1.459
   * - ``u_part0`` (3,660)
     - 3.409 to 3.604
     - 1.524 to 1.603
   * - ``u_part1``
     - 3.069 to 3.264
     - 1.372 to 1.452
   * - ``u_part2``
     - 3.242 to 3.437
     - 1.429 to 1.509
   * - ``u_part3``
     - 3.225 to 3.420
     - 1.423 to 1.503
   * - insertion, skew (limits 4.6 and 0.8)
     - 3.604, 0.710
     - 1.603, 0.322

The mean arrival at the top's port registers, from which the port budgets
count, is 2.933 ns at the slow corner and 1.287 ns at the fast corner.

Reset trees
~~~~~~~~~~~

The core reset reaches about 4,250 registers of the top from one gate, and
the AXI4-Lite reset 65. Before the placed design is resized, each reset
net with more than 64 register loads is rebuilt as a tree of fanout eight
and least depth (``flow/lmap_top/reset_tree.tcl``). The loads are split by
halving the largest group across its longer side, each buffer stands on the
load nearest its group's centre, and a leaf drives at most seven loads, so
that a diode from antenna repair keeps it within the fanout limit. Leaves
are sg13g2_buf_4 and the levels above sg13g2_buf_8. Recovery and removal
are timed at every corner by signoff.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers. Clock
uncertainty on ``clk`` is 225 ps for setup and 50 ps for hold, and on
``aclk`` 450 ps for both. The minimum input and output delay is 0. Ports are
driven by sg13g2_buf_4 and load 20 fF.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (max)
     - left inside the block
   * - ``sdh_*``
     - ``clk``, 7.518 ns
     - 3.0 ns
     - 4.29 ns
   * - ``trib_*``
     - ``clk``, 7.518 ns
     - 4.1 ns
     - 3.19 ns
   * - ``axi_*``
     - ``aclk``, 15.036 ns
     - 7.5 ns
     - 7.09 ns

The time left is the period less the outside delay and the setup
uncertainty. It covers the input buffer, the wire to the port register and
its setup, or the register's clock-to-output, the wire and the output
buffer. The port registers lie next to their pins and within 300 ps of the
mean arrival. JTAG inputs are sampled on the rising edge of ``tck`` and
``jtag_tdo`` changes on the falling edge, so the outside has half a ``tck``
period each way.

The partition's ports are register to register paths through the top, with
a flop at each partition pin. The longest of them runs from a port register
in the west margin to ``u_part3``'s tributary pins (about 2.2 mm, 0.4 ns of
clock-to-output and about 0.6 ns of buffered wire). The partition's
constraints therefore give each side half the period.

For hold, the top's side of a partition pin can be clocked up to the skew
limit of 0.8 ns before the partition's flop on an input, or after it on an
output, so each partition pin has a minimum delay of -0.8 ns, with two
exceptions. ``bist_pass_out`` drives the next partition's ``bist_pass_in``
with no register between, and its own -0.8 ns output budget already holds
the data for that skew, so ``bist_pass_in`` has a minimum input delay of 0.
For setup the two pins share one period less the uncertainty, plus the wire
and the skew, 4.7 ns each. ``rst_n`` comes only from the top's core reset
register through the top's reset tree, which brings it about 0.8 ns after
the partitions' mean ``clk`` arrival at the fast corner, so its removal
budget is a minimum input delay of 0, the top's side at the mean arrival.
Its recovery budget is the ordinary 3.0 ns.

SRAM read path
~~~~~~~~~~~~~~

The macro's clock-to-output at the slow corner is about 5.3 ns (5.26 to 5.34
ns over the Liberty table), and read data goes straight into a register at
the macro's pins.

.. list-table:: Read path at the slow corner
   :header-rows: 1

   * - item
     - time
   * - period
     - 7.518 ns
   * - setup uncertainty
     - -0.225 ns
   * - access with the 5% late derate, 5.30 x 1.05
     - -5.57 ns
   * - register setup and the wire from DOUT
     - -0.2 ns
   * - left
     - about 1.5 ns

The early arrival of the SRAM clock pin at the capturing register's clock
(up to 0.3 ns) adds to what is left.

Macro input hold
~~~~~~~~~~~~~~~~

At the slow corner the macro's hold requirement is about 1.0 ns on DIN and
BM and 0.85 ns on ADDR, against about 0.3 ns of clock-to-output from a
launching flop. The SRAM clock pins are built to arrive up to 0.3 ns ahead
of their launching flops, inside the skew budget, and the rest is met by a
delay cell on each macro input:

.. math::

   t_{delay} \ge t_{hold} + u_{hold} - t_{cq} - t_{early}
   = 1.03 + 0.05 - 0.30 - 0.30 = 0.48 \; ns

One sg13g2_dlygate4sd3_1 gives about 0.54 ns at the slow corner and 0.24 ns
at the fast corner, where the hold requirement is about 0.40 ns and the
clock-to-output about 0.13 ns, so one cell on each input meets both corners.
Each macro has about 205 driven inputs (port A data, address and enables,
port B address and enables, both ports' BIST inputs and the two BIST_EN
pins). The functional write masks, port B's DIN and the DLY pins are tied
and need none. The partition's 410 delay cells take about 6,700 um2, which is
counted in the outline. Setup at the macro inputs is not affected, because
the macro's setup requirement is negative.

Antenna diodes at hardened blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's rule Ant.b bounds the metal that a gate's net holds, summed up the
layers, at 200 times the gate's area, and a diffusion (a driver's drain or a
diode) protects the net only from the layer at which it joins. The SRAM's
LEF and the partition's abstract hold none of the metal and gates inside
the block, so the router's antenna check sees neither a gate behind a
block's input nor the block's driver behind an output. Each level
therefore gives every such pin and gate a diode of its own before global
routing (``flow/common/block_antennas.tcl``):

- one sg13g2_antennanp beside each input pin of a hardened block, a halo
  and a row outside the block's edge nearest the pin: 19 um below the
  stores' south edge in the partition (halo 15 um), 8 um below the
  partitions at the top (halo 3.78 um);
- one beside each gate that a block's output drives.

Clock nets are left out, as the tree's buffers stand beside their loads.
The router then reaches each diode on the lowest metals. Each ECO round
gives every net at a block the diodes that it is short of, since an edit
can put a block's pin or a gate that it drives on a new net; each diode
already on the net stands for the pin or gate nearest it, however far the
legaliser moved it. ``make check-antenna-strict`` reads the final GDS of
both levels with the kit's antenna deck, each diffusion counted only from
the metal that joins it (``checks/antenna_strict.py``). On the build of the
eighth signoff pass the partition holds 736 such diodes from before
routing and 46 from its ECO, and the top 460, besides the router's own
repair diodes (19 and 72); no gate reaches a ratio of 200 at either level
(run record "Eighth signoff pass").

Power
-----

Grid
~~~~

.. list-table:: Grid layers
   :header-rows: 1

   * - level
     - layer
     - direction
     - use
   * - partition
     - Metal1
     - horizontal
     - cell rails
   * - partition
     - Metal5
     - horizontal
     - straps over the macro band only, crossing the macros' Metal4 supply
       pins
   * - partition
     - TopMetal1
     - vertical
     - straps over the full height, which are the partition's supply pins
   * - top
     - Metal1
     - horizontal
     - cell rails in the strip and the margins
   * - top
     - TopMetal1
     - vertical
     - ring sides in the west and east margins, straps in the vertical
       channel and the strip, and bridges in line with the partitions'
       TopMetal1 pins across the horizontal channel, the strip and the
       north margin
   * - top
     - TopMetal2
     - horizontal
     - ring sides along the north and south edges, straps across the die that
       join each partition TopMetal1 pin they cross

The Metal5 straps are kept to the macro band so that the core's Metal5
tracks stay free for the buses along the pin edge. The top's analysis reads
a partition's pin shapes as conductors, so the partitions' TopMetal1 straps,
joined end to end by the bridges, carry the top's north-south current
across the array together with the top's own TopMetal1.

Taps
~~~~

Five VDD and five VSS taps from the pad ring feed the top's ring, and they
are the only sources of the analysis (``power.sources``). A VDD and a VSS tap
stand side by side at each position.

.. list-table:: Supply taps
   :header-rows: 1

   * - edge
     - position along the edge
     - x at a 2,990 um die
   * - north
     - 1/6, 1/2, 5/6 of the die width
     - 498, 1,495, 2,492 um
   * - south
     - 1/4, 3/4 of the die width
     - 748, 2,243 um

IR budget
~~~~~~~~~

The drops of the two levels add. At signoff's workload power, which is the
peak workload, the drop is limited to 0.5% in the partition and 1.1% in the
top, 1.6% together. A static drop scales with the current, so at 1.25 times
peak power the sum is 1.25 x 1.6% = 2.0%, which is 24 mV of the 1.20 V
supply of the analysis corner. The same limits hold on VDD and on VSS.

The grid is sized from an analysis of the floorplanned top, with each
partition's power estimated from its first synthesis. The first-order sizing
below uses about 20 mA a partition and about 15 mA for the top's logic
(the partition's figure scaled by instance count), 95 mA in all (estimates).

Inside the partition the TopMetal1 pins are the sources. A cell rail between
two straps of pitch p1 drops i r p1^2 / 8, with i the rail's current per um
and r its resistance per um. With the whole 20 mA in the 1.31 mm2 of cell
area (15 nA/um2) and 7.56 um of rows per rail, a Metal1 rail (0.44 um,
0.307 ohm/um) drops 0.025 mV at p1 = 75.6 um. Each via stack from Metal1 to
TopMetal1 then carries about 9 uA, and with four cuts at each level (20 ohm
a cut from Via1 to Via4, 4 ohm for TopVia1) it drops about 0.2 mV. The
partition's drop is therefore well under its 6 mV share, and the straps'
width is set by the top.

In the top the current flows north and south from the edge rings. With the
die treated as a sheet of north-south conductors fed along both edges, and a
uniform load, the drop in the middle is

.. math::

   \Delta V_{ns} = \frac{I \, R_{ns} \, H}{8 \, W}, \qquad
   R_{ns} = \frac{\rho_{TM1}}{f}

where I is the die's current, H and W the die's height and width,
rho_TM1 = 0.021 ohm per square and f the fraction of the width that each net
has in TopMetal1. The ring's spread from the south taps, each feeding a
quarter of the edge from its middle, adds

.. math::

   \Delta V_{edge} = \frac{I \, r_{edge} \, W}{64}

where r_edge is the resistance per um of the south ring side and the
TopMetal2 straps of the strip in parallel. The north edge, with three taps,
spreads over shorter distances.

.. list-table:: Planned straps (each net) and the top's drop at workload power (estimates)
   :header-rows: 1

   * - item
     - value
   * - partition TopMetal1 straps
     - 2.2 um wide, VDD and VSS pair every 75.6 um (20 rows)
   * - partition Metal5 straps over the macros
     - 2.0 um wide, pair every 18.9 um (5 rows), about 36 Via4 cuts at each
       crossing of a macro supply pin
   * - top TopMetal1 in each margin and in the vertical channel
     - 10 um
   * - top ring
     - 10 um TopMetal2 (north and south) and 10 um TopMetal1 (west and
       east), 5 um between the VDD and VSS lines (TM2.bR)
   * - top TopMetal2 straps across the die
     - 4.8 um wide (below the 5 um of TM2.bR), pair every 75.6 um
   * - f, TopMetal1 width fraction
     - (38.4 x 2.2 + 30) / 2,990 = 3.8%
   * - R_ns
     - 0.55 ohm per square
   * - Delta V_ns, I = 95 mA
     - 5.2 mV
   * - Delta V_edge (south, ring and 3.6 strip straps)
     - 1.9 mV
   * - via stacks and pin contacts
     - about 1 mV
   * - top's drop
     - about 8.1 mV, against 13.2 mV (1.1%)

With only the TopMetal1 of the three 30 um columns (about 13 um a net in
each), the same formula gives 15 mV, and the 1.1% would hold only below about
17 mA a partition. The partitions' straps are what make the share hold.

As built
~~~~~~~~

The partitions draw 47.11 mW each in their own signoff run, and the top's
logic about 26 mW, so the die takes about 214 mW (178 mA), nearly twice the
first estimate. The grid keeps the plan's structure with these sizes:

.. list-table:: Grid as built (each net)
   :header-rows: 1

   * - item
     - value
   * - partition TopMetal1 straps (supply pins)
     - 4.0 um wide, VSS and VDD 8.0 um apart, a pair every 50.4 um, 29 pairs
   * - top TopMetal1 bridges
     - 4.0 um, in line with every partition pin, in the strip, the horizontal
       channel and the north margin, ending on the partitions' edges
   * - top ring
     - 8.0 um TopMetal1 west and east, 8.0 um TopMetal2 north and south,
       5.0 um apart
   * - top TopMetal1 in the vertical channel
     - a 10.0 um pair, 4.0 um apart, centred in the channel
   * - top TopMetal2 straps across the die
     - 8.0 um wide, 5.0 um apart, a pair every 75.6 um
   * - rail stacks from Metal1 to TopMetal1
     - four cuts at each level

Each bridge abuts the full-length pin of its net at the partition's edge,
so every pin column is one conductor from the south ring to the north ring.
With 58 columns a net, f is about 8.6% and R_ns about 0.24 ohm per square,
and the formula above gives about 4 mV at 178 mA.

The rail stacks are kept to four cuts a level. Stacks as wide as the ring
and channel lines took most of the Metal2 to Metal5 tracks in the margins
and the vertical channel, where the northern buses run. Two cuts (about 42
ohm a stack) left the clock trunk's buffers in the vertical channel about
10 mV below the grid, and four cuts halve that.

Current density
~~~~~~~~~~~~~~~

Straps and vias must stay under 70% of the technology LEF's DC limits at
1.25 times the workload current. The project's own check reads signoff's
current files for this, and also measures the TopMetal2 spacing rule TM2.bR
(5 um between TopMetal2 lines where one is wider than 5 um and they run side
by side for over 50 um), in straps and rings.

.. list-table:: DC current limits at 1.25 times workload current
   :header-rows: 1

   * - layer
     - LEF limit
     - 70%
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um

At 1.25 times, a south tap feeds up to about 30 mA, which needs 2.7 um of
TopMetal2 where it joins the ring. All other segments are sized by the IR
budget well above its current limit.

Verification
------------

The testbench ``lmap_tb`` drives the top with ``clk`` at ``+period_ns``
(7.518), ``aclk`` at half that rate in phase, and ``tck`` at 100 ns
asynchronous. Each run has a watchdog, and all runs together take under 40 s
in Verilator.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - traffic and checks
   * - ``+test=workload``
     - all 48 channels DS3, both directions at full rate, tributaries at
       their rate-tolerance limits, random payload. It prints
       ``FIGURE trib_in_pct``, ``trib_out_pct``, ``sdh_in_pct`` and
       ``sdh_out_pct`` (lowest over the partitions, in percent of ``clk``
       cycles) and gives the activity for power.
   * - ``+test=e3``
     - E3 channels, then the same traffic in ``test_mode`` with
       ``scan_enable`` low, entered with the lanes parked: ``rst_n`` pulses
       of 1 to 2 ns between two ``clk`` edges, and the ``trib_out`` and
       ``sdh_out`` reset response of `Interface <interface.rst>`__, section
       "Leaving reset", after each
   * - ``+test=e4``
     - E4 channels
   * - ``+test=mixed``
     - E4 and DS3 or E3 groups in one lane
   * - ``+test=ramp``
     - rate steps, phase ramp of the recovered clock after removal of
       ``trib_out_wait``, and its speed against the model's loop
       (`Desynchronizer <desync.rst>`__)
   * - ``+test=drift``
     - received containers moving against the frame
   * - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_tap``
     - each reset alone in mid-traffic, at its minimum length, in each cycle
       of a transfer between clocks, and an access in the first cycle after
       it ends. After each core reset ``+test=reset_core`` reads all 96
       counters against the model, for the event rule of
       `Interface <interface.rst>`__, section "Leaving reset"
   * - ``+test=reset_all``
     - the resets together from a random start state, and the counters
       after each core reset as in ``+test=reset_core``
   * - ``+test=mbist``
     - a memory BIST run through the TAP over all eight macros and the
       result after a core reset. Failing macros are simulated by ``make
       sim-mbist`` on the RTL and ``make sim-mbist-netlist`` on the
       netlists, since the ports cannot plant a fault. Their runs plant a
       stuck bit in one macro and in four, and a write that also writes the
       next word or the word before it
   * - ``+test=registers``
     - each register field, access and reset value, and the outcomes where
       requests meet

RTL freeze
----------

The RTL is frozen at commit 779eb76: the first full pass to GDS and signoff
of both levels was built from it. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. The only change since is the guard of the assertion in
``lmap_counters``, which fired from a random start in RTL simulation
before the core reset had cleared the counters. Synthesis removes
assertions before mapping, so the logic is that of the freeze.
