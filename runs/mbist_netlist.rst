Memory BIST on the final netlists
=================================

``make sim-mbist-netlist`` runs the memory BIST from the TAP on the top's
final netlist with the four partitions' final netlists, as a chip's test
program would: MBIST_CONTROL starts the run at Update-DR, and MBIST_STATUS is
polled until done. Faults are planted in the SRAM model of
``checks/models.py``. A stuck bit reads bit 13 of word 90 as 0 on both ports
of the chosen macro (``+stuck_store`` and ``+stuck_partition``, every
partition when the partition is not given). A coupling fault makes a write
to one word also write a neighbouring word. Each run states the flags it
expects with ``+expect_fail`` (bit 2k partition k's demap store, bit 2k + 1
its map store), and it passes only when done is set, the fail flags equal
the expected ones and pass is set exactly when no flag is expected.

The runs were made on a copy of both levels' sign-off results: the layouts'
``final.v``, sign-off's extraction at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners and the partition's timing views of its ECO. The
make variables were pointed there from the command line (``CHECKS_*_NETLIST``,
``CHECKS_*_SPEF_*``, ``CHECKS_PART_RESULTS`` for the views, ``CHECKS_BUILD``).

Zero-delay runs
---------------

``make sim-mbist-netlist`` runs the thirteen cases below with Icarus Verilog
13 on the kit's cell models, with the 0.1 ns output delay on every flop and
latch that ``checks/models.py`` adds. ``make sim-mbist`` runs the same cases
on the RTL, and all thirteen gave their expected flags there as well (2
minutes 46 seconds for the compile and the runs in one thread).

.. list-table:: ``sim-mbist-netlist`` runs (zero delay)
   :header-rows: 1

   * - run
     - macro
     - fault
     - expected pass, flags
     - observed pass, flags
     - run time (s)
   * - ``pass``
     - none
     - none
     - 1, 0x00
     - 1, 0x00
     - 181
   * - ``demap0``
     - ``u_part0`` demap store
     - stuck bit
     - 0, 0x01
     - 0, 0x01
     - 174
   * - ``map0``
     - ``u_part0`` map store
     - stuck bit
     - 0, 0x02
     - 0, 0x02
     - 173
   * - ``demap1``
     - ``u_part1`` demap store
     - stuck bit
     - 0, 0x04
     - 0, 0x04
     - 162
   * - ``map1``
     - ``u_part1`` map store
     - stuck bit
     - 0, 0x08
     - 0, 0x08
     - 180
   * - ``demap2``
     - ``u_part2`` demap store
     - stuck bit
     - 0, 0x10
     - 0, 0x10
     - 179
   * - ``map2``
     - ``u_part2`` map store
     - stuck bit
     - 0, 0x20
     - 0, 0x20
     - 190
   * - ``demap3``
     - ``u_part3`` demap store
     - stuck bit
     - 0, 0x40
     - 0, 0x40
     - 183
   * - ``map3``
     - ``u_part3`` map store
     - stuck bit
     - 0, 0x80
     - 0, 0x80
     - 192
   * - ``all_map``
     - every map store
     - the same stuck bit
     - 0, 0xaa
     - 0, 0xaa
     - 179
   * - ``all_demap``
     - every demap store
     - the same stuck bit
     - 0, 0x55
     - 0, 0x55
     - 183
   * - ``up``
     - ``u_part2`` demap store
     - a write to word 90 also writes word 91
     - 0, 0x10
     - 0, 0x10
     - 186
   * - ``down``
     - ``u_part3`` map store
     - a write to word 170 also writes word 169
     - 0, 0x80
     - 0, 0x80
     - 185

Every run ends at 33,263.1 ns of simulated time. The thirteen runs took 21
minutes at two runs at a time, with about a minute to compile. A run that
expects the wrong flag fails. The ``map0`` fault with ``+expect_fail=01``
(``CHECKS_MBIST_RUNS=wrong``) gave::

   sim-mbist-netlist: FAIL wrong: pass 0, fail flags 00000010, expected pass 0, fail flags 00000001
   make: *** [checks/checks.mk:214: .../mbist/run_wrong.log] Error 1

Back-annotated runs
-------------------

``make sim-mbist-sdf`` writes SDF for each level at each corner, one corner
a session (``checks/sdf.tcl``). The session reads the level's ``final.v``,
its sign-off SPEF, the corner's cell and SRAM libraries (the SRAM's fast
view is characterised at -55 C) and, at the top, the partition's timing view,
and it times the mbist mode's constraints on the built tree before
``write_sdf``. Icarus reads the typical value of each triple, which
``write_sdf`` leaves empty unless ``-include_typ`` is given.

.. list-table:: SDF written (the same counts at both corners)
   :header-rows: 1

   * - level
     - cells
     - wires (INTERCONNECT)
     - cells with timing checks
     - drivers without parasitics
     - size
   * - ``lmap_part``
     - 23,533
     - 60,146
     - 3,656
     - 149
     - 18.9 MB
   * - ``lmap_top``
     - 22,413 (with the 4 partitions)
     - 59,007
     - 4,759
     - 340
     - 21.5 MB

Icarus reads the files only after the changes below, which
``checks/sdf_names.py`` makes on copies of the netlists and the SDF. The
SDF that ``write_sdf`` gave is kept as it is.

.. list-table:: Changes for Icarus
   :header-rows: 1

   * - change
     - reason
     - partition
     - top
   * - plain names for escaped instances (each character other than a
       letter, digit or underscore written as ``_xx_`` in hex), in both
       files
     - Icarus splits every SDF path at each dot, escaped or not
     - 4,132
     - 6,276
   * - ``COND`` paths left out
     - Icarus ignores them ("COND not supported") and applies the
       unconditional path of the same arc, and it stops reading a file at a
       condition with a single ``&``
     - 24,652
     - 33,370
   * - ``TIMINGCHECK`` blocks left out
     - Icarus ignores them ("TIMINGCHECK not supported")
     - 3,656
     - 4,759
   * - wires to the level's own output ports and to antenna cells left out
     - "Could not insert intermodpath"
     - 66
     - 711
   * - wires under 0.5 ps left out (slow, fast)
     - none at the 1 ps resolution, and each costs about 8 ms to load
     - 14,762, 14,241
     - 9,087, 9,001
   * - the four partition cells left out
     - each partition instance is annotated from the partition's own SDF
     - 
     - 4
   * - the macro's 32 read arcs of a port as one path with the latest
       bit's delay (the bits lie within 21 ps at slow, 7 ps at fast)
     - Icarus reads no bus bit in an IOPATH
     - 4
     - 

The SRAM library has read arcs from ``A_CLK`` and ``B_CLK`` alone, and the
macros' BIST clock pins are on the same nets. The model's BIST clock read
path would keep its 1.0 ns default beside the annotated 5.3 ns, so each read
path is copied to ``A_BIST_CLK`` and ``B_BIST_CLK``.

The timed runs are compiled with ``-gspecify -ginterconnect``, with
``FUNCTIONAL`` left undefined so that the macro keeps its specify block. The
cells are the kit's models without the 0.1 ns output delay of the
zero-delay runs, with their ``timescale`` set to 1 ps precision
(``checks/models.py timed``), because Icarus rounds every annotated cell
delay to the cell's precision and the kit's is 10 ps. INTERCONNECT delays
are kept at 1 ps.

Two tries failed before these changes. With the escaped names, thousands
of lines such as the one below were reported, and the run was stopped::

   SDF ERROR: .../lmap_top_slow.sdf:223: Submodule u_tap in port path not found!

With the conditions in, each file was read only up to its first condition
with a single ``&`` (line 58,632 of the top's, an ``sg13g2_a21o_1``), so
most cells kept zero delays::

   SDF ERROR: .../lmap_top_slow.sdf:58632: Invalid/malformed COND

That pass run had simulated 71.5 us, past the 33.3 us at which the run
should end, without seeing done, and it was stopped. ``make sim-mbist-sdf``
fails a run whose log holds any ``SDF ERROR`` or ``VPI error``.

.. list-table:: ``sim-mbist-sdf`` runs (back-annotated)
   :header-rows: 1

   * - run
     - corner
     - macro, fault
     - expected pass, flags
     - observed pass, flags
     - SDF load (min)
     - run time (min)
   * - ``pass``
     - slow
     - none
     - 1, 0x00
     - 1, 0x00
     - 36.7
     - 44.9
   * - ``pass``
     - fast
     - none
     - 1, 0x00
     - 1, 0x00
     - 37.5
     - 45.7
   * - ``map1``
     - fast
     - ``u_part1`` map store, stuck bit
     - 0, 0x08
     - 0, 0x08
     - 37.1
     - 45.4

The three runs ran at once, one thread each, with 1.8 GB of memory each.
The SDF load is the time from the start of the run until the last
partition's file was closed, and the rest is simulation (about 8 minutes).
Each run ends at 33,263.1 ns of simulated time, as the zero-delay runs do.
The logs hold no SDF error. The ``map1`` log also holds two messages "sorry:
multi-bit module path delays are currently not fully supported, using the
LSB delay for all bits", for the macro's bus paths, which carry one delay
for all bits anyway.

Timing checks
-------------

Icarus 13 evaluates no timing check. It reports "Timing checks are not
supported" at each ``$setuphold``, ``$recrem`` and ``$width`` of the cell
and macro models, and the delayed signals of those checks become copies of
their inputs. No setup, hold, recovery or width violation can therefore
fire in these runs, and a pass says nothing about them. The mbist mode's
setup and hold on the same netlists and parasitics are judged by ``make
check-flat-timing`` alone. Its mbist sessions give -0.280 ns of setup at
slow on the distributor's configuration path (``signoff/pending``) and
-0.033 ns of hold at fast, where the three worst hold endpoints are the
``sdh_out_data`` and ``sdh_out_payload`` outputs. Neither is on a BIST
path.

Release 1.0 layouts
-------------------

The runs above were made on the layouts of the third signoff pass. On the
final layouts of the clean-checkout build of release 1.0
(``runs/signoff_fourth_pass.rst``), ``make sim-mbist-netlist`` ran all
thirteen cases among ``make signoff``'s own checks, and ``make -j4
sim-mbist-sdf`` ran its four back-annotated runs afterwards, both without
overrides. Every run gave its expected flags.

.. list-table:: Back-annotated runs on the release 1.0 layouts
   :header-rows: 1

   * - run
     - corner
     - expected pass, flags
     - observed pass, flags
     - run time (s)
   * - ``pass``
     - slow
     - 1, 0x00
     - 1, 0x00
     - 1,773
   * - ``map1``
     - slow
     - 0, 0x08
     - 0, 0x08
     - 1,775
   * - ``pass``
     - fast
     - 1, 0x00
     - 1, 0x00
     - 1,715
   * - ``map1``
     - fast
     - 0, 0x08
     - 0, 0x08
     - 1,739

The four runs took 30 minutes together at four threads, and the coupling
runs and the other macros were again run with zero delay only.

Not run, and weak points
------------------------

- On the third pass's layouts, ``map1`` at the slow corner was not run. On
  the release 1.0 layouts all four runs were made. The coupling runs and the
  other macros were not run back-annotated.
- Icarus ignores ``COND``, so each arc takes the delay of its unconditional
  path. Most arcs have the same delay in every condition, but some differ,
  for example 0.526 ns unconditional and 0.356 ns with the other input high
  for the rise of an ``sg13g2_xnor2_1`` output at slow (``_16961_``).
- The kit's models hold conditional paths together with an ``ifnone`` path
  of the same arc. Icarus drops the 68 ``ifnone`` edge paths ("sorry:
  ifnone with an edge-sensitive path is not supported"). The conditional
  paths cover every state in which the input can switch the output, so
  only an unknown side input loses its delay.
- The wires inside a partition from its output drivers to its pins, and
  the top's wires to its own output ports, are not annotated.
- The drivers without parasitics (149 a partition, 340 at the top) were not
  examined one by one. ``check-flat-timing``'s mbist sessions on the same
  netlists and extraction count no unannotated driver with a load.
- The SDF error guard of ``sim-mbist-sdf`` (any ``SDF ERROR`` or ``VPI
  error`` fails the run) has not been seen failing through ``make``.
- ``sim-mbist-sdf`` is not among the own checks of ``make signoff``.
