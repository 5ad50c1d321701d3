# RFA: OpenZR+ receive frame adapter

The receive frame adapter takes the decoded line stream of an OpenZR+ oFEC decoder (eight 64-bit lanes
with per-lane valid on `clk_line`, 939.8 MHz), writes it into eight lane reorder buffers that cross into
`clk_core` (1.0 GHz), aligns it to the frame alignment word, removes overhead, stuffing and padding, and
delivers one 400GbE stream, four 100GbE streams or a sub-rated OTUC stream as 512-bit words to the host
PCS. It is one flat hardened block in ASAP7 with eight `fakeregfile_128x64` SRAMs, a clock controller for
each fast domain, four root clock gates and a register port on `clk_cfg`. It is timed in three modes:
`func`, `shift` and `capture`.

![Placement by unit with the spare clusters in black, and the routed layout, ECO 3, run 016](runs/img/016_eco3_units.png)

Release 1.4 is release 1.3 with ECO 3 and is signed off (`runs/release_1.4.rst`). ECO 3 mends six faults
of release 1.3 (RFA Design Review, ECO 3): an asserted reset now opens the root and pulse gates at once, so
the port registers are low from the first edge of a reset; a cfg reset keeps the frame map of the fast
domains until the defaults land; the fast side of the status links takes no fast reset; a frame-map change
goes to the line first, which holds its rows until the core has landed the map and flushed the buffers (E7
mended); the test sequence holds the reset ports high; and the capture mode times the fall of `scan_en` to
every `SE` pin. Its two new registers are scan flops on the cfg chain. Run 016 rebuilt releases 1.1 to 1.3
with the same database digests and built ECO 3 on release 1.3's database: `signoff run
signoff/rfa_eco3.toml` gave SIGNOFF PASS (29 passed), the release bars (`--release`) SIGNOFF PASS (30
passed), and every project script passed on its database (`runs/016_eco3_signoff.rst`). Run 017 ran
`make signoff` as one command from a fresh clone and got the same databases, bit for bit, with every
sign-off run and script passing; ECO 3's sign-off then passed again (29 passed) with two bench tests added
for mutants that run 016 left (`runs/017_make_signoff.rst`). The RTL and testbench stay as released
(`runs/rtl_freeze.rst`), and the ECOs' changes to them are patches in `eco/`.

## Targets and results

Each figure names the run or check that produced it; runs are recorded in `runs/`. The figures come from
run 016: ECO 3's sign-off run, `signoff run signoff/rfa_eco3.toml --record` on its final database (variant
`eco3`), its bench on the patched copy, and the project's scripts on that database. Run 017 gave the same
figures on the same database and is named where its bench changed a figure.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 55,449 standard cells synthesized (patched copy); 63,056 placed with spares, tie cells and ECO 3's hold buffers | run 016, sign-off `size`, `placement` | met |
| Sustained 400GbE client throughput | at least 425 Gb/s | 442.4 Gb/s | run 016, sign-off `goals`, workload run | met |
| Latency, ingress capture to egress | at most 24 core cycles | 18.29 (400GbE, workload run); 23.83 worst over every run | run 016, sign-off `goals`; RFA Specification, section 12.3 | met over the operating range; outside it the specification gives the latency as a formula |
| Setup, all modes, SS 0.63 V 100 C with OCV | slack at least 0 | +7.0 ps (func and capture), +522.5 ps (shift); the fall of `scan_en` in capture, to every `SE` pin and root gate, +2067.8 ps (line), +1959.0 ps (core), +5038.2 ps (cfg), and to the controllers' synchronizers +642.9 / +451.4 ps | run 016, sign-off `slack`, `make scan-en-slack` | met |
| Hold at SS and FF, every mode | slack at least 0 | +32.1 ps SS, +8.0 ps FF (output hold included) | run 016, sign-off `slack` | met |
| clk_line insertion and skew | at most 350 ps and 80 ps | 264.7 / 37.3 ps slow, 174.4 / 28.1 ps fast (extracted) | run 016, `make clock-report` | met |
| clk_core insertion and skew | at most 350 ps and 80 ps | 289.4 / 55.9 ps slow, 191.3 / 38.2 ps fast (extracted) | run 016, `make clock-report` | met |
| Standard-cell power, line down against full load | at most 15% | 5.87% (5.88% for the mid-frame drops) | run 016, `make idle-power-eco3` | met |
| SLVT share of cells | at most 25% | 7.12% | run 016, `make slvt-share` | met |
| Static IR drop per rail | at most 2.5% | 1.33% VDD, 1.33% VSS, with 2.5 mW per SRAM (estimate: typical-only SRAM view) | run 016, sign-off `ir` | met |
| Starting utilization, outline | 48%, 1.6:1, die 22,000 to 22,120 um2 | 48.08%, 179.712 x 112.320 um core, 22,119.6 um2 die; 56.26% final | run 016, `make utilization`, sign-off `goals` | met |
| Scan chains | one domain each, at most 450 flops | 31 chains of at most 360 flops plus chain 31; ECO 3's two new registers on chain 30 (163 flops); shift simulation passes through every chain | run 016, `make scan-sim`, `make check-floorplan` | met |
| Controller pulses, glitch-free switching | one launch and one capture pulse | exactly 2 or 0 pulses in 24 captures with the reset ports held high, on ECO 3's RTL and netlist | run 016, `make controller-sim-eco3` | met |
| No unknown control output after each reset | none | none, RTL and ECO 3's netlist | run 016, `make reset-sim`, `make reset-sim-netlist` | met |
| Coverage, lines and branches | 90% | passes (patched copy) | run 016, sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 90.0% overall, 80.0% in control (patched copy); the frame-length load mutant of the tracker proved equivalent in functional mode | run 017, sign-off `mutants`, `make frame-length-proof` | met |
| ECO 3 size | the goals of `signoff/rfa_eco3.toml`: at most 900 cells added, 782 removed, none resized or moved, 3500 nets rerouted | 859 added (776 of the cones, 83 hold buffers), 732 removed, none resized or moved, 2118 nets rerouted; ports, pins, outline and clock tree unchanged but for two new sinks | run 016, sign-off `frozen`, `goals` | met |
| Spare cells | every register within 20 um of a complete cluster, about 1% of the cell area | 56 complete clusters, worst register 19.74 um | run 016, `make spare-map` | met |
| Routing, DRC, LVS, clocks, gatesim, equivalence, crossings | SIGNOFF PASS | all pass | run 016 | met |
| Electrical: slew, capacitance, fanout, port buffers | SIGNOFF PASS | pass | run 016, sign-off `electrical` | met |

## Using the repository

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD-
flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys with Yices, and KLayout. `build/` holds every generated file and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, ECO 3's bench on release 1.3's RTL (where it must fail), on its patched copy and on two mutants (where it must fail), the frame-length proof, ECO 3's status-link, frame-map and controller checks with their failing inputs, the flow through detailed placement, the early sign-off check on the placed database, the floorplan check and the latency bound check |
| `make bench` | lock, design and the testbench on the RTL |
| `make eco1-bench` | lock, design and the testbench on the copy of `rtl/` and `tb/` with ECO 1's patches from `eco/` |
| `make eco1` | ECO 1 on the released final database (variant `base_eco`): the patched copy's changed cones copied in, dead gates removed, new cells placed without moving the others, changed nets routed, GDS, in variant `eco1` (after `make eco1-synth eco1-cones`) |
| `make eco1-report` | the timing of every mode on ECO 1's final database |
| `make eco2-bench`, `make eco2-bench-release12` | the testbench on the copy with ECO 1's and ECO 2's patches; ECO 2's testbench on release 1.2's RTL, which must fail the FRAME_ROWS checks |
| `make eco2`, `make eco2-report` | ECO 2 on ECO 1's final database, by the same cone scripts, with the spare cells of `flow/spares.tcl` placed after the fix's cells, in variant `eco2` (after `make eco2-synth eco2-cones`); its timing in every mode |
| `make eco3-bench`, `make eco3-bench-release13`, `make eco3-bench-mutants` | the testbench on the copy with the patches of ECO 1, 2 and 3; ECO 3's testbench on release 1.3's RTL, which must fail the reset, cfg-reset and frame-map checks; and on the copy with each of two mutants from `tests/cases/`, which it must fail |
| `make frame-length-proof` | a SymbiYosys proof that ECO 3's tracker holds the same state without the wrap and origin terms of its frame-length load, in functional mode (a mutant that the bench lets through, RFA Specification, section 16) |
| `make eco3`, `make eco3-report` | ECO 3 on ECO 2's final database by the same cone scripts, with new registers (built as scan flops on the chain of a neighbour), clock-gate enable targets and hold repair on the new cones alone, in variant `eco3` (after `make eco3-synth eco3-cones`); its timing in every mode |
| `make status-link-sim`, `make map-order-sim`, `make controller-sim-eco3` | ECO 3's own checks: the status snapshot crossing under a fast reset, the frame-map order over resets and random mixes, and the controller sequence with the resets held high; each with its `-release13`, `-toggle` or `-resets-low` target, which must fail; `make controller-sim-mutant` and `make map-order-sim-mutant` run two mutants that the bench lets through, where the checks must fail |
| `make spare-map`, `make spare-map-case` | the spare map and reach check of a database (`doc/spare_map.rst` with `SPARE_DOC`), and the same check on a copy with clusters removed, which must fail |
| `make metal-trial`, `make metal-trial-signoff` | a metal-only change rehearsed in the scratch variant `eco2_metal_trial`: two spare inverters on a register input, only the changed nets routed, and a sign-off of frozen, equiv, routing and timing |
| `make latency-bound`, `make latency-bound-check` | the latency bound over every frame map (`doc/latency_bound.rst`); its check against the committed table and the bench's measured points |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages (variant `base`, `FLOW_THREADS` 4); `finish` writes the GDS |
| `make eco`, `make eco-report` | the ECO rounds (func, shift, capture) on the routed database in variant `base_eco`; when they change a cell, the block goes through the flow's global-route step (with its repair) and detailed route again; the timing of every mode on its final database |
| `make signoff` | from a clean checkout to GDS through the ECO rounds at 8 threads (release 1.1) and its sign-off run, then ECO 1 on that database and its sign-off run, ECO 2 on ECO 1's database and its sign-off run, ECO 3 on ECO 2's database, its sign-off run, its timing report, every script below on its final database, the metal-only trial on ECO 2's database and the digests of the databases (hours, not in CI); `make signoff-ecos` runs the part after the release's build |
| `make handoff`, `make handoff-sdc-check`, `make scan-en-slack` | GDS, LEF, netlists, SPEF, Liberty at the slow and fast corners and a stand-alone SDC per mode and corner in `build/handoff`; the SDCs timed in plain OpenSTA against the sign-off run; the worst slack of the `scan_en` fall in capture at SS, from those views |
| `make sizing` | synthesis at ALIGN_OFFSETS 16, 32 and 64 |
| `make check-floorplan`, `make clock-report` | the floorplan and scan check, and the insertion and skew report |
| `make scan-sim`, `make controller-sim`, `make reset-sim` | scan shift through every chain, controller pulses, four-state resets |
| `make idle-power`, `make slvt-share`, `make utilization` | line-down power against full load, SLVT share, utilization by stage (`make idle-power-eco3` runs ECO 3's bench on ECO 3's netlist) |
| `make layout-image`, `make layout-units` | pictures of a stage's layout and of the placement by unit |

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rfa` |
| `model/` | simulation model of the SRAM macro with the pins of its LEF |
| `tb/` | reference model and self-checking testbench |
| `eco/` | ECO 1, ECO 2 and ECO 3: the RTL and testbench patches, and the design files of the patched copies |
| `constraints/` | SDCs for `func`, `shift`, `capture` and the flow |
| `flow/` | OpenROAD-flow-scripts settings, hook scripts, the ECO rounds, the functional ECO and spare-cell scripts, and the metal-only trial |
| `scripts/` | the project's own checks, reports and hand-off generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes with the controller programming note, review table |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the checks are seen to fail on |

## Status

Closed: the RTL of all six units at full size with ALIGN_OFFSETS 16, frozen; the testbench with twelve runs,
coverage and mutants, including a scan run that loads every chain before its capture, a sweep of the
4 x 100GbE start phase and line loss mid-frame; the constraints of the three modes, with a flow SDC that
carries the tighter hold budget of every mode; the flow from synthesis to GDS on a fixed outline, with
scan chains stitched on the global placement, hand-built clock fronts, a `tck_scan` port buffer and an
at-speed branch delayed to the shift-mode mean arrival, and timing repair after the tree against port
budgets that follow the tree; ECO rounds that time each mode on extracted parasitics as sign-off does, and
send their changes through the flow's own global-route step; the hand-off views with stand-alone SDCs per
mode and corner; the controller programming note, which the controller simulation follows; and the
project's scripts, all passing on the final database.

ECO 1 (release 1.2) closed the latency miss of release 1.1 at frame maps outside the defaults: a script
bounds the latency over every frame map that the registers accept, the specification states the operating
range of the limit, the testbench measures its worst point and the two frame maps that release 1.1 missed,
and the change went into the routed database by a cone copy and an incremental route (23 minutes, against
an hour for a full detailed route).

ECO 2 (release 1.3) fixed E4 by the same cone scripts, driven by its own register list, after a testbench
change that fails on release 1.2 and passes on ECO 2, and placed 896 spare cells and 56 tie cells in free
sites, every register within 20 um of a complete cluster, without moving a released cell. A metal-only
change with two of the spare inverters, rehearsed in a scratch variant (`make metal-trial`), passes
sign-off's frozen check with the base layers and the logic kept, equivalence, routing and timing.

ECO 3 (release 1.4) mended the six faults of release 1.3 listed above by the same cone scripts, now with
new registers, clock-gate enable targets and hold repair on the new cones alone, each with a test that
fails on release 1.3: ECO 3's bench, the status snapshot crossing simulation, the frame-map order
simulation and the controller sequence with the resets held high. Run 016 signed it off with every project
script passing.

Open: outside the operating range (more than 10 pad words, or fewer than 2 OTUC columns) the latency
exceeds 24 cycles, as the RFA Specification, section 12.3, states with its formula. Setup at SS closes with
7.0 ps. The mutants that survive the bench are listed with their reasons in the RFA Specification, section
16. CI (`make ci`) runs on every landing.
