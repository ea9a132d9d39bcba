Integration notes
=================

Legnica-MAP is placed on the STM-16 tributary chip as one hardened block,
``lmap_top``, which contains four placements of the hardened partition
``lmap_part``. The pointer processors lie to its east, the line interface
units to its west, and the clock pad, the ``aclk`` divider, the AXI4-Lite
interconnect and the test controller to its south. Ports and registers are
specified in `Interfaces <interface.rst>`__, and the floorplan, clocking,
power plan and port budgets in `Legnica-MAP specification <spec.rst>`__.

Pins
----

The top's signal pins lie on its west, east and south edges, and the north
edge has none. They are placed by ``flow/lmap_top/pins.tcl`` from the pin
groups of ``flow/lmap_top/config.mk`` and the partition places of
``scripts/floorplan.py``, on the frozen die of 2,991.36 x 2,048.76 um.
Positions below are pin centres, measured from the die's south-west corner,
and every pin is 0.2 x 0.72 um.

Inside a group the buses come in alphabetical order of their names and each
bus with its lowest bit first, so the order runs from south to north on the
west and east edges and from west to east on the south edge.

West and east edges
~~~~~~~~~~~~~~~~~~~

Each lane's bus is placed at the mouth of the corridor in which it runs to
its partition. Lanes 0 and 1 are centred on the middle of the south strip
(y = 162.54 um) and lanes 2 and 3 on the middle of the horizontal channel
(y = 1,169.91 um). Pins are 2.52 um apart, rounded to the 0.42 um Metal3
track grid.

.. list-table:: West edge (line interface)
   :header-rows: 1

   * - pin group
     - count
     - order and position (y)
     - layer
   * - lane 0 tributary (``u_part0``)
     - 30
     - pins 1 to 30 from the south, 86.94 to 160.02 um
     - Metal3
   * - lane 1 tributary (``u_part1``)
     - 30
     - pins 31 to 60, 162.54 to 235.62 um
     - Metal3
   * - lane 2 tributary (``u_part2``)
     - 30
     - pins 61 to 90, 1,094.52 to 1,167.18 um
     - Metal3
   * - lane 3 tributary (``u_part3``)
     - 30
     - pins 91 to 120, 1,169.70 to 1,242.78 um
     - Metal3

Within lane k the west pins run ``trib_in_channel[4k+3:4k]``,
``trib_in_data[8k+7:8k]``, ``trib_in_valid[k]``,
``trib_out_channel[4k+3:4k]``, ``trib_out_data[8k+7:8k]``,
``trib_out_valid[k]`` and ``trib_out_wait[4k+3:4k]``, 13 inputs followed by
17 outputs.

.. list-table:: East edge (pointer processors)
   :header-rows: 1

   * - pin group
     - count
     - order and position (y)
     - layer
   * - lane 0 SDH (``u_part0``)
     - 25
     - pins 1 to 25 from the south, 99.54 to 160.02 um
     - Metal3
   * - lane 1 SDH (``u_part1``)
     - 25
     - pins 26 to 50, 162.54 to 223.02 um
     - Metal3
   * - lane 2 SDH (``u_part2``)
     - 25
     - pins 51 to 75, 1,107.12 to 1,167.18 um
     - Metal3
   * - lane 3 SDH (``u_part3``)
     - 25
     - pins 76 to 100, 1,169.70 to 1,230.18 um
     - Metal3

Within lane k the east pins run ``sdh_in_data[8k+7:8k]``,
``sdh_in_frame[k]``, ``sdh_in_payload[k]``, ``sdh_in_start[k]``,
``sdh_in_valid[k]``, ``sdh_out_data[8k+7:8k]``, ``sdh_out_frame[k]``,
``sdh_out_payload[k]``, ``sdh_out_request[k]``, ``sdh_out_start[k]`` and
``sdh_out_valid[k]``. Note that the two transmit-side inputs
(``sdh_out_frame`` and ``sdh_out_request``) lie among the outputs.

South edge
~~~~~~~~~~

The clocks and resets stand at the west end, 9.6 um apart from x = 40 um.
The other 144 pins form one row at a pitch of 4.8 um, centred on the die's
middle (x = 1,495.68 um). All south pins are on the 0.48 um Metal4 track
grid.

.. list-table:: South edge (clock pad, AXI4-Lite interconnect, test controller)
   :header-rows: 1

   * - pin group
     - count
     - order and position (x)
     - layer
   * - clocks and resets
     - 4
     - ``clk`` 39.84, ``aclk`` 49.44, ``rst_n`` 59.04, ``aresetn`` 68.64 um
     - Metal4
   * - AXI4-Lite
     - 112
     - pins 1 to 112 of the row, 1,150.08 to 1,682.88 um: ``axi_araddr``,
       ``axi_arprot``, ``axi_arready``, ``axi_arvalid``, ``axi_awaddr``,
       ``axi_awprot``, ``axi_awready``, ``axi_awvalid``, ``axi_bready``,
       ``axi_bresp``, ``axi_bvalid``, ``axi_rdata``, ``axi_rready``,
       ``axi_rresp``, ``axi_rvalid``, ``axi_wdata``, ``axi_wready``,
       ``axi_wstrb``, ``axi_wvalid``
     - Metal4
   * - JTAG
     - 6
     - pins 113 to 118, 1,687.68 to 1,711.68 um: ``tck``, ``trst_n``,
       ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_enable``, ``jtag_tms``
     - Metal4
   * - test
     - 26
     - pins 119 to 144, 1,716.48 to 1,836.48 um: ``test_mode``,
       ``scan_enable``, ``scan_in[0]`` to ``scan_in[11]``, ``scan_out[0]`` to
       ``scan_out[11]``
     - Metal4

Partition pins
~~~~~~~~~~~~~~

Every pin of ``lmap_part`` is on its south edge in Metal4, 4.8 um apart, and
the four copies are all placed in R0, so the pins of ``u_part0`` and
``u_part1`` face the strip and those of ``u_part2`` and ``u_part3`` the
horizontal channel. ``flow/lmap_part/pins.tcl`` places them on the
partition's 1,450.56 um edge as follows.

.. list-table:: Partition pins (south edge, x from the partition's origin)
   :header-rows: 1

   * - pin group
     - count
     - order and position (x)
   * - tributary
     - 30
     - 10.08 to 149.28 um, in the order of the top's west pins
   * - control
     - 46
     - 154.08 to 370.08 um: ``cfg_address``, ``cfg_data``,
       ``cfg_partition``, ``cfg_write``, ``part_id``, ``evt_demap_*``,
       ``evt_map_*``, ``bist_command``, ``bist_fail``, ``bist_mode``,
       ``bist_pass_in``, ``bist_pass_out``, ``test_mode``, ``scan_enable``,
       ``scan_in``, ``scan_out``, ``rst_n``
   * - ``clk``
     - 1
     - 725.28 um, the middle of the edge
   * - SDH
     - 25
     - 1,325.28 to 1,440.48 um, in the order of the top's east pins

Clocks
------

``clk`` (7.518 ns) and ``aclk`` (15.036 ns) must come from one source, with
``aclk`` divided from ``clk`` by two and its rising edges on every other
rising edge of ``clk`` at the block's pins. ``clk`` has a 50% duty cycle,
and ``aclk`` is high for one ``clk`` period. The block times the two as a
synchronous pair with the edges coincident at its pins, and builds the
``aclk`` tree to the latency of the ``clk`` tree inside. Any offset between
them at the pins therefore counts directly against the paths between the two
domains. The constraints allow for it in the clock uncertainty of 0.45 ns,
for setup and for hold, on every path into or out of ``aclk`` (against
0.225 ns for setup and 0.05 ns for hold within ``clk``). The divider's phase
error and the jitter between the two clocks at the pins must fit in this
figure.

``tck`` (100 ns, 50% duty cycle) is asynchronous to both in the functional
modes. The TAP uses both of its edges.

Clock entry and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk``, ``aclk``, ``rst_n`` and ``aresetn`` enter on the south edge at the
south-west corner, next to the clock pad and divider. The block's clock
insertion delay from its ``clk`` pin to every flop and SRAM clock pin, across
both levels, is specified at most 4.6 ns with at most 0.8 ns of skew. The
chip must balance the clocks of the pointer processors and the line
interface units against the block at one latency, that of the mean ``clk``
arrival at the block's port registers, because the SDH, tributary and
AXI4-Lite port budgets below count from that arrival.

.. note::

   Measured on the final layouts of release 1.0, 3.604 ns insertion and
   0.710 ns skew at the slow corner, 1.603 ns and 0.322 ns at the fast corner
   (``make check-clock`` in the clean-checkout build, top of commit a37aafe).
   The mean ``clk`` arrival at the top's port registers is 2.933 ns at the
   slow corner and 1.287 ns at the fast corner (signoff's clocks check).

Test clocks
~~~~~~~~~~~

In ``test_mode`` the chip must bypass the ``aclk`` divider, so that ``aclk``
carries the test clock (40 ns in shift and capture) in phase with ``clk``.
The ``aclk`` scan chain shifts on the same pulses as the ``clk`` chains, and
a divided ``aclk`` would load only half of it. The bypass select must follow
``test_mode``. In shift and capture every clock pin, ``tck`` included,
carries the tester's 25 MHz clock, and the three must be in phase at the
block's pins. The block times the memory BIST start handshake and status
between ``tck`` and ``clk`` in these modes as paths of one clock, with
0.05 ns of hold uncertainty.

Resets
------

``rst_n`` and ``aresetn`` may be asserted asynchronously and released at any
time, because the block synchronizes each on its own clock. ``trst_n`` is an
asynchronous clear of the ``tck`` registers with no synchronizer, and its
release is not timed, so it must be released while ``jtag_tms`` is high and
holds the TAP in Test-Logic-Reset. The block bounds the assertion from each
reset pin to every flop at one ``clk`` period (7.518 ns).

.. list-table:: Resets
   :header-rows: 1
   :widths: 10 8 18 30 34

   * - reset
     - clock
     - minimum assertion
     - resets
     - release
   * - ``rst_n``
     - ``clk``
     - 2 ``clk`` cycles, ``clk`` running
     - partitions, the top's ``clk`` logic (port registers, counters,
       distributor, memory BIST sequencer and result, the ``clk`` side of
       the TAP's start handshake)
     - the partitions and the top leave reset together at the fourth ``clk``
       rising edge after the release (the fifth when the synchronizer
       resolves late). The distributor then rewrites all shadows, and
       ``STATUS.BUSY`` reads 1 until it has finished.
   * - ``aresetn``
     - ``aclk``
     - 2 ``aclk`` cycles (4 ``clk`` cycles), both clocks running
     - master copy of the settings (all channels disabled, gains 0x75), AXI
       slave, the distributor's state
     - the AXI slave raises its ready outputs at the fifth ``aclk`` rising
       edge after the release. The distributor rewrites all shadows with the
       defaults.
   * - ``trst_n``
     - ``tck``
     - 1 ``tck`` period (100 ns), ``tck`` need not run
     - TAP (Test-Logic-Reset, IR BYPASS, data registers, status
       synchronizers, the ``tck`` side of the start handshake)
     - released with ``jtag_tms`` high. The TAP leaves Test-Logic-Reset at
       the first rising edge of ``tck`` with ``jtag_tms`` low.

At power-up the three resets are asserted together for at least 100 ns with
``clk`` and ``aclk`` running. They can be released in any order. The
distributor's full rewrite (52 entries in 52 ``clk`` cycles) starts once
both ``rst_n`` and ``aresetn`` have been released, and the channels carry no
traffic until their entries are written. What each reset leaves alone and the
ports' behaviour during reset are given in `Interfaces <interface.rst>`__,
section "Resets".

While ``test_mode`` is high, ``rst_n`` and ``aresetn`` act straight from
their pins, so the test controller must hold all three resets inactive
during shift and capture unless it means to reset.

Port budgets
------------

Sign-off times every port with the delays below at all corners. Input and
output delays count from the mean arrival of the port's clock at the block's
port registers. Every input is driven by sg13g2_buf_4 and every pin loads
20 fF. The time left inside the block for each budget is derived in
`Legnica-MAP specification <spec.rst>`__, section "Port budgets".

.. list-table:: SDH lanes
   :header-rows: 1

   * - ports
     - clock
     - direction
     - max delay outside
     - min delay
     - reference
   * - ``sdh_in_valid``, ``sdh_in_payload``, ``sdh_in_start``,
       ``sdh_in_frame``, ``sdh_in_data``, ``sdh_out_request``,
       ``sdh_out_frame``
     - ``clk``
     - input
     - 3.0 ns
     - 0
     - rising edge, mean ``clk`` arrival at the port registers
   * - ``sdh_out_valid``, ``sdh_out_payload``, ``sdh_out_start``,
       ``sdh_out_data``
     - ``clk``
     - output
     - 3.0 ns
     - 0
     - as above

.. list-table:: Tributary buses
   :header-rows: 1

   * - ports
     - clock
     - direction
     - max delay outside
     - min delay
     - reference
   * - ``trib_in_valid``, ``trib_in_channel``, ``trib_in_data``
     - ``clk``
     - input
     - 4.1 ns
     - 0
     - rising edge, mean ``clk`` arrival at the port registers
   * - ``trib_out_valid``, ``trib_out_channel``, ``trib_out_data``,
       ``trib_out_wait``
     - ``clk``
     - output
     - 4.1 ns
     - 0
     - as above

.. list-table:: AXI4-Lite
   :header-rows: 1

   * - ports
     - clock
     - direction
     - max delay outside
     - min delay
     - reference
   * - ``axi_awaddr``, ``axi_awprot``, ``axi_awvalid``, ``axi_wdata``,
       ``axi_wstrb``, ``axi_wvalid``, ``axi_bready``, ``axi_araddr``,
       ``axi_arprot``, ``axi_arvalid``, ``axi_rready``
     - ``aclk``
     - input
     - 7.5 ns
     - 0
     - rising edge, mean ``aclk`` arrival at the port registers
   * - ``axi_awready``, ``axi_wready``, ``axi_bresp``, ``axi_bvalid``,
       ``axi_arready``, ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``
     - ``aclk``
     - output
     - 7.5 ns
     - 0
     - as above

The test controller drives ``jtag_tms`` and ``jtag_tdi`` on the falling edge
of ``tck`` and samples ``jtag_tdo`` on the rising edge, as IEEE 1149.1
provides, and the TAP launches ``jtag_tdo`` on the falling edge. Each half
period is split evenly between the chip and the block.

.. list-table:: JTAG
   :header-rows: 1

   * - ports
     - clock
     - direction
     - max delay outside
     - min delay
     - reference
   * - ``jtag_tms``, ``jtag_tdi``
     - ``tck``
     - input
     - a quarter period, 25 ns (10 ns at the 40 ns test clock)
     - 0
     - falling edge, mean ``tck`` arrival
   * - ``jtag_tdo``, ``jtag_tdo_enable``
     - ``tck``
     - output
     - a quarter period, 25 ns (10 ns at the 40 ns test clock)
     - 0
     - rising edge, mean ``tck`` arrival

The scan pins keep a fifth of their clock's period outside the block for
the tester's strobes and the pads, in every mode. They are idle in the
functional modes but still reach flops.

.. list-table:: Scan
   :header-rows: 1

   * - ports
     - clock
     - direction
     - max delay outside
     - min delay
     - reference
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - input, output
     - a fifth of the period, 8.0 ns in shift and capture (1.50 ns in the
       functional modes)
     - 0
     - rising edge, mean ``clk`` arrival at the port registers
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``aclk``
     - input, output
     - 8.0 ns in shift and capture (3.01 ns in the functional modes)
     - 0
     - rising edge, mean ``aclk`` arrival
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``tck``
     - input, output
     - 8.0 ns in shift and capture (20 ns in the functional modes)
     - 0
     - rising edge, mean ``tck`` arrival

.. list-table:: Resets and test controls
   :header-rows: 1

   * - ports
     - clock
     - direction
     - max delay outside
     - min delay
     - reference
   * - ``rst_n``, ``aresetn``, ``trst_n``
     - ``clk``, ``aclk``, ``tck``
     - input
     - asynchronous, the block's path from the pin to every flop bounded at
       one ``clk`` period (7.518 ns, 40 ns in the test modes)
     - no hold or removal check at the pins
     - the edge of the reset's own clock, without tree latency
   * - ``test_mode``, ``scan_enable``
     - none
     - input
     - not timed as ports, since sign-off holds both by case analysis in
       every mode
     -
     -

``test_mode`` and ``scan_enable`` must therefore change only between
patterns. The flow builds their paths from the pin to every flop within
five ``clk`` periods (37.6 ns), which sign-off does not check.

SDH neighbours
--------------

The pointer processors terminate the AU-4 and TU-3 pointers and the path
overhead. The block sees only the containers, at the lane positions of
`Container framing <framing.rst>`__.

On receive, each lane must present each byte slot of its STM-4 frame with
``sdh_in_valid``, and mark:

* each container byte with ``sdh_in_payload``
* the first byte of each container (row 1, first container column) with
  ``sdh_in_start``
* row 1, column 1 of each frame with ``sdh_in_frame``

The VC-4 of each AU-4 group must be aligned with the frame, each container
row in the frame row of the same number. The containers may move inside it
against the frame as the far end's pointer adjustments move them.

On transmit, each lane must ask for each byte slot with
``sdh_out_request``, mark row 1, column 1 of each frame with
``sdh_out_frame``, and take each answer 10 cycles after its request. The
containers are sent at fixed positions. The neighbour sends fixed pointer
values and fills the slots answered with ``sdh_out_payload`` low with the
section overhead, the path overhead and the pointers. Slots in both
directions come at the STM-4 byte rate, one or two ``clk`` cycles apart.

Line interface
--------------

The line interface presents each tributary's bytes on ``trib_in`` of its
partition, in time order with bit 7 first, at the tributary's rate
within its tolerance, and with its channel number (an E4 of AU-4 group g on
channel 3g). Neither bus has a ready signal. The line interface must take a
byte on ``trib_out`` in each cycle in which ``trib_out_valid`` is high.

Each output byte carries ``trib_out_wait``, the cycles it waited for the
block's output arbiter after its NCO carry (bits 4k+3 to 4k for partition
k). The line interface's clock recovery must take each byte as if it had
arrived ``trib_out_wait`` cycles of ``clk`` earlier, which gives the NCO's
smooth phase without the arbiter's steps of up to about 3.7 DS3 bits. The
remaining delay from carry to pin is the same for all bytes. A wait of 15
would mean 15 or more, which does not occur in legal configurations (the
worst wait is 11 cycles).

Register access
---------------

The AXI4-Lite slave occupies a 4 kbyte window on ``aclk`` and takes one
read and one write at a time. Addresses outside the register map are
answered with SLVERR.

Supply taps
-----------

The block's only supply sources are five VDD and five VSS taps on its ring,
set by the package. A VDD and a VSS tap stand side by side at each position,
on the ring's TopMetal2 along the north and south edges.

.. list-table:: Taps
   :header-rows: 1

   * - edge
     - positions along the edge
     - x on the 2,991.36 um die
   * - north
     - 1/6, 1/2 and 5/6 of the die width
     - 498.56, 1,495.68 and 2,492.80 um
   * - south
     - 1/4 and 3/4 of the die width
     - 747.84 and 2,243.52 um

The pad ring's straps must land on the ring at these positions. The current
that each tap must carry is given in the tap table of the
`results document <results.rst>`__, in its section on tap currents. The
block's static IR budget, 0.5% inside a partition and 1.1% in the top at the
peak workload (2.0%, 24 mV, at 1.25 times that power), counts from the taps
inward. The drop from the pads to the taps is the chip's.

Views
-----

The partition is hardened once, and the top is built and signed off on its
abstract views. The chip is built on the top's views. ``make views`` writes
both sets from each level's ECO database into ``build/views/lmap_part`` and
``build/views/lmap_top``, each file named after its level (``NAME`` below).
A view is written again only when one of its inputs has changed.
``make signoff`` makes the views after both sign-off runs, because the
parasitics are those runs' own extraction.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - make target
     - file in ``build/views/NAME``
     - written from
   * - GDS
     - ``views``
     - ``NAME.gds``
     - the ECO stage's ``6_final.gds``, the top's with the four partitions
   * - LEF
     - ``views``
     - ``NAME.lef``
     - for the partition, the abstract of ``make part-eco-abstract`` that the
       top was signed off on (pins on the south edge, TopMetal1 supply pins
       over the full height, obstructions on Metal1 to TopMetal1); for the
       top, ``write_abstract_lef`` on its ECO database (signal pins on the
       west, east and south edges, VDD and VSS pins on TopMetal1 and
       TopMetal2 at the outline, obstructions on Metal1 to TopMetal2)
   * - Liberty
     - ``views``
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - for the partition, the models of ``make part-eco-abstract`` (below);
       for the top, ``write_timing_model`` in one session a corner, on
       sign-off's extraction of that corner with clocks propagated
   * - Verilog
     - ``views``
     - ``NAME.v``, ``NAME.pg.v``
     - ``write_verilog`` on the ECO database, without fill and decap cells,
       and with every cell and the supply pins (``-include_pwr_gnd``)
   * - SPEF
     - ``views``, after ``signoff``
     - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - sign-off's extraction in ``build/signoff/NAME/parasitics``
   * - SDC
     - ``views``
     - ``NAME_func.sdc``, ``NAME_mbist.sdc``, ``NAME_shift.sdc``,
       ``NAME_capture.sdc``
     - the mode's constraints, read on the ECO database with the three
       extractions and written back as one file

The corners are slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast
(1.32 V, -40 °C). ``make views`` fails when sign-off's extraction is missing
or older than the ECO database, and it never writes a view from another
source. It ends with the check of ``make check-views``
(``scripts/check_views.py``), which fails on a missing view, on a top pin
off the edge that the floorplan gives it or a clock or reset pin east of the
other south pins, on a missing supply pin, on Liberty pins that differ from
the LEF's, and on a clock-to-output arc that is not faster at fast than at
typical and at typical than at slow.

The top's timing models are written from its final constraints without the
driving cells, since ``write_timing_model`` would add the driving cell of
the clock port to every arc. A chip that drives the ports applies its own.
The reference registers of the port budgets in the SDC are those nearest the
mean clock arrival at all three corners together, so they can differ from
the register that a single-corner session picks.

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

The top is built and signed off on the partition's Liberty views, so their
arcs must carry the partition as built. ``make part-eco-abstract`` writes
each corner in an OpenROAD session of its own (``flow/views/part_model.tcl``)
from sign-off's extraction of that corner of the ECO database, which
``signoff run signoff/lmap_part.toml --only parasitics`` writes into
``build/part-eco/after``. The constraints are the flow's final ones without
driving cells, input delays and pin loads.

``write_timing_model`` gives the pins, the clock-to-output arcs and the
clock tree paths. It sets the constraints' derating factors aside and takes
every input at a transition of zero, so its setup and hold arcs leave out
the 5% of on-chip variation on the partition's own data paths and capture
clock. The top derates the clock-to-output arcs itself, as cell delays, but
not the check arcs. The session therefore measures every setup and hold arc
again from an ideal ``clk`` edge, under the constraints' variation, at the
input transitions given below. Each arc is the worst
over the input's paths of the data arrival less the capture clock's latency
plus the check for setup, and the reverse for hold, as the model defines
it. ``flow/views/check_arcs.py`` writes them into the view as tables over
the constrained pin's transition, and the view's comment names it. It first
compares the same measurement without the variation and at a zero
transition with the model's own arcs, and stops the views if any differs by
more than 2 ps.

``clk`` is taken at the top trunk's drive: the transition at the partition's
``clk`` pin at which the latency inside the partition equals the one flat
timing finds through the top's trunk, 0.040 ns at the slow corner and
0.014 ns at the fast corner (0.027 ns at typical, between the two, not
measured). An ideal port has no wire delay to the first clock buffer, so
these lie below the transitions that the top gives at the pin (0.051 and
0.023 ns). Against an ideal edge they add about 22 ps of latency inside the
partition at the slow corner, which the clock-to-output arcs and the hold
arcs carry. A top that drives the pin otherwise must allow for the
difference.

The input transitions of the tables are 0, 0.05, 0.1, 0.15 and 0.2 ns, then
every 0.1 ns up to 1.5 ns. The arcs bend between 1.0 and 1.5 ns, and the
top's partition inputs see up to 1.26 ns, so with no point between 1.0 and
1.5 ns linear interpolation read an arc up to 9.2 ps short.

In release 1.1 the views had neither correction and were written from the
flow's typical extraction at every corner. At ``rst_n`` the three together
put recovery 0.36 ns nearer than the partition's own timing at a zero
transition, and about 0.43 ns at the transition that the top's reset tree
gives (run record "Partition timing views").

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-timing`` times the top on the views as well as flat, in
every mode at the slow and fast corners, and compares the two at every pin
of every partition, for setup (with recovery) and for hold (with removal).
At an input the view's slack is that of its check arc at the pin, at an
output that of the paths through its clock-to-output arc, and flat timing
gives the worst slack through the same hierarchical pin. The check fails
where the view's slack is larger than flat timing's by more than the
tolerance, where a pin is timed in one analysis only, and on any input it
cannot read. Pins that neither analysis times are listed.

Two differences lie in the constraints rather than in the views, and the
comparison takes them out before it judges a pin. The port budgets count
from the register nearest the mean clock arrival, and flat timing takes that
mean over the partitions' registers too, so a port path can start or end at
another reference register in the two analyses (up to 0.19 ns apart). The
view's slack is moved to flat timing's register. A bound set with
``-ignore_clock_latency`` to a partition pin (the reset pins' bound on
assertion in the test modes) ends at the view's check arc, from which the
model has taken the capture latency inside the partition, so the view's
largest clock tree path is taken off its slack there.

The tolerance is 10 ps. It covers the partition's own hold inside the top,
which reads 4 to 6 ps worse in flat timing than alone (the top's side of a
pin moves the partition's flops' clock arrivals by that much), 2 ps for the
linear interpolation of the check tables between their transitions up to
1.0 ns, and 2 ps for the four-digit path reports from which the two
adjustments are taken. The interpolation error between the points from 1.0
to 1.5 ns, where the arc bends, was not measured on its own. On the top of
the seventh signoff pass no pin is more than 5.4 ps (slow) or 6.2 ps (fast)
optimistic (run record "Seventh signoff pass").

Partition pin budgets
~~~~~~~~~~~~~~~~~~~~~

The partition's constraints count every input and output delay from the mean
``clk`` arrival at its own registers, as derived in
`Legnica-MAP specification <spec.rst>`__, section "Port budgets". The views
carry the arcs of the partition as built, so the top is timed against them
directly. A user of the views elsewhere must keep the budgets below.

.. list-table:: Partition pin budgets
   :header-rows: 1

   * - pins
     - max delay outside
     - min delay
   * - every input and output not named below
     - 3.0 ns
     - -0.8 ns
   * - ``bist_pass_in``, ``bist_pass_out``
     - 4.7 ns
     - 0 (input), -0.8 ns (output)
   * - ``rst_n``, recovery and removal
     - 3.0 ns
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_enable``, ``test_mode``
     - a fifth of the period plus 2.6 ns
     - -0.8 ns

``rst_n`` comes only from the top's core reset register,
``u_reset_control.core_top_n``, through the reset tree that the top's flow
builds at placement. At the fast corner that tree brings it to the
partition pins about 0.8 ns after the partitions' mean ``clk`` arrival, so
its removal budget is the top's side at the mean arrival, a minimum input
delay of 0, rather than the -0.8 ns of the other pins. Up to release 1.1 it
had the -0.8 ns, and the flow's hold repair put delay cells on the
partition's reset branches (106 of them, the largest 1.08 ns at the slow
corner), where they only lengthened recovery. Flat timing of release 1.1
found at least 1.52 ns of removal slack through every partition's ``rst_n``
at the fast corner. With the new budget the
partition's reset branches hold only buffers (541 sg13g2_buf_1, 51
sg13g2_buf_2 and 23 larger ones ahead of the 3,524 RESET_B pins, run record
"Partition timing views"). The recovery budget stays 3.0 ns.
In the test modes ``rst_n`` comes straight from the block's pin through the
reset bypass, where the top's bound on assertion applies and removal is not
checked.

Two kinds of figure rest on the partition's abstract rather than its layout.
The top's timing, in sign-off and in the top's own models, reads each
partition through its Liberty views. The top's IR analysis draws each
partition's power at the supply pins of its abstract, so the drop inside a
partition is the figure of the partition's own run. The flat timing check
(``make check-flat-timing``) times both levels' netlists and extractions
together. No figure rests on a typical-only SRAM model, because the kit's
``RM_IHPSG13_2P_256x32_c2_bm_bist`` has slow, typical and fast views, like
every SRAM in ``sg13g2_sram``. Its fast view is characterised at -55 °C,
whereas the cells' is at -40 °C.

The block uses all layers up to TopMetal2 over its whole area, so chip
wiring must pass around it.

Scan
----

Scan uses mux-D flops in 12 chains, each on one clock domain. The chains are
stitched by the flow, so they exist in the netlists and the GDS but not in
the RTL, where every ``scan_out`` is tied low.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - domain
     - level
     - length (flops)
   * - 0, 1
     - ``clk``
     - ``u_part0``
     - 1,826 each
   * - 2, 3
     - ``clk``
     - ``u_part1``
     - 1,826 each
   * - 4, 5
     - ``clk``
     - ``u_part2``
     - 1,826 each
   * - 6, 7
     - ``clk``
     - ``u_part3``
     - 1,826 each
   * - 8
     - ``clk``
     - top
     - 2,152
   * - 9
     - ``clk``
     - top
     - 2,150
   * - 10
     - ``aclk``
     - top
     - 247
   * - 11
     - ``tck``
     - top
     - 61

The lengths were traced by ``checks/scan_chains.py`` on the final layouts of
release 1.0, and ``make sim-scan-shift`` shifted a pattern through every
chain in its traced number of cycles (run record "Fourth signoff pass:
clean-checkout make signoff"). Chain
11 begins with the six falling-edge flops of the TAP (``jtag_tdo``,
``jtag_tdo_enable`` and the update stage of the instruction register), so a
bit takes 60 shift cycles from ``scan_in[11]`` to ``scan_out[11]``. Every
other chain takes one cycle per flop, and the longest (chain 8) sets a load
at 2,152 cycles.

The chains shift at 25 MHz (40 ns), with the same pulses on ``clk``,
``aclk`` and ``tck``. The two test controls are used as follows.

.. list-table:: Test controls
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_enable``
     - effect
   * - functional and memory BIST
     - 0
     - 0
     - resets through their synchronizers, clock gates follow their enables
   * - shift
     - 1
     - 1
     - every flop takes its scan input. ``rst_n`` and ``aresetn`` act from
       their pins, and every clock gate is open.
   * - capture
     - 1
     - 0
     - every flop takes its functional data on the capture pulse, with the
       resets and clock gates as in shift

``test_mode`` is held for the whole scan test and also selects the chip's
``aclk`` divider bypass. ``scan_enable`` falls for each capture pulse and
rises again for the next load.

TAP
---

The block's TAP follows the IEEE 1149.1 state machine and serves the memory
BIST only. It has no boundary register and no IDCODE register, since the
chip's boundary scan lies outside the block. ``jtag_tdo_enable`` is high only
in Shift-IR and Shift-DR, so ``jtag_tdo`` can share a line with other TAPs.

The instruction register is 4 bits long and captures 4'b0101. It selects
BYPASS after Test-Logic-Reset. The instruction register and the data
registers shift LSB first.

.. list-table:: Instructions
   :header-rows: 1

   * - name
     - opcode
     - data register
     - length
     - function
   * - ``MBIST_CONTROL``
     - 0x8
     - memory BIST control
     - 1
     - captures 0. A 1 shifted in starts a memory BIST run at the rising
       edge of ``tck`` that leaves Update-DR, and a 0 does nothing.
   * - ``MBIST_STATUS``
     - 0x9
     - memory BIST status
     - 10
     - captures bit 0 done, bit 1 pass and bits 9:2 the eight fail flags.
       Update-DR has no effect.
   * - ``BYPASS``
     - 0xF and every unused code (0x0 to 0x7, 0xA to 0xE)
     - bypass
     - 1
     - captures 0

Memory BIST
~~~~~~~~~~~

A run tests all eight macros at once with a March C- sequence over their
256 words, and it overwrites both stores of every partition. All channels
should be disabled before it, and a channel that ran during it must be
disabled and enabled again after done. ``clk`` must run and ``rst_n`` must be
released. The march, its schedule and the result flags are specified in
`Interfaces <interface.rst>`__, section "Memory BIST".

The steps below start from Run-Test/Idle and return to it. ``jtag_tms`` and
``jtag_tdi`` are given in the order of the rising edges of ``tck``, and the
last bit of each shift is clocked with ``jtag_tms`` high.

.. list-table:: Memory BIST run over the TAP
   :header-rows: 1
   :widths: 6 34 30 10 20

   * - step
     - action
     - ``jtag_tms``, ``jtag_tdi``
     - ``tck`` cycles
     - ``clk`` cycles
   * - 1
     - reset the TAP and go to Run-Test/Idle (or hold ``trst_n`` low and
       release it with ``jtag_tms`` high, then one cycle with it low)
     - TMS 1, 1, 1, 1, 1, 0
     - 6
     -
   * - 2
     - load ``MBIST_CONTROL`` into the instruction register. ``jtag_tdo``
       shows the capture value, 1, 0, 1, 0.
     - TMS 1, 1, 0, 0, then four shifts with TDI 0, 0, 0, 1, then TMS 1, 0
     - 10
     -
   * - 3
     - shift a 1 into ``MBIST_CONTROL``. The run is requested from the edge
       that leaves Update-DR.
     - TMS 1, 0, 0, then one shift with TDI 1, then TMS 1, 0
     - 6
     -
   * - 4
     - the run. The rising edge of ``tck`` that leaves Update-DR raises the
       request, which the ``clk`` side takes after two or three cycles. Done is
       visible 3,132 cycles after the first cycle with ``bist_mode`` high.
     - TMS 0, or the scans of steps 5 and 6
     - at least 1
     - 3,135 (about 23.6 us)
   * - 5
     - load ``MBIST_STATUS``. This can be done while the run proceeds.
     - TMS 1, 1, 0, 0, then four shifts with TDI 1, 0, 0, 1, then TMS 1, 0
     - 10
     -
   * - 6
     - capture and shift out ``MBIST_STATUS``. The first bit on
       ``jtag_tdo`` is done, the second pass, then ``fail[0]`` to
       ``fail[7]``.
     - TMS 1, 0, 0, then ten shifts, then TMS 1, 0
     - 15
     -

Done and pass reach the ``tck`` side through a two-flop synchronizer. A
Capture-DR of ``MBIST_STATUS`` shows the run's result when it comes at least
3,136 ``clk`` cycles and four ``tck`` periods after the edge that leaves
Update-DR in step 3, which is 24.0 us at 7.518 ns and 100 ns. Otherwise step
6 is repeated until done reads 1. A passing run reads 10'b00_0000_0011. The
same result can be read over AXI4-Lite in ``MBIST_STATUS`` (0x308), which
reads 0x0000_0003 for a pass. Pass reads 1 only with done, and a core reset
clears all three fields, so a result read after ``rst_n`` without a new run
never shows pass.

Each macro has its own sticky fail flag. The pass bit comes from a chain
``u_part0`` -> ``u_part1`` -> ``u_part3`` -> ``u_part2`` -> top, in which
each partition adds its own pass.

.. list-table:: Fail flags
   :header-rows: 1

   * - macro
     - fail flag
     - TAP ``MBIST_STATUS`` bit
     - AXI ``MBIST_STATUS`` bit
   * - ``u_part0/u_demap_store``
     - 0
     - 2
     - 8
   * - ``u_part0/u_map_store``
     - 1
     - 3
     - 9
   * - ``u_part1/u_demap_store``
     - 2
     - 4
     - 10
   * - ``u_part1/u_map_store``
     - 3
     - 5
     - 11
   * - ``u_part2/u_demap_store``
     - 4
     - 6
     - 12
   * - ``u_part2/u_map_store``
     - 5
     - 7
     - 13
   * - ``u_part3/u_demap_store``
     - 6
     - 8
     - 14
   * - ``u_part3/u_map_store``
     - 7
     - 9
     - 15

A core reset during a run ends it with done 0. ``trst_n`` alone does not
stop a run in progress, and a second request during a run is ignored.

Open items
----------

The open items of ``signoff/pending``, each with its figure:

- ``bench-mbist-faults``, macro faults covered only by the memory BIST
  simulations, not by the bench
- ``sim-mbist-sdf``, no timing check evaluated in the back-annotated BIST runs

The event outputs' rule after a reset is checked through the justification
counters, so no pin shows a spurious event of kind 0, one on channels 12 to
15, or one after an ``rst_n`` pulse in ``test_mode``, where the counters keep
no count (`Interfaces <interface.rst>`__, section "Leaving reset").
