Signoff, first full pass
========================

Both levels were taken to GDS and through ``signoff run`` with every check,
in the four modes (func, mbist, shift, capture) at the slow, typical and fast
corners. The partition ran first, since the top's levels and lvs checks read
its run. The figures below are signoff's own lines.

Partition
---------

The whole run on the ECO database (``signoff run signoff/lmap_part.toml
--record``, 20 minutes on 4 threads) ends::

    SIGNOFF OPEN lmap_part (not signed off): 27 passed; open: mutants, slack

Every check passes except two that stand in signoff/pending:

- slack: -0.072 ns of hold at the fast corner from ``bist_pass_in`` into
  ``u_bist_engine.pass_in_q``, in every mode (runs/part_eco.rst gives why no
  cell fits).
- mutants: 25 of 30 caught, against 26; the control draw passes (16 of 20).

drc (KLayout, 590 rules), lvs, antenna, routing, equiv, rtl, structure,
crossings, gatesim (24 of 24 from three random starts and all ones), power
(47.11 mW), ir (0.044%, 0.53 mV), clocks (latency 1.66 ns, skew 0.15 ns),
electrical, sdc, constrained, exceptions, coverage and goals (53.0%
utilization) pass. A run before this one failed gatesim from its third
random start, where the core reset's own registers began low and the flops
behind them saw no reset edge; the bench now pulses the core reset twice at
power-up.

Top, first layout
-----------------

The first routed top (commit 247a329) was signed off without drc, with drc
alone in a run of its own (8 minutes, pass). It failed on the undriven root
of the northern clock branch (structure, crossings and constrained: 111
registers without a clock), which also made the workload fail on the final
netlist, so power and ir could not run. It also showed the missing
``[[inserted]]``, ``[[allow]]`` and ``[[crossing]]`` entries, the
synchronous pair not named, -0.834 ns of setup on the counter read path and
capacitance and fanout misses. runs/top_route.rst gives the second route and
the ECO that followed.

Top, after the second route and the ECO
---------------------------------------

The whole run on the ECO database (``signoff run signoff/lmap_top.toml
--record``, 30 minutes on 8 threads beside the partition's run) ends::

    SIGNOFF FAIL lmap_top (not signed off): 23 passed; failed: gatesim, lvs,
    slack, clocks, electrical, levels; open: mutants

- slack: setup -0.075 ns at the slow corner on the counter read path::

      fail setup/func/slow_1p08V_125C: -0.07531 ns (at least 0),
      u_counters.sample_index[5]$_DFF_PN0_/Q to u_counters.group_count[158]$_DFF_PN0_/D;
      4 of 9564 endpoints miss, by 0.2016 ns in all

  Hold passes at every corner (+0.047 ns).
- electrical: slew at 4 pins (worst 3.041 ns at ``sdh_out_data[22]``'s D
  against 2.507 ns), capacitance at 16 drivers (worst 830.6 fF against
  600 fF) and ``clkbuf_0_tck`` driving 16 against a fanout of 8.
- clocks: 176.47 ps of slew at ``trib_in_data_q[1]``'s clock pin at the
  typical corner, against 150 ps.
- gatesim passed 24 of 24 runs; it failed only because its pending row was
  still there (now removed).
- lvs and levels: the partition was being signed off again in the same
  minutes, so the top found no partition report that judged its GDS; the
  partition's own run passes lvs.
- mutants: 25 of 30 caught, against 26.

drc (29 minutes under load), antenna, routing, structure, crossings, equiv,
rtl, power (25.58 mW for the top's own logic), ir (0.774% fed over the
block's pins, without the partitions' power, which the partition's report
was missing to give), clocks' latency and the timing constraints pass.

A run of power and ir alone on the same layout with the ten taps as the only
sources (``[power] sources``) and each partition at its own run's 47.11 mW
(214 mW in all) fails ir::

    fail drop/VSS: 7.3973 % (at most 1.1), 88.8 mV at trib_in_data_q[19]$_DFF_PN0_ (17.703, 1153.2)
    fail drop/VDD: 1.8158 % (at most 1.1), 21.8 mV at clkload46 (2603.15, 1134.33)

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - FAIL: setup -0.289 ns (func and mbist, slow), hold -0.003 ns (fast)
   * - ``check-clock``
     - FAIL: skew 0.963 ns at slow (insertion 4.479 ns); partition pins
       3.47 to 4.20 ns, top registers 3.50 to 4.48 ns
   * - ``check-channels``
     - PASS: widest 29.76 um
   * - ``check-current-density``
     - PASS: top 0.582, partition 0.283 of the bound (top fed over its pins)
   * - ``check-tm2-spacing``
     - PASS: 3,685 shapes on the top's GDS
   * - ``sim-four-state``, ``sim-four-state-netlist``
     - PASS: 84 control output bits known after reset
   * - ``sim-scan-shift``
     - PASS: all 12 chains shift with their traced lengths (longest 2,152)
   * - ``sim-mbist-netlist``
     - PASS: a clean run, one failing macro, and a fault in all four
       partitions give their expected flags
