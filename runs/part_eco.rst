Partition ECO
=============

The routed partition (variant ``base``) was repaired by a scripted ECO stage
(``make part-eco``, ``flow/lmap_part/eco.tcl`` and ``eco_edits.tcl``) that
writes the variant ``eco``. It is timed on signoff's own extraction of the
routed database (``make part-eco-parasitics``), repairs, routes the touched
nets, extracts again in the same session with the capacitance scaled 1.12
and 0.88 at the slow and fast corners as signoff scales it, and repairs hold
once more. The three timing views are then written one corner a session from
the final constraints without their ``set_driving_cell`` lines, which takes
52, 89 and 145 ps off ``sdh_out_data[0]``'s clock to output at the fast,
typical and slow corners.

Edits
-----

- Slew: a sg13g2_buf_4 ahead of the map store's ``A_BIST_EN`` and
  ``B_BIST_EN``, a delay cell ahead of the demap store's ``MEN`` nets, and
  the driver of ``B_BIST_ADDR[5]`` upsized.
- Recovery: the full-size delay cells that the flow's hold repair left on
  the reset branches are made the smallest size where they bind recovery.
  They are found from the recovery paths under 0.1 ns at the slow corner,
  walked from ``rst_n``, so the edit holds on any route. On this route they
  are ``hold8495``, ``hold8501`` and ``hold9333``.
- Hold: every endpoint under a 0.05 ns margin gets a delay cell, shared by
  the endpoints of one net and chosen by the fast corner's need, with 0.1 ns
  of setup kept at the slow corner (115 cells in the first round, 15 in the
  second).

A first try left -0.231 ns of setup at ``scan_in[1]``, because a resized
cell lost its nets' parasitics; they are now estimated again. A second left
removal at +0.003 ns and a -0.035 ns hold, because placement estimates
overstate the new wires; the second round on extracted wires mends that.

.. list-table:: Signoff before and after, func mode
   :header-rows: 1

   * - item
     - before
     - after
   * - setup, slow
     - +0.072
     - +0.063 (bist_pass_in to pass_in_q)
   * - recovery, slow
     - +0.066
     - +0.162
   * - removal, fast
     - -0.084 (60 endpoints)
     - +0.048
   * - hold, slow
     - -0.020 at the map store's A_DIN[17]
     - +0.179
   * - hold, fast
     - -0.174 from scan_in[1] (14 endpoints)
     - -0.072 from bist_pass_in (1 endpoint)
   * - output hold, fast
     - -0.147 at bist_pass_out (8)
     - +0.040
   * - slew, slow
     - 7 pins over, worst A_BIST_EN 1.128 ns (limit 1.0)
     - none over, worst B_MEN 0.54 ns (limit 0.595)

The stage took 15.5 minutes on 4 threads, views included, and the whole
signoff run 20 minutes. drc (590 KLayout rules), lvs, antenna, routing,
equiv, rtl, ir (0.044%), power (47.11 mW), clocks, sdc, coverage, bench and
goals (53.0% utilization) pass on the ECO database.

The hold left at ``u_bist_engine.pass_in_q`` needs a path between 0.83 ns at
the fast corner and 2.09 ns at the slow one; every delay cell costs 2.5 to
2.9 times its fast delay at the slow corner, so none fits. ``bist_pass_in``
is driven only by the previous partition's ``bist_pass_out``, whose output
budget already holds it 0.8 ns past the clock, so the -0.8 ns input hold
budget counts that margin twice. The miss stays in signoff/pending until
the budget is shared between the two pins.

Recovery cells by query
-----------------------

The recovery edit first named its three cells. It now takes every recovery
path under the 0.1 ns guard at the slow corner in endpoint name order, walks
it from the startpoint, and makes its delay cells the smallest size, first
cell first, until their saving in the slow cost table covers the shortfall.
The hold repair takes its endpoints in name order as well. Both choices
depend on names and slack only, not on the order in which the timer returns
paths of equal slack.

The stage was run three times at 4 threads on the same base database and
its signoff extraction (``part-eco/before/parasitics``), about 17 minutes
each with the final report and GDS.

.. list-table:: Runs of the stage
   :header-rows: 1

   * - run
     - edits
     - recovery cells
     - delay cells inserted
     - layout
   * - A
     - recovery by query, hold endpoints in the timer's order
     - hold8495, hold8501, hold9333
     - 115 and 15
     - DEF identical to the ECO layout of 4942c7c, GDS equal by strmcmp
   * - B
     - recovery by query, hold endpoints by name
     - hold8495, hold8501, hold9333
     - 115 and 15
     - the same masters at the same places as A, under other names, with
       small wiring differences
   * - C
     - as B
     - hold8495, hold8501, hold9333
     - 115 and 15
     - identical to B (odb, DEF, netlist, SDC and the three views, GDS by
       strmcmp, SPEF up to its date line)

The figures below were read by OpenSTA from each run's ``6_final.odb`` with
its ``6_final.spef`` at every corner and the current constraints, so the
earlier layout is judged with ``bist_pass_in``'s budget of 6f59c55 too.

.. list-table:: Worst slack (ns), earlier ECO layout and run B
   :header-rows: 1

   * - check
     - 4942c7c
     - run B
   * - setup, slow
     - +0.069
     - +0.069
   * - recovery, slow
     - +0.336
     - +0.336
   * - hold, slow
     - +0.151
     - +0.151
   * - hold, fast (bist_pass_out)
     - +0.048
     - +0.048
   * - removal, fast
     - +0.090
     - +0.090

Run B's final report gives the same setup (+0.070), hold (+0.045) and
violation counts as run A. Signoff was not run on runs B and C.
