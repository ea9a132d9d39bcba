Design review
=============

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a case that failed, and the architecture was
changed for each of them. DR-1 to DR-13 come from the first round.
DR-14 to DR-16 come from a second round on the changed architecture, which
added ``sdh_in_frame`` and ``trib_out_wait`` to the ports. DR-17 was found
by working a coupling fault between neighbouring words through the march.

Sizes quoted in the fixes are those of the
`Legnica-MAP specification <spec.rst>`__, and the port behaviour is that of
`Interfaces <interface.rst>`__.

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - One event port a partition carried both directions. The transmit and
       receive frame phases are independent, and each direction's 12 DS3
       opportunities of a row fall on 12 consecutive lane slots (about 21
       cycles), so the bursts overlap (about 0.7 collisions a frame at a
       random phase, up to 12 double-event cycles a row) and justification
       counts were lost in steady traffic.
     - serious
     - One event port a direction (``evt_map_*``, ``evt_demap_*``), each with
       at most one event a cycle. The counters take up to eight increments a
       cycle, each to a different counter.
     - ``+test=workload``, ``+test=registers``
   * - DR-2
     - An E4 in AU-4 group 0 beside nine DS3s. The DS3 NCOs carry together
       for long stretches, and a round-robin arbiter can serve the E4 ninth,
       after its next carry (every 7 or 8 cycles). With one pending flag the
       E4 byte is lost.
     - minor
     - Two pending bytes a channel, E4 channels served first, worst waits
       stated in the desynchronizer's specification.
     - ``+test=mixed``, assertion that no carry meets two pending bytes
   * - DR-3
     - ``aresetn`` alone reset the master copy of the settings, but the
       distributor rewrote the shadows only after ``rst_n``. A running E4
       group kept running while AXI read defaults, and the next write of
       one field sent a whole default word and turned the group to DS3.
     - serious
     - ``aresetn`` returns all channels to their defaults, and the
       distributor rewrites all shadows in full after either reset.
     - ``+test=reset_axi``
   * - DR-4
     - ``rst_n`` was synchronized separately in the strip and in each
       partition, about 3 mm apart. A release near a clock edge is seen one
       cycle apart, so the top's port register takes a byte that ``u_part3``
       drops, and the first configuration write, which has no ready, is lost
       until the next reset.
     - serious
     - One synchronizer in the strip and the same number of register stages
       to the top's logic and to each partition's ``rst_n`` pin, and all
       leave reset in one cycle. A channel stays disabled until its shadow
       entry has been written.
     - ``+test=reset_core`` and ``+test=reset_all`` (all 96 justification
       counters read against the reference model after every core reset, so
       an event at the release shows as a count), ``signoff slack``
       (recovery and removal at the partition pins and at every register, on
       the reset trees that the top's flow builds at placement,
       ``runs/top_clock_tree.rst``), ``make check-flat-timing`` (the
       partition's views against flat timing at every partition pin,
       ``rst_n``'s recovery and removal among them)
   * - DR-5
     - Case analysis held the MBIST controls ("idle" in ``func``, "BIST
       selected" in ``mbist``), which are registers that change while
       ``clk`` runs, so BIST entry and exit were never timed at 133 MHz. The
       macros' Liberty has no arc that BIST_EN selects, so the case analysis
       held nothing useful.
     - serious
     - No case analysis on the MBIST controls. They are ordinary ``clk``
       paths, and ``mbist`` is timed as ``func``.
     - ``signoff slack`` (mode ``mbist``), ``signoff exceptions``,
       ``+test=mbist``
   * - DR-6
     - ``aclk`` is ``clk`` divided by two outside the block. With the clock
       pad at 25 MHz in test, ``aclk`` runs at 80 ns, so N shift pulses move
       the ``aclk`` chain N/2 places and half of it is never loaded. The
       40 ns test constraints timed a waveform that the chip never makes.
     - serious
     - In ``test_mode`` the chip bypasses the divider, and ``aclk`` carries
       the test clock in phase with ``clk``. The integration notes state the
       requirement.
     - scan shift simulation through all chains, ``signoff slack`` (modes
       ``shift`` and ``capture``)
   * - DR-7
     - ``jtag_tdo`` and the instruction register's update stage change on
       the falling edge of ``tck``. A falling-edge flop after a rising-edge
       flop in one chain takes the new bit in the same shift cycle, so the
       chain reads one bit short.
     - minor
     - The ``tck`` chain starts with its falling-edge flops.
     - scan shift simulation (``tck`` chain)
   * - DR-8
     - The sticky fail flags are cleared by ``rst_n``. After a core reset
       the chained BIST result read pass whether or not a run had taken
       place.
     - minor
     - A done flag beside the result, cleared by ``rst_n`` and at the start
       of a run. Pass reads 1 only with done.
     - ``+test=mbist``, ``+test=reset_core``
   * - DR-9
     - The macros' hold at the slow corner is 0.98 to 1.03 ns on DIN and BM
       and 0.85 ns on ADDR, against about 0.3 ns of flop clock-to-output.
       Meeting it with an early SRAM clock alone takes about 0.8 ns, the
       whole skew limit, before the gated and free branches spread by another
       0.3 ns.
     - serious
     - SRAM clock pins arrive up to 0.3 ns ahead of their launching flops, and a
       delay cell on each macro input meets the rest (about 410 inputs and
       6,700 um2 a partition, counted in the outline).
     - ``signoff slack`` (hold, slow and fast corners), ``signoff clocks``
   * - DR-10
     - With the control pins in the middle of the partition's south edge, the
       horizontal channel beside ``u_part2``'s SDH pin field carried its
       control bundle (49), ``u_part3``'s tributary bus (26) and
       ``u_part2``'s SDH bus (24), about 100 wires against about 96 usable
       tracks.
     - serious
     - Control pins at the west end with the tributary pins. ``u_part2``'s
       bundle comes up the west margin and ``u_part3``'s up the vertical
       channel. No pin field then has more than about 30 wires running
       past it. The configuration data is 8 bits wide.
     - ``make check-floorplan`` (pin sides), flow run (global route of the
       top)
   * - DR-11
     - A 2,930 by 150 um strip holds 439,500 um2, while the top's 13,000
       instances at the partition's mean of 25.9 um2 need 337,000 um2 before
       scan, tree and repairs and about 443,000 um2 after.
     - serious
     - The strip's height is set from the top's scan-inserted area so that
       its rows read about 55% after the tree and repairs (about 275 um).
     - flow run (floorplan sizing), ``make check-floorplan`` (utilization)
   * - DR-12
     - The partition was sized so that the cells and macros of the first
       synthesis fill 52%. Scan adds 11 to 13% of the cell area on this kit
       and the tree and repairs 15 to 20%, so the routed partition would read
       about 63%.
     - serious
     - The core is sized from the scan-inserted area plus the growth
       measured on the first placed run, so that the routed partition reads
       52% (about 1,450 by 1,035 um).
     - flow run (floorplan sizing, and ``scripts/floorplan.py`` stops the
       flow when the frozen outline no longer gives 52% +- 1.5% routed),
       ``make check-floorplan`` (utilization), ``signoff placement``
   * - DR-13
     - The top's only north-south conductors were TopMetal1 in the three
       30 um columns. At about 13 um of TopMetal1 a net in each, the 1.1%
       share holds only if a partition draws under about 18 mA, against
       about 20 mA estimated.
     - serious
     - The partitions' supply pins are their full-length TopMetal1 straps,
       which the top's analysis reads as conductors and joins end to end
       across the channels. The grid is sized from an analysis of the
       floorplanned top with each partition's power estimated from its first
       synthesis.
     - ``signoff ir`` at both levels, ``signoff run --early`` on the
       floorplanned top
   * - DR-14
     - Received containers drift against the frame when the far-end VC-3
       clock differs from the near end's (4.6 ppm of 48.384 Mbit/s gives
       about 28 bytes a second), so a decode that counts fixed positions
       takes control and stuff bits from the wrong bytes.
     - serious
     - Each channel's container is followed by its own position counter,
       restarted by its start marker and advanced only by its payload bytes.
       The channel is taken from the slot number, counted from the new
       ``sdh_in_frame`` marker.
     - ``+test=drift``
   * - DR-15
     - An asynchronous assertion of ``rst_n`` alone clears ``clk`` flops
       that feed ``aclk`` flops inside the ``aclk`` setup window, and
       ``aresetn`` alone does the same to the distributor's inputs from the
       ``aclk`` side, so the other domain samples a changing value.
     - serious
     - Each reset's assertion is registered on its own clock and applied
       through the D inputs of the flops that feed the other domain.
     - ``make check-reset-domains`` (every flop on a path between ``clk``
       and ``aclk`` has its asynchronous reset tied off, in the top's
       synthesized netlist). ``+test=reset_core`` and ``+test=reset_axi``
       assert each reset in each cycle of a transfer, which RTL simulation
       cannot judge for a sampled edge.
   * - DR-16
     - The output arbiter turns a smooth NCO phase into steps of up to about
       3.7 DS3 bits (11 cycles of 7.518 ns) when one channel's carry drifts
       into a cluster of eleven others.
     - serious
     - Each byte's wait from its carry to ``trib_out`` is sent on the new
       ``trib_out_wait`` sideband, which the line interface subtracts.
     - ``+test=ramp`` (phase after removal of the wait, compared with the
       reference model's step response in every window), ``+test=workload``
   * - DR-17
     - The march read each word in the same cycle as the other port wrote
       the word before it in the element's order. A write that also forces
       the next word in that order to the written value reached that word
       just after its read and just before its own write, and in the other
       order it forced the value the word already held, so no idempotent
       coupling between neighbouring words could fail a run.
     - serious
     - Two cycles a word, a read and then the write on the other port, so
       each read follows the completed write of the previous word. An element
       takes 512 cycles at the macros and a run 3,135 ``clk`` cycles.
     - ``make sim-mbist`` and ``make sim-mbist-netlist`` (runs ``up`` and
       ``down``: word 90 of ``u_part2``'s demap store forces word 91, word
       170 of ``u_part3``'s map store forces word 169), ``+test=mbist``
