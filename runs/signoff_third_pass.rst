Third signoff pass: both levels rebuilt with the last RTL changes
=================================================================

Both levels were rebuilt on the RTL with the two-cycle march (606e7f9) and
the counters' assertion on the falling edge (a7db829), with the frozen
outlines (e8be2e1), and signed off. This is an incremental build in one
``build/`` folder, not a clean-checkout ``make signoff``.

.. list-table:: Runs of this pass
   :header-rows: 1

   * - run
     - flow of commit
     - wall time
     - result
   * - ``make part-final`` (synthesis to GDS)
     - 606e7f9
     - 42 min at 4 threads
     - base layout, flow's worst slack +0.36 ns
   * - ``make part-eco part-eco-abstract``
     - 7bd41cc
     - 27 min
     - signoff FAIL on one hold endpoint (below)
   * - the same, with a buffer allowed for tight holds
     - c68c478
     - 17 min
     - signoff OPEN, 28 passed, mutants open
   * - ``make top-final`` (placement to GDS)
     - c68c478
     - 70 min at 8 threads
     - flow's worst slack -0.20 ns, TNS -0.50 ns
   * - ECO, first (``eco_first``)
     - 2832f42
     - 27 min
     - signoff FAIL: gatesim, and a stale pending row
   * - ECO, second (``eco``), balance window 0.50 ns and port buffers
     - c7e03a5
     - 24 min
     - signoff OPEN, 28 passed, slack and levels open

The top's 1_2_yosys.v was written again from the same RTL after an aborted
``make top-eco`` had removed it. The make rule of the top depends on the
partition's views, which the second partition ECO had renewed, so ``make``
restarted the top from synthesis. The rerun took the stage from
``clean_synth`` through synthesis only, and the ECO was then run with
``make -o`` on the routed database. The top's layout was therefore built
on the partition views of the first partition ECO, and its ECO and signoff
read those of the second. The two differ in one scan input's hold buffer.

Signoff's extraction of the routed top first failed::

    fail slow_1p08V_125C: 763 of 22543 loaded nets have no or partial parasitics (unrouted or open?): reset_tree_1_0_0_1_1_2_3_3_5, ...

Every one of the 763 nets had the name of an instance (the reset tree and
clock trunk code created both with one name). They were renamed with a
``_net`` suffix on the routed database, and the flow now creates them so
(c0d65b8).

Partition
---------

The first partition ECO left one hold endpoint, which its log had reported::

    [WARNING FLW-0851] no delay fits ahead of {u_demap_path.u_packer.partial[201]$_DFFE_PN0P_/SCD}: hold needs 0.056 ns, setup leaves 0.322 ns
    fail hold/func/fast_1p32V_m40C: -0.005953 ns (at least 0), scan_in[1] to u_demap_path.u_packer.partial[201]$_DFFE_PN0P_/SCD

The smallest delay cell costs 0.25 ns at the slow corner against 0.22 ns of
room, so the hold repair may now use sg13g2_buf_1 where no delay cell fits.
The second run (``signoff run signoff/lmap_part.toml -j 4 --record``)::

    SIGNOFF OPEN lmap_part (not signed off): 28 passed; open: mutants

.. list-table:: Partition, before and after the rebuild
   :header-rows: 1

   * - figure
     - second pass (4942c7c layout)
     - this pass
   * - setup, hold (ns)
     - +0.063, +0.038
     - +0.119, +0.011
   * - die (um2)
     - 1,206,286
     - 1,206,286 (goal at most 1,230,000)
   * - utilization
     - 53.0%
     - 52.9%
   * - IR drop, power
     - 0.044%, 47.11 mW
     - 0.050%, 47.18 mW
   * - placed cells
     - 24,112
     - 24,008
   * - mutants
     - 25 of 30
     - 25 of 30 (control 16 of 20)

Top
---

.. list-table:: Top, before and after the rebuild
   :header-rows: 1

   * - figure
     - second pass (96cc751)
     - ``eco_first``
     - ``eco``
   * - setup (ns)
     - -0.172 at 2 endpoints
     - -0.263 at 3 endpoints
     - -0.280 at 3 endpoints
   * - hold (ns)
     - +0.046
     - +0.051
     - +0.051
   * - clocks
     - port skew 0.971 ns, slew 338.5 ps at 41 pins
     - pass: port skew 0.189 ns, slew 126.9 ps
     - pass: port skew 0.198 ns, slew 126.8 ps
   * - electrical
     - 17 slew pins, 10 capacitance drivers, tck fanout 9
     - pass but for scan_in[11] and scan_out[11] without a port buffer
     - pass
   * - IR drop (taps), power
     - 0.87% VSS, 218.5 mW
     - 0.44% (5.3 mV), 214.3 mW
     - 0.44% (5.3 mV), 215.4 mW
   * - gatesim
     - pass
     - reset_core and reset_all fail (below)
     - pass, 24 of 24 (bench fixed)
   * - mutants
     - 27 of 30
     - 28 of 30 (control 19 of 20)
     - 28 of 30 (control 19 of 20)
   * - placed cells
     - 23,380
     - 23,139
     - 23,204

The worst setup path of the rebuilt top lies in the strip, from the
distributor's slot counter to its configuration data register, through 24
levels of nand4 and nor3 (6.65 ns of logic), with the capture clock 0.36 ns
ahead of the launch::

     3.2600 ^ u_distributor.slot_channel[0]$_DFFE_PN0P_/CLK
    10.3439 v u_distributor.cfg_data[0]$_DFF_PN0_/D
    10.4194 ^ u_distributor.cfg_data[0]$_DFF_PN0_/CLK (capture, 2.90 ns after its edge)
             -0.2630 slack (VIOLATED)

The ECO's timing repair did not shorten it. It is the mux that selects
the slot's entry of the configuration, which synthesis maps as a chain.

Gate-level simulation of the top
--------------------------------

The first top ECO's signoff failed gatesim in ``+test=reset_core`` and
``+test=reset_all`` on both netlists, for every start::

    [75564000] %Error: lmap_tb.sv:312: Assertion failed in lmap_tb.fail: bench: lane 1 answered a request made while rst_n held the partitions

The netlist's reset chain has the RTL's four edges from ``rst_n`` to the
partitions' pins. A trace of the first miss showed the request in the
first cycle after the window, answered in order. The check's block read the
bench's ``cycle`` counter, which another ``always @(posedge clk)`` block
increments, and Verilator ordered the two blocks differently in the netlist
builds than in the RTL build, so the netlist runs judged each request
against the window one cycle late. The check now keeps its own count of
edges. The design was not changed.

Own checks
----------

Run with ``make -o`` on the final databases of both levels, after each
level's signoff run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - FAIL: setup -0.280 ns (func and mbist, slow), hold -0.033 ns (func and mbist, fast)
   * - ``check-clock``
     - FAIL: skew 0.933 ns at slow (0.409 at fast), insertion 4.141 ns; top 3.16 to 3.66 ns, ``u_part0`` 3.44 to 3.64, ``u_part1`` 3.27 to 3.47, ``u_part2`` 3.95 to 4.14, ``u_part3`` 3.92 to 4.12
   * - ``check-current-density``
     - PASS: top 0.559, partition 0.298 of the bound
   * - ``check-channels``
     - PASS: 29.76 um
   * - ``check-tm2-spacing``
     - PASS: 3,713 shapes
   * - ``sim-four-state``, ``sim-four-state-netlist``
     - PASS: 84 control outputs known in all 3,000 cycles
   * - ``sim-scan-shift``
     - PASS: all 12 chains, longest 2,152
   * - ``sim-mbist-netlist``
     - PASS: runs pass, one, all, up and down gave their flags (up 0x10, down 0x80)
   * - ``check-mutant-equiv``
     - survivors 11 and 22 EQUIVALENT, as before

The first runs of the flat timing and clock checks read signoff's
extraction while the top's signoff run was rewriting it, and reported 2,495
nets without parasitics. They were run again after it, and those are the
figures above. In the flat timing the ECO's balance left the northern
partitions 0.5 ns after the southern ones, since it judges a partition by
its view's clock tree latency. The partition's bench and gatesim were run
again with the fixed bench (``--only design,bench,gatesim``, 3 passed); its
full record above is of the bench before the fix.
