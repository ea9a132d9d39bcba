Partition timing views
======================

The top is built and signed off on the partition's Liberty views. In the
fourth signoff pass flat timing missed recovery at ``u_part1``'s flops by
0.140 ns where the top's run on the view had 0.287 ns to spare at
``u_part1/rst_n``, and the top's ECO bounded the reset path to every
partition pin to 3.10 ns instead. This record finds the cause in the views'
generation, corrects it, drops the delay cells that the reset branches
carried, and adds the pin-by-pin comparison of the views with flat timing
to ``make check-flat-timing``.

Cause
-----

The release 1.1 views were written by ORFS's ``generate_abstract`` from the
flow's final constraints without their driving cells, one corner a session,
and from the flow's own extraction (``6_final.spef``). Three things set
them apart from the partition as built. They were read from sessions on
the release 1.1 partition at the slow corner, with ``rst_n``'s setup arc
(recovery at ``sample_pointer[4]``) as the example:

.. list-table:: ``rst_n`` setup arc at the slow corner, release 1.1 partition
   :header-rows: 1

   * - session
     - arc (ns)
   * - the view as written (flow extraction, no derating, transition 0)
     - 2.093
   * - the same with signoff's slow extraction
     - 2.212
   * - and the constraints' 5% derating, transition 0
     - 2.451
   * - and a transition of 0.3 ns at the pin
     - 2.577

``write_timing_model`` sets the constraints' derating factors aside before it
times the model (OpenSTA's ``MakeTimingModel::saveSdc``), so its arcs hold
the data path and the capture latency at their nominal delays. With
``make_timing_model`` debugging on, the arc's path reads 3.21 ns of data and
1.45 ns of capture latency, where the derated session reads 3.37 and 1.38.
The top derates the model's clock-to-output arcs as cell delays, but not its
check arcs. The model also takes every input at a transition of zero, and a
scalar arc cannot follow the transition that the top's reset tree gives,
and the flow's extraction is the typical one at every corner. The view's
arc was 0.36 ns short at a transition of zero and about 0.48 ns at 0.3 ns,
which covers the 0.43 ns seen between the top's run and flat timing.

The 1.08 ns delay cell on ``rst_n``'s path came from the partition's removal
budget. Every partition pin had a minimum input delay of -0.8 ns, and the
flow's hold repair met removal at the reset flops with delay cells on the
reset branches (106 of them in release 1.1). The top's reset tree never
comes near that budget: flat timing of release 1.1 found at least 1.52 ns
of removal slack through every partition's ``rst_n`` at the fast corner,
with ``rst_n`` reaching the pins about 0.8 ns after the partitions' mean
``clk`` arrival.

Fix
---

- ``make part-eco-abstract`` writes each corner in a session of its own
  (``flow/views/part_model.tcl``) from signoff's extraction of that corner
  of the ECO database (``signoff run signoff/lmap_part.toml --only
  parasitics``). ``write_timing_model`` still gives the pins, the
  clock-to-output arcs and the clock tree paths. The session measures every
  setup and hold arc again under the derating, at input transitions of 0,
  0.05, 0.1, 0.2, 0.4, 0.8 and 1.5 ns, and ``flow/views/check_arcs.py``
  writes them into the view as tables over the constrained pin's
  transition.
- ``check_arcs.py`` compares the same measurement without derating and at a
  transition of zero with the model's own arcs, and stops the views beyond
  2 ps. It stopped the first run on ``scan_in[0]`` (model -1.02747 ns,
  measured -1.02518 ns), because ``write_timing_model`` does not fully
  restore the ports' loads that it sets aside, and the model's constraints
  now leave out the pin loads as well. A measured value changed by hand in
  the arcs table was also seen to stop it.
- ``rst_n``'s minimum input delay at the partition pins is 0, the top's side
  at the mean arrival (``constraints/lmap_part/interfaces.sdc``,
  ``signoff/lmap_part.toml``). A first try at 0.4 ns failed signoff's sdc
  check, since a named pin may only tighten the default entry. On the
  partition routed with 0.4 ns, removal at the fast corner under a budget of
  0 still had 0.141 ns to spare without delay cells.
- The top's ECO no longer bounds the reset path to the partition pins.

Verification build
------------------

The changed flow was run from an empty build folder in a worktree of commit
e22a649 with ``make signoff``: the partition from synthesis (46 minutes with
its ECO and views), then the top. The make was stopped after the top's ECO
so that the partition's signoff could run beside the top's route, and the
rest was run by hand in the order of ``make signoff``. Both signoffs and the
own checks ran at commit e973083, which adds the bench's counter checks and
the comparison; no flow stage reads what it changes. This is not the
release run, which is one uninterrupted ``make signoff`` of the commit to be
released.

.. list-table:: Signoff of the verification build
   :header-rows: 1

   * - level
     - verdict
     - setup (ns)
     - hold (ns)
     - mutants
     - power
   * - ``lmap_part``
     - ``SIGNOFF PASS``, 29 passed
     - +0.108
     - +0.010 (``bist_pass_out``, fast)
     - 27 of 30, control 16 of 20
     - 47.17 mW
   * - ``lmap_top``
     - ``SIGNOFF PASS``, 30 passed
     - +0.318
     - +0.050
     - 28 of 30, control 19 of 20
     - 214.52 mW

The partition's reset branches hold no delay cell (541 sg13g2_buf_1, 51
sg13g2_buf_2 and 23 larger buffers ahead of the 3,524 RESET_B pins, against
106 delay cells in release 1.1), and its ECO made no recovery edit. The
top's ECO, without the reset bound, started from -0.736 ns of setup at the
slow corner on a recovery path inside the top (``core_top_n`` to
``sdh_in_data_q[18]``) and ended at +0.201 ns after two rounds. Flat timing
reads +0.318 ns of setup and +0.050 ns of hold; ``rst_n``'s recovery and
removal through every partition pin are met.

.. list-table:: Own checks of the verification build
   :header-rows: 1

   * - check
     - result
   * - ``make views``, ``check-views``
     - pass
   * - ``check-flat-timing``, flat figures
     - pass, setup +0.318 ns (func, slow), hold +0.050 ns (func, fast)
   * - ``check-flat-timing``, views against flat timing
     - fail, below
   * - ``check-clock``
     - pass, insertion 3.462 ns, skew 0.585 ns at slow
   * - ``check-channels``
     - pass, widest 29.76 um
   * - ``check-current-density``
     - pass, top 0.572 of the bound (0.639 at 1.25 times the workload)
   * - ``check-tm2-spacing``
     - pass, 3,713 shapes
   * - ``sim-four-state``, ``sim-four-state-netlist``
     - pass, 84 control output bits known for 3,000 cycles
   * - ``sim-scan-shift``
     - pass, 12 chains, longest 2,152
   * - ``sim-mbist``, ``sim-mbist-netlist``
     - pass
   * - ``check-mutant-equiv``
     - exit 0, survivors 11, 22, 29 and 32 proved equivalent
   * - ``ir-workload``
     - pass, VSS 8.701 mV at 1.25 times the workload

Views against flat timing
-------------------------

``make check-flat-timing`` now compares the views with flat timing at every
partition pin (``doc/integration.rst``, section "Views against flat
timing"). Rows are pins, modes, corners and sides, 6,112 compared in each
run. "over" counts the rows more optimistic than flat timing by more than
the tolerance of 10 ps.

.. list-table:: Worst view minus flat slack (ns) and rows over the tolerance
   :header-rows: 1

   * - side, corner
     - release 1.1 views
     - ideal clk, 7 transitions
     - clk at 0.058/0.034 ns, 13 transitions
     - clk at 0.040/0.014 ns, 13 transitions
   * - setup, slow
     - 0.697 (``u_part3/scan_in[1]``), 1,532 over
     - 0.035 (``u_part3/evt_map_channel[3]``), 708 over
     - 0.012 (``u_part1/bist_command[1]``), 228 over
     - 0.010 (``u_part3/evt_map_channel[3]``), 4 over
   * - setup, fast
     - 0.292, 816 over
     - 0.011, 8 over
     - 0.009, 0 over
     - 0.006, 0 over
   * - hold, slow
     - 0.166 (``u_part3/cfg_partition[0]``), 652 over
     - 0.030 (``u_part2/cfg_data[1]``), 792 over
     - 0.010, 0 over
     - 0.005, 0 over
   * - hold, fast
     - 0.095, 1,212 over
     - 0.008, 0 over
     - 0.007, 0 over
     - 0.002, 0 over

The first column is the release 1.1 build. The others are the verification
build's top and flat timing with three sets of views of its partition: those
of commit e22a649, on which the top was placed and routed, and two trials,
the last being the views of commit 5667f15's flow. Before the two constraint
adjustments, the release 1.1 views read 1.838 ns at ``u_part2/rst_n`` in
shift and capture (the test modes' bound on reset assertion, set with
``-ignore_clock_latency``), and the new views 0.167 ns at the ``scan_in``
pins, whose launch in flat timing counts from a partition register that
lies 0.185 ns later than the top's.

The second column's rows at the slow corner were the clock-to-output arcs
and the hold arcs, 25 to 35 ps, all from the latency inside the partition,
where the views took an ideal edge at ``clk``. The third took the slew that
flat timing reads at the partition's first clock buffer (0.058 ns at slow)
at the pin, which gave about 10 ps too much latency, because the ideal port
has no wire delay to that buffer and the slew grows along it: with it,
``bist_command[1]``'s setup path inside the partition reads the same data
delay as flat timing (2.987 ns) and 1.414 ns of capture latency against
flat timing's 1.404 ns. The views now take the transition at which the two
latencies agree, 0.040 ns at slow and 0.014 ns at fast. Interpolation also
mattered: with the clock at 0.058 ns, going from seven to thirteen input
transitions took the worst row from 19.9 to 12.2 ps.

What is open: the setup through ``u_part3/evt_map_channel[3]`` at the slow
corner stays 10.1 to 10.2 ps over flat timing in the four modes, against
the tolerance of 10 ps. Its clock-to-output arc drives a top net whose
transition reaches 1.63 ns, where the view's arrival at the first top cell
is 8 ps early. The check fails, and ``signoff/pending`` lists it. The top of
the verification build was placed and routed on the views of commit
e22a649; the release run builds the top on the final views.

Seen to fail: the comparison failed on the release 1.1 views, on a view
report with one pin's paths removed (timed in flat only), on a garbage
line, a cut report, a truncated report file and a missing one, and passed
with the views compared with themselves.
