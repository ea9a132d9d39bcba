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
- Recovery: three full-size delay cells that the flow's hold repair left on
  the reset branches (``hold8501``, ``hold8495``, ``hold9333``) made the
  smallest size. These names belong to this route and must be found again
  after a new one.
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
