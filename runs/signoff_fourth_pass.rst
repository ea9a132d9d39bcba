Fourth signoff pass: clean-checkout make signoff
================================================

This pass closes the top's last setup path, the clock tree across levels and
flat timing, and rebuilds both levels from a clean checkout. The clean build
ran in a fresh clone (``/work/release``) with ``build/`` linked to an empty
folder, at 4 threads for the partition and 8 for the top and for signoff. A
preview of the top was built first in the working build folder on the
partition of the third pass, whose inputs are the same, and it gave the same
figures at every stage it shares with the clean build.

Runs of this pass
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - wall time
     - result
   * - top preview, ``make top-final top-eco`` on the third pass's partition
     - 797f1ff
     - 53 min
     - global route +0.21 ns, no overflow; ECO +0.263 ns setup, +0.052 ns hold
   * - preview signoff of the top
     - 797f1ff
     - 23 min
     - slack passes, only the stale slack row and levels open
   * - ``make check-flat-timing`` on the preview
     - 797f1ff
     - 5 min
     - FAIL, recovery -0.140 ns at ``u_part1`` (below)
   * - clean ``make signoff``, first attempt
     - 797f1ff
     - 75 min
     - partition to its views; the top stopped at the floorplan check (below)
   * - clean ``make signoff``, from the top's floorplan
     - 2a67281, ECO of a37aafe
     - 100 min to the top's ECO GDS
     - partition OPEN (mutants), top OPEN (levels), every own check passes
   * - preview ECO with the reset bound, and its flat timing and clock checks
     - a37aafe
     - 33 min, 2 min, 4 min
     - setup +0.243 ns, hold +0.044 ns, skew 0.710 ns: pass

The distributor's configuration mux
-----------------------------------

The third pass's worst path, -0.280 ns at the slow corner, ran from the
slot counter to ``cfg_data`` through 24 levels of nand4 and nor3. The
slot's entry was read by a loop of 48 compares, which synthesis kept as a
priority chain. The entry is now read by index from the configuration padded
to 64 entries, which maps as a mux tree. ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` in Yosys prove the old and new modules equivalent (90 of 90
``$equiv`` cells), and the top's design, equivalence and bench checks pass.

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - this pass
   * - routed base layout, the flow's final report
     - -0.20 ns
     - +0.08 ns (+0.21 ns at global route)
   * - the ECO's first timing, on signoff's extraction of the base layout
     - -0.779 ns
     - -0.458 ns (a counter's clock-gate enable)
   * - after the ECO
     - -0.264 ns
     - +0.212 ns (flow), +0.243 ns (signoff)

The clock tree across levels
----------------------------

``make check-clock`` failed the third pass at 0.933 ns of skew. The northern
partitions' pins were 0.5 ns after the southern ones, because the ECO had put
seven buffers in front of each. Tracing the trunk on the final layout showed
why. The 763 trunk and reset nets renamed on the routed database kept their
old names in the extraction that the ECO read, so the northern trunk, about
3 mm of sg13g2_buf_16 stages, was timed with no wire. The ECO saw the
northern pins at 1.19 ns, while the extraction of the final layout put them
at 1.79 ns, after the southern pins' 1.65 to 1.70 ns::

    clk_part_trunk_4  A 0.672  X 0.770  slew 0.028   (ECO's view, net unannotated)
    clk_part_trunk_4  A 0.956  X 1.108  slew 0.064   (signoff's extraction)

The flow now names these nets apart from their buffers, so a clean build
extracts every one of them. The ECO's balance adds no stage in either round
(``round 1: 0 clock delay stages in 0 groups; window 0.50 ns below 3.326 ns``).

.. list-table:: ``make check-clock``, slow corner
   :header-rows: 1

   * - group
     - third pass (ns)
     - this pass (ns)
   * - top registers
     - 3.161 to 3.655
     - 2.868 to 3.329
   * - ``u_part0``
     - 3.442 to 3.637
     - 3.408 to 3.603
   * - ``u_part1``
     - 3.273 to 3.469
     - 3.072 to 3.268
   * - ``u_part2``
     - 3.945 to 4.141
     - 3.245 to 3.441
   * - ``u_part3``
     - 3.920 to 4.115
     - 3.231 to 3.426
   * - insertion, skew
     - 4.141, 0.933 (FAIL)
     - 3.604, 0.710 (PASS)

Flat timing
-----------

Two misses were found in flat timing that neither level's own run sees.

Output hold. The port budgets count from the mean clk arrival, and flat
timing takes that mean over the partitions' registers too. At the fast corner
it lay 0.19 ns after the top's own mean, and ``sdh_out_data[4]`` missed hold
by 0.033 ns. The flow's SDC now asks the clk output ports for 0.20 ns more
hold than the budget. Flat hold is +0.044 ns.

Reset recovery into the partitions. With the new top, flat timing missed
recovery at ``u_part1``'s flops by 0.140 ns (TNS -2.32 ns), where the top's
own run had 0.287 ns to spare at ``u_part1/rst_n`` on the partition's timing
view::

    6.439 ^ u_part1/rst_n (lmap_part)                       top, on the view
   -2.093   library setup time                             slack  0.287
   10.034 ^ u_part1/...sample_pointer[4]$_DFF_PN0_/RESET_B  flat
   -0.340   library recovery time                          slack -0.140

The view puts the recovery about 0.43 ns nearer than flat timing finds it.
Inside the partition the reset runs through a hold delay cell (1.08 ns) and
three sg13g2_buf_1 stages that the view does not fully carry. The partition
was not rebuilt. The top's ECO now bounds the reset path from ``core_top_n``
to every partition's ``rst_n`` to 3.10 ns, which it meets.

.. list-table:: ``make check-flat-timing``, worst over func, mbist, shift and capture
   :header-rows: 1

   * - check
     - third pass (ns)
     - preview without the bound (ns)
     - this pass (ns)
   * - setup, slow
     - -0.280
     - -0.140 (recovery)
     - +0.243
   * - hold, fast
     - -0.033
     - +0.044
     - +0.044

The clean build
---------------

The first clean attempt stopped at the top's floorplan check::

    tree and repairs              17.5%      +67696 um2 (planned)
    strip rows at 47.4% when routed (55% +- 5%)
    floorplan: the frozen strip gives 47.4% routed, outside 55% +- 5%

A clean build has no earlier routed top, so the check planned the top's
growth at the partition's 15 to 20%. The first routed top grew by 35%, which
the script now plans for the top (54.4%). The partition's stages had run to
its views by then. Restarting in the same folder reran the partition's
floorplan, since the script is its input too, and this was stopped in global
placement. Its floorplan, macro, tap, grid and pin stages came out
byte-identical to the first attempt's (the flow's sha1 of each database:
``08c878457956d8e3fe6b``, ``4698ddffb1097aa21186``, ``c49ee1c497420ed645d1``,
``93d29b73343282095e82``), so the later partition results were kept and their
dates restored in their original order. The log of the partition's global
placement in that folder is the stopped run's.

The reset bound was committed (a37aafe) and pulled into the clone before its
ECO started. Nothing that an earlier stage reads changed between 2a67281 and
a37aafe. ``make signoff``'s outer process was then stopped after the ECO had
started, and its remaining steps were run by hand with the same commands:
the partition's signoff (started while the top was routing, at 4 threads),
the top's signoff, ``make views`` and the own checks (``make -j4``).

The top's databases of the clean build are byte-identical to the preview's
at every stage from synthesis to fill (the flow's sha1 of 1_synth, 2_1_floorplan,
3_3_place_gp, 4_1_cts, 5_1_grt, 5_2_route and 6_1_fill match), and so are the
ECO's slack figures in both rounds.

.. list-table:: Steps of the clean build (wall time)
   :header-rows: 1

   * - step
     - start
     - time
   * - partition, synthesis to its three views
     - 06:50
     - 75 min at 4 threads (with the first top synthesis)
   * - top, floorplan to GDS
     - 08:21
     - 72 min at 8 threads
   * - top ECO, extraction and two rounds
     - 09:33
     - 30 min at 8 threads
   * - partition signoff
     - 09:39
     - 22 min at 4 threads
   * - top signoff
     - 10:04
     - 17 min at 8 threads
   * - ``make views``
     - 10:21
     - 2 min
   * - own checks, ``make -j4 -k``
     - 10:23
     - 21 min

.. list-table:: Signoff of the clean build
   :header-rows: 1

   * - figure
     - ``lmap_part``
     - ``lmap_top``
   * - verdict
     - OPEN, 28 passed, mutants open
     - OPEN, 29 passed, levels open
   * - setup, slow
     - +0.119 ns (``scan_in[1]`` to a packer flop)
     - +0.243 ns (``u_counters.sample_index[1]`` to ``group_count[99]``)
   * - hold, fast
     - +0.011 ns (``bist_pass_out``)
     - +0.044 ns
   * - recovery, slow
     - +0.227 ns
     - +3.017 ns
   * - clock latency, skew, port skew, slew
     - 1.656 ns, 0.139 ns, 0.122 ns, 35.6 ps
     - 2.933 ns, 0.448 ns, 0.211 ns, 139.3 ps
   * - IR drop
     - 0.050% (0.60 mV)
     - 0.44% (5.28 mV)
   * - power
     - 47.18 mW
     - 214.84 mW with the partitions
   * - mutants
     - 24 of 30 (at least 26), control 16 of 20
     - 28 of 30, control 19 of 20
   * - placed cells, utilization
     - 24,008, 52.9%
     - 22,735
   * - gatesim, drc, lvs, antenna
     - pass
     - pass

The partition's mutant run drew 28 and 32 this time (24 caught) where an
earlier run of the same files drew 29 in place of both (25 caught).

.. list-table:: Own checks of the clean build
   :header-rows: 1

   * - check
     - result
   * - ``check-clock``
     - PASS, insertion 3.604 ns, skew 0.710 ns at slow (0.322 ns at fast)
   * - ``check-flat-timing``
     - PASS, setup +0.243 ns (func, slow), hold +0.044 ns (func, fast), 8 sessions
   * - ``check-channels``
     - PASS, widest 29.76 um
   * - ``check-current-density``
     - PASS, partition 0.298, top 0.594 of the bound
   * - ``check-tm2-spacing``
     - PASS, 3,713 shapes
   * - ``sim-four-state``, ``sim-four-state-netlist``
     - PASS, 84 control output bits known in all 3,000 cycles after reset
   * - ``sim-scan-shift``
     - PASS, 12 chains, longest 2,152
   * - ``sim-mbist``, ``sim-mbist-netlist``
     - PASS, 13 runs each with their expected flags
   * - ``check-mutant-equiv``
     - PASS, every verdict as listed
   * - ``ir-workload``
     - PASS, VSS 8.344 mV and VDD 7.739 mV at 1.25 times, worst shape 0.652
   * - ``check-views``
     - PASS, every view of both levels
   * - ``sim-mbist-sdf`` (run after the build, ``make -j4``, 30 min)
     - PASS, the clean run and ``u_part1``'s map store fault at slow and fast

Open after this pass
--------------------

- The partition's mutants, 24 of 30 against 26, and with it the top's
  levels check (``signoff/pending``).
- The partition's timing view is optimistic by about 0.43 ns on the recovery
  of ``rst_n``. The top's ECO works round it with a bound on the reset path,
  and the view itself was not corrected.
- The back-annotated BIST runs cover the clean run and one macro fault at
  each corner, and Icarus evaluates no timing check in them.
- The top's setup margin is 0.243 ns, on a counter's path in the strip.
