Integration notes
=================

Legnica-MAP is placed on the STM-16 tributary chip as one hardened block,
``lmap_top``, which contains four placements of the hardened partition
``lmap_part``. The pointer processors lie to its east, the line interface
units to its west, and the clock pad, the ``aclk`` divider, the AXI4-Lite
interconnect and the test controller to its south. Ports and registers are
specified in `Interfaces <interface.rst>`__, and the floorplan, clocking,
power plan and port budgets in `Legnica-MAP specification <spec.rst>`__.

Clocks
------

``clk`` (7.518 ns) and ``aclk`` (15.036 ns) must come from one source, with
``aclk`` divided from ``clk`` by two and its rising edges on every other
rising edge of ``clk`` at the block's pins. The block times the two as a
synchronous pair with the edges coincident at its pins, so any offset
between them there counts directly against the paths between the two
domains and must be budgeted by the chip's clock plan. ``tck`` (100 ns) is
asynchronous to both.

In ``test_mode`` the chip must bypass the ``aclk`` divider, so that ``aclk``
carries the test clock (40 ns in shift and capture) in phase with ``clk``.
The ``aclk`` scan chain shifts on the same pulses as the ``clk`` chains, and
a divided ``aclk`` would load only half of it. The bypass select must follow
``test_mode``.

Clock and reset entry
~~~~~~~~~~~~~~~~~~~~~

``clk``, ``aclk``, ``rst_n`` and ``aresetn`` enter on the south edge at the
south-west corner, next to the clock pad and divider. The block's insertion
delay from its ``clk`` pin to each flop and SRAM clock pin is at most
4.6 ns, with 0.8 ns of skew. The chip can then balance the block against the
pointer processors at one latency. The SDH, tributary and AXI4-Lite port
budgets count from the mean clock arrival at the block's port registers.

The resets may be asserted asynchronously and released at any time, because
the block synchronizes each of them. Each must be held for its minimum
length with its clocks running, as given in `Interfaces <interface.rst>`__,
section "Resets". In ``test_mode`` the resets act straight from their pins,
so the test controller must hold them inactive during shift and capture
unless it means to reset.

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
     - for the partition, the models of ``make part-eco-abstract``; for the
       top, ``write_timing_model`` in one session a corner, on sign-off's
       extraction of that corner with clocks propagated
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

Supply taps
-----------

The block's only supply sources are five VDD and five VSS taps on its ring,
set by the package. A VDD and a VSS tap stand side by side at each position.

.. list-table:: Taps
   :header-rows: 1

   * - edge
     - positions along the edge
     - current at 1.25 times peak power (estimate)
   * - north
     - 1/6, 1/2 and 5/6 of the die width
     - about 20 mA a tap
   * - south
     - 1/4 and 3/4 of the die width
     - about 30 mA a tap

The pad ring's straps must land on the ring's TopMetal2 at these positions.
The block's static IR budget, 0.5% inside a partition and 1.1% in the top at
the peak workload (2.0%, 24 mV, at 1.25 times that power), counts from the
taps inward. The drop from the pads to the taps is the chip's.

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

Control and test
----------------

The AXI4-Lite slave occupies a 4 kbyte window on ``aclk`` and takes one
read and one write at a time. Addresses outside the register map are
answered with SLVERR.

The block's TAP serves the memory BIST only and has no boundary
register. ``jtag_tdo_enable`` is high only in Shift-IR and Shift-DR, so
``jtag_tdo`` can share a line with other TAPs. The memory BIST result can be
read over the TAP and over AXI4-Lite.

The block has 12 scan chains (``scan_in[11:0]``, ``scan_out[11:0]``), each
on one clock domain, shifted at 25 MHz with ``test_mode`` and
``scan_enable`` high.
