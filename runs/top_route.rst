Top clock tree and route
========================

The top was taken past placement on the partition's views of commit
f0d1fe7's routed run. Each run below restarted from the saved database of
the stage before the change.

Clock tree
----------

The first tree (commit afe116a's flow) left the top's registers between 3.6
and 4.73 ns of latency at the slow corner, so 59 SDH port registers were
over the 4.6 ns budget, and ``aclk`` at 1.60 ns against 4.30 ns for ``clk``.
The synchronous pair then failed hold from ``aclk`` to ``clk``::

    Startpoint: u_axi_slave.g_channel[44].word[0]$_DFF_P_ (aclk)
    Endpoint: u_distributor.cfg_data[0]$_DFF_PN0_ (clk)
       -1.944   slack (VIOLATED)

The register tree's box took in the 111 port registers at the mouths of the
horizontal channel, 850 um north of the strip. Its inner buffers were placed
over the partitions and legalized into the channel, for example::

    net clknet_3_3_2_clk_regs
      clkbuf_4_7_0_clk_regs  764.64   15.12
      clkbuf_4_6_0_clk_regs  840.48   15.12
      clkbuf_3_3_2_clk_regs  959.52 1118.88

so its wires ran up and down the channels, with leaf wires of 0.6 to 0.86 ns.
The flow now moves those registers to a clock net of their own before the
tree is built (``flow/lmap_top/pre_cts.tcl``), delays ``aclk`` at its root by
28 sg13g2_buf_16 and lifts leaf clusters that lie over 0.25 ns ahead of the
median (``flow/lmap_top/post_cts.tcl``). Parameter changes alone
(CTS_CLUSTER_DIAMETER 40, CTS_BUF_DISTANCE 60) moved the spread by less
than 0.1 ns and were not kept.

.. list-table:: After the tree, slow corner, placement parasitics
   :header-rows: 1

   * - tree
     - register latency (ns)
     - aclk mean (ns)
     - setup (ns)
     - hold, fast corner (ns)
     - hold buffers
   * - as the tree builder made it
     - 3.6 to 4.73
     - 1.60
     - -0.24
     - -0.32 (hold -1.94 before balancing aclk)
     - 350
   * - northern branch, aclk and leaf balancing
     - 4.0 to 4.6
     - 4.30
     - +0.27
     - +0.04
     - 829

Global route
------------

With the partition's derating (Metal2 0.65, Metal3 0.5, 0.15 above) the
first route ended with 4,843 overflows. Nearly all (4,504) were wires driven
through the partitions' blocked tiles, straight north from the strip past
``u_part1`` to the pins of ``u_part3`` and through the corners at the
channel mouths, because the channels had too few tracks left::

    Metal2           85406         44486           52.09%             1 /  2 / 2151
    Total           781654        291151           37.25%             7 /  6 / 4843

A region adjustment over the strip was tried to keep its derating while the
channels kept their tracks. It counts from the full capacity, so tiles
already reduced by the grid's vias wrapped to huge values (Metal2 resources
read 26,384,089). It was dropped. The runs that decided the flat derating:

.. list-table:: Global route of the top
   :header-rows: 1

   * - tree
     - derating (Metal2, Metal3, Metal4, Metal5)
     - overflow
   * - first
     - 0.65, 0.5, 0.15, 0.15
     - 4,843
   * - first
     - 0.3, 0.3, 0.15, 0.15, 100 iterations
     - 864
   * - first
     - 0.05 on every layer
     - 0
   * - northern branch
     - 0.1 on every layer
     - 2, at the junction of the channels
   * - northern branch
     - 0.07 on every layer
     - 6, at the same junction
   * - northern branch
     - 0.05 on every layer (the flow's setting)
     - 0

After the route the flow's repair read +0.061 ns setup and +0.026 ns hold
(65 hold endpoints repaired).

Detailed route and GDS
----------------------

Detailed routing on 8 threads took 48 minutes, antenna repair included. The
light derating leaves the strip's Metal2 and Metal3 crowded at first, and
the violations fell from 23,691 after the first pass to 892 after the
fourth and to none::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4 Metal5
    Short                0     28   8389     52   5510     10    164    149
    [INFO DRT-0199]   Number of violations = 23691.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The router's antenna check then found 40 violations, repaired in two rounds
to none. The first GDS merge stopped because the top's flow named no GDS for
the partition (``LEF Cell 'lmap_part' has no matching GDS/OAS cell``); the
flow now merges the partition's 6_final.gds. The flow's final report, on
its own extraction, reads -0.24 ns of setup (TNS -1.24 ns); signoff's
figures are in runs/signoff_first_pass.rst.

.. image:: pictures/lmap_top_route.png

.. image:: pictures/lmap_top_clocks.png

Second route and ECO
--------------------

The first signoff run of that layout found the root of the northern branch
undriven, so the 111 northern port registers had no clock
(runs/signoff_first_pass.rst). With the root on the clk net and 458 diodes
placed at the partition pins before global routing, the top was routed again
from the tree: global route without overflow in 1 minute 11 s, detailed route
in 48 minutes to no violations, and two antenna rounds to none. The flow's
final report read -0.42 ns of setup.

Signoff extracts the slow corner with maximum RC, and on its parasitics the
routed top read -0.971 ns of setup and -0.066 ns of hold (``make top-eco``,
``flow/lmap_top/eco.tcl``). The counter read path from
``u_counters.sample_index`` into ``group_count`` binds: one register fans out
to 96 compares spread over the strip. The ECO stage repaired on those
parasitics with 0.1 ns of setup margin and 0.05 ns of hold margin::

    [INFO FLW-0880] before slow: worst setup -0.971 ns, worst hold -0.066 ns
    [INFO FLW-0880] repaired slow: worst setup 0.117 ns, worst hold 0.131 ns
    [INFO FLW-0880] repaired fast: worst setup 2.058 ns, worst hold 0.050 ns
    [INFO FLW-0881] 225 cells added or resized, 458 nets rerouted

The touched nets were routed again to no violations and no antenna
violation, and the flow's report on the ECO database reads 0 ns WNS and TNS.

The top's place and route used the partition's base views; its ECO and
signoff use the views of the partition's ECO, which keep the same outline
and pins. ``make`` rebuilds the top from synthesis on the ECO views.
