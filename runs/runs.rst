Runs
====

Every run below was made with the flow of this repository on the RTL of the
commit named in its row (``make part-*`` and ``make top-*``, 8 threads for
routing, 4 otherwise). WNS and TNS are the flow's figures for setup at the
slow corner (1.08 V, 125 C) unless the row names signoff. Hold is the worst
hold slack over the slow and fast corners. Area is the standard-cell area
without fill, with the two SRAMs (192,533 um2) in the partition's
utilization. A dash marks a figure the stage does not give.

.. list-table:: Partition ``lmap_part``
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - utilization
   * - synthesis, FILTER_ENGINES 1, 2, 3
     - 8c2d02a
     - 1_synth
     - -
     - -
     - -
     - -
     - -
     - 20,749 / 21,924 / 22,927
     - -
   * - first placement
     - f0d1fe7
     - 3_place
     - -1.96
     - -2,777
     - -0.70
     - -
     - -
     - 22,417
     - 48.8%
   * - clock tree
     - f0d1fe7
     - 4_cts
     - -0.35
     - -3.30
     - -2.32
     - -
     - -
     - 23,355
     - 52.0%
   * - global route
     - f0d1fe7
     - 5_1_grt
     - -0.01
     - -0.14
     - -0.44
     - 0
     - -
     - 23,950
     - 52.8%
   * - detailed route and final
     - f0d1fe7
     - 6_final
     - +0.06
     - 0
     - -0.50
     - 0
     - 0
     - 23,950
     - 52.8%
   * - placement, test pins given five periods in the flow
     - 779eb76
     - 3_place
     - +0.44
     - 0
     - -0.70
     - -
     - -
     - 22,417
     - 48.8%
   * - rebuilt to 6_final
     - 779eb76
     - 6_final
     - +0.06
     - 0
     - -0.15
     - 0
     - 0
     - 23,976
     - 52.8%
   * - signoff on 6_final
     - f0d1fe7
     - signoff
     - -0.03 (recovery)
     - -0.31
     - -0.19 (fast)
     - -
     - 0 (KLayout, extra rules on)
     - 23,950
     - 52.8%
   * - ECO on signoff's parasitics, signoff
     - 4942c7c
     - signoff
     - +0.063
     - 0
     - -0.072 (fast, bist_pass_in)
     - -
     - 0 (KLayout)
     - 24,112
     - 53.0%
   * - rebuilt with the two-cycle march, frozen outline, to 6_final
     - 606e7f9
     - 6_final
     - +0.36 (worst slack)
     - 0
     - -
     - 0
     - 0
     - -
     - -
   * - ECO, a buffer for tight holds, signoff
     - c68c478
     - signoff
     - +0.119
     - 0
     - +0.011 (fast)
     - -
     - 0 (KLayout)
     - 24,008
     - 52.9%
   * - clean checkout, synthesis to ECO, signoff
     - 797f1ff
     - signoff
     - +0.119
     - 0
     - +0.011 (fast)
     - -
     - 0 (KLayout)
     - 24,008
     - 52.9%
   * - rst_n removal budget 0, views with derating, verification build, signoff
     - e22a649
     - signoff
     - +0.108
     - 0
     - +0.010 (fast)
     - -
     - 0 (KLayout)
     - -
     - 52.7%
   * - receive restart RTL, from synthesis, routed
     - 941f8f6
     - 6_final
     - +0.15 (worst slack)
     - 0
     - -
     - 0
     - 0
     - -
     - -
   * - ECO with the slew edit made general, signoff
     - 582e66e
     - signoff
     - +0.153
     - 0
     - +0.029 (fast)
     - -
     - 0 (KLayout)
     - 24,406
     - 53.1%
   * - diodes at the stores' pins and the gates they drive, from synthesis,
       ECO, signoff
     - 6357713
     - signoff
     - +0.151
     - 0
     - +0.045 (fast)
     - -
     - 0 (KLayout)
     - 25,221
     - 53.4%

.. list-table:: Top ``lmap_top``
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells (own)
     - utilization
   * - first placement
     - b6ec9dd
     - 3_place
     - -9.04
     - -4,249
     - +0.32
     - -
     - -
     - 20,327
     - -
   * - counters pipelined
     - e07e70c
     - 3_place
     - -5.34
     - -875
     - +0.10
     - -
     - -
     - 20,000
     - -
   * - counter read pipelined, test pins bounded
     - 779eb76
     - 3_place
     - +0.46
     - 0
     - +0.10
     - -
     - -
     - 19,189
     - 54% of the strip rows (planned)
   * - first tree (tree builder alone)
     - 779eb76
     - 4_cts
     - -0.24
     - -0.57
     - -0.32 (fast)
     - -
     - -
     - -
     - -
   * - first global route, partition's derating
     - 779eb76
     - 5_1_grt
     - -
     - -
     - -
     - 4,843
     - -
     - -
     - -
   * - northern branch, aclk balanced, light derating
     - 719967d
     - 5_1_grt
     - +0.06
     - 0
     - +0.03
     - 0
     - -
     - 22,256
     - 61% of the strip rows
   * - detailed route and final (northern root undriven)
     - 719967d
     - 6_final
     - -0.24
     - -1.24
     - -
     - 0
     - 0
     - -
     - -
   * - signoff without drc, and drc alone, on that layout
     - 247a329
     - signoff
     - -0.83
     - -30.1
     - -0.05 (fast)
     - -
     - 0 (KLayout)
     - -
     - -
   * - second route (northern root driven, diodes at the partition pins)
     - 9c34aa5
     - 6_final
     - -0.42
     - -0.85
     - -
     - 0
     - 0
     - -
     - -
   * - ECO on signoff's parasitics, signoff
     - 4942c7c
     - signoff
     - -0.075
     - -0.20
     - +0.047
     - -
     - 0 (KLayout)
     - 23,304
     - -
   * - grid columns joined, strip 325 um, full-width rail stacks
     - before 96cc751
     - 5_1_grt
     - -0.09
     - -
     - -
     - 304
     - -
     - -
     - -
   * - rail stacks of two cuts
     - before 96cc751
     - 5_1_grt
     - -
     - -
     - -
     - 14
     - -
     - -
     - -
   * - Metal3 and Metal5 not derated, routed (IR 1.31% VSS before the ECO)
     - before 96cc751
     - 6_final
     - -1.09
     - -5.05
     - -
     - 0
     - 0
     - -
     - -
   * - rail stacks of four cuts
     - 96cc751
     - 5_1_grt
     - -0.16
     - -
     - -
     - 0
     - -
     - -
     - -
   * - the same, routed
     - 96cc751
     - 6_final
     - -1.26
     - -3.44
     - -
     - 0
     - 0
     - -
     - -
   * - two-round ECO on signoff's parasitics, signoff
     - 96cc751
     - signoff
     - -0.172
     - -0.25
     - +0.046
     - -
     - 0 (KLayout)
     - 23,380
     - -
   * - planned clock trunk and reset trees, global route
     - c68c478
     - 5_1_grt
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - the same, routed
     - c68c478
     - 6_final
     - -0.20 (worst slack)
     - -0.50
     - -
     - 0
     - 0
     - -
     - -
   * - two-round ECO (balance window 0.70 ns), signoff
     - 2832f42
     - signoff
     - -0.263
     - -0.70
     - +0.051
     - -
     - 0 (KLayout)
     - 23,139
     - -
   * - two-round ECO (balance window 0.50 ns, port buffers), signoff
     - c7e03a5
     - signoff
     - -0.280
     - -0.72
     - +0.051
     - -
     - 0 (KLayout)
     - 23,204
     - -
   * - clean checkout, distributor mux tree, global route
     - 2a67281
     - 5_1_grt
     - +0.21 (worst slack)
     - 0
     - -
     - 0
     - -
     - -
     - -
   * - the same, routed
     - 2a67281
     - 6_final
     - +0.08 (worst slack)
     - 0
     - -
     - 0
     - 0
     - -
     - -
   * - two-round ECO with the reset bound, signoff
     - a37aafe
     - signoff
     - +0.243
     - 0
     - +0.044 (fast)
     - -
     - 0 (KLayout)
     - 22,735
     - -
   * - on the new partition views, ECO without the reset bound, verification build, signoff
     - e22a649
     - signoff
     - +0.318
     - 0
     - +0.050 (fast)
     - -
     - 0 (KLayout)
     - -
     - -
   * - test-mode crossings and aclk hold in the flow, global route
     - 582e66e
     - 5_1_grt
     - +0.04 (worst slack)
     - 0
     - +0.051
     - 0
     - -
     - -
     - -
   * - the same, routed
     - 582e66e
     - 6_final
     - -0.38 (worst slack)
     - -0.74
     - -
     - 0
     - 0
     - -
     - -
   * - two-round ECO, signoff
     - 582e66e
     - signoff
     - +0.107
     - 0
     - +0.051
     - -
     - 0 (KLayout)
     - 23,472
     - -
   * - on the partition views with 18-point check tables, global route
     - e1f7d70
     - 5_1_grt
     - +0.07 (worst slack)
     - 0
     - +0.050
     - 0
     - -
     - -
     - -
   * - the same, routed
     - e1f7d70
     - 6_final
     - -0.08 (worst slack)
     - -0.13
     - -
     - 0
     - 0
     - -
     - -
   * - two-round ECO, signoff
     - a939b7b
     - signoff
     - +0.240
     - 0
     - +0.050
     - -
     - 0 (KLayout)
     - 23,526
     - -
   * - on the partition with diodes at its stores, from synthesis, two-round
       ECO, signoff
     - 6357713
     - signoff
     - +0.223
     - 0
     - +0.050
     - -
     - 0 (KLayout)
     - 23,654
     - -

Records of the runs that decided something:

- ``synthesis_count.rst``: the first synthesis count and FILTER_ENGINES.
- ``part_first_pass.rst``: the partition from placement to GDS and its first signoff run.
- ``top_placement.rst``: the top's placement, the counter update and read paths.
- ``flow_checks.rst``: the floorplan and global-placement checks, each seen to fail once.
- ``top_route.rst``: the top's clock tree, global and detailed route and GDS.
- ``part_eco.rst``: the partition's ECO stage and its signoff figures.
- ``signoff_first_pass.rst``: the first signoff runs of both levels in every mode, and the own checks.
- ``top_grid.rst``: the top's power grid fed from its taps, and the global routes it took.
- ``signoff_second_pass.rst``: the second signoff runs, the top's rebuilt layout and its two-round ECO, and the own checks.
- ``mbist_coupling.rst``: the neighbouring-word coupling fault and the two-cycle march.
- ``part_mutants.rst``: the partition's mutant survivors, the attempts on them, the proofs of the two frame-slot survivors, and the event rule after reset judged through the counters.
- ``top_clock_tree.rst``: the top's planned clock trunk and reset trees, and the late port registers.
- ``signoff_third_pass.rst``: both levels rebuilt with the last RTL changes, their signoff runs and the own checks.
- ``signoff_fourth_pass.rst``: the clean-checkout ``make signoff`` of release 1.0, the distributor's mux, the clock tree across levels and flat timing.
- ``mbist_netlist.rst``: the memory BIST on the final netlists with a fault in each macro, and back-annotated at slow and fast.
- ``signoff_fifth_pass.rst``: the clean-checkout ``make signoff`` of 483a40c, the reset-pulse bench that meets the partition's mutant bar, and both levels' ``SIGNOFF PASS`` (release 1.1).
- ``partition_views.rst``: the partition's timing views written with on-chip variation, the reset budget without delay cells, the verification build of both levels and the views against flat timing pin by pin.
- ``signoff_sixth_pass.rst``: the receive restart and MBIST request faults, the test-mode crossings and ``aclk``'s hold uncertainty, the partition ECO's slew edit, and both levels rebuilt and signed off.
- ``top_mutants.rst``: why the top's mutant survivors 1, 15 and 23 change no pin of the top.
- ``signoff_seventh_pass.rst``: the partition views' denser check tables, the top rebuilt on them and signed off, the arbiter order check's cut-off send, and the clean-checkout ``make signoff`` of e1f7d70.
- ``signoff_eighth_pass.rst``: the antenna fault at an SRAM pin of release 1.2's partition, the diodes at every hardened block's pins, ``check-antenna-strict`` on both levels' GDS, and both levels rebuilt and signed off.
