Interfaces
==========

The chip sees Legnica-MAP as ``lmap_top``. Its SDH and tributary buses are
the buses of the four partitions side by side, with one register at each
pin, and the configuration, counters, test access and memory BIST are top
logic. The partition ``lmap_part`` is hardened and signed off alone, and its
ports are specified here as well. The container row formats and the lane
positions are defined in `Container framing <framing.rst>`__, the NCO,
filter and output arbiter in `Desynchronizer <desync.rst>`__. Port timing
budgets are given in `Legnica-MAP specification <spec.rst>`__.

Top ports
---------

Bit k of a 4-bit bus, bits 8k+7 to 8k of a 32-bit bus and bits 4k+3 to 4k of
a 16-bit bus belong to lane or partition k.

.. list-table:: ``lmap_top`` ports
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.518 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asserted asynchronously
   * - ``aclk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, rising edges on every other rising
       edge of ``clk``
   * - ``aresetn``
     - in
     - 1
     - none
     - AXI reset, active low, asserted asynchronously
   * - ``sdh_in_valid``
     - in
     - 4
     - ``clk``
     - lane k has a byte slot of its received STM-4 stream this cycle
   * - ``sdh_in_payload``
     - in
     - 4
     - ``clk``
     - the byte is a container (C-3 or C-4) byte
   * - ``sdh_in_start``
     - in
     - 4
     - ``clk``
     - the byte is the first byte of a container (row 1, first container
       column)
   * - ``sdh_in_frame``
     - in
     - 4
     - ``clk``
     - the byte is the first byte of the STM-4 frame (row 1, column 1)
   * - ``sdh_in_data``
     - in
     - 32
     - ``clk``
     - received byte
   * - ``sdh_out_request``
     - in
     - 4
     - ``clk``
     - the transmit side of lane k asks for one byte slot
   * - ``sdh_out_frame``
     - in
     - 4
     - ``clk``
     - with a request, the slot is row 1, column 1 of the STM-4 frame
   * - ``sdh_out_valid``
     - out
     - 4
     - ``clk``
     - answer to the request of 10 cycles earlier
   * - ``sdh_out_payload``
     - out
     - 4
     - ``clk``
     - the answered byte is a container byte
   * - ``sdh_out_start``
     - out
     - 4
     - ``clk``
     - the answered byte is the first byte of a container
   * - ``sdh_out_data``
     - out
     - 32
     - ``clk``
     - transmitted byte
   * - ``trib_in_valid``
     - in
     - 4
     - ``clk``
     - a tributary byte for partition k this cycle
   * - ``trib_in_channel``
     - in
     - 16
     - ``clk``
     - its channel, 0 to 11
   * - ``trib_in_data``
     - in
     - 32
     - ``clk``
     - the byte, bit 8k+7 first in time
   * - ``trib_out_valid``
     - out
     - 4
     - ``clk``
     - a recovered tributary byte of partition k this cycle
   * - ``trib_out_channel``
     - out
     - 16
     - ``clk``
     - its channel
   * - ``trib_out_data``
     - out
     - 32
     - ``clk``
     - the byte, bit 8k+7 first in time
   * - ``trib_out_wait``
     - out
     - 16
     - ``clk``
     - cycles the byte waited for the output arbiter, saturated at 15
   * - ``axi_awaddr``
     - in
     - 12
     - ``aclk``
     - write byte address
   * - ``axi_awprot``
     - in
     - 3
     - ``aclk``
     - ignored
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ``aclk``
     - write address handshake
   * - ``axi_wdata``
     - in
     - 32
     - ``aclk``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``aclk``
     - byte strobes, bit i for ``axi_wdata[8i+7:8i]``
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ``aclk``
     - write data handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``aclk``
     - OKAY (2'b00) or SLVERR (2'b10)
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ``aclk``
     - write response handshake
   * - ``axi_araddr``
     - in
     - 12
     - ``aclk``
     - read byte address
   * - ``axi_arprot``
     - in
     - 3
     - ``aclk``
     - ignored
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ``aclk``
     - read address handshake
   * - ``axi_rdata``
     - out
     - 32
     - ``aclk``
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``aclk``
     - OKAY or SLVERR
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ``aclk``
     - read data handshake
   * - ``tck``
     - in
     - 1
     -
     - test clock, 100 ns, asynchronous to ``clk`` and ``aclk`` in the
       functional modes and in phase with them in scan test
   * - ``trst_n``
     - in
     - 1
     - none
     - TAP reset, active low, asynchronous
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1, 1
     - ``tck``
     - sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge
   * - ``jtag_tdo_enable``
     - out
     - 1
     - ``tck``
     - high in Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test, with the resets taken from their ports, the clock gates
       open and ``aclk`` in phase with ``clk``
   * - ``scan_enable``
     - in
     - 1
     - none
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - chain's clock
     - bits 2k+1 and 2k partition k, bits 8 and 9 the top's ``clk`` chains,
       bit 10 the ``aclk`` chain, bit 11 the ``tck`` chain

Partition ports
---------------

Each partition input goes straight into a flop and each output comes
straight from a flop, except ``rst_n``, which is the asynchronous clear of the
partition's flops and is released by the top in step with its own logic.

.. list-table:: ``lmap_part`` ports (all on ``clk``)
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, released synchronously by the top
   * - ``trib_in_valid``, ``trib_in_channel``, ``trib_in_data``
     - in
     - 1, 4, 8
     - tributary byte, channel 0 to 11, bit 7 first in time
   * - ``trib_out_valid``, ``trib_out_channel``, ``trib_out_data``
     - out
     - 1, 4, 8
     - recovered tributary byte
   * - ``trib_out_wait``
     - out
     - 4
     - cycles the byte waited for the arbiter, saturated at 15
   * - ``sdh_in_valid``, ``sdh_in_payload``, ``sdh_in_start``,
       ``sdh_in_frame``, ``sdh_in_data``
     - in
     - 1, 1, 1, 1, 8
     - received lane, as at the top
   * - ``sdh_out_request``, ``sdh_out_frame``
     - in
     - 1, 1
     - slot request and frame marker
   * - ``sdh_out_valid``, ``sdh_out_payload``, ``sdh_out_start``,
       ``sdh_out_data``
     - out
     - 1, 1, 1, 8
     - answer, MAP_LATENCY = 8 cycles after its request
   * - ``cfg_write``
     - in
     - 1
     - one shadow write this cycle
   * - ``cfg_partition``
     - in
     - 2
     - target partition, the write is taken when it equals ``part_id``
   * - ``cfg_address``
     - in
     - 6
     - shadow address
   * - ``cfg_data``
     - in
     - 8
     - shadow data
   * - ``part_id``
     - in
     - 2
     - tied at the top (``u_part0`` 0, ``u_part1`` 1, ``u_part2`` 2,
       ``u_part3`` 3)
   * - ``evt_map_valid``, ``evt_map_channel``, ``evt_map_kind``
     - out
     - 1, 4, 1
     - one justification opportunity of the mapper, kind 1 when S carried
       stuff
   * - ``evt_demap_valid``, ``evt_demap_channel``, ``evt_demap_kind``
     - out
     - 1, 4, 1
     - one opportunity of the demapper, kind after the majority vote
   * - ``bist_mode``
     - in
     - 1
     - the memory BIST owns both macros (drives BIST_EN through a register)
   * - ``bist_command``
     - in
     - 3
     - march step broadcast by the top's sequencer, each command for one
       ``clk`` cycle with 0 between commands
   * - ``bist_pass_in``
     - in
     - 1
     - pass chain in
   * - ``bist_pass_out``
     - out
     - 1
     - registered ``bist_pass_in`` AND this partition's pass
   * - ``bist_fail``
     - out
     - 2
     - sticky fail flag per macro, bit 0 demap store, bit 1 map store
   * - ``test_mode``
     - in
     - 1
     - scan test, clock gates opened
   * - ``scan_enable``
     - in
     - 1
     - scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains, stitched by the flow (``scan_out`` tied low in the RTL)

Outputs in every cycle
~~~~~~~~~~~~~~~~~~~~~~

Every output is driven in every cycle, and a bus's valid output says which
cycles carry a transfer. The top's ``sdh_out`` and ``trib_out`` pins show
the partition's values one cycle later, through its port registers, so the
table holds for them as well.

.. list-table:: Partition outputs by cycle
   :header-rows: 1
   :widths: 26 40 34

   * - outputs
     - with the bus's valid output high
     - with it low
   * - ``sdh_out_payload``, ``sdh_out_start``, ``sdh_out_data``
     - the answered slot as in section "Transmit", the bits of a container
       byte as in `Container framing <framing.rst>`__, section
       "Transmitted values" (R and O bits 0), and data 0 with payload and
       start low in every other slot
     - 0
   * - ``trib_out_channel``, ``trib_out_data``, ``trib_out_wait``
     - the byte, its channel and its wait
     - no byte, and no defined value outside reset
   * - ``evt_map_channel``, ``evt_map_kind``, ``evt_demap_channel``,
       ``evt_demap_kind``
     - the opportunity's channel and kind
     - no defined value
   * - ``bist_pass_out``, ``bist_fail``
     - (no valid output) defined in every cycle, as in section "Memory BIST"
     -

During reset the outputs hold the values given in section "Ports during
reset".

SDH lanes
---------

Each lane carries one STM-4 frame of 9 rows by 1,080 columns every 125 us,
one byte for each valid slot, row by row, 9,720 slots a frame. The lane
positions of the section overhead, the VC-4s, the TUG-3s and the containers
are given in `Container framing <framing.rst>`__, section "Lane positions".
Slots come at the STM-4 byte rate as a 77.76 MHz byte clock gives them in
the ``clk`` domain, so consecutive slots are one or two cycles apart and a
lane is valid on 58.46% of cycles.

Receive
~~~~~~~

A cycle with ``sdh_in_valid`` high carries one slot. ``sdh_in_payload``,
``sdh_in_start``, ``sdh_in_frame`` and ``sdh_in_data`` are read only in such a
cycle. A slot counter restarts at the slot marked ``sdh_in_frame`` and gives
each slot its column, and with it the AU-4 group, TUG-3 and channel.

The slot counter restarts at every slot marked ``sdh_in_frame``, so a marker
that comes early or late realigns the channel decode at once. The channel of
a slot repeats every 12 slots, and the RTL counts only modulo 12, so without
markers the decode continues as if the counter wrapped after 9,720 slots.

Each channel keeps its own container position. It is set to 0 by a payload
byte of that channel marked ``sdh_in_start``, advances by one for each
further payload byte of the channel, and wraps after the last byte of the
container. The container can therefore move against the frame by pointer
adjustments, and a payload byte may arrive in any slot of its TUG-3 or AU-4
group. After reset the lane's bytes are dropped until the first
``sdh_in_frame``, and a channel's payload bytes until its first start byte.

Transmit
~~~~~~~~

The transmit neighbour asks for one slot with ``sdh_out_request`` and marks
the slot that is row 1, column 1 with ``sdh_out_frame``. Requests follow the
slot pattern above. The mapper's frame counter restarts on a request with
``sdh_out_frame`` and advances by one for each request, and each slot lies
at its fixed position in the frame. ``sdh_out_frame`` is read only with a
request, and a marker realigns the counter at once. Without markers the
counter wraps after 9,720 requests. A marker that moves the frame by other
than whole rows (E3: whole subframes) cuts the container rows it falls in,
and their content is free.

A request in cycle t is answered in cycle t + 8 on the partition's
``sdh_out`` pins and in cycle t + 10 on the top's pins, for each request,
with ``sdh_out_valid`` high. A cycle without a request gives
``sdh_out_valid`` low 8 (10) cycles later. ``sdh_out_payload`` is high on
the container bytes of enabled, started channels and ``sdh_out_start`` on
the first byte of each of their containers. All other slots answer
``sdh_out_data`` 0 with ``sdh_out_payload`` and ``sdh_out_start`` low. The
neighbour fills those slots with the section overhead, the path overhead and
the pointers.

Until the first request with ``sdh_out_frame`` after reset, each request is
answered as a non-container slot.

Tributary buses
---------------

Each partition has one byte-wide time-division bus each way. A cycle with
``trib_in_valid`` high carries one byte of channel ``trib_in_channel``. The
bytes of one channel come in time order, and bit 7 of each byte is first in
time. There is no ready signal. The partition takes a byte when the
shadow's outputs show its channel enabled in the cycle in which the byte is
on the partition's pins. The output bus is the same, and the line interface
must take a byte in each cycle in which ``trib_out_valid`` is high.

.. list-table:: Channel numbering
   :header-rows: 1

   * - item
     - value
   * - channel n of partition k
     - AU-4 group g = n div 3, TUG-3 t = n mod 3
   * - E4 of AU-4 group g
     - channel 3g (0, 3, 6, 9)
   * - register index
     - c = 12k + n
   * - store words
     - 64g + 16t to 64g + 16t + 15 (DS3, E3), 64g to 64g + 63 (E4)

.. list-table:: Tributary rates
   :header-rows: 1

   * - rate
     - bit rate
     - tolerance (ITU-T G.703)
     - byte rate
     - cycles a byte (mean)
   * - DS3
     - 44.736 Mbit/s
     - +/-20 ppm
     - 5.592 Mbyte/s
     - 23.79
   * - E3
     - 34.368 Mbit/s
     - +/-20 ppm
     - 4.296 Mbyte/s
     - 30.96
   * - E4
     - 139.264 Mbit/s
     - +/-15 ppm
     - 17.408 Mbyte/s
     - 7.64

Twelve DS3 channels use 50.45% of the bus cycles and four E4 channels
52.35%. A channel carries its bytes at its tributary's rate within the
tolerance, asynchronous to ``clk`` and to the SDH frame.

Disabled channels
~~~~~~~~~~~~~~~~~

A channel is disabled while its enable bit is 0, while its rate is 3
(reserved), while its rate is E4 on a channel other than 3g, while channel 3g
of its group has RATE E4, enabled or not (for channels 3g + 1 and 3g + 2), and after reset until
its shadow entry has been written. The path modules clear a channel's state
whenever it is disabled, but the stores are not cleared, and a channel that
is enabled again starts as after its first enable.

.. list-table:: Disabled channel at the ports
   :header-rows: 1

   * - port
     - behaviour
   * - ``trib_in``
     - bytes with the channel's number are dropped
   * - ``sdh_out``
     - its container slots are answered as non-container slots (data 0,
       payload 0, start 0), still 8 (10) cycles after each request
   * - ``sdh_in``
     - its payload bytes are dropped
   * - ``trib_out``
     - no bytes
   * - events
     - none

Bytes with ``trib_in_channel`` 12 to 15 are dropped.

When a channel becomes enabled it starts as given in
`Container framing <framing.rst>`__, section "Channel start", on transmit, and
as given in `Desynchronizer <desync.rst>`__, section "Channel start", on
receive.

Output timing and trib_out_wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output byte is requested by a carry of its channel's NCO and sent by
the output arbiter. The arbiter's rule, E4 first and the DS3 and E3 channels
in rotation, and the worst waits are given in
`Desynchronizer <desync.rst>`__, section "Output arbiter".
``trib_out_wait`` is the byte's wait as defined there, saturated at 15, and
it stands beside the byte. Two carries of different channels in one cycle are
both kept, and the bytes leave in the arbiter's order, each with its
wait.

When several DS3 or E3 channels have a byte pending, the first of them at or
after the rotation pointer is sent, the pointer being 0 after reset and
moving to the channel after the one sent.

A byte that the arbiter sends in cycle g is on the partition's ``trib_out``
pins in cycle g + 4, unless the channel's enable drops in those cycles. The
byte is then dropped, and the rotation pointer has already moved past the
channel. With the wait counted from the cycle after the carry,
as in `Desynchronizer <desync.rst>`__, a byte reaches the partition's pins
OUT_LATENCY + wait cycles after its carry, with OUT_LATENCY = 5, and the
top's pins one cycle later.

The line interface recovers the NCO's timing by taking each byte as if it had
arrived ``trib_out_wait`` cycles earlier.

AXI4-Lite registers
-------------------

The register file is an AXI4-Lite slave on ``aclk`` with a 12-bit byte
address and 32-bit registers. It takes one read and one write at a time.
The write address and the write data can arrive in either order or together,
and the write response follows both. Byte strobes are honoured.

``axi_awready`` is high while no write address is held and ``axi_wready``
while no write data is held. ``axi_bvalid`` rises at the first ``aclk`` edge
after the slave holds both the address and the data. ``axi_arready`` is high
while no read is in progress, and ``axi_rvalid`` with the data rises at the
second ``aclk`` edge after the read address handshake. The ready outputs
return in the cycle after the response handshake, so the next address of
the same kind can be taken at the following edge.

Address bits 1 and 0 and ``axi_awprot`` and ``axi_arprot`` are ignored.
The writable fields of ``CHANNEL_CONFIG`` and ``FILTER_GAINS`` lie in
byte 0, and a write changes them only when ``axi_wstrb[0]`` is set. A write
clears a counter when any of its byte strobes is set. A write with no strobe
set changes nothing and is answered OKAY. Writes to ``STATUS`` and
``MBIST_STATUS`` are ignored and answered OKAY.

Register map
~~~~~~~~~~~~

.. list-table:: Registers
   :header-rows: 1
   :widths: 18 24 18 12 28

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000 + 4c, c = 0 to 47
     - ``CHANNEL_CONFIG[c]``
     - RW
     - 0x0000_0000
     - enable and rate of channel c = 12k + n
   * - 0x100 + 4c
     - ``MAP_JUSTIFICATION[c]``
     - RO, write clears
     - 0x0000_0000 (``rst_n``)
     - mapper opportunities that carried stuff
   * - 0x200 + 4c
     - ``DEMAP_JUSTIFICATION[c]``
     - RO, write clears
     - 0x0000_0000 (``rst_n``)
     - demapper opportunities that carried stuff
   * - 0x300
     - ``FILTER_GAINS``
     - RW
     - 0x0000_0075
     - desynchronizer filter shifts
   * - 0x304
     - ``STATUS``
     - RO
     - see the field
     - distributor state
   * - 0x308
     - ``MBIST_STATUS``
     - RO
     - 0x0000_0000 (``rst_n``)
     - memory BIST result
   * - any other
     -
     -
     -
     - read data 0 with SLVERR, writes ignored with SLVERR

The settings (``CHANNEL_CONFIG``, ``FILTER_GAINS``) are reset by
``aresetn``. The counters and the BIST result live in the ``clk`` domain and
are reset by ``rst_n``. Each listed address is answered OKAY.

.. list-table:: ``CHANNEL_CONFIG[c]``
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``ENABLE``
     - RW
     - 0
     - 1 runs the channel
   * - 2:1
     - ``RATE``
     - RW
     - 0
     - 0 DS3, 1 E3, 2 E4 (channel 3g only), 3 reserved (disabled)
   * - 31:3
     -
     - RO
     - 0
     - reads 0

The register reads back what was written, also where the channel is disabled
by the rules above (E4 on a channel other than 3g, or a channel beside an E4).

.. list-table:: ``MAP_JUSTIFICATION[c]`` and ``DEMAP_JUSTIFICATION[c]``
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 31:0
     - ``COUNT``
     - RO, write clears
     - 0
     - events of channel c with kind 1, wraps from 0xFFFF_FFFF to 0

``MAP_JUSTIFICATION[12k + n]`` counts ``evt_map_valid`` with
``evt_map_kind`` = 1 and ``evt_map_channel`` = n of partition k, and
``DEMAP_JUSTIFICATION`` likewise for ``evt_demap``. A nominal DS3 adds
48,000 a second to its map counter.

.. list-table:: ``FILTER_GAINS``
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 3:0
     - ``PROPORTIONAL``
     - RW
     - 5
     - proportional shift Gp
   * - 7:4
     - ``INTEGRAL``
     - RW
     - 7
     - integral shift Gi
   * - 31:8
     -
     - RO
     - 0
     - reads 0

The reset value and the use of the shifts are defined in
`Desynchronizer <desync.rst>`__. A write sends the gains to all four
partitions.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``BUSY``
     - RO
     - 1
     - the distributor is rewriting all shadows after a reset
   * - 31:1
     -
     - RO
     - 0
     - reads 0

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``DONE``
     - RO
     - 0
     - a run has ended since the last ``rst_n``
   * - 1
     - ``PASS``
     - RO
     - 0
     - the run found no fault, reads 1 only with ``DONE``
   * - 7:2
     -
     - RO
     - 0
     - reads 0
   * - 15:8
     - ``FAIL``
     - RO
     - 0
     - bit 8 + 2k partition k's demap store, bit 9 + 2k its map store
   * - 31:16
     -
     - RO
     - 0
     - reads 0

Counters
~~~~~~~~

The counters are in the ``clk`` domain. A clear leaves the AXI slave as a
strobe of one ``aclk`` cycle, and the ``clk`` side detects its rising edge,
so each clear gives exactly one pulse of one ``clk`` cycle.

An event on the partition's pins in cycle t is in the count from cycle
t + 3. A read returns the count held in the ``clk`` cycle that ends at the
second ``clk`` edge after the read address handshake, which is the first
``aclk`` edge after it. A clear
takes effect one ``clk`` cycle after its edge is seen, which is two ``clk``
cycles after ``axi_bvalid`` rises, so a read whose address handshake comes
after the write response handshake always returns the cleared count.
``aresetn`` leaves the counters alone.

Each of the eight event ports feeds a separate set of twelve counters, so
two increments never meet on one counter.

Distributor
~~~~~~~~~~~

The register file holds the master copy of all settings. The distributor
sends it to the partitions' shadows over the configuration port.
``CHANNEL_CONFIG[12k + n]`` goes to partition k at address n with the
register's bits 7:0 as data, and ``FILTER_GAINS`` goes to address 0x10 of all
four partitions. After either ``rst_n`` or ``aresetn`` ends, the distributor
rewrites all shadows in full (48 channel entries and four gain entries),
and ``STATUS.BUSY`` is 1 until it has finished. Outside a full rewrite, each
write of a setting sends the written entry.

The distributor runs on ``clk``. A written setting reaches it as a strobe
of one ``aclk`` cycle whose rising edge it detects, which marks the entry as
changed. It steps through the entries one a ``clk`` cycle, partition 0 to 3,
in each the gains first and then channels 0 to 11, 52 entries in a round,
and sends each entry that has changed since its last turn. The full rewrite
sends all 52 in 52 consecutive ``clk`` cycles, starting once both resets
have been released. A single changed entry reaches the shadow's outputs
within 56 ``clk`` cycles of the ``aclk`` edge at which ``axi_bvalid`` rises.
``BUSY`` is 1 from the assertion of either reset, as seen on ``clk``, until
the last entry of the rewrite is on the configuration port, and that entry
reaches the shadow's outputs three cycles later.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a counter is read in the ``clk`` cycle in which it increments
     - the read returns the value before the increment, and the increment
       is kept
   * - a counter is cleared in the ``clk`` cycle in which it increments
     - the counter holds 1 afterwards
   * - both event ports of a partition report in one cycle
     - both counts are kept (map and demap counters are separate)
   * - all eight event ports report in one cycle
     - all eight counters increment
   * - two NCO carries in one cycle
     - both bytes are sent, one a cycle, in the arbiter's order, each with
       its ``trib_out_wait``
   * - an AXI read and a write are accepted in the same cycle
     - both complete, and they are independent
   * - an AXI read and a write of the same register, the read address and
       the last of the write's address and data taken on one edge
     - the read returns the register as it was before the write, including
       a counter that the write clears
   * - a write to ``CHANNEL_CONFIG`` of a running channel with the same rate
     - no effect on traffic if the enable stays 1
   * - a write that changes the rate of a running channel
     - the shadow drops the channel's enable for one ``clk`` cycle, the
       channel's state is cleared and it starts again at the new rate
   * - a write that clears ``ENABLE`` of a running channel
     - the channel stops when its shadow entry is written, and its container
       slots from then on answer as non-container slots
   * - a write of E4 to channel 3g while 3g + 1 and 3g + 2 run
     - channels 3g + 1 and 3g + 2 stop, keep their register values and start
       again from their settings when 3g leaves E4
   * - a write to ``FILTER_GAINS`` while channels run
     - each channel's next filter update uses the new gains. An update
       takes Gi from the shadow's outputs in cycle (kS + s)U + 4 and Gp in
       cycle (kS + s)U + 6 (`Desynchronizer <desync.rst>`__, section
       "Update schedule")
   * - a setting written while the distributor rewrites after a reset
     - the shadow ends with the value last written
   * - an AXI access while ``rst_n`` alone is asserted
     - it completes. Counters and ``MBIST_STATUS`` read 0, a clear has no
       effect, and a setting written then reaches the shadows in the full
       rewrite after the reset
   * - a memory BIST run starts while channels carry traffic
     - see "Memory BIST"
   * - a run is requested while a run is in progress
     - the request is ignored

Configuration port and shadow
-----------------------------

The configuration port is a write-only broadcast to the four partitions. A
cycle with ``cfg_write`` high carries one write, which the partition takes
when ``cfg_partition`` equals ``part_id``. There is no ready and no read.

.. list-table:: Shadow map
   :header-rows: 1

   * - ``cfg_address``
     - ``cfg_data``
     - meaning
   * - 0x00 to 0x0B (channel n)
     - bit 0 enable, bits 2:1 rate, bits 7:3 ignored
     - channel n's entry
   * - 0x10
     - bits 3:0 proportional shift, bits 7:4 integral shift
     - filter gains
   * - any other
     -
     - ignored

The shadow drives the path modules with ``channel_enable[11:0]``,
``channel_rate[23:0]`` (bits 2n+1 and 2n for channel n),
``gain_proportional[3:0]`` and ``gain_integral[3:0]``. A channel's enable is
its enable bit AND a flag that is set by the first write of its entry since
``rst_n``, and it is 0 while the channel is disabled by the rate rules above.
The shadow's outputs change three cycles after the cycle in which
``cfg_write`` is on the partition's pins. After ``rst_n`` the gains are 0
(both shifts 0) until address 0x10 is written. A write that changes a channel's
rate gives exactly one cycle in which the outputs show the new rate with the
channel's enable low.

Event ports
-----------

Each partition reports each justification opportunity of its started
channels on ``evt_map_*`` (mapper) and ``evt_demap_*`` (demapper, after the
majority vote), at most one event a cycle on each port. The two directions'
frame phases are independent, and their events can fall in the same cycle.
``evt_*_channel`` is the channel (3g for an E4), and ``evt_*_kind`` is 1
when S carried stuff. A DS3 or E4 channel has 9 opportunities a frame and
an E3 channel 6. Which opportunities are reported, and their kind, is
defined in `Container framing <framing.rst>`__, sections "Transmitted
values" and "Receive majority rule".

TAP
---

The TAP follows the IEEE 1149.1 state machine. It has no boundary register,
since the chip's boundary scan lies outside the block. ``jtag_tdo``,
``jtag_tdo_enable`` and the update stage of the instruction register change
on the falling edge of ``tck``, and ``jtag_tdo_enable`` is high in Shift-IR
and Shift-DR only.

.. list-table:: Instructions (IR 4 bits, captures 4'b0101, BYPASS after Test-Logic-Reset)
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0x8
     - ``MBIST_CONTROL``
     - 1 bit
   * - 0x9
     - ``MBIST_STATUS``
     - 10 bits
   * - 0xF and every unused code
     - ``BYPASS``
     - 1 bit

.. list-table:: Data registers
   :header-rows: 1

   * - register
     - Capture-DR
     - Update-DR
   * - ``BYPASS``
     - 0
     - none
   * - ``MBIST_CONTROL``
     - 0
     - a 1 starts a memory BIST run, a 0 does nothing
   * - ``MBIST_STATUS``
     - bit 0 done, bit 1 pass, bits 9:2 fail[7:0] (in the order of
       ``MBIST_STATUS`` bits 15:8)
     - none

Data registers shift LSB first. A run starts from the rising edge of
``tck`` that leaves Update-DR with a 1 in ``MBIST_CONTROL``, and the start
request rises at that edge. It is carried into the ``clk`` domain by a
handshake whose request is synchronized, and the status bits are
synchronized into ``tck`` before they are captured. A core reset during the handshake drops the request,
and a request still high when ``rst_n`` ends is ignored until it has been
seen low.

Memory BIST
-----------

The top's march sequencer in the ``clk`` domain is the common pattern
source. A run is started over the TAP. The sequencer then clears the done
and fail flags, raises ``bist_mode`` and broadcasts the march steps on
``bist_command``. Each partition's BIST engine drives both macros' BIST
ports, exercises the read and write paths of both ports, and compares each
read with the expected data of the step. A fault common to all four
partitions therefore still fails. The macros take no access in the cycle
before or after BIST_EN changes. The BIST engine therefore holds the
functional store enables low from the cycle before BIST_EN rises to the
cycle after it falls, and the schedule keeps every BIST access at least one
cycle away from a change of BIST_EN.

The march follows March C- over the 256 words of each macro, with solid
data backgrounds (all zeros or all ones) and all write mask bits set. In
each element a word is read on one port in one cycle and written on the
other port in the next, so the next word is read only after the previous
write has completed. A write that also changes the neighbouring word in the
element's order is therefore seen by that word's read. Each element takes
512 cycles at the macros.

.. list-table:: March elements
   :header-rows: 1

   * - element (command)
     - address order
     - port A
     - port B
   * - 1
     - up
     - write 0
     -
   * - 2
     - up
     - read 0
     - write 1
   * - 3
     - up
     - write 0
     - read 1
   * - 4
     - down
     - write 1
     - read 0
   * - 5
     - down
     - read 1
     - write 0
   * - 6
     - A down, B up, at once
     - read 0
     - read 0

.. list-table:: Run schedule (``clk`` cycles from the first cycle with ``bist_mode`` high)
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - command 7, which clears the fail flags
   * - 4 + 515e, e = 0 to 5
     - command e + 1, element e + 1 at the macros from 3 cycles later
   * - 2 to 3131
     - BIST_EN high at the macros
   * - 3130
     - ``bist_mode`` low, pass taken from the chain
   * - 3132
     - done visible

From the rising edge of ``tck`` that leaves Update-DR to done a run takes
about 3,135 ``clk`` cycles (about 23.6 us). The march does not test coupling between
the bits of one word, and it does not test partial write masks.

Each macro has a sticky fail flag (``bist_fail`` of its partition), and the
partitions chain one pass result ``u_part0`` -> ``u_part1`` -> ``u_part3``
-> ``u_part2`` -> top. ``u_part0``'s ``bist_pass_in`` is tied high, and each
stage registers its ``bist_pass_in`` AND the partition's pass.

.. list-table:: Result (TAP ``MBIST_STATUS`` and AXI ``MBIST_STATUS``)
   :header-rows: 1

   * - flag
     - set
     - cleared
   * - done
     - at the end of a run
     - by ``rst_n`` and at the start of a run
   * - pass
     - at the end of a run, when the chain reports pass
     - by ``rst_n`` and at the start of a run, and it reads 1 only with done
   * - fail, one a macro
     - when a read of that macro differs from the expected data
     - by ``rst_n`` and at the start of a run

A result read after a core reset without a new run shows done 0 and pass 0,
so it never shows pass.

A run overwrites both stores of all partitions. It is meant for a block
with all channels disabled. If channels are enabled during a run, the SDH
answers stay on time and in their framing, the data of those channels is
undefined from the start of the run, and each such channel must be disabled
and enabled again after done. The run's result does not depend on traffic.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
on its own clock. The clocks must run while ``rst_n`` and ``aresetn`` are
asserted.

.. list-table:: A reset alone
   :header-rows: 1
   :widths: 12 30 28 30

   * - reset
     - clears
     - leaves as it was
     - after it ends
   * - ``rst_n``
     - partitions (paths, NCOs, filters, shadows and their written flags),
       the top's ``clk`` logic (port registers, counters, distributor, MBIST
       sequencer, done, pass and fail, the ``clk`` side of the TAP
       handshake)
     - master copy of the settings, AXI slave, TAP
     - the distributor rewrites all shadows, and each enabled channel starts
       as after an enable
   * - ``aresetn``
     - master copy (all channels disabled, gains 0x75), AXI slave, the
       distributor's state
     - partitions and their traffic, counters, MBIST
     - the distributor rewrites all shadows with the defaults, and each
       channel stops when its entry is written
   * - ``trst_n``
     - TAP (Test-Logic-Reset, IR BYPASS, data registers, status
       synchronizers, the ``tck`` side of the handshake)
     - everything else, including a run in progress
     - none

No reset alone starts a memory BIST run, and neither ``aresetn`` nor
``trst_n`` alone changes a counter.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be held long enough for every clock, pipeline and handshake
that it clears.

The synchronized ``rst_n`` passes two register stages before it reaches the
partitions and the top's ``clk`` logic. The synchronizer and both stages
are cleared asynchronously, so the assertion reaches every partition and
the top's ``clk`` logic at once. The registers that ``aclk`` reads take the
reset through their D inputs from the first stage, registered once more on
``clk``, so they are reset at the second ``clk`` edge after the assertion.

.. list-table:: ``rst_n``
   :header-rows: 1

   * - item
     - ``clk`` cycles
   * - assertion through the synchronizer and the register stages
     - 0
   * - the first stage registered on ``clk`` for the registers that ``aclk``
       reads (counters' read sample, MBIST result, distributor's busy flag)
     - 1
   * - those registers reset through their D inputs
     - 1
   * - minimum
     - 2

.. list-table:: ``aresetn``
   :header-rows: 1

   * - item
     - ``aclk`` cycles
   * - the first stage registered on ``aclk`` for the registers that ``clk``
       reads
     - 1
   * - those registers (master copy, strobes and indices toward the
       counters and the distributor, read address) reset through their D
       inputs, and the distributor's state reset at the ``clk`` edge after
       the registered reset falls
     - 1
   * - minimum
     - 2 (4 ``clk`` cycles)

``trst_n`` clears all ``tck`` registers asynchronously, so ``tck`` need not
run. It must be held for at least one ``tck`` period (100 ns), which is 13
``clk`` cycles and covers the two ``clk`` edges in which the ``clk`` side's
synchronizer sees the cleared start request. Five rising edges of ``tck``
with ``jtag_tms`` high also reach Test-Logic-Reset from any state, as
IEEE 1149.1 provides. That path sets the instruction register to BYPASS but
does not clear the status synchronizers or a start request in flight.

At power-up the three resets are asserted together for at least the longest
of these lengths with ``clk`` and ``aclk`` running.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Ports while the logic behind them is in reset
   :header-rows: 1
   :widths: 20 18 62

   * - ports
     - reset
     - behaviour
   * - AXI4-Lite
     - ``aresetn``
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low, and
       ``axi_bvalid`` and ``axi_rvalid`` are low. A transaction in progress
       when the reset is asserted is abandoned without a response.
   * - ``trib_in``
     - ``rst_n``
     - bytes are dropped
   * - ``trib_out``
     - ``rst_n``
     - ``trib_out_valid`` low, ``trib_out_channel``, ``trib_out_data`` and
       ``trib_out_wait`` 0
   * - ``sdh_in``
     - ``rst_n``
     - bytes are dropped
   * - ``sdh_out``
     - ``rst_n``
     - requests are not answered, ``sdh_out_valid`` is low and the other
       outputs are 0
   * - configuration port, events, BIST chain
     - ``rst_n``
     - writes are ignored, no events, ``bist_pass_out`` and ``bist_fail`` 0
   * - JTAG
     - ``trst_n``
     - the TAP stays in Test-Logic-Reset, ``jtag_tdo_enable`` is low

The partitions and the top's ``clk`` logic leave reset together at the
fourth ``clk`` rising edge after ``rst_n`` rises (the fifth when the first
synchronizer flop resolves late). A request on ``sdh_out_request`` in the
cycle after that edge is answered 10 cycles later, and so is each later
request.

After ``rst_n`` all channels are disabled until the distributor has written
their shadow entries, so the first tributary bytes after the reset are dropped
and the first answers carry no container bytes.

After ``aresetn`` rises, the AXI slave raises its ready outputs at the fifth
``aclk`` rising edge, and a request presented from the first cycle after the
reset is taken at the edge after that.

A request presented while ready is low is taken when ready rises and is never
lost or half taken. After ``trst_n`` rises the TAP leaves Test-Logic-Reset at
the first rising edge of ``tck`` with ``jtag_tms`` low.

Leaving reset
~~~~~~~~~~~~~

Every register between a partition's inputs and its ``sdh_out``,
``trib_out`` and event outputs has a reset, so a partition leaves reset with
its answer paths empty, whatever they held before. Counted in ``clk`` edges
from the first edge at which the partition's ``rst_n`` is high:

* ``trib_out_valid``, ``trib_out_channel`` and ``trib_out_wait`` stay 0 up
  to and including the values set at the third edge, since the grant, the
  store's read and the answer stage take one edge each. ``trib_out_data``
  takes the store's read port from the second edge on and has no defined
  value without ``trib_out_valid``.
* No request taken at or before the edge at which the reset acted is
  answered. Each request taken after it is answered 10 cycles later.
* ``evt_map_valid`` and ``evt_demap_valid`` stay 0 up to and including
  the values set at the sixth edge, and the channel and kind outputs up to
  and including the fifth, since the first edge decodes a slot from the
  frame position that the reset left, and that slot reaches the event
  outputs through five more stages.

These hold for every reset, at the partition's own pins, and the top's
``trib_out`` and ``sdh_out`` pins show them one edge later. In the
functional modes the top's reset stages make every partition reset span at
least two ``clk`` edges. In ``test_mode`` ``rst_n`` reaches the partitions
straight from its port, so a low pulse between two ``clk`` edges clears
every register that has a reset at once, with no edge in between.

The bench applies such pulses at the end of ``+test=e3``, in ``test_mode``
with ``scan_enable`` low, entered with the lanes parked. The clock gates are
open there, so every word of the master copy takes the AXI write data in
every ``aclk`` cycle, and every counter loads in every cycle. The run
therefore gives every channel the same setting (E3), so that each write
leaves the master copy as written, and writes the settings again after each
round of pulses. It checks the ``trib_out`` and ``sdh_out`` rules at the
top's pins. A counter in ``test_mode`` holds only what its port wrote back
in the cycle before, which is 1 unless the port's write-back stage holds an
increment, so it keeps no count and the run does not read the counters.

The event outputs reach no pin of the top, so the bench judges their rule
through the justification counters, which take every event of kind 1. After
each core reset of ``+test=reset_core`` and ``+test=reset_all``, the
power-on reset included, it reads all 96 counters and compares each with
the model's count since the reset. No channel has started again by then.
Where ``aresetn`` was asserted as well, every channel is disabled. After
``rst_n`` alone the reads end by 1,520 cycles after the release, and a
channel has no opportunity within about 2,000 cycles of it, because it must
first fill its store to the threshold and then reach the S byte of a row 1.
The model's count is therefore 0, and an event of kind 1 in the first
cycles after the reset leaves a count of 1. No pin shows the rule in these
cases:

* an event of kind 0, or with a channel of 12 to 15, since no counter takes
  it
* the events after a pulse in ``test_mode``, since the counters keep no
  count there

Resets between clock domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers of ``clk`` that feed registers of ``aclk``, and registers of
``aclk`` that feed registers of ``clk``, take their reset synchronously,
through the D input, from the reset registered on their own clock. They
change only at an edge of their own clock, which the other domain samples
inside the timed window of the synchronous pair. An asynchronous assertion
of ``rst_n`` alone therefore never disturbs an ``aclk`` register, and
``aresetn`` alone never disturbs a ``clk`` register. The registers concerned
are the counters' read sample, the MBIST result flags, the distributor's
busy flag, and on the ``aclk`` side the master copy, the read address and
the strobes and indices that carry writes and clears to the ``clk`` domain.
Crossings to and from ``tck`` go through synchronizers and need no such
rule. In ``test_mode`` each reset comes straight from its port, through a
multiplexer placed after the register stages so that scan shift never
toggles a partition reset.
