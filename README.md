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
ends `SIGNOFF OPEN` (27 checks pass, two open) and the top `SIGNOFF FAIL`.
The figures below come from the runs named in `runs/runs.rst` and
`runs/signoff_first_pass.rst`, on the layouts built from commit 4942c7c (the
ECO stages) with the RTL frozen at 779eb76.

## Targets and results

| target (specification) | required | measured | run |
|---|---|---|---|
| core clock at slow (1.08 V, 125 C), setup | slack >= 0 at 7.518 ns | partition +0.063 ns; top -0.075 ns (4 endpoints of the counter read path); flat -0.289 ns | signoff of each level; `make check-flat-timing` |
| hold at every corner | slack >= 0 | partition -0.072 ns at `bist_pass_in` (fast); top +0.047 ns; flat -0.003 ns | as above |
| AXI 66.5 MHz, TCK 10 MHz, scan shift 25 MHz | slack >= 0 | met in every mode at both levels | signoff slack |
| port budgets: SDH 3.0 ns, tributary 4.1 ns, AXI4-Lite 7.5 ns | in every functional mode | signoff's sdc, constrained and exceptions pass at both levels | signoff |
| clock insertion delay, skew | <= 4.6 ns, <= 0.8 ns across levels | 4.479 ns, 0.963 ns (the partitions' pins differ by 0.53 ns after routing) | `make check-clock` |
| partition utilization | 52% | 53.0% | partition signoff goals |
| channels between partitions | <= 30 um | 26.46 um horizontal, 29.76 um vertical | `make check-channels` |
| static IR drop | partition 0.5%, top 1.1% at the workload | partition 0.044%; top 7.40% VSS, 1.82% VDD with the ten taps as sources and 47.11 mW a partition | partition signoff; top `--only power,ir` on the signed-off layout |
| straps and vias | < 70% of DC limits at 1.25 x | top 0.582, partition 0.283 of the bound (top run fed over its pins, without the partitions' power) | `make check-current-density` |
| TopMetal2 spacing TM2.bR | 5 um beside wide lines | passes (3,685 shapes) | `make check-tm2-spacing` on the top's GDS |
| DRC, LVS, antennas | clean | partition clean; top drc and antenna clean, lvs stopped on the partition's report (see open items) | signoff |
| tributary throughput | >= 50.4% each way | 50.454% in, 50.514% out | `+test=workload` |
| SDH lane throughput | >= 58.4% each way | 58.466% in, 58.466% out | `+test=workload` |
| power at the workload | reported | partition 47.11 mW; top logic 25.58 mW, 214 mW with the partitions | signoff power |
| placed instances | about 17,000 a partition, 13,000 top | 24,112 a partition (FILTER_ENGINES 1), 23,304 top | the ECO databases |

## Status

Closed: the specification (`doc/`), the reference model, the RTL at full
size (frozen at 779eb76), the testbench (all twelve runs pass at both
levels, 99.8% of lines and 99.1% of branches covered, gate-level runs pass
on both levels' netlists), the constraints of both levels in all four modes,
synthesis with FILTER_ENGINES set from the count, floorplans and grids, scan
insertion, clock trees, routing, the ECO stage and GDS of both levels, and
the project's own checks: channels, TM2.bR, current density, the four-state,
scan-shift and memory BIST simulations of the final netlists (the BIST
ones with a failing macro and a fault common to all four partitions), and
reset domains. CI runs
lock, design, bench, coverage and mutants at both levels, the partition to
global placement with its flow checks, both early checks and the floorplan
and reset-domain checks.

Open, each with its figure in `signoff/pending`:

- Top timing: -0.075 ns setup on the counter read path, electrical misses
  (slew at 4 pins, capacitance at 16 drivers, tck's root driving 16), one
  clock pin at 176.5 ps of slew at the typical corner. A second ECO round on
  the routed wires is the next step.
- Clock balance across the levels: the partitions' pins differ by 0.53 ns
  after routing, so the skew across levels is 0.963 ns, and flat timing
  misses by -0.289 ns.
- Top IR drop with the ten taps as sources: VSS 7.40%, VDD 1.82%. The grid
  between the taps and the rows of the horizontal channel and the west
  margin needs widening, and current density has to be checked again on
  that analysis.
- Partition hold at `bist_pass_in` (-0.072 ns), whose input budget counts
  twice the hold that the driving partition's output budget already gives.
- Mutants: 25 of 30 caught at both levels against 26 (the control draws
  pass); the survivors are listed with their reasons.
- The top's lvs and levels checks: the partition's own run does not pass
  (it is OPEN), and the top's run read its report while it was being redone.
- The ramp run does not yet compare the speed of the phase ramp with the
  model's loop, and the MBIST run cannot plant a macro fault from the ports.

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
| `checks/` | the project's own sign-off scripts (flat timing, clock tree, current density, TM2.bR, scan shift, four-state and BIST netlist simulations) |
| `signoff/` | signoff configurations, the locked limits and the pending list |
| `doc/` | specification (`spec.rst`), interface, framing, desynchronizer, design review and integration notes |
| `runs/` | the run table, records of the runs that decided something, pictures |

## Tools

The project needs the machine's `signoff` command (version 1.6), which is
its sign-off, and OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Yosys 0.69 with its slang front end, OpenROAD, OpenSTA, Verilator 5.046,
Icarus Verilog 13, KLayout and Python 3.11 with pytest. The IHP SG13G2
PDK is read from `$PDK_ROOT/ihp-sg13g2`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, design, bench, coverage and mutants at both levels, the partition to global placement, both early checks, the floorplan and reset-domain checks (`.ci/run` calls it) |
| `make part-synth` ... `make part-final` | the partition flow by stage, each restarting from the saved database |
| `make top-synth` ... `make top-final` | the same for the top |
| `make part-eco`, `make part-eco-abstract`, `make top-eco` | the ECO stages on signoff's extraction of the routed databases, and the partition's views |
| `make check-floorplan` | holds the placed partition and the flow settings to the floorplan and scan targets |
| `make check-channels`, `check-clock`, `check-flat-timing`, `check-current-density`, `check-tm2-spacing`, `sim-four-state`, `sim-four-state-netlist`, `sim-scan-shift`, `sim-mbist-netlist` | the project's own sign-off checks on the final layouts |
| `make check-gp`, `make check-reset-domains` | the flow check at global placement, and the reset-domain check of the top's netlist |
| `make signoff` | rebuilds every level to GDS and runs `signoff` and the project's own checks |

`build/` is a link to a folder outside the checkout, made by hand; every
result in it is rebuilt by `make` from committed files.
