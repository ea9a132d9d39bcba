Fifth signoff pass: both levels signed off
==========================================

This pass answers the partition's mutant bar with a bench check at its
cause, rebuilds both levels from a clean checkout once more, and signs both
levels off. It ran with signoff 1.6d, whose closing notes were read again
first: the partition's timing views are already written one corner a
session (``make part-eco-abstract``), as its new line asks, and no pending
row had a ``tool:`` reason to try again.

Runs of this pass
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - wall time
     - result
   * - ``--only mutants`` at the partition, with and without ``patience = 10``
     - 483a40c
     - 8 min each
     - 24 of 30 in both, the same draw; the proofs keep ``prlimit --cpu=20``
       with the key set, so it does not lengthen them
   * - clean ``make signoff`` in a fresh clone, ``build/`` linked to an empty
       folder, 4 threads for the partition, 8 for the top and for signoff
     - 483a40c
     - 3 h 58 min
     - partition OPEN (mutants, 25 of 30 in this run's draw), top OPEN
       (levels), every own check passes
   * - ``--only lock,design,bench,coverage,mutants`` with the reset-pulse
       bench, at each level
     - ae2e6d8
     - 13 and 16 min at 3 threads
     - partition 26 of 30 (control 16 of 20), top 28 of 30 (control 19 of
       20)
   * - ``--only gatesim`` with the reset-pulse bench, on the clean build's
       netlists
     - ae2e6d8
     - 6 and 4 min at 4 threads
     - 24 of 24 at each level
   * - signoff of both levels on the clean build, with ``--record``
     - 1e50f6d
     - 14 min (partition), 16 min (top), at 8 threads
     - ``SIGNOFF PASS`` at both levels
   * - ``signoff run --release`` of both levels on the same build
     - 1e50f6d
     - 24 min (partition), 27 min (top), at 4 threads
     - ``SIGNOFF PASS`` at both levels, every recorded figure as in
       ``runs/signoff.csv``

The clean build and its reproduction
------------------------------------

The clean ``make signoff`` of 483a40c ran without a break from 12:13 to
16:11 (3 h 58 min), from the partition's synthesis to the last own check,
and ended with exit status 0.
Its layouts equal those of release 1.0: the final databases of both levels
(``eco/6_final.odb``) have the same sha1 as in the release build
(``cfdb28e244c3`` for the partition, ``bac0f7a2c7c4`` for the top), and every
figure that ``--record`` wrote to ``runs/signoff.csv`` is unchanged. The GDS
files have the same sizes and differ in 1,416 (partition) and 1,530 (top)
bytes; the first differing bytes are the library's date fields, and the rest
were not traced.

Its partition signoff drew the other of the two mutant sets that these files
give, and caught 25 of 30:

::

    SIGNOFF OPEN lmap_part (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 677 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF OPEN lmap_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

From the file dates of the build: the partition was routed at 12:41 and its
ECO database and views were written by 12:59 (4 threads); the top was routed
at 13:54 and its ECO GDS written at 14:24 (8 threads); the two signoffs ended
at 14:35 and 14:49, and the views and own checks followed.

Signoff at 1e50f6d
------------------

1e50f6d differs from 483a40c in ``tb/lmap_tb.sv``, ``doc/interface.rst``,
``doc/spec.rst``, ``runs/part_mutants.rst`` and ``signoff/pending`` only, none
of which a flow stage reads. Both levels were signed off again on the clean
build's results, in a hard-linked copy of its folder so that the own checks
still running on the original kept their inputs:

::

    SIGNOFF PASS lmap_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 810 s
            all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
            control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS lmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 926 s

The partition's survivors in this draw are 18 (``increment`` unreset), 24
(an integral bit inverted at its flop) and 29 (the TUG-3 column constant),
as described in ``runs/part_mutants.rst``. The draw of the function-group
run at ae2e6d8 was the other one, with 26 of 30 (survivors 18, 24, 28, the
same constant under another number, and 32, ``position_tug`` unreset).

The worst paths are those of release 1.0, from signoff's report:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - slack
     - path
   * - ``lmap_part``
     - setup, func, slow
     - +0.119 ns
     - ``scan_in[1]`` to ``u_demap_path.u_packer.partial[201]$_DFFE_PN0P_/SCD``
   * - ``lmap_part``
     - hold, func, fast
     - +0.051 ns
     - ``cfg_data[1]`` to ``u_shadow.data_q[1]$_DFF_PN0_/D``
   * - ``lmap_part``
     - recovery, func, slow
     - +0.227 ns
     - ``rst_n`` to ``u_demap_path.u_desync.u_phase.sample_pointer[4]$_DFF_PN0_/RESET_B``
   * - ``lmap_top``
     - setup, func, slow
     - +0.243 ns
     - ``u_counters.sample_index[1]$_DFF_PN0_/Q`` to ``u_counters.group_count[99]$_DFF_PN0_/D``
   * - ``lmap_top``
     - hold, shift, fast
     - +0.044 ns
     - ``u_counters.group_count[229]$_DFF_PN0_/Q`` to ``u_counters.g_port[2].g_counter[8].value[20]$_DFF_PN0_/SCD``

``runs/signoff.csv`` is unchanged by both runs' ``--record``: the partition's
worst hold over all its checks is +0.011 ns (``bist_pass_out``, whose budget
the top's chain holds), setup +0.119 ns, 47.18 mW; the top's setup +0.243 ns,
hold +0.044 ns, 214.8 mW.

Release bars
------------

``signoff run --release`` was then run at each level on the same copy, at 4
threads, with its own ``--out``. It applies the release bars, fails on any
open item, and compares the recorded figures with ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 1418 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lmap_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

and at the top::

    PASS  mutants      2 of 2 items passed, 1614 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lmap_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks on the clean build
-----------------------------

Every own check of ``make signoff`` passed on the clean build (its log, in
order):

::

    check-views: PASS every view of lmap_part and lmap_top, pins on their edges, clock-to-output arcs fast < typ < slow (lmap_part 90, lmap_top 330)
    check-channels: PASS widest channel 29.76 um (u_part2 to u_part3), limit 30.0 um
    check-clock: PASS insertion 3.604 ns, skew 0.710 ns at slow (limits 4.6 and 0.8 ns)
    check-flat-timing: PASS worst setup 0.243 ns (func, slow), worst hold 0.044 ns (func, fast) over 8 sessions
    check-current-density lmap_part: PASS worst ratio 0.298 on Metal1 at VSS (516.0550 494.6850), 0.26 um wide
    check-current-density lmap_top: PASS worst ratio 0.594 on Metal1 at VSS (2025.9750 102.0600), 0.23 um wide
    check-tm2-spacing: PASS 3713 shapes in 58 polygons, 58 wider than 5.0 um, 30 pairs with boxes closer than 5.0 um
    sim-four-state: PASS 84 control output bits known in all 3000 cycles after reset   (RTL and netlist)
    sim-scan-shift: PASS all 12 chains shift with their traced lengths (longest 2152)
    sim-mbist: PASS runs pass demap0 map0 demap1 map1 demap2 map2 demap3 map3 all_map all_demap up down gave their expected flags
    sim-mbist-netlist: PASS runs pass demap0 map0 demap1 map1 demap2 map2 demap3 map3 all_map all_demap up down gave their expected flags
    ir-workload: PASS VSS drops 8.344 mV at 1.25 times the workload (limit 24.0 mV)

``make check-mutant-equiv`` ran as before (exit 0): it proves 22, 29 and 32
equivalent at ``lmap_map_path``, ``equiv_map_slot`` and ``lmap_tx_frame``, and
leaves 24 undecided after 600 s at ``equiv_filter_loop``. These own checks read
the clean build at 483a40c; the only file among their inputs that 1e50f6d
changes is ``tb/lmap_tb.sv``, which ``make ir-workload`` compiles for its
``+test=workload`` run, and that run's task is unchanged. ``make
sim-mbist-sdf`` is not part of ``make signoff`` and was not rerun; its record
is ``runs/mbist_netlist.rst``.
