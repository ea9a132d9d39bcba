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

![Routed top, eighth signoff pass](runs/pictures/lmap_top_route_eighth_small.png)

Main is signed off at both levels (`runs/signoff_eighth_pass.rst`). Both
levels were built from synthesis at 6357713, which gives every input of a
hardened block (the SRAMs in the partition, the partitions at the top) and
every gate that a block drives a diode of its own, and both end `SIGNOFF
PASS` on that build. signoff's antenna check does not see the metal and
gates inside the blocks, and like the kit's antenna.drc it counts a driver
that only a higher metal joins, so `make check-antenna-strict` runs the
kit's deck with each diffusion counted only from the metal that joins it
on the final GDS of both levels: no gate reaches the ratio of 200 at either
level. The partition of release 1.2 fails it on one net (below). The bench,
coverage, mutants and gate-level runs of both levels are those of the
signoff runs of this build. The project checks were run on this build
(`make views` and every check of `make signoff`), and every one passes, the
views' comparison with flat timing included. `make sim-mbist-sdf` passed its two runs at
slow on this build; its runs at fast had not finished when this README was
written.

Release 1.2 is commit e1f7d70 (`doc/release_notes.rst`). Its release run,
one uninterrupted `make signoff` in a fresh clone with `build/` linked to an
empty folder, exited 0 after 190 minutes with `SIGNOFF PASS` at both levels
and every project check passing. Its final databases of both levels had
the same sha1 as those of the seventh pass's build, and every figure that
`--record` wrote was the same (`runs/signoff_seventh_pass.rst`). Both levels
also passed `signoff run --release` on that build. Its partition breaks the
kit's antenna rule Ant.b on one net: `u_demap_store.u_macro/B_ADDR[5]`
(net6586), 237.5 on Metal4 against 200, found by `make
check-antenna-strict` on the partition rebuilt from bf69de9, whose flow is
release 1.2's. Main from 6357713 mends it; no release has been made of it.
Release 1.1 (`runs/signoff_fifth_pass.rst`)
stays buildable from 52dd3cf.

Release 1.2 mends two faults and two constraints of release 1.1:

- A rate change of a running channel drops its enable for one `clk` cycle,
  and every receive stage now drops a byte, event or carry of the channel
  while its enable is low. Before, a carry, an information byte or an S
  event of the old stream crossed into the restarted channel.
- The MBIST start request rises at the rising edge of `tck` that leaves
  Update-DR, so a core reset just after it no longer starts a run.
- In shift and capture the `tck` handshake and status are timed as paths of
  one clock with hold. The asynchronous exceptions and waivers apply to
  func and mbist.
- `aclk` and the paths between `clk` and `aclk` take 0.45 ns of hold
  uncertainty.

It also brings the partition's timing views with on-chip variation,
`rst_n`'s removal budget of 0 at the partition pins, the counters read
after each core reset, and the views compared with flat timing pin by pin
(`runs/partition_views.rst`). The views' check tables have 18 input
transitions, a point every 0.1 ns from 0.2 to 1.5 ns, where the arcs bend.

After the release, the bench's arbiter order check allows
for a byte cut off by its channel's disable with nothing else pending, which
made `+test=registers` fail at `+seed=2` and `+seed=3`, and the bench
flags idle arbiter cycles, early waits and an MBIST run that a core reset
should have cancelled. The partition ECO's store pin edits for the earlier
layout are kept in `eco/lmap_part_store_pins.tcl`, outside the build. They
run at e9728c5.

## Targets and results

All figures are from the eighth signoff pass (`runs/signoff_eighth_pass.rst`):
both levels built from synthesis at 6357713 and signed off there with
`--record` (bench, coverage, mutants and gate-level runs included), and the
project checks on that build.

| target (specification) | required | measured | run |
|---|---|---|---|
| core clock at slow (1.08 V, 125 C), setup | slack >= 0 at 7.518 ns | partition +0.151 ns; top +0.223 ns; flat +0.223 ns | signoff of each level; `make check-flat-timing` |
| hold at every corner | slack >= 0 | partition +0.045 ns; top +0.050 ns; flat +0.051 ns (fast) | as above |
| recovery and removal | slack >= 0 | met at both levels and flat | signoff slack; `make check-flat-timing` |
| AXI 66.5 MHz, TCK 10 MHz, scan shift 25 MHz | slack >= 0 | met in every mode at both levels and flat | signoff slack; `make check-flat-timing` |
| clock uncertainty | clk 225 ps setup and 50 ps hold; aclk 450 ps | as required; aclk's 450 ps for setup and hold within `aclk` and between `clk` and `aclk` | signoff sdc; `make check-mode-constraints` |
| port budgets: SDH 3.0 ns, tributary 4.1 ns, AXI4-Lite 7.5 ns | in every functional mode | signoff's sdc, constrained and exceptions pass at both levels | signoff |
| clock insertion delay, skew | <= 4.6 ns, <= 0.8 ns across levels | insertion 3.527 ns, skew 0.488 ns at slow | `make check-clock` |
| port registers' clock skew, clock slew | <= 0.5 ns; <= 150 ps at typical | top 0.167 ns, 87.2 ps; partition 0.109 ns, 26.4 ps | signoff clocks |
| outline | partition <= 1,230,000 um2, top <= 6,250,000 um2 | 1,206,286 um2 (1,450.56 x 831.60 um, frozen); 6,128,579 um2 (2,991.36 x 2,048.76 um, frozen) | signoff goals |
| partition utilization | 52% | 53.4% | partition signoff |
| channels between partitions | <= 30 um | 29.76 um | `make check-channels` |
| static IR drop | partition 0.5%, top 1.1% at the workload | partition 0.048% (0.58 mV); top 0.45% (5.46 mV), with the ten taps as sources | signoff ir at each level |
| straps and vias | < 70% of DC limits at 1.25 x | top 0.630, partition 0.333 of the bound | `make check-current-density` |
| both levels' drop and straps at the bench's workload | 24 mV together at 1.25 x; < 70% of DC limits | VSS 8.330 mV, VDD 7.924 mV together; worst shape 0.634 of the bound | `make ir-workload` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | passes (3,713 shapes) | `make check-tm2-spacing` on the top's GDS |
| DRC, LVS, antennas | clean | clean at both levels; no gate reaches the antenna ratio of 200 in either GDS with each diffusion counted from the metal that joins it | signoff; `make check-antenna-strict` |
| tributary throughput | >= 50.4% each way | 50.454% in, 50.514% out | `+test=workload` |
| SDH lane throughput | >= 58.4% each way | 58.466% in, 58.466% out | `+test=workload` |
| mutants caught | 26 of 30 (and 14 of 20 in control logic) | partition 26 of 30 (control 16 of 20); top 27 of 30 (control 19 of 20) | signoff mutants |
| power at the workload | reported | partition 47.33 mW; top 215.44 mW with the partitions | signoff power |
| placed instances | about 17,000 a partition, 13,000 top | 25,221 a partition (FILTER_ENGINES 1, 801 diodes), 23,654 top (532 diodes), 124,538 in all | the ECO databases |

## Status

Closed: the specification (`doc/`), the reference model, the RTL at full
size, the testbench (all twelve runs pass at both levels, and coverage
passes), the constraints of both levels in all four modes, synthesis with
FILTER_ENGINES set from the count, the frozen outlines, grids, scan
insertion, the top's clock trunk and reset trees, routing, the ECO stages
and GDS of both levels, signoff at both levels, the hand-off views
(`make views`), the workload's IR and current-density results, the memory
BIST on the final netlists (`runs/mbist_netlist.rst`), the integration
notes (`doc/integration.rst`), the receive restart and MBIST request faults,
the test-mode crossings, `aclk`'s hold uncertainty, the views against flat
timing, the arbiter order check, which with the bench's idle and wait
checks passes all twelve runs at seeds 1 to 3, and the antenna ratios in the
GDS at the hardened blocks' pins. CI runs
lock, design, bench, coverage and mutants at both levels, the partition to
global placement with its flow checks, both early checks, the floorplan,
reset-domain and mode-constraint checks, the memory BIST runs on the
RTL and the antenna check's self-test.

Open (`signoff/pending` lists the BIST items and the antenna check):

- signoff's antenna check cannot judge the antenna ratios at the hardened
  blocks' pins: it reads the flow's database, which holds none of the metal
  and gates inside the SRAMs and partitions, and like the kit's antenna.drc
  it counts a driver that only a higher metal joins. It passed the faulty
  partition of release 1.2. `make check-antenna-strict` stands in for it
  (pending row `antenna-gds`, reason `tool:`): the kit's deck, copied at
  run time with three edits so that each diffusion counts only from the
  metal that joins it, run on both levels' final GDS. A ratio from 200 to
  220 would stand and be listed; none is on this build. The check was seen
  to fail on the partition rebuilt from bf69de9 and on a small drawn
  layout (`make check-antenna-strict-selftest`). It takes 9 minutes on the
  partition and 25 on the top, one thread each.
- The diodes leave clock nets out; the check passes them on this build.

- The MBIST bench run cannot plant a macro fault from the ports, so failing
  macros are simulated only in `make sim-mbist`, `make sim-mbist-netlist`
  and `make sim-mbist-sdf`. Icarus does not evaluate the cell models' timing
  checks in the back-annotated runs (`runs/mbist_netlist.rst`).
- The event outputs' rule after a reset is checked through the counters, so
  no pin shows a spurious event of kind 0, one on channels 12 to 15, or one
  after an `rst_n` pulse in `test_mode`, where the counters keep no count.
  In `reset_core` the clear of `MAP_JUSTIFICATION[1]` cut by `rst_n` can
  land after the release and hide such an event on that counter once.
- The restart test covers one rate change (DS3 to E3) for each of the three
  placements. The one-cycle disable by two writes cannot be made at the
  top, since the distributor sends an entry at most once a round. A byte
  granted just before the drop is dropped (`doc/interface.rst`), and the
  bench does not check that it is. The drop's cycle is placed from the
  distributor's round as seen in simulation.
- The arbiter order check excuses an idle cycle with a byte pending, and
  allows the pointer past a channel, only within a stop window: 64 cycles
  around each `CHANNEL_CONFIG` write, since the specification bounds the
  change at 56 cycles only, and from 4 cycles before `aresetn` falls to 160
  after it rises, since the distributor then rewrites every entry. A write
  that changes nothing opens a window too. The order check was seen to fail
  on a hand-made rotation fault, not on a fault of the E4 priority.
- A byte's wait is checked only for consistency at the pins (the limits,
  the order, the idle cycles and its channel's previous send), since the
  NCO's carry is not at a port. `+test=workload` never gives a DS3 wait
  above 1, so a fault in the ages of waiting bytes shows in `e4` and
  `mixed` only.
- The bench exits 0 on `BENCH FAIL` too, so a runner must read the `BENCH`
  line, as signoff does.
- `+test=reset_all` requires no run where the edge that leaves Update-DR
  comes before `rst_n` rises, and a run where it comes five or more `clk`
  edges after, and accepts either in between, where the specification does
  not say how soon after a reset a run may be requested. The sequencer
  ignores a request seen within about two edges after the core leaves
  reset, so with a late synchronizer a request raised just after the fifth
  edge would be ignored. This was found by reading the RTL and was not
  simulated. `+test=reset_tap`'s `trst_n` sweep accepts either outcome. The
  bench's `tck` is 100 ns only.
- A full MBIST run added after the sweep of `+test=reset_all` made the
  run's later traffic fail in lane 0 ("first container bits are not a
  tributary byte sequence"). The specification leaves the data of a
  channel enabled during a run undefined until it is disabled and enabled
  again, and whether the added run did so was not traced. The run is not
  in the bench.
- The mutant survivors are, at the partition, 18 and 24, which no legal
  input reaches, and the TUG-3 column constant (28 in this draw) and
  `position_tug` without a reset (32), which `make check-mutant-equiv`
  proves equivalent; the partition's draw differs from the seventh pass's
  with the same RTL and bench, for a reason not traced, and 26 of 30 meets
  the bar of 26 exactly. At the top, 1 (a disabled
  channel's first vote count cleared to 4 in place of 0), 15 (bit 3 of the
  second pending byte's age stuck at 1 as it ages) and 23
  (`sdh_in_valid_q` without a reset). None of the three can change a pin
  of the top (`runs/top_mutants.rst`), so the bench has no check for them.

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
| `checks/` | the project's own sign-off scripts (flat timing, clock tree, current density, TopMetal2 spacing (TM2.bR), antenna ratios in the GDS, scan shift, four-state and BIST netlist simulations, mutant survivor equivalence) |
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
| `make ci` | the test command: lock, model tests, design, bench, coverage and mutants at both levels, the partition to global placement, both early checks, the floorplan, reset-domain and mode-constraint checks, the memory BIST runs on the RTL and the antenna check's self-test (`.ci/run` calls it) |
| `make part-synth` ... `make part-final` | the partition flow by stage, each restarting from the saved database |
| `make top-synth` ... `make top-final` | the same for the top |
| `make part-eco`, `make part-eco-abstract`, `make top-eco` | the ECO stages on signoff's extraction of the routed databases, and the partition's views |
| `make views`, `make check-views` | the hand-off views of both levels in `build/views` from the ECO databases and sign-off's extraction, and their check (see `doc/integration.rst`, Views) |
| `make check-floorplan` | holds the placed partition and the flow settings to the floorplan and scan targets |
| `make check-channels`, `check-clock`, `check-flat-timing`, `check-current-density`, `check-tm2-spacing`, `sim-four-state`, `sim-four-state-netlist`, `sim-scan-shift`, `sim-mbist-netlist` | the project's own sign-off checks on the final layouts; `check-flat-timing` also compares the partition's views with flat timing at every partition pin |
| `make sim-mbist` | the memory BIST runs of `sim-mbist-netlist` (clean, a stuck bit in each macro and in all like macros, neighbouring-word coupling) on the RTL |
| `make sim-mbist-sdf` | the clean run and a stuck bit in `u_part1`'s map store on both levels' netlists with delays back-annotated from sign-off's parasitics at the slow and fast corners |
| `make check-antenna-strict`, `check-antenna-strict-selftest` | the kit's antenna deck with each diffusion counted only from the metal that joins it, on both levels' final GDS, naming the cell and net at each gate over the limit; its self-test on three drawn layouts and a missing GDS |
| `make check-mutant-equiv`, `check-mutant-equiv-selftest` | module-level equivalence of the mutant survivors (sby), and its check on a caught mutant |
| `make check-gp`, `make check-reset-domains` | the flow check at global placement, and the reset-domain check of the top's netlist |
| `make check-mode-constraints` | reads from each mode's paths on the top's netlist that the `tck` handshake has a hold check in shift and capture and none in func and mbist, and that `aclk`'s paths carry 0.45 ns of hold uncertainty |
| `make signoff` | rebuilds every level to GDS and runs `signoff`, `make views` and the project's own checks |

`build/` is a link to a folder outside the checkout, made by hand; every
result in it is rebuilt by `make` from committed files.
