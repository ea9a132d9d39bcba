Seventh signoff pass: denser view tables and the top rebuilt on them
=====================================================================

This pass gives the partition's timing views a check-table point every
0.1 ns up to 1.5 ns, rebuilds the top on the new views and signs it off, and
mends the bench's arbiter order check at the seeds where it failed, and
adds bench checks of idle cycles, waits and the MBIST request across a
reset. It ran
with signoff 1.6d. Its corrected closing notes were read first: the
partition's views are already written one corner a session
(``make part-eco-abstract``), and no pending row has a ``tool:`` reason to
try again. The partition's layout did not change, since the views are
written after its ECO.

Runs of this pass
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - wall time
     - result
   * - partition views with 18 transitions (``make part-eco-abstract``)
     - e1f7d70
     - 4 min
     - 222 arcs at 18 transitions in each corner's view
   * - views against flat timing on the sixth pass's top layout and
       extraction, with the new views
     - e1f7d70
     - 4 min
     - pass, worst 6.1 ps (below)
   * - top, synthesis to ECO and GDS (``make top-final top-eco``), 8
       threads
     - e1f7d70
     - 69 min
     - routed, ECO from -0.550 ns to +0.254 ns of setup at the slow corner
   * - ``--only lock,design,bench,coverage,mutants`` at each level, with
       the new order check
     - a939b7b
     - 23 and 24 min at 2 threads
     - partition 27 of 30 (control 16 of 20), top 27 of 30 (control 19 of
       20), the same survivors as in the sixth pass
   * - top signoff with ``--record``, 8 threads
     - a939b7b
     - 14 min
     - ``SIGNOFF PASS``
   * - ``make views`` and the own checks, four chains side by side
     - a939b7b
     - 28 min (``check-flat-timing`` the longest)
     - every check passes
   * - ``make sim-mbist-sdf``, two runs at a time
     - a939b7b
     - 30 min, 14 to 15 min a run
     - pass, the clean run and the stuck bit in ``u_part1``'s map store at
       slow and fast give their expected flags
   * - ``signoff run --release`` of both levels on this build, with the bench
       of a939b7b
     - 474f57b
     - 25 min (partition), 26 min (top), at 4 threads
     - ``SIGNOFF PASS`` at both levels
   * - ``--only lock,design,bench,coverage,mutants`` at each level, with
       the idle, wait and reset checks
     - 4b5a880
     - 12 and 13 min at 4 threads
     - the same figures and survivors
   * - ``--only gatesim`` at each level on this build, with the same bench
     - 4b5a880
     - 9 and 7 min at 2 threads
     - 24 of 24 at each level
   * - clean ``make signoff`` in a fresh clone, ``build/`` linked to an
       empty folder
     - e1f7d70
     - 3 h 10 min
     - exit 0, ``SIGNOFF PASS`` at both levels, every own check passes
       (release 1.2)

The partition's signoff of the sixth pass (f799370) stands for its layout,
which this pass did not change. Its bench, mutants and gate-level runs were
made again (above), since the bench changed.

The release run
---------------

The clean ``make signoff`` of e1f7d70 ran in a fresh clone at /work/rel12
from 18:35 to 21:45 (3 h 10 min) without a break and ended with exit status
0. It started beside the top's run in the main checkout, so for its first
90 minutes the machine also carried that run's 8 threads. From the file
dates of its build: the partition was routed and finished at 18:50, its
views written by 19:08, the top routed at 19:59 and its ECO GDS written at
20:17, and the two signoffs ended at 20:29 and 20:43::

    SIGNOFF PASS lmap_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lmap_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    check-flat-timing: PASS worst setup 0.240 ns (func, slow), worst hold 0.029 ns (func, fast) over 8 sessions
    check-flat-timing: PASS views: no pin more optimistic than flat by over 0.010 ns; 6656 rows over 8 sessions, 6112 compared, 352 unconstrained, 64 of clock and 128 of supply pins

Its final databases equal those of the build of this pass in the main
checkout: ``eco/6_final.odb`` has the sha1 ``77f8f53f16af`` (partition) and
``bcdc76d9f1da`` (top) in both, and the partition's routed ``6_final.odb``
that of the sixth pass (``7965c00595a2``). Every figure that ``--record``
wrote to ``runs/signoff.csv`` is the same in both checkouts. The GDS files
have the same sizes and differ in 1,422 (partition) and 1,530 (top) bytes,
the first of them in the library's date fields; the rest were not traced.
Its mutant runs left the same changes alive as the runs at a939b7b, with the
partition's control survivor in ``lmap_shadow`` numbered 104 in place of
103.

Views' check tables
-------------------

The sixth pass found the views up to 11.2 ps optimistic against flat timing
on two partition inputs at the slow corner, where the top gives transitions
of 1.24 to 1.26 ns and the tables stepped from 1.0 to 1.5 ns. The tables now
have points at 0.9, 1.1, 1.2, 1.3 and 1.4 ns as well (``flow/lmap_part/eco.mk``,
PART_VIEWS_TRANSITIONS). On the sixth pass's top layout and extraction, with
only the views changed, the comparison passes::

    max  slow    1532   -0.2804   -0.0018    0.0018    0.0034    0.0061     40      0
    max  fast    1532   -0.1004   -0.0003    0.0006    0.0021    0.0060     28      0
    check-flat-timing: PASS views: no pin more optimistic than flat by over 0.010 ns; 6656 rows over 8 sessions, 6112 compared, 352 unconstrained, 64 of clock and 128 of supply pins

The top's synthesis takes the views, so the top was built again on them.

.. list-table:: Views against flat timing, most optimistic pin (ps)
   :header-rows: 1

   * - corner
     - 13 points, sixth pass
     - 18 points, sixth pass's top
     - 18 points, this pass's top
   * - slow
     - 11.2 (``u_part3/trib_in_data[6]``)
     - 6.1
     - 5.4
   * - fast
     - 6.0
     - 6.0
     - 6.2

The rebuilt top
---------------

Global route had no overflow, and after its repair the slow corner's setup
slack was +0.068 ns and hold +0.050 ns. The routed database read -0.550 ns
on signoff's extraction of it, and the ECO's two rounds repaired it::

    [INFO FLW-0880] before slow: worst setup -0.550 ns, worst hold 0.118 ns
    [INFO FLW-0880] before fast: worst setup 2.143 ns, worst hold -0.095 ns
    [INFO FLW-0880] round 1 repaired slow: worst setup 0.150 ns, worst hold 0.203 ns
    [INFO FLW-0880] routed slow: worst setup -0.184 ns, worst hold 0.201 ns
    [INFO FLW-0880] round 2 repaired slow: worst setup 0.254 ns, worst hold 0.201 ns
    [INFO FLW-0880] round 2 repaired fast: worst setup 2.077 ns, worst hold 0.051 ns

The worst path before repair ends at ``u_counters.group_count[40]``, as in
the sixth pass. Signoff reads +0.240 ns of setup and +0.050 ns of hold.

Arbiter order check
-------------------

``+test=registers`` failed with ``+seed=2`` and ``+seed=3``::

    arbiter sent channel 3 in cycle 107098, rule gives channel 6

In both, a channel's enable dropped in the three cycles after the arbiter
granted its byte while no other byte was pending. The byte is then dropped
before the pins, as the output stages gate it with the enable, and the
rotation pointer has already moved past the channel. The bench assumed one
pointer and allowed for a cut-off send only when an idle cycle showed it, so
it flagged the next correct choice. The check now keeps the set of pointers
that the sends seen so far allow, and within a window around each
``CHANNEL_CONFIG`` write it also allows the pointer past the written
channel (f85d44a). A copy of the arbiter that takes ``>`` for ``>=`` in the
rotation fails 136 checks at seed 1 and 48 at seed 2. The run passes at
seeds 1 to 6, and the interface document now says that such a byte is
dropped.

Idle cycles, waits and the MBIST request across a reset
--------------------------------------------------------

Three bench checks were tightened after the layout runs (d0e85c9, 4691501,
4b5a880), so the bench, coverage, mutants and gate-level runs were made
again at 4b5a880.

- An idle arbiter cycle while the bench's model has a byte pending is an
  error, except in a stop window: around a ``CHANNEL_CONFIG`` write, and
  from 4 cycles before ``aresetn`` falls to 160 after it rises, since the
  distributor then rewrites every entry and can cut a send off. Without the
  ``aresetn`` window the check failed ``+test=reset_axi`` at seed 1 (idle in
  cycle 54827 with channel 11 pending), which is such a cut-off.
- A byte may not become eligible before its channel's previous byte was
  sent, since no channel holds two pending bytes in legal operation. The
  carry is not at a port, so a byte's wait is not checked exactly.
- ``+test=reset_all`` requires no run where the edge that leaves Update-DR
  comes before ``rst_n`` rises, and a run where it comes five or more
  ``clk`` edges after, and accepts either in between.

.. list-table:: The new checks on hand-made faults (scratch copies, not committed)
   :header-rows: 1

   * - fault
     - run
     - bench before
     - bench after
   * - the TAP of e9728c5 (request one ``tck`` period late)
     - ``reset_all``, seed 1
     - passes
     - fails at offsets 8 to 15
   * - the arbiter idles one cycle in 128
     - ``workload``
     - passes
     - 44 errors
   * - three faults in the ages of waiting bytes (start at 9, 8 added to
       every wait, a jump of 9 from the second cycle)
     - ``e4``
     - caught by the wait limit only
     - 15 to 70 errors of the new wait check in each

The design passes all twelve runs at seeds 1, 2 and 3, and the bench takes
46.7 s at the default seed.

Results
-------

.. list-table:: Signoff, sixth pass and this pass
   :header-rows: 1

   * - figure
     - sixth pass (f799370)
     - this pass (a939b7b)
   * - partition setup, hold, power
     - +0.153 ns, +0.029 ns, 47.33 mW
     - unchanged layout
   * - partition mutants
     - 27 of 30, control 16 of 20
     - 27 of 30, control 16 of 20
   * - top setup, slow
     - +0.107 ns
     - +0.240 ns
   * - top hold
     - +0.051 ns
     - +0.050 ns
   * - top power with the partitions
     - 214.65 mW
     - 214.78 mW
   * - top port registers' skew (clk, slow) and clock slew (typical)
     - 0.250 ns, 99.8 ps
     - 0.232 ns, 78.2 ps
   * - top mutants
     - 27 of 30, control 19 of 20
     - 27 of 30, control 19 of 20
   * - top placed instances
     - 23,472
     - 23,526

.. list-table:: Own checks of this pass
   :header-rows: 1

   * - check
     - result
   * - ``check-mode-constraints``
     - pass, every mode
   * - ``make views``, ``check-views``
     - pass
   * - ``check-flat-timing``, flat figures
     - pass, setup +0.240 ns (func, slow), hold +0.029 ns (func, fast)
   * - ``check-flat-timing``, views against flat timing
     - pass, at most 5.4 ps (slow) and 6.2 ps (fast) optimistic for setup,
       3.0 ps for hold
   * - ``check-clock``
     - pass, insertion 3.528 ns, skew 0.569 ns at slow
   * - ``check-channels``
     - pass, 29.76 um
   * - ``check-current-density``
     - pass, top 0.622, partition 0.331 of the bound
   * - ``check-tm2-spacing``
     - pass, 3,713 shapes
   * - ``sim-four-state``, ``sim-four-state-netlist``
     - pass, 84 control output bits known for 3,000 cycles
   * - ``sim-scan-shift``
     - pass, 12 chains, longest 2,152
   * - ``sim-mbist``, ``sim-mbist-netlist``
     - pass, every run gives its expected flags
   * - ``check-mutant-equiv``
     - exit 0; the TUG-3 column constant (29) proved equivalent
   * - ``ir-workload``
     - pass, VSS 8.054 mV and VDD 7.639 mV together at 1.25 times; worst
       shape 0.687 of the bound (top, Metal1 at VSS)

The top's worst current-density shape is a Metal1 rail at VSS near the
south edge (1021.63, 11.34), 0.622 of the bound at the sign-off current and
0.687 at 1.25 times the workload, against 0.534 and 0.599 in the sixth pass.

The test-mode crossings hold in capture and shift alike, from signoff's
extraction of the new top:

.. list-table:: Test-mode crossings, hold slack (ns)
   :header-rows: 1

   * - path
     - slow
     - fast
   * - ``u_tap.run_request`` to ``u_request_sync.meta``
     - +1.353
     - +0.510
   * - ``u_request_sync.data_out`` to ``u_acknowledge_sync.meta``
     - +2.736
     - +1.154
   * - ``u_mbist_sequencer.fail`` to ``u_status_sync.meta``, worst bit
     - +3.110
     - +1.265

Not run or open
---------------

- The full signoff runs of this build used the bench of a939b7b (the top's
  and ``--release``) or of e1f7d70 (the clean build). The bench checks added
  after them were run at 4b5a880 in the bench, coverage, mutants and
  gate-level groups only. Their diff adds checks at the ports and changes
  no stimulus (read, not simulated for activity), so the power and IR
  groups, which take the bench's activity, were not run again.
- The interpolation error of the new tables between 1.0 and 1.5 ns was not
  measured on its own. The views' comparison passes there.
- The bench's remaining weaknesses are listed in the README: the stop
  windows of the order and idle checks, waits checked only for consistency
  at the pins, the bench's exit status, the part of the ``rst_n`` sweep
  that accepts either outcome, and a full MBIST run after the sweep that
  made later traffic fail, which was not traced.
