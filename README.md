# RFA: OpenZR+ receive frame adapter

The receive frame adapter takes the decoded line stream of an OpenZR+ oFEC decoder (eight 64-bit lanes
with per-lane valid on `clk_line`, 939.8 MHz), writes it into eight lane reorder buffers that cross into
`clk_core` (1.0 GHz), aligns it to the frame alignment word, removes overhead, stuffing and padding, and
delivers one 400GbE stream, four 100GbE streams or a sub-rated OTUC stream as 512-bit words to the host
PCS. It is one flat hardened block in ASAP7 with eight `fakeregfile_128x64` SRAMs, a clock controller for
each fast domain, four root clock gates and a register port on `clk_cfg`. It is timed in three modes:
`func`, `shift` and `capture`.

![Routed block, run 012](runs/img/012_final.png)

The block is **signed off**. `make signoff` from a clean checkout (run 012) reaches GDS through the ECO
round and gives SIGNOFF PASS (28 checks passing, six not applicable), and every project script passes on
its final database. `signoff/pending` is empty. Release 1.1 (`runs/release_1.1.rst`) goes out from that
database, with `signoff run --release` giving SIGNOFF PASS, and `make handoff` writes its hand-off views.
The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Each figure names the run or check that produced it; runs are recorded in `runs/`. The sign-off figures
come from `make signoff` of run 012, started at commit `7dc884f` and signed off at commit `e70372f`
(which changes only the pending list and run records), whose sign-off step is
`signoff run signoff/rfa.toml -D variant=base_eco --record`; the bench figures come from the same run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 55,525 standard cells synthesized at ALIGN_OFFSETS 16; 61,921 placed | run 012, sign-off `size`, `make slvt-share` | met |
| Sustained 400GbE client throughput | at least 425 Gb/s | 442.6 Gb/s | sign-off `goals`, workload run | met |
| Latency, ingress capture to egress | at most 24 core cycles | 19.38 (400GbE), 23.83 (4 x 100GbE, eight start phases); two frame maps outside the defaults give 24.85 and 24.90 | sign-off `goals`, bench; RFA Specification, section 12.3 | met at the defaults; listed miss outside them |
| Setup, all modes, SS 0.63 V 100 C with OCV | slack at least 0 | +8.2 ps (func and capture), +513.7 ps (shift) | run 012, sign-off `slack` | met |
| Hold at SS and FF, every mode | slack at least 0 | +32.9 ps SS, +9.7 ps FF (output hold included) | run 012, sign-off `slack` | met |
| clk_line insertion and skew | at most 350 ps and 80 ps | 263.1 / 35.3 ps slow, 173.2 / 27.3 ps fast (extracted) | run 012, `make clock-report` | met |
| clk_core insertion and skew | at most 350 ps and 80 ps | 288.3 / 55.2 ps slow, 190.3 / 37.8 ps fast (extracted) | run 012, `make clock-report` | met |
| Standard-cell power, line down against full load | at most 15% | 5.87% at a frame end, 5.88% for mid-frame drops in 400GbE and 4 x 100GbE (typical corner) | run 012, `make idle-power` | met |
| SLVT share of cells | at most 25% | 7.07% of 61,921 cells | run 012, `make slvt-share` | met |
| Static IR drop per rail | at most 2.5% | 1.33% VDD, 1.29% VSS, with 2.5 mW per SRAM (estimate: typical-only SRAM view) | run 012, sign-off `ir` | met |
| Starting utilization, outline | 48%, 1.6:1, die 22,000 to 22,120 um2 | 48.08%, 179.712 x 112.320 um core, 22,119.6 um2 die; 55.67% final | run 012, `make utilization`, sign-off `goals` | met |
| Scan chains | one domain each, at most 450 flops | 31 chains of at most 360 flops plus chain 31; shift simulation passes on the final database | run 012, `make scan-sim` | met |
| Controller pulses, glitch-free switching | one launch and one capture pulse | exactly 2 or 0 pulses in 24 captures following the programming note, no edge near scan_en changes, RTL and final netlist | run 012, `make controller-sim` | met |
| No unknown control output after each reset | none | none, RTL and final netlist | run 012, `make reset-sim`, `make reset-sim-netlist` | met |
| Coverage, lines and branches | 90% | 99.15% and 98.5% | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20; six survivors listed in the RFA Specification, section 16 | sign-off `mutants` | met |
| Routing, DRC, LVS, clocks, gatesim | SIGNOFF PASS | all pass | run 012 | met |
| Electrical: slew, capacitance, fanout, port buffers | SIGNOFF PASS | worst slew 304.8 ps (FF) against 320 ps, worst load 17.9 fF against 23.04 fF | run 012, sign-off `electrical` | met |

## Using the repository

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD-
flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and KLayout. `build/` holds every generated file and may be a link to a cache
folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through detailed placement, the early sign-off check on the placed database, and the floorplan check |
| `make bench` | lock, design and the testbench on the RTL |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages (variant `base`, `FLOW_THREADS` 4); `finish` writes the GDS |
| `make eco`, `make eco-report` | the ECO rounds (func, shift, capture) on the routed database in variant `base_eco`; when they change a cell, the block goes through the flow's global-route step (with its repair) and detailed route again; the timing of every mode on its final database |
| `make signoff` | from a clean checkout to GDS through the ECO rounds at 8 threads, then the whole sign-off run, the ECO report and every script below on the final database (hours, not in CI) |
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

Open, outside the sign-off limits: the 4 x 100GbE latency exceeds 24 cycles at two frame maps outside the
defaults (RFA Specification, section 12.3). An incremental detailed route of the ECO's changes kept the old
wires of every net and was stopped (run 009), so every ECO change costs a full detailed route, about an
hour at 8 threads. Setup at SS closes with 8.2 ps, on the `egr_ready` input through two placement
buffers. CI (`make ci`) runs on every landing.
