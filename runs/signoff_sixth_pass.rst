Sixth signoff pass: receive restart, BIST request, test-mode and aclk hold
==========================================================================

This pass mends two design faults and two constraints that were weaker than
the specification, rebuilds both levels once for all four, and signs both
levels off on the new layout. It ran with signoff 1.6d. The closing notes
were read again first: the partition's views are already written one corner
a session, and no pending row has a ``tool:`` reason to try again.

Runs of this pass
-----------------

Every stage ran from an empty build folder in the checkout of main, by hand
in the order of ``make signoff``, with the partition at 4 threads and the
top and the signoffs at 8 (the partition's signoff at 6, beside the top's
ECO).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - wall time
     - result
   * - partition, synthesis to views (``make part-final part-eco
       part-eco-abstract``)
     - 941f8f6
     - 50 min
     - signoff's electrical check failed on the ECO database (below)
   * - partition ECO and views again, slew edit made general
     - 582e66e
     - 15 min
     - ``SIGNOFF PASS`` in a trial signoff
   * - top, on the partition views of 941f8f6, to the start of detailed
       route
     - 563b26c
     - 25 min
     - stopped once the partition's views changed; global route had no
       overflow, setup -0.016 ns and hold +0.047 ns after repair
   * - top, synthesis to ECO and GDS (``make top-final top-eco``)
     - 582e66e
     - 79 min
     - routed, ECO from -0.921 ns to +0.146 ns of setup at the slow corner
   * - signoff of both levels with ``--record``
     - f799370
     - 17 min (partition), 14 min (top)
     - ``SIGNOFF PASS`` at both levels
   * - ``make views`` and the own checks
     - f799370
     - 44 min, four chains side by side
     - every check passes except the views' comparison in
       ``check-flat-timing``

No input of a flow stage changed after 582e66e; the commits up to f799370
add the bench's tests and the documents.

Receive channel restart
-----------------------

A rate change of a running channel drops its enable for one ``clk`` cycle.
Several receive stages checked the enable only at the stage before or after
them, so a byte, an event or a carry held in the stage during that cycle
passed into the restarted channel. ``+test=registers`` now restarts three
DS3 channels of partition 0 as E3 with the drop placed against the old
stream. On e9728c5 it fails in each placement::

    partition 0 channel 2 (carry due after the drop): carry in cycle 194695 after the drop in cycle 194694, before the first start byte on sdh_in in 210098 (1 in all)
    partition 0 channel 5 (information byte): output byte 0 after the drop is 23, the first container puts f7 there, and the bytes after it lie 8 bits late
    partition 0 channel 0 (S byte): carry 9 after the NCO start is in cycle 211272, the nominal increment puts it in 211273

Every stage that holds a channel's item is now gated with the channel's
enable in the cycle it holds it (510eeda): the NCO's run state, the
arbiter's requests, the demapper's decode stage, the four stages of the
event pipeline and the fetch and answer stages of the store read. The run
passes at both levels and grows by about 40,000 cycles.

MBIST request across a core reset
---------------------------------

``lmap_tap`` raised the start request one ``tck`` period after the edge that
leaves Update-DR, so a core reset that ended in between let the sequencer
arm itself and then take the late request as new. ``+test=mbist`` now
resets the core 3 or 4 cycles after that edge for 4 to 6 cycles. On
e9728c5 four of the seven placements start a run::

    bench: rst_n from 3 to 7 cycles after the edge leaving Update-DR: MBIST_STATUS 00000003, expected 0

The request now rises at the edge itself (941f8f6), and all seven read 0.

Test-mode crossings and aclk hold
---------------------------------

The crossings between ``tck`` and ``clk`` or ``aclk`` had no hold check in
any mode, although shift and capture give the three clocks one tester clock
in phase. The hold false paths and the one-period bound are now in the
functional modes' constraints only, and the three synchronizer entries of
``signoff/lmap_top.toml`` name func and mbist. The flow times the functional
clocks, so ``flow.sdc`` gives these crossings a minimum delay of 0 with both
trees' latencies, which is the hold check of the test modes. ``aclk``'s
uncertainty of 0.45 ns now applies to hold as well, within ``aclk`` and
between it and ``clk``. ``make check-mode-constraints`` reads both from the
paths of each mode's constraints. On e9728c5 it fails::

    FAIL func: 6 failed, 24 passed
    FAIL shift: 24 failed
    FAIL capture: 24 failed
    FAIL flow: 30 failed

and on the new constraints every mode passes. The top's hold repair after
the tree started from the request synchronizer, since the ``tck`` tree's
latency is about 0.6 ns against a mean ``clk`` latency of 3.371 ns (slow
corner, placement parasitics)::

    0 |       0 |       0 |            0 |    +0.0% |  -2.088 | -113.317 | u_mbist_sequencer.u_request_sync.meta$_DFF_PN0_/D
    final |       0 |    1331 |            0 |    +0.4% |   0.050 |   0.000 | u_counters.g_port[7].g_counter[5].value[24]$_DFF_PN0_/SCD

On the signed-off top the crossings read, from signoff's extraction:

.. list-table:: Test-mode crossings, hold slack (ns), capture and shift alike
   :header-rows: 1

   * - path
     - slow
     - fast
   * - ``u_tap.run_request`` to ``u_request_sync.meta``
     - +1.401
     - +0.517
   * - ``u_request_sync.data_out`` to ``u_acknowledge_sync.meta``
     - +2.752
     - +1.174
   * - ``u_mbist_sequencer.done`` to ``u_status_sync.meta``
     - +3.425
     - +1.387

Partition store pin slew
------------------------

The first signoff of the rebuilt partition failed its electrical check::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_map_store.u_macro/B_REN 0.6672 ns (at most 0.5952), u_map_store.u_macro/B_MEN 0.6672 ns (at most 0.5952)

A sg13g2_nor3_1 drives both pins. The partition's ECO buffered fixed store
pins that the earlier layout needed and this one does not, and none of them
was over the limit. It now buffers every net whose load is over the limit
at the slow corner and stops if one is left (582e66e). The earlier edits are
kept in ``eco/lmap_part_store_pins.tcl``, outside the build, for the layout
of e9728c5. A first form that sized the driver up crashed OpenROAD in
``estimate_parasitic_net`` and was dropped.

Results
-------

.. list-table:: Signoff, verification build of release 1.2's changes and this pass
   :header-rows: 1

   * - figure
     - verification build (e973083)
     - this pass (f799370)
   * - partition setup, slow
     - +0.108 ns
     - +0.153 ns
   * - partition hold
     - +0.010 ns
     - +0.029 ns
   * - partition power
     - 47.17 mW
     - 47.33 mW
   * - partition mutants
     - 27 of 30, control 16 of 20
     - 27 of 30, control 16 of 20
   * - partition utilization
     - 52.7%
     - 53.1% (24,406 instances)
   * - top setup, slow
     - +0.318 ns
     - +0.107 ns
   * - top hold
     - +0.050 ns
     - +0.051 ns
   * - top power with the partitions
     - 214.52 mW
     - 214.65 mW
   * - top mutants
     - 28 of 30, control 19 of 20
     - 27 of 30, control 19 of 20
   * - top instances
     - -
     - 23,472

.. list-table:: Own checks of this pass
   :header-rows: 1

   * - check
     - result
   * - ``check-mode-constraints``
     - pass, every mode
   * - ``make views``, ``check-views``
     - pass
   * - ``check-flat-timing``, flat figures
     - pass, setup +0.104 ns (func, slow), hold +0.029 ns (func, fast)
   * - ``check-flat-timing``, views against flat timing
     - fail, 8 rows over 10 ps (below)
   * - ``check-clock``
     - pass, insertion 3.498 ns, skew 0.543 ns at slow
   * - ``check-channels``
     - pass, 29.76 um
   * - ``check-current-density``
     - pass, top 0.534, partition 0.331 of the bound
   * - ``check-tm2-spacing``
     - pass, 3,713 shapes
   * - ``sim-four-state``, ``sim-four-state-netlist``
     - pass, 84 control output bits known for 3,000 cycles
   * - ``sim-scan-shift``
     - pass, 12 chains, longest 2,152
   * - ``sim-mbist``, ``sim-mbist-netlist``
     - pass
   * - ``check-mutant-equiv``
     - exit 0; the TUG-3 column constant (29) proved equivalent
   * - ``ir-workload``
     - pass, VSS 8.168 mV and VDD 7.647 mV together at 1.25 times

The views' comparison fails on the setup through two partition inputs at
the slow corner, in all four modes::

    check-flat-timing: FAIL views: 8 rows more optimistic than flat by over 0.010 ns (worst 0.0112 at u_part3/trib_in_data[6] shift slow max), 0 pins timed on one side only; 6656 rows over 8 sessions, 6112 compared, 352 unconstrained, 64 of clock and 128 of supply pins

Both pins see 1.24 to 1.26 ns of transition (``bist_command[1]`` of
``u_part0`` 10.2 ps, ``trib_in_data[6]`` of ``u_part3`` 11.2 ps). The views'
check tables step from 1.0 to 1.5 ns there, and the arc bends. Measured
again at the slow corner with the same session (``flow/views/part_model.tcl``)
at more transitions, the rising setup arc of ``trib_in_data[6]`` is:

.. list-table:: Setup arc of ``u_part3/trib_in_data[6]``, rising, slow
   :header-rows: 1

   * - transition (ns)
     - arc (ns)
   * - 1.0
     - 1.75405
   * - 1.2
     - 1.80021
   * - 1.264
     - 1.81489 (the table interpolates 1.80572)
   * - 1.4
     - 1.83622
   * - 1.5
     - 1.85191

So 9.2 ps of the 11.2 ps come from the table's spacing, beyond the 2 ps that
the tolerance allows for interpolation. A denser table changes the views
that the top is built on, so it waits for the next top layout. Every other
pin is within 8.7 ps at slow and 6.0 ps at fast; the worst pin of the
verification build (``u_part3/evt_map_channel[3]``) is now within 6.1 ps.


Not run or open
---------------

- The views' comparison above (``signoff/pending``).
- ``make sim-mbist-sdf`` was not run; it is not among the own checks of
  ``make signoff``.
- The restart test covers one rate change for each placement, and the
  one-cycle disable by two writes cannot be made at the top. ``+test=registers``
  fails with ``+seed=2`` and ``+seed=3`` on the arbiter's order, before and
  after the receive fix; signoff runs the default seed, and the cause is not
  known.
- ``+test=reset_all`` sweeps ``rst_n`` across the MBIST handshake but
  accepts a run or none at every offset.
- The top's mutant survivors 1, 15 and 23 are new in this draw and have no
  better test yet.
