Release notes
=============

Release 1.2
-----------

Release 1.2 is commit e1f7d70, signed off at both levels. Its release run,
one uninterrupted clean-checkout ``make signoff`` in a fresh clone, exited 0
after 190 minutes with ``SIGNOFF PASS`` at the partition and at the top and
every project check passing (run record "Seventh signoff pass"). The
partition's layout is that of the sixth signoff pass, and the top was built
on the partition's new views. Both levels also pass ``signoff run
--release``. Main after e1f7d70 changes only the bench and the documents
(below).

Known fault: the partition's layout breaks the kit's antenna rule Ant.b on
one net, ``u_demap_store.u_macro/B_ADDR[5]`` (net6586), whose gate inside
the SRAM sees a cumulative metal ratio of 237.5 on Metal4 against 200
before a diffusion joins it (``make check-antenna-strict`` on the
partition built from bf69de9, run record "Eighth signoff pass"). signoff's
antenna check and the kit's antenna.drc pass it. Main after bf69de9 gives
every SRAM input and every gate that an SRAM drives a diode of its own.

What changes since release 1.1:

* A rate change of a running channel drops its enable for one ``clk``
  cycle. Every receive stage that holds a channel's byte, event or carry now
  drops it while the channel's enable is low, so nothing of the old stream
  reaches the restarted channel. Before, a carry due in the cycle after the
  drop, an information byte in the positioned-byte register or an event in
  the phase detector's pipeline crossed into it. ``+test=registers`` tests
  the three placements.
* The MBIST start request rises at the rising edge of ``tck`` that leaves
  Update-DR. It rose one ``tck`` period later, and a core reset that ended
  in between started a whole run after it. ``+test=mbist`` resets the core
  early in the handshake.
* In shift and capture the handshake and status between ``tck`` and ``clk``
  are timed as paths of one clock, hold included. The asynchronous
  exceptions and crossing entries apply to func and mbist only, and the
  flow repairs the test modes' hold on these paths.
* ``aclk`` and the paths between ``clk`` and ``aclk`` carry 0.45 ns of hold
  uncertainty, as for setup, in place of 0.05 ns. ``make
  check-mode-constraints`` reads both from each mode's paths.
* The partition's ECO buffers every net over a slew limit at the slow
  corner in place of edits at named store pins.
* The partition's timing views are written one corner a session from
  signoff's extraction of that corner. Their setup and hold arcs are
  measured again under the constraints' 5% on-chip variation, at 18 input
  transitions (a point every 0.1 ns from 0.2 to 1.5 ns) and with ``clk`` at
  the top trunk's drive, and written as
  tables over the input transition (``doc/integration.rst``, section
  "Partition timing views"). ``write_timing_model`` sets the derating aside,
  which in release 1.1 put ``rst_n``'s recovery about 0.43 ns nearer than
  flat timing found it.
* ``rst_n``'s removal budget at the partition pins is 0, the top's side at
  the mean ``clk`` arrival, in place of -0.8 ns. The partition's reset
  branches carry no delay cells (106 in release 1.1, the largest 1.08 ns).
* The top's ECO no longer bounds the reset path to the partition pins to
  3.10 ns.
* ``make check-flat-timing`` compares the views with flat timing at every
  partition pin, in every mode at the slow and fast corners, with a
  tolerance of 10 ps.
* ``+test=reset_core`` and ``+test=reset_all`` read every justification
  counter against the reference model after each core reset, so an event
  at the release shows as a count.
* The interface, desynchronizer and integration documents settle eleven
  points of timing and reset behaviour that they left open.

.. list-table:: Views against flat timing, worst pin (ns)
   :header-rows: 1

   * - side, corner
     - release 1.1
     - seventh signoff pass
   * - setup, slow
     - 0.697
     - 0.005
   * - setup, fast
     - 0.292
     - 0.006
   * - hold, slow
     - 0.166
     - 0.003
   * - hold, fast
     - 0.095
     - 0.001

Still open: the event outputs' rule is not checked for a spurious event of
kind 0, one on channels 12 to 15, or one after a test-mode ``rst_n`` pulse.
The MBIST bench run cannot plant a macro fault, and Icarus evaluates no
timing check in the back-annotated BIST runs.

On main after release 1.2 (bench and documents only, so the layouts stay
those of release 1.2):

* The bench's arbiter order check allows for a byte that its channel's
  disable cuts off after the grant while no other byte is pending. It
  failed ``+test=registers`` at ``+seed=2`` and ``+seed=3``. The interface
  document says that such a byte is dropped.
* The bench flags an idle arbiter cycle while a byte is pending, outside
  the windows in which a configuration write or ``aresetn`` may cut a send
  off, and a byte whose wait makes it eligible before its channel's previous
  send. ``+test=reset_all`` requires no MBIST run where the edge that leaves
  Update-DR comes before ``rst_n`` rises, and a run where it comes five or
  more ``clk`` edges after.

Both levels' bench, coverage, mutants and gate-level runs pass at 4b5a880
with these checks, with the figures of release 1.2.

Release 1.1 stays buildable from commit 52dd3cf with ``make signoff`` from a
clean checkout.

Release 1.1
-----------

Release 1.1 is signed off: ``SIGNOFF PASS`` at the partition and at the top,
in the normal run and under ``signoff run --release``
(``runs/signoff_fifth_pass.rst``). Its layouts are those of release 1.0,
rebuilt by an uninterrupted clean-checkout ``make signoff`` of commit 483a40c:
the final databases of both levels have the same sha1 as release 1.0's, and
every recorded figure is unchanged. Both levels were signed off on that build
at commit 1e50f6d, which differs from 483a40c only in the bench, the
documents and ``signoff/pending``.

What changed since release 1.0:

* ``+test=e3`` ends with a phase in ``test_mode``, entered with the lanes
  parked, in which ``rst_n`` pulses for 1 to 2 ns between two ``clk`` edges
  (25 pulses over eight rounds of E3 traffic). The bench checks at the top's
  pins that ``trib_out`` and ``sdh_out`` stay quiet to the third edge after
  each pulse and that no request taken before a pulse is answered. This
  catches the partition's registers that lose their reset in the mutant
  draw, which no earlier run reached, and the partition meets its mutant bar
  (27 of 30 in the signoff run of record, 26 of 30 in the other draw).
* ``doc/interface.rst`` states the reset response at the partition's pins
  (section "Leaving reset"), and the test-mode limits of the run: the open
  clock gates make the master copy take the AXI write data in every cycle,
  so the run gives every channel the same setting and does not read the
  counters.
* ``signoff/pending`` no longer lists the partition's mutants or the top's
  levels check.

Open in release 1.1: the event outputs' reset rule is checked by no bench
run, since no pin of the top shows those outputs; the partitions' timing
views are optimistic on rst_n's recovery, which the top's ECO works round;
the MBIST bench run cannot plant a macro fault, and Icarus evaluates no
timing check in the back-annotated BIST runs.

Release 1.0
-----------

Release 1.0 is the first hand-off of Legnica-MAP, the E4, DS3 and E3 mapper
and demapper of the STM-16 tributary chip: four hardened partitions
(``lmap_part``, 24,008 placed instances each) and the top (``lmap_top``,
22,735), 118,767 placed instances and eight SRAMs in all, in IHP SG13G2 at
133 MHz. Its figures come from a clean-checkout ``make signoff``
(``runs/signoff_fourth_pass.rst``): the partition built from a clean checkout
of commit 797f1ff, the top built at commit 2a67281 with its ECO at commit
a37aafe, and both levels signed off at a37aafe. Of the partition's inputs,
only the top's part of ``scripts/floorplan.py`` changed between 797f1ff and
a37aafe.

The release is not signed off. The partition ends ``SIGNOFF OPEN`` on its
mutant bar alone, and the top ends ``SIGNOFF OPEN`` on the levels check
alone, which waits for the partition's run. ``signoff run --release`` was not
run, since it fails on any open item.

.. list-table:: Signoff at release 1.0
   :header-rows: 1

   * - level
     - verdict
     - passed
     - open
     - setup, slow
     - hold, fast
     - power
   * - ``lmap_part``
     - OPEN
     - 28
     - mutants, 24 of 30 caught (at least 26)
     - +0.119 ns
     - +0.011 ns
     - 47.18 mW
   * - ``lmap_top``
     - OPEN
     - 29
     - levels
     - +0.243 ns
     - +0.044 ns
     - 214.8 mW with the partitions

Contents
~~~~~~~~

* The RTL at full size with ``FILTER_ENGINES`` 1, the testbench with twelve
  runs, and the reference model.
* Constraints of both levels in the func, mbist, shift and capture modes.
* The flow of both levels from RTL to GDS, with its ECO stages, and the
  hand-off views (``make views``): GDS, LEF, Liberty at three corners,
  netlists with and without supply pins, SPEF at three corners and the SDC of
  each mode.
* The project's own checks on the final layouts: flat timing across both
  levels, the clock tree across levels, channels, current density, TopMetal2
  spacing, four-state and scan-shift simulation, the memory BIST on the
  netlists, the grid at the bench's workload and the mutant survivors'
  equivalence.
* Documents: the specification as built, interfaces, framing,
  desynchronizer, design review, integration notes and the grid's results
  at the workload.

Changes since the third signoff pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The distributor reads the slot's configuration entry by index, which
  closed the top's last setup path (-0.280 ns before).
* The top's flow asks its clk output ports for 0.20 ns more hold, and its
  ECO bounds the reset path to the partitions' ``rst_n`` pins, so that flat
  timing meets hold and recovery.
* The trunk and reset nets carry names of their own from the start, so the
  ECO times the trunk on its extraction. The clock skew across levels fell
  from 0.933 ns to 0.710 ns.
* The floorplan check plans the top's growth at 35% where no routed top
  exists, so a clean checkout builds.
* The memory BIST runs on the netlists cover every macro one by one, and
  some are back-annotated at the slow and fast corners.

Known limitations
~~~~~~~~~~~~~~~~~

* Mutants at the partition stay below the bar (``signoff/pending``).
* The partition's timing views put the recovery of ``rst_n`` about 0.43 ns
  nearer than flat timing finds it. An integrator timing the partition from
  its Liberty view must allow for it.
* The back-annotated BIST runs in Icarus evaluate no timing check.
* The MBIST bench run cannot plant a macro fault from the ports.
