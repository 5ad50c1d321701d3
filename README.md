# RFA: OpenZR+ receive frame adapter

The receive frame adapter takes the decoded line stream of an OpenZR+ oFEC decoder (eight 64-bit lanes
with per-lane valid on `clk_line`, 939.8 MHz), writes it into eight lane reorder buffers that cross into
`clk_core` (1.0 GHz), aligns it to the frame alignment word, removes overhead, stuffing and padding, and
delivers one 400GbE stream, four 100GbE streams or a sub-rated OTUC stream as 512-bit words to the host
PCS. It is one flat hardened block in ASAP7 with eight `fakeregfile_128x64` SRAMs, a clock controller for
each fast domain, four root clock gates and a register port on `clk_cfg`. It is timed in three modes:
`func`, `shift` and `capture`.

![Placement by unit with the spare clusters in black, and the routed layout, ECO 2, run 014](runs/img/014_eco2_units.png)

Release 1.3 is current and **signed off**. It is release 1.2 with ECO 2, the last change to the base layers
before tapeout, made on the routed database of release 1.2: the boundary tracker now loads a new FRAME_ROWS
at every frame start, also after a frame that ended while the line was idle (RFA Design Review, E4), and 56
clusters of 16 spare cells stand in free sites, so that a later fix can be made in metal alone (RFA
Specification, section 13.5, and RFA Integration Notes, section 9). `signoff run signoff/rfa_eco2.toml`
gave SIGNOFF PASS (29 checks passing, the frozen layout and the equivalence with the patched synthesis among
them), `--release` gave SIGNOFF PASS (30 checks, the record included), and every project script passes on
ECO 2's final database. Run 014 rebuilt release 1.1, release 1.2 and ECO 2 from a clean clone with the same
database SHA-1 digests as the earlier builds, and `signoff/rfa.toml` and `signoff/rfa_eco1.toml` gave
SIGNOFF PASS on them again. The release's build and the ECOs' steps ran from successive commits of that clone, not
as one `make signoff` of one commit, because the whole chain takes about five and a half hours
(`runs/014_eco2.rst`). The pending list `tb/pending` holds no open item.
The RTL and testbench stay as released (`runs/rtl_freeze.rst`), and the ECOs' changes to them are patches
in `eco/` (`runs/release_1.3.rst`).

## Targets and results

Each figure names the run or check that produced it; runs are recorded in `runs/`. The figures come from
run 014: ECO 2's sign-off run, `signoff run signoff/rfa_eco2.toml --record` on its final database (variant
`eco2`), its bench on the patched copy, and the project's scripts on that database.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 55,477 standard cells synthesized at ALIGN_OFFSETS 16 (patched copy); 62,929 placed, 952 of them spare and tie cells | run 014, sign-off `size`, `placement` | met |
| Sustained 400GbE client throughput | at least 425 Gb/s | 442.6 Gb/s | run 014, sign-off `goals`, workload run | met |
| Latency, ingress capture to egress | at most 24 core cycles | 18.38 (400GbE, workload run); 23.83 worst over every run, at the worst point of the operating range; bound 23.83 over the operating range, 22.77 at the defaults | run 014, sign-off `goals`; `make latency-bound-check`; RFA Specification, section 12.3 | met over the operating range; outside it the specification gives the latency as a formula |
| Setup, all modes, SS 0.63 V 100 C with OCV | slack at least 0 | +7.8 ps (func and capture), +513.5 ps (shift) | run 014, sign-off `slack` | met |
| Hold at SS and FF, every mode | slack at least 0 | +33.1 ps SS, +9.2 ps FF (output hold included) | run 014, sign-off `slack` | met |
| clk_line insertion and skew | at most 350 ps and 80 ps | 263.6 / 35.7 ps slow, 173.6 / 27.5 ps fast (extracted) | run 014, `make clock-report` | met |
| clk_core insertion and skew | at most 350 ps and 80 ps | 288.5 / 55.1 ps slow, 190.6 / 37.6 ps fast (extracted) | run 014, `make clock-report` | met |
| Standard-cell power, line down against full load | at most 15% | 5.87% in the line-down window (2.243 against 38.244 mW), 5.88% for the mid-frame drops in 400GbE and 4 x 100GbE (typical corner), spares in | run 014, `make idle-power` | met |
| SLVT share of cells | at most 25% | 7.00%, spares in | run 014, `make slvt-share` | met |
| Static IR drop per rail | at most 2.5% | 1.33% VDD, with 2.5 mW per SRAM (estimate: typical-only SRAM view) | run 014, sign-off `ir` | met |
| Starting utilization, outline | 48%, 1.6:1, die 22,000 to 22,120 um2 | 48.08%, 179.712 x 112.320 um core, 22,119.6 um2 die; 56.19% final | run 014, `make utilization`, sign-off `goals` | met |
| Scan chains | one domain each, at most 450 flops | 31 chains of at most 360 flops plus chain 31, as released; shift simulation passes on the final database | run 014, `make scan-sim` | met |
| Controller pulses, glitch-free switching | one launch and one capture pulse | exactly 2 or 0 pulses in 24 captures following the programming note, no edge near scan_en changes, RTL and final netlist | run 014, `make controller-sim` | met |
| No unknown control output after each reset | none | none, RTL and final netlist | run 014, `make reset-sim`, `make reset-sim-netlist` | met |
| Coverage, lines and branches | 90% | 98.94% and 98.27% (patched copy) | run 014, sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 (patched copy); survivors listed in the RFA Specification, section 16 | run 014, sign-off `mutants` | met |
| ECO 2 size | the goals of `signoff/rfa_eco2.toml`: at most 1029 cells added, 47 removed, none resized or moved, 450 nets rerouted | 1029 added (77 of the fix, 896 spares, 56 tie cells), 47 removed, none resized or moved, 426 nets rerouted; ports, pins, outline and clock tree unchanged | run 014, sign-off `frozen`, `goals` | met |
| Spare cells | every register within 20 um of a complete cluster, about 1% of the cell area | 19.74 um worst, 1.13% | run 014, `make spare-map` | met |
| Routing, DRC, LVS, clocks, gatesim, equivalence | SIGNOFF PASS | all pass | run 014 | met |
| Electrical: slew, capacitance, fanout, port buffers | SIGNOFF PASS | worst slew 304.6 ps (FF) against 320 ps, worst load 17.9 fF against 23.04 fF | run 014, sign-off `electrical` | met |

## Using the repository

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD-
flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and KLayout. `build/` holds every generated file and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, ECO 2's bench on release 1.2's RTL (where it must fail) and on its patched copy, the flow through detailed placement, the early sign-off check on the placed database, the floorplan check and the latency bound check |
| `make bench` | lock, design and the testbench on the RTL |
| `make eco1-bench` | lock, design and the testbench on the copy of `rtl/` and `tb/` with ECO 1's patches from `eco/` |
| `make eco1` | ECO 1 on the released final database (variant `base_eco`): the patched copy's changed cones copied in, dead gates removed, new cells placed without moving the others, changed nets routed, GDS, in variant `eco1` (after `make eco1-synth eco1-cones`) |
| `make eco1-report` | the timing of every mode on ECO 1's final database |
| `make eco2-bench`, `make eco2-bench-release12` | the testbench on the copy with ECO 1's and ECO 2's patches; ECO 2's testbench on release 1.2's RTL, which must fail the FRAME_ROWS checks |
| `make eco2`, `make eco2-report` | ECO 2 on ECO 1's final database, by the same cone scripts, with the spare cells of `flow/spares.tcl` placed after the fix's cells, in variant `eco2` (after `make eco2-synth eco2-cones`); its timing in every mode |
| `make spare-map`, `make spare-map-case` | the spare map and reach check of a database (`doc/spare_map.rst` with `SPARE_DOC`), and the same check on a copy with clusters removed, which must fail |
| `make metal-trial`, `make metal-trial-signoff` | a metal-only change rehearsed in the scratch variant `eco2_metal_trial`: two spare inverters on a register input, only the changed nets routed, and a sign-off of frozen, equiv, routing and timing |
| `make latency-bound`, `make latency-bound-check` | the latency bound over every frame map (`doc/latency_bound.rst`); its check against the committed table and the bench's measured points |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages (variant `base`, `FLOW_THREADS` 4); `finish` writes the GDS |
| `make eco`, `make eco-report` | the ECO rounds (func, shift, capture) on the routed database in variant `base_eco`; when they change a cell, the block goes through the flow's global-route step (with its repair) and detailed route again; the timing of every mode on its final database |
| `make signoff` | from a clean checkout to GDS through the ECO rounds at 8 threads (release 1.1) and its sign-off run, then ECO 1 on that database and its sign-off run, then ECO 2 on ECO 1's database, its sign-off run, its timing report, every script below and the spare map on its final database, the metal-only trial and the digests of the databases (hours, not in CI); `make signoff-ecos` runs the part after the release's build |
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
| `eco/` | ECO 1 and ECO 2: the RTL and testbench patches, and the design files of the patched copies |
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

Open: outside the operating range (more than 10 pad words, or fewer than 2 OTUC columns) the latency
exceeds 24 cycles, as the RFA Specification, section 12.3, states with its formula. A change of the frame
map under traffic with rows of the old map in the buffers can deliver words of old frames with the new map
(RFA Design Review, E7): the RFA Interface gives the condition for a clean change, and no bench run makes
such a change. Setup at SS closes with 7.8 ps, on the `egr_ready` input through two placement buffers. The
log-reading fallback for a DRT-1231 stop in the ECO route, which no run had taken, was taken out: a net that
stops the router is listed in the ECO's reroute file. CI (`make ci`) runs on every landing.
