Memory BIST coupling between neighbouring words
================================================

The march read each word in the same cycle as the other port wrote the word
before it in the element's order. A write that also forces its neighbour to
the written value then changed a word that had just been read and was about
to be rewritten, or forced a value the word already held. The SRAM model of
``checks/models.py`` now plants such a fault: a write to word
``+couple_aggressor`` of the chosen macro also writes word
``+couple_victim`` at the same edge. Two runs were added to
``sim-mbist-netlist``, and ``make sim-mbist`` runs the same five cases on the
RTL.

.. list-table:: Coupling runs
   :header-rows: 1

   * - run
     - macro
     - fault
     - expected flags
   * - ``up``
     - ``u_part2`` demap store
     - a write to word 90 also writes word 91
     - 0x10 (bit 4)
   * - ``down``
     - ``u_part3`` map store
     - a write to word 170 also writes word 169
     - 0x80 (bit 7)

Both faults passed the old march on the final layouts' netlists (signoff's
``layout/final.v`` of both levels, partition of 4942c7c, top of 96cc751) and
on the RTL of 037e543::

   sim-mbist-netlist: FAIL up: pass 1, fail flags 00000000, expected pass 0, fail flags 00010000
   sim-mbist-netlist: FAIL down: pass 1, fail flags 00000000, expected pass 0, fail flags 10000000

The engine now gives each word two cycles, a read on one port and then the
write on the other, so the next word is read after the previous write has
completed. An element takes 512 cycles at the macros, the sequencer's
element period is 515 cycles and a run 3,135 ``clk`` cycles from Update-DR
to done, against 257, 260 and 1,605 before.

.. list-table:: Runs before and after the change
   :header-rows: 1

   * - run
     - old RTL (037e543)
     - old layouts' netlists
     - new RTL (7084d8f)
     - new synthesized netlists (7084d8f)
   * - ``pass``
     - pass, flags 0x00
     - pass, flags 0x00
     - pass, flags 0x00
     - pass, flags 0x00
   * - ``one`` (stuck bit, ``u_part1`` map store)
     - fail, flags 0x08
     - fail, flags 0x08
     - fail, flags 0x08
     - fail, flags 0x08
   * - ``all`` (stuck bit, every map store)
     - fail, flags 0xaa
     - fail, flags 0xaa
     - fail, flags 0xaa
     - fail, flags 0xaa
   * - ``up``
     - pass, flags 0x00 (escape)
     - pass, flags 0x00 (escape)
     - fail, flags 0x10
     - fail, flags 0x10
   * - ``down``
     - pass, flags 0x00 (escape)
     - pass, flags 0x00 (escape)
     - fail, flags 0x80
     - fail, flags 0x80

The synthesized netlists are ``make part-synth`` and ``make
top-early-netlist`` of 7084d8f, simulated together. The layouts are of the
old RTL, so ``sim-mbist-netlist`` on them expects the new flags only after
both levels are rebuilt. ``signoff run --only design,bench`` passes at both
levels on 7084d8f (15 of 15 items at the partition, 17 of 17 at the top), and
``+test=mbist`` reports the first run done about 3,667 cycles after its start
(2,004 before, the difference being the longer run and the status polls).
The sequencer's counter is now 12 bits wide, so mutant ``top_12`` of
``checks/mutant_equiv/mutants.toml`` was rewritten for it, and ``make
check-mutant-equiv MUTANT_EQUIV_ONLY=top_12`` still finds it different (first
difference in cycle 12 on ``bist_command``).

Not run: signoff's coverage, mutants and gatesim on the new RTL, and
``sim-mbist-netlist`` on rebuilt layouts.
