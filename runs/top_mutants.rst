Top mutant survivors
====================

The top's mutants check of the sixth signoff pass caught 27 of 30. The
survivors are 1 (a disabled channel's first vote count in ``u_part3`` held
at 4 in place of 0), 15 (bit 3 of the second pending byte's age in
``u_part0`` stuck at 1 as it ages) and 23 (``sdh_in_valid_q`` without a
reset). None of them can change a pin of the top under any input, so no
bench check was added for them. The reasons follow from the specification
and the RTL, and simulation of all twelve runs agrees.

Vote count of a disabled channel (1)
------------------------------------

``lmap_demapper`` counts the ones among the control bits of a decision unit
in ``ones_first`` and restarts the count at the unit's first control bit.
While a channel is disabled the count is held at 0, and the mutant holds it
at 4. The held value is used only by a byte of the channel that reaches the
vote before the channel's first restart byte.

No such byte exists. `Container framing <../doc/framing.rst>`__ says that
"payload bytes of a channel are ignored from the time it is enabled until
its first start byte", and the start byte sets the container position to 0.
From position 0 the first byte that holds control bits is the unit's first
control bit (byte 2 of a DS3 row, byte 13 of an E4 row, byte 38 of the
first row of an E3 subframe), which restarts the count, and the decision
uses "its five control bits" only. A restart of a running channel by a
rate change drops every byte in flight while the enable is low
(``doc/release_notes.rst``, release 1.2), and the receive frame, the
demapper's two stages and the count all take the same registered
``channel_active``, so no byte of the old stream reaches the new count
either. The mutant is therefore equivalent for every input, not only for
legal traffic. The same change from an earlier draw is ``top_1`` of
``checks/mutant_equiv/mutants.toml``, which expects it different at
``lmap_demapper``, where the byte position is a free input.

Age of a second pending byte (15)
---------------------------------

``age_second`` is the age of a channel's second pending byte. It reaches
``trib_out_wait`` only through a send with two bytes pending, and before
that only while two are pending. `Desynchronizer <../doc/desync.rst>`__,
section "Output arbiter", states that "no channel has more than one byte
pending in legal operation", since the shortest carry interval (7 cycles
for an E4, 23 for a DS3) is longer than the worst wait (3 and 11).

The bound holds outside legal traffic as well. The increment is the
nominal value plus a correction saturated to 19 bits, whatever the gains
and the received stream, so the shortest mean carry interval is
2^28 / (nominal + 262,143):

.. list-table::
   :header-rows: 1

   * - rate
     - nominal interval (cycles)
     - shortest interval (cycles)
     - worst wait by the rule (cycles)
   * - DS3
     - 23.79
     - 23.25
     - 11
   * - E3
     - 30.96
     - 30.05
     - 11
   * - E4
     - 7.64
     - 7.58
     - 3

After a rate change the old increment stays until the channel's next
update (at most 192 cycles), while the NCO is held until the fill reaches
its target, at least 739 cycles after the start byte
(``runs/part_mutants.rst``, section "Increment after reset"). A second
byte can therefore never be pending. ``top_16`` of the equivalence table,
the same change from an earlier draw, has no verdict at module level,
where the carries are free inputs.

Unreset ``sdh_in_valid_q`` (23)
-------------------------------

The top's SDH input valid register without its reset keeps or takes
``sdh_in_valid`` through a core reset, so at the first edge after the
release a partition can take one valid slot that the design gives as idle. The other input
registers of that slot are reset, so the slot has ``sdh_in_frame``,
``sdh_in_payload`` and ``sdh_in_start`` low. `Interfaces
<../doc/interface.rst>`__ says that "after reset the lane's bytes are
dropped until the first ``sdh_in_frame``", and the slot counter restarts at
every marked slot, so the extra slot moves only a slot count that the first
marker overwrites. The same holds after an ``rst_n`` pulse in
``test_mode``. The interface's reset table lists the port registers among
what ``rst_n`` clears, but no pin shows this one. ``top_24`` of the
equivalence table expects it different at ``equiv_lane_entry``, whose
outputs include the receive frame's channel and position with
``byte_valid`` low, which have no defined value.

Simulation
----------

Each mutant was applied by hand to a copy of ``rtl/`` outside the
repository, in every partition, and the bench of commit 0064543 was built
against it with signoff's build command (Verilator 5.046, ``-O1``). A pin monitor
bound to ``lmap_top`` in these scratch builds wrote every output of the top
in every ``clk`` cycle. For mutant 15 a second copy changed ``older()`` for
all ages, so that a single pending byte also ages with bit 3 set.

.. list-table:: All twelve runs, seed 1
   :header-rows: 1

   * - build
     - bench
     - top outputs against the design
   * - design
     - 12 of 12 pass
     -
   * - mutant 1
     - 12 of 12 pass
     - identical in every cycle of every run
   * - mutant 15
     - 12 of 12 pass
     - identical in every cycle of every run
   * - mutant 23
     - 12 of 12 pass
     - identical in every cycle of every run
   * - ``older()`` for all ages
     - 3 of 12 pass (``workload``, ``reset_tap``, ``mbist``)
     - different in 10 runs (all but ``reset_tap`` and ``mbist``)

Probes in a further scratch copy of the design counted, over all twelve
runs, 0 cycles in which any channel of any partition had two bytes
pending, and 0 of 10,686 received opportunities (2,686 of them in
``u_part3``) whose decision the count of mutant 1 would change. In the
copy of mutant 23 a probe found the unreset register set during a core
reset in 360 of 644 reset cycles of ``+test=reset_core`` and 450 of 479 of
``+test=reset_all``, and 22 and 45 releases that handed a partition the
extra slot, with the top's outputs unchanged. The pin comparison of the
three mutants was repeated at seed 2, where all 48 runs pass and the
mutants match the design in every cycle.

The copy with ``older()`` changed for all ages fails ``+test=e4`` at its
first aged byte::

    trib 0: channel 6 waited 10 cycles, limit 3

so the monitor and the bench both see a wrong age once it reaches a byte.
``+test=workload`` passed on that copy although lane 0 gave a wait of 10 in
place of 2 at cycle 46,581. That is inside the run's DS3 limit of 11, and
why the carry-interval check did not take it was not looked into.
