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

COMPARISON_PLACEHOLDER
