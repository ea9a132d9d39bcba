# Legnica-MAP

Legnica-MAP is the asynchronous E4, DS3 and E3 mapper and demapper of an
STM-16 tributary chip, in IHP SG13G2 at 133 MHz. It maps 48 DS3 or E3
tributaries, or 16 E4 tributaries, into C-3 or C-4 containers per ITU-T
G.707 and recovers them in the other direction, with a desynchronizer that
turns each justification into a phase ramp. The design has four identical
hardened partitions (`lmap_part`, one per STM-4 slot, each with two
256x32 two-port SRAMs) and the top logic (`lmap_top`: port registers, an
AXI4-Lite register file with 96 justification counters, the configuration
distributor, an IEEE 1149.1 TAP and the memory BIST sequencer).

![Routed top](runs/pictures/lmap_top_route_small.png)

The design is **not signed off**. Both levels are routed to GDS and have
been through `signoff run` with every check in all four modes. The partition
ends `SIGNOFF OPEN`: 28 checks pass and only mutants stay open. The top ends
`SIGNOFF OPEN`: 26 checks pass, and slack, electrical, clocks and levels
are open. The figures below come from
the runs named in `runs/runs.rst` and `runs/signoff_second_pass.rst`: the
partition's ECO layout of commit 4942c7c, signed off at 6f59c55, and the top
rebuilt and ECO'd at 96cc751, with the RTL frozen at 779eb76.

## Targets and results

| target (specification) | required | measured | run |
|---|---|---|---|
| core clock at slow (1.08 V, 125 C), setup | slack >= 0 at 7.518 ns | partition +0.063 ns; top -0.172 ns (2 endpoints, `u_part2` to the lane 2 SDH output registers); flat -0.245 ns | signoff of each level; `make check-flat-timing` |
| hold at every corner | slack >= 0 | partition +0.038 ns; top +0.046 ns; flat +0.045 ns | as above |
| AXI 66.5 MHz, TCK 10 MHz, scan shift 25 MHz | slack >= 0 | met in every mode at both levels | signoff slack |
| port budgets: SDH 3.0 ns, tributary 4.1 ns, AXI4-Lite 7.5 ns | in every functional mode | signoff's sdc, constrained and exceptions pass at both levels | signoff |
| clock insertion delay, skew | <= 4.6 ns, <= 0.8 ns across levels | 4.771 ns, 1.326 ns: the partitions now lie within 0.40 ns of each other, but the top's northern SDH port registers reach 4.77 ns | `make check-clock` |
| partition utilization | 52% | 53.0% | partition signoff goals |
| channels between partitions | <= 30 um | 26.46 um horizontal, 29.76 um vertical | `make check-channels` |
| static IR drop | partition 0.5%, top 1.1% at the workload | partition 0.044%; top 0.87% on VSS (10.4 mV) and 0.74% on VDD with the ten taps as sources and 47.11 mW a partition | signoff ir at each level |
| straps and vias | < 70% of DC limits at 1.25 x | top 0.637, partition 0.283 of the bound, on the tap-fed analysis | `make check-current-density` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes (3,713 shapes) | `make check-tm2-spacing` on the top's GDS |
| DRC, LVS, antennas | clean | partition clean; top drc, lvs and antennas clean | signoff |
| tributary throughput | >= 50.4% each way | 50.454% in, 50.514% out | `+test=workload` |
| SDH lane throughput | >= 58.4% each way | 58.466% in, 58.466% out | `+test=workload` |
| mutants caught | 26 of 30 (and 14 of 20 in control logic) | partition 25 of 30 (control 16 of 20); top 27 of 30 (control 19 of 20) | signoff mutants |
| power at the workload | reported | partition 47.11 mW; top 218.5 mW with the partitions | signoff power |
| placed instances | about 17,000 a partition, 13,000 top | 24,112 a partition (FILTER_ENGINES 1), 23,380 top | the ECO databases |

## Status

Closed: the specification (`doc/`), the reference model, the RTL at full
size (frozen at 779eb76), the testbench (all twelve runs pass at both
levels, and coverage passes; the ramp run holds the output phase after a
container move within 0.75 bit of the model's loop, and the RTL comes
within 0.26 bit), the constraints of both levels in all four
modes, synthesis with FILTER_ENGINES set from the count, floorplans and
grids, scan insertion, clock trees, routing, the ECO stages and GDS of both
levels, and the project's own checks listed in `runs/signoff_second_pass.rst`.
The partition passes every signoff check but mutants. The top's grid now
joins the partitions' supply pins into columns from ring to ring, and its IR
drop from the ten taps is 0.87% on VSS (10.4 mV) and 0.74% on VDD (`runs/top_grid.rst`). CI runs lock,
design, bench, coverage and mutants at both levels, the partition to global
placement with its flow checks, both early checks, the floorplan and
reset-domain checks and the memory BIST runs on the RTL.

Open, each with its figure in `signoff/pending`:

- Top timing after its two-round ECO: -0.172 ns setup at 2 endpoints
  (`u_part2` to the lane 2 SDH output registers), slew at 17 pins (the worst
  an antenna diode and a scan input, 4.26 ns against 2.51), capacitance at
  10 drivers (port registers driving long wires, up to 1,042 fF against 600)
  and tck's root at a fanout of 9.
- Top clocks: the northern port registers' branch reaches 4.77 ns, so the
  port registers' skew is 0.97 ns (limit 0.5), the skew across the levels
  1.33 ns and the insertion over 4.6 ns; 41 clock pins see up to 339 ps of
  slew at the typical corner (limit 150). The ECO's clock steps look only at
  nets the database marks as clocks, and its balance leaves the latest 1% of
  the groups, which are these registers, alone.
- Mutants at the partition: 25 of 30 against 26. Two of the five survivors
  are proved equivalent by `make check-mutant-equiv`, which signoff's own
  proof leaves undecided at this size; the other three rest on reasoning.
- The top's levels check, while the partition's own run is OPEN.
- The memory BIST's march changed after the layouts above (two cycles a
  word, so that coupling between neighbouring words fails, DR-17 in
  `doc/design_review.rst`, `runs/mbist_coupling.rst`). The layouts and the
  signoff figures are of the old march until both levels are rebuilt.
- The MBIST run cannot plant a macro fault from the ports, so failing macros
  are simulated only in `make sim-mbist` and `make sim-mbist-netlist`.

The specification's weaknesses found by reasoning are listed in
`doc/design_review.rst` and `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `part/` the partition, `top/` the top logic, `common/` the clock-gate, synchronizer and reset-synchronizer wrappers |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the Python reference model and its tests; `model/make_cases.py` writes `tests/cases/` |
| `constraints/` | SDC by level and mode (func, mbist, shift, capture) and the flow's SDC |
| `flow/`, `scripts/` | OpenROAD-flow-scripts configuration and Tcl hooks, floorplan generation and the floorplan check |
| `checks/` | the project's own sign-off scripts (flat timing, clock tree, current density, TopMetal2 spacing (TM2.bR), scan shift, four-state and BIST netlist simulations, mutant survivor equivalence) |
| `signoff/` | signoff configurations, the locked limits and the pending list |
| `doc/` | specification (`spec.rst`), interface, framing, desynchronizer, design review and integration notes |
| `runs/` | the run table, records of the runs that decided something, pictures |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is
its sign-off, and OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Yosys 0.69 with its slang front end, OpenROAD, OpenSTA, Verilator 5.046,
Icarus Verilog 13, KLayout, SymbiYosys with Z3 and ABC (for `check-mutant-equiv`) and
Python 3.11 with pytest. The IHP SG13G2
PDK is read from `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, design, bench, coverage and mutants at both levels, the partition to global placement, both early checks, the floorplan and reset-domain checks and the memory BIST runs on the RTL (`.ci/run` calls it) |
| `make part-synth` ... `make part-final` | the partition flow by stage, each restarting from the saved database |
| `make top-synth` ... `make top-final` | the same for the top |
| `make part-eco`, `make part-eco-abstract`, `make top-eco` | the ECO stages on signoff's extraction of the routed databases, and the partition's views |
| `make check-floorplan` | holds the placed partition and the flow settings to the floorplan and scan targets |
| `make check-channels`, `check-clock`, `check-flat-timing`, `check-current-density`, `check-tm2-spacing`, `sim-four-state`, `sim-four-state-netlist`, `sim-scan-shift`, `sim-mbist-netlist` | the project's own sign-off checks on the final layouts |
| `make sim-mbist` | the memory BIST runs of `sim-mbist-netlist` (clean, stuck bits, neighbouring-word coupling) on the RTL |
| `make check-mutant-equiv`, `check-mutant-equiv-selftest` | module-level equivalence of the mutant survivors (sby), and its check on a caught mutant |
| `make check-gp`, `make check-reset-domains` | the flow check at global placement, and the reset-domain check of the top's netlist |
| `make signoff` | rebuilds every level to GDS and runs `signoff` and the project's own checks |

`build/` is a link to a folder outside the checkout, made by hand; every
result in it is rebuilt by `make` from committed files.
