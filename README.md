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

This is release 1.1, signed off at both levels: `SIGNOFF PASS` for the
partition and for the top, also under `signoff run --release`
(`runs/signoff_fifth_pass.rst`). Its layouts come
from an uninterrupted clean-checkout `make signoff` of 483a40c (3 h 58 min),
whose own signoffs ended OPEN on the partition's mutants and, through them,
the top's levels check. The same build was then signed off again at
1e50f6d, which adds the test-mode reset pulses to the bench
(`runs/part_mutants.rst`). Between the two commits only the bench, the
documents and `signoff/pending` differ; no input of a flow stage changed.
The final databases of both levels are sha1-identical to those of
release 1.0. Release notes are in `doc/release_notes.rst`.

Release 1.2 is in preparation on main and is not yet released. The
partition's timing views are now written with the 5% on-chip variation, at
13 input transitions and at the top trunk's clock drive, from signoff's
extraction of each corner. `rst_n`'s removal budget at the partition pins
is 0 (the top's side at the mean arrival), so the partition's reset
branches carry no delay cells, and the top's ECO no longer bounds the reset
path to the partitions. `+test=reset_core` and `+test=reset_all` read every
justification counter against the reference model after each core reset,
and `make check-flat-timing` compares the views with flat timing at every
partition pin. A verification build of these changes from an empty build
folder (commit e22a649 for the flow, signed off at e973083) ended
`SIGNOFF PASS` at both levels, and every own check passed except the views'
comparison, in which 4 rows exceed its tolerance of 10 ps by up to 0.2 ps
(`runs/partition_views.rst`). The release run, one uninterrupted
clean-checkout `make signoff` of the commit to be released, has not been
made; the figures below remain release 1.1's.

## Targets and results

All figures are from the runs of `runs/signoff_fifth_pass.rst` named above:
the layout and electrical figures from the clean-checkout build of 483a40c,
signed off at 1e50f6d, and the project checks on that build.

| target (specification) | required | measured | run |
|---|---|---|---|
| core clock at slow (1.08 V, 125 C), setup | slack >= 0 at 7.518 ns | partition +0.119 ns; top +0.243 ns; flat +0.243 ns | signoff of each level; `make check-flat-timing` |
| hold at every corner | slack >= 0 | partition +0.011 ns; top +0.044 ns; flat +0.044 ns (fast) | as above |
| recovery and removal | slack >= 0 | met at both levels and flat | signoff slack; `make check-flat-timing` |
| AXI 66.5 MHz, TCK 10 MHz, scan shift 25 MHz | slack >= 0 | met in every mode at both levels and flat | signoff slack; `make check-flat-timing` |
| port budgets: SDH 3.0 ns, tributary 4.1 ns, AXI4-Lite 7.5 ns | in every functional mode | signoff's sdc, constrained and exceptions pass at both levels | signoff |
| clock insertion delay, skew | <= 4.6 ns, <= 0.8 ns across levels | insertion 3.604 ns, skew 0.710 ns at slow (0.322 ns at fast) | `make check-clock` |
| port registers' clock skew, clock slew | <= 0.5 ns; <= 150 ps at typical | top 0.211 ns, 139.3 ps; partition 0.122 ns, 35.6 ps | signoff clocks |
| outline | partition <= 1,230,000 um2, top <= 6,250,000 um2 | 1,206,286 um2 (1,450.56 x 831.60 um, frozen); 6,128,579 um2 (2,991.36 x 2,048.76 um, frozen) | signoff goals |
| partition utilization | 52% | 52.9% | partition signoff |
| channels between partitions | <= 30 um | 29.76 um | `make check-channels` |
| static IR drop | partition 0.5%, top 1.1% at the workload | partition 0.050% (0.60 mV); top 0.44% (5.28 mV), with the ten taps as sources | signoff ir at each level |
| straps and vias | < 70% of DC limits at 1.25 x | top 0.594, partition 0.298 of the bound | `make check-current-density` |
| both levels' drop and straps at the bench's workload | 24 mV together at 1.25 x; < 70% of DC limits | VSS 8.344 mV, VDD 7.739 mV together; worst shape 0.652 of the bound | `make ir-workload` (`doc/results.rst`) |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes (3,713 shapes) | `make check-tm2-spacing` on the top's GDS |
| DRC, LVS, antennas | clean | clean at both levels | signoff |
| tributary throughput | >= 50.4% each way | 50.454% in, 50.514% out | `+test=workload` |
| SDH lane throughput | >= 58.4% each way | 58.466% in, 58.466% out | `+test=workload` |
| mutants caught | 26 of 30 (and 14 of 20 in control logic) | partition 27 of 30 (control 16 of 20; 26 of 30 in the other draw of the same files); top 28 of 30 (control 19 of 20) | signoff mutants |
| power at the workload | reported | partition 47.18 mW; top 214.8 mW with the partitions | signoff power |
| placed instances | about 17,000 a partition, 13,000 top | 24,008 a partition (FILTER_ENGINES 1), 22,735 top, 118,767 in all | the ECO databases |

## Status

Closed: the specification (`doc/`), the reference model, the RTL at full
size, the testbench (all twelve runs pass at both levels, and coverage
passes), the constraints of both levels in all four modes, synthesis with
FILTER_ENGINES set from the count, the frozen outlines, grids, scan
insertion, the top's clock trunk and reset trees, routing, the ECO stages
and GDS of both levels, signoff at both levels, the hand-off views
(`make views`), the workload's IR and current-density results
(`doc/results.rst`), the memory BIST on the final netlists
(`runs/mbist_netlist.rst`), the integration notes (`doc/integration.rst`),
and every project check on the final layouts. CI runs lock, design, bench,
coverage and mutants at both levels, the partition to global placement with
its flow checks, both early checks, the floorplan and reset-domain checks
and the memory BIST runs on the RTL.

Open weaknesses (`signoff/pending` lists the BIST items and the views'
comparison):

- The release run of release 1.2 (one uninterrupted clean-checkout
  `make signoff` of the released commit) has not been made. Its changes
  were run in the verification build named above, in which the top was
  placed and routed on an earlier form of the partition's views.
- `make check-flat-timing` fails on the views' comparison: the setup
  through `u_part3/evt_map_channel[3]` at the slow corner is 10.1 to 10.2 ps
  more optimistic on the views than in flat timing, against a tolerance of
  10 ps. That clock-to-output arc drives a top net with a 1.63 ns
  transition. Every other pin is within 6.9 ps. The flat timing figures
  themselves pass.
- The MBIST bench run cannot plant a macro fault from the ports, so failing
  macros are simulated only in `make sim-mbist`, `make sim-mbist-netlist`
  and `make sim-mbist-sdf`. Icarus does not evaluate the cell models' timing
  checks in the back-annotated runs (`runs/mbist_netlist.rst`).
- The event outputs' rule after a reset is checked through the counters, so
  no pin shows a spurious event of kind 0, one on channels 12 to 15, or one
  after an `rst_n` pulse in `test_mode`, where the counters keep no count.
  In `reset_core` the clear of `MAP_JUSTIFICATION[1]` cut by `rst_n` can
  land after the release and hide such an event on that counter once.
- The partition's mutant bar is met at its minimum in one of the two draws
  that signoff makes of these files (26 of 30; the other gives 27). The
  survivors are 18 and 24, which no legal input reaches, the TUG-3 column
  constant, which `make check-mutant-equiv` proves equivalent, and, in one
  draw, 32 (`position_tug` unreset), whose difference reaches only
  `evt_map_channel`, which no pin of the top shows after a test-mode pulse.

The specification's weaknesses found by reasoning are listed in
`doc/design_review.rst` and `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `part/` the partition, `top/` the top logic, `common/` the clock-gate, synchronizer and reset-synchronizer wrappers |
| `tb/` | the self-checking top-level testbench (twelve runs; `+test=e3` ends with rst_n pulses in test_mode) |
| `model/` | the Python reference model and its tests; `model/make_cases.py` writes `tests/cases/` |
| `constraints/` | SDC by level and mode (func, mbist, shift, capture) and the flow's SDC |
| `flow/`, `scripts/` | OpenROAD-flow-scripts configuration and Tcl hooks, floorplan generation and the floorplan check |
| `checks/` | the project's own sign-off scripts (flat timing, clock tree, current density, TopMetal2 spacing (TM2.bR), scan shift, four-state and BIST netlist simulations, mutant survivor equivalence) |
| `signoff/` | signoff configurations, the locked limits and the pending list |
| `doc/` | specification (`spec.rst`), interface, framing, desynchronizer, design review, integration notes and the grid's results at the workload (`results.rst`) |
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
| `make views`, `make check-views` | the hand-off views of both levels in `build/views` from the ECO databases and sign-off's extraction, and their check (see `doc/integration.rst`, Views) |
| `make check-floorplan` | holds the placed partition and the flow settings to the floorplan and scan targets |
| `make check-channels`, `check-clock`, `check-flat-timing`, `check-current-density`, `check-tm2-spacing`, `sim-four-state`, `sim-four-state-netlist`, `sim-scan-shift`, `sim-mbist-netlist` | the project's own sign-off checks on the final layouts; `check-flat-timing` also compares the partition's views with flat timing at every partition pin |
| `make sim-mbist` | the memory BIST runs of `sim-mbist-netlist` (clean, a stuck bit in each macro and in all like macros, neighbouring-word coupling) on the RTL |
| `make sim-mbist-sdf` | the clean run and a stuck bit in `u_part1`'s map store on both levels' netlists with delays back-annotated from sign-off's parasitics at the slow and fast corners |
| `make check-mutant-equiv`, `check-mutant-equiv-selftest` | module-level equivalence of the mutant survivors (sby), and its check on a caught mutant |
| `make check-gp`, `make check-reset-domains` | the flow check at global placement, and the reset-domain check of the top's netlist |
| `make signoff` | rebuilds every level to GDS and runs `signoff`, `make views` and the project's own checks |

`build/` is a link to a folder outside the checkout, made by hand; every
result in it is rebuilt by `make` from committed files.
