Partition mutant survivors
==========================

The partition's mutants check stood at 25 of 30 against a bar of 26, with
control at 16 of 20 (second pass, bench of commit e26de06). The survivors
were 11 (``answer_channel`` unreset), 18 (``increment`` unreset), 22
(``fetch_valid`` unreset), 24 (an integral bit inverted at its flop) and 29
(bit 2 of the constant in ``frame ? 7'd0 : next_tug_column``). Three ways of
raising the figure were tried, each with ``signoff run
signoff/lmap_part.toml`` at 3 threads. None of them moved it. A later look
at the two survivors of the other draw found no bench check that could
catch them, and ``make check-mutant-equiv`` now proves both equivalent
(section "Frame-slot column and position_tug").

Outputs in every cycle
----------------------

``doc/interface.rst`` now gives, in section "Outputs in every cycle", what
each partition output carries with its bus's valid output high and low. In
a cycle with ``sdh_out_valid`` low, ``sdh_out_payload``, ``sdh_out_start``
and ``sdh_out_data`` are 0. ``trib_out_channel``, ``trib_out_data``,
``trib_out_wait`` and the event channels and kinds have no defined value
without their valid output, because they follow the arbiter, the store and
the byte kind of idle slots. The bench checks the ``sdh_out`` rule at the
top's pins in every cycle after reset (``g_idle_answer`` in
``tb/lmap_tb.sv``). The check was seen to fail on a scratch copy of the
mapper that drove ``sdh_out_data`` without an answer::

    bench: lane 0 gives payload 0 start 0 data 01 without an answer

To see whether any check on the present stimuli could catch a survivor, the
partition's output pins (all four partitions, every output) were printed in
every cycle of all 12 runs, for the design without a mutant and for each
survivor of the ``--only mutants`` draw (11, 18, 22, 24, 28 and 32, where
28 is the TUG-3 constant). No survivor changes any output in any cycle. For
the TUG-3 constant this follows from the RTL: ``sdh_out_frame`` forces
column 0, which is overhead, so only the frame slot's ``slot_column`` moves
(2 instead of 126 in a TUG-3 group). In a DS3 the two columns differ in
their information count, control mask and first-control flag, which
``sdh_out_data``, the bit counts and the decisions take only with a send,
and the frame slot has none. Neither column holds an opportunity, so
``evt_map_kind`` does not move either.

Proof time
----------

With ``patience = 10`` in ``signoff/lmap_part.toml`` the proofs ran with the
same limits as without it (``prlimit --cpu=20`` for the proof, ``--cpu=14``
for the spread analysis), and the bench runs kept their limits (15 s for
``test=e4``). The verdicts were the same. The proof's own logs show
differences for 22 and for 32, so no longer limit would replace them::

    proof22.log: Output 0 of miter "proof_proof_miter" was asserted in frame 25.
    spread32.log: Output 0 of miter "spread" was asserted in frame 61.

The key was taken out again.

Increment after reset
---------------------

Survivor 18 can only show if a channel's NCO runs before the filter has
written that channel's increment after reset. The first increment of
channel c is in use from cycle 16 (c + 1) after reset, 192 at the latest.
An NCO starts once the fill reaches the target, which needs the bytes below
from the first start byte on, at one lane slot in 12 (C-3) or 4 (C-4) and
9,720 slots in 16,625 cycles (``lmap_model.framing``):

.. list-table:: Earliest NCO start after a channel's start byte
   :header-rows: 1

   * - rate
     - target (bits)
     - container bytes
     - lane slots
     - cycles, at least
   * - DS3
     - 256
     - 37
     - 432
     - 739
   * - E3
     - 256
     - 45
     - 528
     - 903
   * - E4
     - 1024
     - 138
     - 548
     - 937

No legal traffic lets the unreset value reach a carry, so no test was
written for it. In ``test=reset_core`` the first byte after a core reset
leaves 13,822 cycles after the release.

Frame-slot column and ``position_tug``
--------------------------------------

The other draw of ``--only mutants`` gives 24 of 30, with two survivors of
its own: 28, which is the TUG-3 constant (29 of the second pass under
another number), and 32, ``position_tug`` without its reset. Neither one
can move a pin of the top under the inputs that the specification allows,
so no bench check was added for them.

``sdh_out_frame`` forces ``this_column`` to 0, and column 0 is section
overhead, so the frame slot never holds a container byte. Mutant 28 gives
that slot the TUG-3 column 4 instead of 0, and in a group that is not E4
its ``slot_column`` is then 2 instead of 126. For a DS3, column 2 is the
first control byte (5 information bits, control 0x20 and the first flag).
The information count, the first flag and the control bits reach
``sdh_out_data``, the read pointers and the decision only with a send in
the same slot, and the frame slot has none. ``evt_map_kind`` takes the S2
flag without a send, but neither column is an opportunity, and for an E3
neither column has a kind of its own.

``position_tug`` is loaded in every cycle, and ``this_tug`` is 0 while
``rst_n`` is low. Every reset that the top gives a partition spans at least
two ``clk`` edges, so the register is 0 when the reset ends. Only a pulse
between two edges, which needs ``test_mode`` high and is shorter than the
minimum of 2 cycles, leaves the old value. It then moves ``slot_channel``
of one idle slot, which reaches ``evt_map_channel`` four cycles later with
``evt_map_valid`` low, and the store's read address with its enable low.
The top's counters take a channel only with ``evt_map_valid`` and
``evt_map_kind`` high, so even that pulse leaves every pin of the top
unchanged.

32 is proved at ``lmap_tx_frame``, with the resets modelled synchronously
as for 11 and 22. For 28 the new level ``equiv_map_slot`` holds the
transmit frame and the mapper, with the settings, the write positions and
the store data as free inputs in every cycle, and leaves out the ingress
that made ``lmap_map_path`` too large for the proof. The moved byte kind
travels four stages of the mapper's pipeline beside a cleared send bit, and
with the usual ``scorr`` the proof at that level timed out after 600 s. The
level therefore sets ``scorr_frames = 2``, which proves the register
correspondence over two frames before ``pdr``. The selftest now runs its
caught mutant (``overhead`` stuck at 0) on the new level too, where the
search finds it different. Run alone on that mutant, the proof with two
frames fails at step 5::

    part_2   equiv_map_slot         DIFFERENT       3s  search trace of 7 cycles, first difference in cycle 5: store_read_address
    summary: engine_0 (abc pdr) returned FAIL
    summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_2991 at  step 5

``make check-mutant-equiv MUTANT_EQUIV_ONLY="part_24 part_29 part_32"`` at
3 jobs gave::

    part_29  lmap_tx_frame          DIFFERENT       1s  search trace of 5 cycles, first difference in cycle 3: slot_column
    part_29  equiv_map_slot         EQUIVALENT    103s  pdr proof after scorr -F 2
    part_32  lmap_tx_frame          EQUIVALENT     30s  pdr proof

Survivor 24 was tried at ``equiv_filter_loop`` with two frames as well and
stayed undecided after 600 s, so its level keeps one frame. Its inverted
bit is not a plain copy of the original one, because it toggles in every
held cycle, so a register correspondence cannot pair the two.

Reset pulses in test_mode
-------------------------

Signoff 1.6d draws the same set in every run of these files (two runs of
``--only mutants`` at 483a40c, 24 of 30, survivors 11, 18, 22, 24, 28 and
32). Three of them (11, 22 and 32) are registers without their reset, which
differ only after a reset that spans no clock edge. In ``test_mode`` the
top passes ``rst_n`` straight to the partitions, so such a reset is one that
the chip can take, and scan patterns that exercise the reset pins apply it. The
specification now states the reset response at the pins
(`doc/interface.rst`, section "Leaving reset"), and ``+test=e3`` ends with a
test-mode phase that checks it: with the lanes parked, ``test_mode`` rises,
a first pulse clears the partitions, the E3 settings are written again, and
eight rounds of traffic each end in three ``rst_n`` pulses of 1 to 2 ns in
the low half of a ``clk`` cycle (25 pulses in all). The bench checks at the
top's pins that ``trib_out`` (valid, channel, wait) and ``sdh_out`` stay
quiet to the third edge after each pulse, and that no request taken before
a pulse is answered.

In ``test_mode`` the clock gates are open, and the top's master copy and
counters have no enable of their own behind them, so every master-copy word
takes the AXI write data in every ``aclk`` cycle. A first version of the run
configured mixed rates in ``test_mode`` and read back::

    bench: CHANNEL_CONFIG in test_mode: 0x030 reads 00000001, expected 00000003

The run therefore gives every channel the same setting and does not read the
counters.

Two versions of the run were rejected by signoff's design check before the
present one::

    fail bench/runs: 13 runs (at most 12)
    fail bench/inside: 1 places where the bench reaches inside the design: tb/lmap_tb_part_reset.sv:48 bind lmap_part

The first had the pulses as a run of their own, the second added a checker
bound into ``lmap_part`` that judged the event outputs at the partition's
pins. With that checker, ``--only lock,design,bench,coverage,mutants`` at
bf53c98 caught 27 of 30 (survivors 18, 24 and 28) and reported the pending
row as stale. The pulses now close ``+test=e3``, and the event outputs' rule
is stated but not checked, since no pin of the top shows them.

The bench run alone, on signoff's mutant build of the draw above with the
present bench (``+test=e3``, one mutant at a time):

.. list-table::
   :header-rows: 1

   * - mutant
     - first failure
   * - none
     - passes
   * - 11 (``answer_channel`` unreset)
     - ``trib_out not quiet 2 cycles after the reset pulse: valid 0000 channel 0a80 wait 0000``
   * - 22 (``fetch_valid`` unreset)
     - ``lane 0 answered the request of cycle 107792, taken before the reset pulse of cycle 107797``
   * - 32 (``position_tug`` unreset)
     - passes (its difference reaches only ``evt_map_channel``)
   * - 18, 24, 28
     - pass

Event outputs after reset
-------------------------

The rule for ``evt_map_*`` and ``evt_demap_*`` in ``doc/interface.rst``,
section "Leaving reset", reaches the top's pins only through the
justification counters, which take every event of kind 1.
``check_counters`` compares each ``MAP_JUSTIFICATION`` and
``DEMAP_JUSTIFICATION`` with the lanes' count of opportunities that carried
stuff since ``counter_base``. Each run called it only at its end, and every
``rst_n`` clears the counters, so at most the last core reset of a run was
judged, besides the reads of 0 after the first combined reset of
``+test=reset_all``.

``+test=reset_core`` and ``+test=reset_all`` now call ``check_counters``
after every core reset, the power-on reset included (33 and 46 times), and
the message names the reset. ``core_reset`` takes the model's base at every
release, also where it does not restart the traffic. No channel has started
again when the reads are made, so the model's count is 0 and an event of
kind 1 in the first cycles leaves a count of 1. In these runs the reads end
by 1,520 cycles after a release of ``rst_n`` alone, and the first
opportunity that the lanes counted after any release came 4,025 cycles
after it. The 36 resets of the start handshake in ``+test=reset_all`` are
read during the 3,800 cycles that ``bist_outcome`` already waits.

.. list-table:: Cycles of the changed runs (seed 1)
   :header-rows: 1

   * - run
     - before
     - after
   * - ``test=reset_core``
     - 84,843
     - 102,429
   * - ``test=reset_all``
     - 203,633
     - 204,593

The other ten runs keep their cycle counts. The machine was shared (load
5 to 10), and two back-to-back runs of ``signoff run signoff/lmap_top.toml
--only lock,design,bench -j 4`` gave an RTL simulation time of 31.07 s
before and 30.57 s after, so the change is inside the spread between runs.
At its own rate the 17,586 added cycles of ``test=reset_core`` are about
0.4 s.

Two faults were planted in scratch copies of ``rtl/``, outside the
repository. Each fires once, on channel 0 of every partition that has sent
or received an opportunity before:

.. list-table::
   :header-rows: 1

   * - planted in
     - change
     - ``test=reset_core`` before
     - ``test=reset_core`` after
   * - ``lmap_mapper``
     - a flop set by ``rst_n`` and cleared at the first edge, ANDed with an
       unreset flag set by ``align_event`` and an unreset done flag, ORed
       into ``evt_map_valid`` and ``evt_map_kind`` (first release after
       traffic)
     - passes
     - fails
   * - ``lmap_demapper``
     - the same on ``evt_demap_valid`` and ``evt_demap_kind``, with an
       unreset count of releases, at the fifth release after traffic
     - passes
     - fails

::

    bench: MAP_JUSTIFICATION[0] is 1 after rst_n in traffic, 0 opportunities carried stuff
    bench: DEMAP_JUSTIFICATION[0] is 1 after rst_n at offset 2 of a setting, 0 received opportunities carried stuff

Partitions 2 and 3 gave the same lines for counters 24 and 36. With the
mapper fault ``test=reset_all`` failed before and after, since its first
combined reset is the first after traffic, and ``test=e3`` passed, since
the fault fires at the first pulse in ``test_mode``.

In ``test_mode`` the counters keep no count. A scratch bench read
``MAP_JUSTIFICATION[0]`` to ``[3]`` 200 times three frames into the last
round of pulses, when the lanes had counted 8 or 9 stuff opportunities on
every channel, and every read gave 1. The pulses of ``+test=e3`` therefore
stay unchecked for the events, and so do events of kind 0 and events with a
channel of 12 to 15 after any reset. In the eight clears cut by ``rst_n``
in ``+test=reset_core``, the clear of ``MAP_JUSTIFICATION[1]`` can reach the
counter after the release when its address follows its data, and it would
then hide an event of that counter after that reset.

``signoff run signoff/lmap_part.toml --only
lock,design,bench,coverage,mutants -j 4`` with this bench (0973fd0) drew
the set of the second pass and caught 27 of 30 (control 16 of 20), with the
survivors of the signoff of record (18, 24 and 29, and 91, 94, 99 and 104
in control)::

    PASS  mutants      2 of 2 items passed, 845 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The top's run of the same groups caught 28 of 30 (control 19 of 20), as
before. The survivors are those of the earlier runs of these draws, so the
new reads caught no mutant that was not caught already.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - partition mutants
     - control
     - mutants check
   * - second pass (``signoff_second_pass.rst``)
     - e26de06
     - 25 of 30
     - 16 of 20
     -
   * - ``--only mutants``
     - 037e543
     - 24 of 30
     - 16 of 20
     - 681 s
   * - ``--only mutants``, ``patience = 10``
     - 037e543
     - 24 of 30
     - 16 of 20
     - 627 s
   * - function groups
     - fd42bd1
     - 25 of 30
     - 16 of 20
     - 776 s
   * - function groups, ``patience = 10``
     - fd42bd1
     - 25 of 30
     - 16 of 20
     - 740 s
   * - ``--only mutants``, other draw
     - c7e03a5
     - 24 of 30
     - 16 of 20
     - 482 s
   * - ``--only mutants``, 3 threads, before the proofs
     - c7e03a5
     - 25 of 30
     - 16 of 20
     - 631 s
   * - ``--only mutants``, 3 threads, after the proofs
     - c7e03a5
     - 25 of 30
     - 16 of 20
     - 667 s
   * - function groups, 4 threads, counters after every core reset
     - 0973fd0
     - 27 of 30
     - 16 of 20
     - 845 s

"Function groups" is ``--only lock,design,bench,coverage,mutants``, as in
CI. The two runs of ``--only mutants`` drew another set: 31 (a constant of
``target_reached``) was proved equivalent, and its replacement 32
(``position_tug`` unreset) survived beside the same five, which gives 24 of
30. The runs with the function groups drew the set of the second pass. With
the new bench, bench and coverage passed at both levels, and the top's
mutants check passed at 27 of 30 (control 19 of 20), as before.

The last three rows are runs on the files of commit 797f1ff, and their
reports give the same hashes for every design and bench file. The first
drew the set with 28 and 32, the other two the set of the second pass, so
the same inputs can give either figure. The bench did not change between
them, and of the changes recorded here signoff reads only the ``pending``
row, which the last run printed. After the proofs the top's ``--only
design,bench`` passed (design 14 of 14, bench 17 of 17, 68 s).

Not done
--------

An earlier version of this record left the unreset survivors (11, 22 and
32) to the scan patterns of the netlist, since ``test_mode`` is static and
no bench run then pulsed ``rst_n`` between edges. Section "Reset pulses in
test_mode" above replaces that: ``+test=e3`` now does so at the functional
period (the run is zero-delay, so the 40 ns capture timing does not enter),
and gate-level simulation passes with it at both levels.

The bar of 26 is met: 27 of 30 in the signoff run of record
(``runs/signoff_fifth_pass.rst``) and 26 of 30 in the other draw. 18 and 24
still rest on the reasoning above, the TUG-3 constant (28 or 29) on
``make check-mutant-equiv``, and 32, in the draw that has it, on the same
check; its difference reaches only ``evt_map_channel``, which the bench
cannot see.
