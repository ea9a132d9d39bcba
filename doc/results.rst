Supply grid at the peak workload
================================

Legnica-MAP's grid is fed at ten taps on the top's TopMetal2 ring, five for
VDD and five for VSS (``[power] sources`` in ``signoff/lmap_top.toml``). The
four partitions take their supply from the top through their TopMetal1 pins,
so a cell in a partition sees the top's drop at the partition's pins plus the
partition's own drop below them. The specification allows 24 mV (2% of
1.20 V) for the two together at 1.25 times the peak workload's current, on
VDD and on VSS alike.

The figures below come from ``make ir-workload`` on the final layouts of the
clean-checkout build of release 1.0: the partition of commit 797f1ff and the
top of commit a37aafe, with the sign-off extraction of those runs
(``runs/signoff_fourth_pass.rst``).

Static drop
-----------

.. list-table:: Worst drop of both levels together at 1.25 times the workload
   :header-rows: 1

   * - net
     - partition
     - top
     - sum
     - limit
     - share of the limit
   * - VDD
     - 0.620 mV
     - 7.119 mV
     - 7.739 mV
     - 24.0 mV
     - 0.322
   * - VSS
     - 0.813 mV
     - 7.531 mV
     - 8.344 mV
     - 24.0 mV
     - 0.348

.. list-table:: Worst drop of each analysis
   :header-rows: 1

   * - level
     - net
     - power
     - drop at the workload
     - drop at 1.25 times
     - worst terminal
     - layer
     - x, y (um)
   * - partition
     - VDD
     - 54.648 mW
     - 0.496 mV (0.041%)
     - 0.620 mV
     - FILLER_88_1441
     - Metal1
     - 694.32, 340.20
   * - partition
     - VSS
     - 54.648 mW
     - 0.651 mV (0.054%)
     - 0.813 mV
     - FILLER_127_1340
     - Metal1
     - 645.84, 487.62
   * - top
     - VDD
     - 245.003 mW
     - 5.695 mV (0.475%)
     - 7.119 mV
     - FILLER_308_5751
     - Metal1
     - 2763.36, 1171.80
   * - top
     - VSS
     - 245.003 mW
     - 6.025 mV (0.502%)
     - 7.531 mV
     - clkbuf_3_7_1_clk_channel_west
     - Metal1
     - 909.36, 1175.97

The partition's figure is that of its busiest instance (``u_part3``). The
top's power includes each partition at the power of its own instance. Both
levels also stay inside their shares at the workload, 0.5% for the partition
and 1.1% for the top.

The top's worst terminals lie in the horizontal channel between the
partition rows. At VSS the worst is a clock buffer of the channel's western
register group, and at VDD a filler near the channel's east end. The partition's worst terminals lie in the core rows
south of the macro band.

Supply taps
-----------

.. list-table:: Current of each tap
   :header-rows: 1

   * - net
     - tap
     - x, y (um)
     - at the workload
     - at 1.25 times
   * - VDD
     - north 1/6
     - 498.56, 2023.76
     - 47.890 mA
     - 59.860 mA
   * - VDD
     - north 1/2
     - 1495.68, 2023.76
     - 56.029 mA
     - 70.041 mA
   * - VDD
     - north 5/6
     - 2492.80, 2023.76
     - 49.730 mA
     - 62.150 mA
   * - VDD
     - south 1/4
     - 747.84, 17.00
     - 25.480 mA
     - 31.850 mA
   * - VDD
     - south 3/4
     - 2243.52, 17.00
     - 25.036 mA
     - 31.306 mA
   * - VDD
     - all
     -
     - 204.165 mA
     - 255.207 mA
   * - VSS
     - north 1/6
     - 498.56, 2036.76
     - 48.360 mA
     - 60.450 mA
   * - VSS
     - north 1/2
     - 1495.68, 2036.76
     - 55.268 mA
     - 69.085 mA
   * - VSS
     - north 5/6
     - 2492.80, 2036.76
     - 46.880 mA
     - 58.600 mA
   * - VSS
     - south 1/4
     - 747.84, 4.00
     - 27.320 mA
     - 34.150 mA
   * - VSS
     - south 3/4
     - 2243.52, 4.00
     - 26.340 mA
     - 32.920 mA
   * - VSS
     - all
     -
     - 204.168 mA
     - 255.205 mA

A tap's current is the sum of the solver's branch currents at the grid nodes
that the tap holds. The five taps of each net add up to the die's 245.003 mW
at 1.20 V (204.169 mA) within 0.01%, and the check fails beyond 1%. The
three north taps carry about three quarters of each net's current.

Current density
---------------

.. list-table:: Worst shape of each layer at 1.25 times the workload, as a share of 70% of the LEF's DC limit
   :header-rows: 1

   * - layer
     - LEF limit
     - partition
     - partition's worst shape
     - top
     - top's worst shape
   * - Metal1
     - 1 mA/um
     - 0.307
     - VSS, 667.74, 562.93, 0.26 um wide
     - 0.652
     - VSS, 2117.34, 11.05, 0.26 um wide
   * - Via1
     - 0.4 mA a cut
     - 0.024
     - VSS, 671.28, 427.14, 10 cuts
     - 0.085
     - VSS, 1488.68, 2022.30, 4 cuts
   * - Metal2, Metal3
     - 2 mA/um
     - no segment
     -
     - no segment
     -
   * - Via2, Via3
     - 0.4 mA a cut
     - 0.024
     - as Via1
     - 0.085
     - as Via1
   * - Metal4
     - 2 mA/um
     - 0.004
     - VSS, 1125.07, 754.85, 2.81 um wide
     - no segment
     -
   * - Via4
     - 0.4 mA a cut
     - 0.024
     - as Via1
     - 0.085
     - as Via1
   * - Metal5
     - 2 mA/um
     - 0.004
     - VDD, 1130.22, 760.85, 2.00 um wide
     - 0.013
     - VSS, 1487.42, 2022.30, 1.26 um wide
   * - TopVia1
     - 1.4 mA a cut
     - 0.017
     - VSS, 671.28, 427.14, 4 cuts
     - 0.024
     - VSS, 1488.68, 2022.30, 4 cuts
   * - TopMetal1
     - 15 mA/um
     - 0.000
     - VDD, 225.68, 735.00, 4.00 um wide
     - 0.377
     - VDD, 2492.24, 2013.92, 4.00 um wide
   * - TopVia2
     - 10 mA a cut
     - not used
     -
     - 0.283
     - VDD, 2492.24, 2023.76, 8 cuts
   * - TopMetal2
     - 16 mA/um
     - not used
     -
     - 0.420
     - VDD, 1495.00, 2023.76, 8.00 um wide

Every shape of both grids stays under the bound, the worst at 0.652 of it.
The worst Metal1 shape of each level is 0.26 um wide, because the check takes
the narrower of two touching shapes that hold a segment. The solver has no
segment on Metal2 and Metal3 (nor on Metal4 in the top), where the grid has
only the rail stacks, and their cuts are the Via rows of the table. The partition's TopMetal1 straps are its
sources, so they carry next to nothing in its own analysis. In the top the
same straps carry the array's north-south current, and the top's TopMetal1
figure includes them. Its worst TopMetal1 shape is the bridge under the north
5/6 tap, and the worst TopMetal2 shape is the north ring beside the middle
tap.

Drop map
--------

.. image:: ../runs/pictures/lmap_top_ir_workload.png

The map shows the top's worst terminal drop in each 20 um square at the
workload, VDD on the left and VSS on the right, on one colour scale from 0 to
6.03 mV. The partitions are blank because their cells are analysed in the
partition's own run, except for the dot at each partition's centre, the node
at which the solver joins the partition's pins. The horizontal and vertical
channels show the highest drop, and the drop is lowest around the south
taps.

Power at the workload
---------------------

.. list-table:: Power at the typical corner (1.20 V, 25 C)
   :header-rows: 1

   * - instance
     - sequential
     - combinational
     - clock
     - macros
     - total
   * - each partition (``u_part3``)
     - 22.5 mW
     - 6.93 mW
     - 22.9 mW
     - 2.30 mW
     - 54.648 mW
   * - top logic
     - 7.55 mW
     - 2.17 mW
     - 16.8 mW
     -
     - 26.517 mW
   * - die
     -
     -
     -
     -
     - 245.003 mW

The four partitions draw 54.632, 54.580, 54.625 and 54.648 mW
(``u_part0`` to ``u_part3``), since every channel carries the same DS3 traffic.
Leakage is under 10 uW at each level.

Memory BIST on the final netlists
---------------------------------

The memory BIST was run from the TAP on the top's final netlist with the
four partitions' final netlists, as in the specification's BIST sequence,
with faults planted in the SRAM model (``runs/mbist_netlist.rst`` gives the
fault model and the run times). The runs below are those of the clean-checkout
build of release 1.0 (``make sim-mbist-netlist`` among its own checks, and
``make sim-mbist-sdf`` after it).

.. list-table:: BIST runs on the final netlists
   :header-rows: 1

   * - run
     - fault
     - delays
     - expected pass, flags
     - result
   * - ``pass``
     - none
     - zero delay
     - 1, 0x00
     - as expected
   * - ``demap0`` to ``map3`` (eight runs)
     - a stuck bit in one macro each
     - zero delay
     - 0, that macro's flag alone (0x01 to 0x80)
     - as expected, each
   * - ``all_map``, ``all_demap``
     - a stuck bit in every partition's map store, or demap store
     - zero delay
     - 0, 0xaa and 0x55
     - as expected
   * - ``up``, ``down``
     - a write that also writes the neighbouring word
     - zero delay
     - 0, 0x10 and 0x80
     - as expected
   * - ``pass``
     - none
     - SDF at the slow and at the fast corner
     - 1, 0x00
     - as expected at both
   * - ``map1``
     - a stuck bit in ``u_part1``'s map store
     - SDF at the slow and at the fast corner
     - 0, 0x08
     - as expected at both

The other eleven cases were run with zero delay only.

Flags are bit 2k for partition k's demap store and bit 2k + 1 for its map
store. Icarus Verilog 13 reads the SDF delays but evaluates no timing check
of the cell models, so the annotated runs show that the BIST works with the
extracted delays, not that the netlist meets its setup and hold. Those are
judged by ``make check-flat-timing``, which passes in the mbist mode.

Method
------

Activity
~~~~~~~~

The bench's ``+test=workload`` runs in Verilator on the RTL, with the
plusargs of the bench's entry in ``design.json``. Its C++ main
(``checks/workload/window.cpp``) writes a SAIF of every signal while the
bench's ``check_nco`` is high. That is the measurement window after the
lanes have aligned, from clk cycle 21,824 to 38,707 (16,883 cycles,
126.9 us).
Reset and the register set-up stay outside it. The run must end with
``BENCH PASS``, and it prints the same throughput figures as the bench's own
run (50.454% tributary in, 58.466% SDH in).

``checks/workload/activity.py`` turns the SAIF into ``set_power_activity``
commands on each level's final netlist, with the toggle rate per clk cycle
and the duty of each signal in the window.

.. list-table:: What is annotated and what is propagated
   :header-rows: 1

   * - pins
     - partition (each instance)
     - top
   * - flop outputs, from the register of the same name in the RTL
     - 3,652 of 3,652
     - 4,594 of 4,610
   * - SRAM macro pins (all) and clock gate outputs
     - 746
     - 145
   * - primary inputs other than clocks
     - 56
     - 198
   * - clocks (clk, aclk, tck)
     - from the SDC
     - from the SDC
   * - every other pin, propagated by OpenSTA through the cells' functions
     - 79,864
     - 77,111

The sixteen flops of ``u_tap.state`` are left to propagation. Synthesis
re-encodes the 4-bit state as one-hot, and by name the RTL's bits would set
four of the flops wrongly. The script drops every register that has more
flops in the netlist than bits in the RTL, so a re-encoding that keeps the
width would not be caught. Unpacked
arrays of the RTL (``partial``, ``phase``, ``increment`` and others) are
single vectors in the netlist. The script maps vector bit k of an array of N
elements of W bits to bit k mod W of element N-1-k/W, which is the order in
which the slang front end packs a ``[N]`` array. Since every channel runs the
same traffic, a wrong order would move little power. The first dump of the
window counts one extra transition for each bit that is high at its start,
which is at most one in 16,883 cycles.

Power and grid
~~~~~~~~~~~~~~

``checks/workload/power.tcl`` reads each level's final database, its SDC,
the sign-off SPEF of the typical corner and the typical libraries (the
partition's ``lmap_part_typ.lib`` in the top) and writes every instance's
power. The partition is run once for each of its four instances.

``checks/workload/grid.tcl`` runs ``analyze_power_grid`` for each net on each
level's final database, with every instance's power given by
``set_pdnsim_inst_power`` and no library loaded, so the solver takes no power
of its own. At 1.25 times every instance power is scaled. The drop of a
static grid is linear in the current, and the two runs agree with that to
within the 1 uV resolution of the voltage files.

.. list-table:: Grid analysis settings
   :header-rows: 1

   * - setting
     - top
     - partition
   * - sources
     - the ten taps, an 8 um square on TopMetal2 at each point
     - the supply pins (its TopMetal1 straps), since its sign-off
       configuration names no taps
   * - partitions
     - each one sink at its own instance's power, joined to all of its pins
     -
   * - supply
     - 1.20 V on VDD, 0 V on VSS
     - as the top
   * - resistances
     - the technology LEF's (``sg13g2_tech.lef``)
     - as the top

The flow's databases keep the platform's RC fit for signal wires
(``setRC.tcl``) in their technology layers, with Metal1 at 1.367 ohm per
square against the LEF's 0.135, Via1 to Via4 at 2 ohm a cut against 20, and
TopVia1 and TopVia2 at a tenth of the LEF's. The grid script therefore sets each layer
back to the LEF's value before it solves, which is also what the
specification's grid sizing assumes. ``WORKLOAD_RC=database`` keeps the
database's values.

The current density is checked by ``checks/current_density.py``, the code of
``make check-current-density``, on the solver's own current files of the
1.25 times run (``--scale 1.0``, against 70% of the limits).

Comparison with the sign-off run
--------------------------------

.. list-table:: This analysis and the sign-off run on the same layouts
   :header-rows: 1

   * - figure
     - this analysis
     - sign-off run
   * - partition power
     - 54.648 mW
     - 47.18 mW
   * - top logic power
     - 26.517 mW
     - 26.12 mW (214.84 mW less four partitions)
   * - partition VDD drop
     - 0.496 mV, FILLER_88_1441
     - 0.447 mV, FILLER_88_1441
   * - partition VSS drop
     - 0.651 mV
     - 0.602 mV
   * - top VDD drop
     - 5.695 mV at 2763.36, 1171.80
     - 5.10 mV at 2756.88, 1171.29
   * - top VSS drop
     - 6.025 mV at 909.36, 1175.97
     - 5.28 mV at 909.36, 1175.97
   * - current density at 1.25 times, worst share
     - partition 0.307, top 0.652
     - partition 0.298, top 0.594, from ``make check-current-density`` on
       the sign-off run's current files

The sign-off figures are read from the power and ir results of the same
clean-checkout runs. The worst terminals are in the same places. Scaled by
power, the sign-off drops give 0.52 mV for the partition's VDD and 5.8 mV for
the top's VDD, within 5% of this analysis.

The partition's power is 16% higher here. The sequential cells take 22.5 mW
against 20.0 mW, the macros 2.30 mW against 1.01 mW, and the combinational
cells and clock buffers 29.8 mW against 26.1 mW. This analysis propagates
the combinational activity from the flops and annotates the macro pins from
the RTL's macro ports, while the sign-off run takes its activity from its own
run of the bench.

.. list-table:: The same analysis with the database's resistances (``WORKLOAD_RC=database``)
   :header-rows: 1

   * - level
     - VDD at the workload
     - VSS at the workload
     - sum at 1.25 times, worst net
   * - partition
     - 2.512 mV
     - 3.189 mV
     -
   * - top
     - 4.195 mV
     - 5.611 mV
     -
   * - both
     -
     -
     - 11.001 mV (VSS), 0.458 of the limit

With the signal wire fit the partition's drop is five times higher, which
fits its Metal1 being ten times more resistive, and the top's is lower, which
fits its vias being ten times less resistive. The limit holds with either
set.

Runs
----

The figures come from ``make -j4 ir-workload`` in the clean checkout, after
both levels' sign-off runs, with no overrides. The target reads the final
databases, netlists and SDC of both levels' ECO results and the sign-off
runs' typical SPEF, found as in ``checks/checks.mk``, and writes the picture
to ``build/checks/workload``. The resistance comparison above was run on
layouts of the third signoff pass (commit 47fea9e), with
``WORKLOAD_RC=database`` and a build folder of its own, and was not repeated
on the final layouts.

.. list-table:: Run times (3 threads)
   :header-rows: 1

   * - step
     - time
   * - Verilator build of the bench, unoptimised C++
     - 61 s
   * - workload run with the SAIF
     - 5 s
   * - power, each of the five sessions
     - about 16 s
   * - grid analysis, each of the eight runs
     - about 30 s
   * - whole target from an empty build folder
     - 4 min 9 s

The check was seen to fail at commit d2e07a0, whose check and report are
those of 47fea9e. With ``WORKLOAD_SCALE=4`` it reports::

    ir-workload: FAIL VDD drops 25.262 mV at 4.00 times the workload, over 24.0 mV
    ir-workload: FAIL VSS drops 26.257 mV at 4.00 times the workload, over 24.0 mV
    ir-workload: FAIL current density of top: worst ratio 2.016 on Metal1 at VSS (993.0800 11.6350), 0.26 um wide

A solver log cut short, a current file without a TopMetal2 node and a bench
log without its window were each seen to end in ``FAIL``. In a worktree
without layouts the target stops at ``netlist: FAIL missing input (none)``.

Open points
-----------

- In the top each partition is one sink joined to all of its pins, so the
  solver ties the partition's pins of a net together inside it and spreads
  its current where the grid finds it easiest. The partition's own grid is
  not in the top's analysis, and the two drops are added as the
  specification's budget does.
- Combinational activity is propagated, not simulated. A gate-level run of
  the same window would annotate every net.
- The packing order of the RTL's unpacked arrays is taken from the front
  end's convention and was not traced in the netlist.
