Eighth signoff pass: a diode at every hardened block's pin
==========================================================

This pass gives every input of an SRAM and every gate that an SRAM drives a
diode of its own, as the top already did at the partitions' pins, runs the
kit's antenna deck with each diffusion counted only from the metal that
joins it on the GDS of both levels (``make check-antenna-strict``), and
rebuilds and signs off both levels. It ran with signoff 1.6d, whose closing
notes were read again first; their corrected line on the timing views (one
corner a session) is what ``make part-eco-abstract`` already does, and no
pending row had a ``tool:`` reason to try again. The build folder of the
earlier passes was not on this machine, so both levels were built from
synthesis.

Runs of this pass
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - wall time
     - result
   * - partition, synthesis to tree (``make part-cts``), 4 threads
     - bf69de9 (the same flow up to the tree in both builds below)
     - 10 min
     - 4_cts.odb, shared by the two builds below
   * - partition, route, final and ECO with bf69de9's flow (no diodes at the
       stores), 4 threads
     - bf69de9
     - 35 min
     - routed and ECO to GDS
   * - ``check-antenna-strict`` on that partition's ECO GDS
     - 35ffef0's check
     - 7.2 min
     - **fail**: ``u_demap_store.u_macro/B_ADDR[5]`` (net6586), 237.5 on
       Metal4 against 200 (202.1 on Metal3), at two gates of the SRAM
   * - partition with a first form of the diode rule (a pin's diode counted
       if within 12 um beyond the offset), route, final and ECO
     - working tree before 6357713
     - 38 min
     - 676 diodes before routing, then 153 and 134 more in the two ECO
       rounds, on nets whose earlier diodes the legaliser had moved away;
       ``check-antenna-strict`` passes (0 items, 7.2 min). Stopped and not
       used further.
   * - partition, route, final and ECO with the per-net rule, 4 threads
     - 6357713
     - 37 min
     - 736 diodes before routing, 46 in the first ECO round (at the store
       pins that the hold edits put on new nets) and none in the second;
       19 from the router's own repair
   * - ``check-antenna-strict`` on the partition's ECO GDS
     - 6357713
     - 8.5 min
     - pass, no gate's cumulative metal ratio reaches 200
   * - partition signoff with ``--record``, 6 threads
     - 6357713
     - 25 min
     - ``SIGNOFF PASS``, 29 checks
   * - partition views and top, synthesis to ECO and GDS (``make
       part-eco-abstract top-final top-eco``), 8 threads for the top
     - 6357713
     - 7 min (views), 102 min (top)
     - 460 diodes at the partitions' pins before routing, none added by
       either ECO round; ECO from -0.187 ns to +0.243 ns of setup at slow
   * - ``check-antenna-strict`` on the top's routed GDS (before the ECO)
     - 6357713
     - 16.4 min
     - pass, no gate's cumulative metal ratio reaches 200
   * - top signoff with ``--record``, 8 threads
     - 6357713
     - 17 min
     - ``SIGNOFF PASS``, 30 checks
   * - ``check-antenna-strict`` on the top's ECO GDS (the partitions'
       GDS inside)
     - 6357713
     - 25.0 min
     - pass, no gate's cumulative metal ratio reaches 200
   * - ``make views`` and the other own checks, four chains side by side
     - 6357713
     - 49 min (``check-flat-timing`` the longest)
     - every check passes

The fault
---------

The partition's layout of bf69de9 (whose flow is that of release 1.2) put
no diode at its stores. The SRAM's LEF gives each pin only its own stub
(``ANTENNAPARTIALMETALAREA`` on Metal2) and a gate area, and the router's
check and signoff's antenna check read the flow's database, which holds
none of the metal and gates inside the macro. The kit's antenna.drc counts
a net as protected at every layer once any diffusion joins it anywhere,
while the driver of net6586 joins it only above Metal4. In the GDS, the two
gates behind ``B_ADDR[5]`` see 202.1 on Metal3 and 237.5 from Metal4 up
before a diffusion joins them.

The diode rule
--------------

``flow/common/block_antennas.tcl`` serves both levels. Before global routing
each input pin of a hardened block gets an sg13g2_antennanp just outside the
block's edge nearest the pin, a halo and a row away (19 um below the stores,
whose halo is 15 um; 8 um below the partitions, whose halo is 3.78 um), and
each gate that a block's output drives gets one beside it. Clock nets are
left out. The legaliser moves some diodes by up to about 30 um in the rows
below the stores. Each ECO round gives every net at a block the diodes it
is short of: each diode already on the net stands for the nearest pin or
gate, and the rest get new ones. The first form, which looked for a diode
within 12 um of where it would go, added a second diode wherever the
legaliser had moved the first (287 on the partition in the trial run).

Results
-------

.. list-table:: Signoff, seventh pass and this pass
   :header-rows: 1

   * - figure
     - seventh pass (f799370, a939b7b)
     - this pass (6357713)
   * - partition setup, hold, power
     - +0.153 ns, +0.029 ns, 47.33 mW
     - +0.151 ns, +0.045 ns, 47.33 mW
   * - partition mutants
     - 27 of 30, control 16 of 20
     - 26 of 30 (2 others proved equivalent), control 16 of 20
   * - partition utilization, placed instances
     - 53.1%, 24,406
     - 53.4%, 25,221 (801 diodes)
   * - top setup, hold (slow, fast)
     - +0.240 ns, +0.050 ns
     - +0.223 ns, +0.050 ns
   * - top power with the partitions
     - 214.78 mW
     - 215.44 mW
   * - top port registers' skew (clk, worst corner and mode) and clock slew
       (typical)
     - 0.232 ns, 78.2 ps
     - 0.167 ns, 87.2 ps
   * - top mutants
     - 27 of 30, control 19 of 20
     - 27 of 30, control 19 of 20
   * - top placed instances
     - 23,526
     - 23,654 (532 diodes)
   * - ``check-antenna-strict``, partition and top
     - not run (the partition fails it when rebuilt, above)
     - pass at both levels

The partition's mutant draw differs from the seventh pass's with the same
RTL and bench: its survivors are 18 and 24 (listed in the README), 28 (the
TUG-3 column constant, ``part_29`` in ``checks/mutant_equiv/mutants.toml``)
and 32 (``position_tug`` never reset, ``part_32`` there), and 26 of 30 meets
the bar of 26. signoff proved two other mutants equivalent itself. Why the
draw changed was not traced.

.. list-table:: Own checks of this pass
   :header-rows: 1

   * - check
     - result
   * - ``check-antenna-strict``
     - pass at both levels, no gate's cumulative metal ratio reaches 200
       (partition 8.5 min, top 25.0 min)
   * - ``check-antenna-strict-selftest``
     - pass: ratio 5,850 fails, the same with a diode passes, 210 stands, a
       missing GDS fails
   * - ``check-mode-constraints``
     - pass, every mode
   * - ``make views``, ``check-views``
     - pass
   * - ``check-flat-timing``, flat figures
     - pass, setup +0.223 ns (func, slow), hold +0.051 ns (func, fast)
   * - ``check-flat-timing``, views against flat timing
     - pass, no pin more optimistic than flat timing by over 10 ps
   * - ``check-clock``
     - pass, insertion 3.527 ns, skew 0.488 ns at slow
   * - ``check-channels``
     - pass, 29.76 um
   * - ``check-current-density``
     - pass, top 0.630, partition 0.333 of the bound
   * - ``check-tm2-spacing``
     - pass, 3,713 shapes
   * - ``sim-four-state``, ``sim-four-state-netlist``
     - pass, 84 control output bits known for 3,000 cycles
   * - ``sim-scan-shift``
     - pass, 12 chains, longest 2,152
   * - ``sim-mbist``, ``sim-mbist-netlist``
     - pass, every run gives its expected flags
   * - ``check-mutant-equiv``
     - exit 0; part_29 (the TUG-3 column constant) and part_32 proved
       equivalent, as expected
   * - ``ir-workload``
     - pass, VSS 8.330 mV and VDD 7.924 mV together at 1.25 times; worst
       shape 0.634 of the bound (top, Metal1 at VDD)

Not run or open
---------------

- No clean-checkout ``make signoff`` was run on this pass; the build above
  was made step by step in one checkout, with the commands that ``make
  signoff`` runs. Release 1.2 stays e1f7d70.
- ``make sim-mbist-sdf``: the clean run and map1 passed at slow on this
  build (wires to 846 antenna cells or output ports left out of the
  partition's SDF, 699 of the top's). The two runs at fast had not finished
  when this record was committed, so no result is claimed for them.
- The diode rule leaves clock nets out. The strict deck passes them at both
  levels on this build.
