# RFA: OpenZR+ receive frame adapter

The receive frame adapter takes the decoded line stream of an OpenZR+ oFEC decoder (eight 64-bit lanes
with per-lane valid on `clk_line`, 939.8 MHz), writes it into eight lane reorder buffers that cross into
`clk_core` (1.0 GHz), aligns it to the frame alignment word, removes overhead, stuffing and padding, and
delivers one 400GbE stream, four 100GbE streams or a sub-rated OTUC stream as 512-bit words to the host
PCS. It is one flat hardened block in ASAP7 with eight `fakeregfile_128x64` SRAMs, a clock controller for
each fast domain, four root clock gates and a register port on `clk_cfg`. It is timed in three modes:
`func`, `shift` and `capture`.

![Routed block with ECO 1, run 013](runs/img/013_eco1_final.png)

Release 1.2 is current and **signed off**. It is release 1.1 with ECO 1, a functional change made on the
routed database: the Gray copy of the write pointer steps on the edge that writes a row, which takes 1.06
core cycles off the latency, so the 24-cycle limit now holds over the whole operating range of the RFA
Specification, section 12.3 (worst bound 23.83 cycles, 24.90 in release 1.1). In run 013, `make signoff` on a clean
checkout rebuilt release 1.1, whose routed database equals run 012's, and signed it off with
`signoff/rfa.toml` (SIGNOFF PASS, 28 checks passing). ECO 1 was then built on its final database from later
commits of the same checkout, by the steps of the same target, and `signoff run signoff/rfa_eco1.toml`
gave SIGNOFF PASS (29 checks passing, the frozen layout and the equivalence with the patched synthesis among
them), with every project script passing on the ECO's final database. `signoff/pending` is empty. The RTL and testbench stay as released (`runs/rtl_freeze.rst`), and
ECO 1's changes to them are patches in `eco/` (`runs/release_1.2.rst`).

## Targets and results

Each figure names the run or check that produced it; runs are recorded in `runs/`. The figures come from
run 013: ECO 1's sign-off run, `signoff run signoff/rfa_eco1.toml --record` on its final database (variant
`eco1`), its bench on the patched copy, and the project's scripts on that database.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 55,464 standard cells synthesized at ALIGN_OFFSETS 16 (patched copy); 61,947 placed | run 013, sign-off `size`, `placement` | met |
| Sustained 400GbE client throughput | at least 425 Gb/s | 442.6 Gb/s | run 013, sign-off `goals`, workload run | met |
| Latency, ingress capture to egress | at most 24 core cycles | 18.38 (400GbE, workload run); 23.83 worst over every run, at the worst point of the operating range; bound 23.83 over the operating range, 22.77 at the defaults | run 013, sign-off `goals`; `make latency-bound`; RFA Specification, section 12.3 | met over the operating range; outside it the specification gives the latency as a formula |
| Setup, all modes, SS 0.63 V 100 C with OCV | slack at least 0 | +7.9 ps (func and capture), +513.5 ps (shift) | run 013, sign-off `slack` | met |
| Hold at SS and FF, every mode | slack at least 0 | +33.1 ps SS, +10.7 ps FF (output hold included) | run 013, sign-off `slack` | met |
| clk_line insertion and skew | at most 350 ps and 80 ps | 262.6 / 34.5 ps slow, 172.6 / 26.6 ps fast (extracted) | run 013, `make clock-report` | met |
| clk_core insertion and skew | at most 350 ps and 80 ps | 288.9 / 55.7 ps slow, 191.1 / 38.3 ps fast (extracted) | run 013, `make clock-report` | met |
| Standard-cell power, line down against full load | at most 15% | 5.87% in the line-down window (2.243 against 38.232 mW), 5.88% for the mid-frame drops in 400GbE and 4 x 100GbE (typical corner) | run 013, `make idle-power` | met |
| SLVT share of cells | at most 25% | 7.08% of 61,947 cells | run 013, `make slvt-share` | met |
| Static IR drop per rail | at most 2.5% | 1.33% VDD, with 2.5 mW per SRAM (estimate: typical-only SRAM view) | run 013, sign-off `ir` | met |
| Starting utilization, outline | 48%, 1.6:1, die 22,000 to 22,120 um2 | 48.08%, 179.712 x 112.320 um core, 22,119.6 um2 die; 55.68% final | run 013, `make utilization`, sign-off `goals` | met |
| Scan chains | one domain each, at most 450 flops | 31 chains of at most 360 flops plus chain 31, as released; shift simulation passes on the final database | run 013, `make scan-sim` | met |
| Controller pulses, glitch-free switching | one launch and one capture pulse | exactly 2 or 0 pulses in 24 captures following the programming note, no edge near scan_en changes, RTL and final netlist | run 013, `make controller-sim` | met |
| No unknown control output after each reset | none | none, RTL and final netlist | run 013, `make reset-sim`, `make reset-sim-netlist` | met |
| Coverage, lines and branches | 90% | 99.15% and 98.5% (patched copy) | run 013, sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 (patched copy); survivors listed in the RFA Specification, section 16 | run 013, sign-off `mutants` | met |
| ECO 1 size | the goals of `signoff/rfa_eco1.toml`: at most 50 cells added, 24 removed, 400 nets rerouted | 50 added, 24 removed, none resized or moved, 190 nets rerouted; ports, pins, outline and clock tree unchanged | run 013, sign-off `frozen`, `goals` | met |
| Routing, DRC, LVS, clocks, gatesim, equivalence | SIGNOFF PASS | all pass | run 013 | met |
| Electrical: slew, capacitance, fanout, port buffers | SIGNOFF PASS | worst slew 304.8 ps (FF) against 320 ps, worst load 17.9 fF against 23.04 fF | run 013, sign-off `electrical` | met |

## Using the repository

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD-
flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and KLayout. `build/` holds every generated file and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, ECO 1's bench on its patched copy, the flow through detailed placement, the early sign-off check on the placed database, the floorplan check and the latency bound check |
| `make bench` | lock, design and the testbench on the RTL |
| `make eco1-bench` | lock, design and the testbench on the copy of `rtl/` and `tb/` with ECO 1's patches from `eco/` |
| `make eco1` | ECO 1 on the released final database (variant `base_eco`): the patched copy's changed cones copied in, dead gates removed, new cells placed without moving the others, changed nets routed, GDS, in variant `eco1` (after `make eco1-synth eco1-cones`) |
| `make eco1-report` | the timing of every mode on ECO 1's final database |
| `make latency-bound`, `make latency-bound-check` | the latency bound over every frame map (`doc/latency_bound.rst`); its check against the committed table and the bench's measured points |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages (variant `base`, `FLOW_THREADS` 4); `finish` writes the GDS |
| `make eco`, `make eco-report` | the ECO rounds (func, shift, capture) on the routed database in variant `base_eco`; when they change a cell, the block goes through the flow's global-route step (with its repair) and detailed route again; the timing of every mode on its final database |
| `make signoff` | from a clean checkout to GDS through the ECO rounds at 8 threads (release 1.1) and its sign-off run, then ECO 1 on that database, its sign-off run, its timing report and every script below on its final database (hours, not in CI) |
| `make handoff`, `make handoff-sdc-check` | GDS, LEF, netlists, SPEF, Liberty at the slow and fast corners and a stand-alone SDC per mode and corner in `build/handoff`; the SDCs timed in plain OpenSTA against the sign-off run |
| `make sizing` | synthesis at ALIGN_OFFSETS 16, 32 and 64 |
| `make check-floorplan`, `make clock-report` | the floorplan and scan check, and the insertion and skew report |
| `make scan-sim`, `make controller-sim`, `make reset-sim` | scan shift through every chain, controller pulses, four-state resets |
| `make idle-power`, `make slvt-share`, `make utilization` | line-down power against full load, SLVT share, utilization by stage |
| `make layout-image`, `make layout-units` | pictures of a stage's layout and of the placement by unit |

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rfa` |
| `model/` | simulation model of the SRAM macro with the pins of its LEF |
| `tb/` | reference model and self-checking testbench |
| `eco/` | ECO 1: the RTL and testbench patches, and the design file of the patched copy |
| `constraints/` | SDCs for `func`, `shift`, `capture` and the flow |
| `flow/` | OpenROAD-flow-scripts settings, hook scripts and the ECO rounds |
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

Open: outside the operating range (more than 10 pad words, or fewer than 2 OTUC columns) the latency
exceeds 24 cycles, as the RFA Specification, section 12.3, states with its formula. A FRAME_ROWS written
while the line is idle at a frame end takes effect one frame late (RFA Design Review, E4). Setup at SS
closes with 7.9 ps, on the `egr_ready` input through two placement buffers. The ECO's route stopped once
with DRT-1231 on a scan-enable branch next to the new cells (run 013); `flow/eco1.tcl` now routes that net
from its guides, and would meet a further stop the same way, a path that no run has taken yet. CI
(`make ci`) runs on every landing.
