# RFA: OpenZR+ receive frame adapter

The receive frame adapter takes the decoded line stream of an OpenZR+ oFEC decoder (eight 64-bit lanes
with per-lane valid on `clk_line`, 939.8 MHz), writes it into eight lane reorder buffers that cross into
`clk_core` (1.0 GHz), aligns it to the frame alignment word, removes overhead, stuffing and padding, and
delivers one 400GbE stream, four 100GbE streams or a sub-rated OTUC stream as 512-bit words to the host
PCS. It is one flat hardened block in ASAP7 with eight `fakeregfile_128x64` SRAMs, a clock controller for
each fast domain, four root clock gates and a register port on `clk_cfg`. It is timed in three modes:
`func`, `shift` and `capture`.

![Placed block, run 002](runs/img/002_placed.png)

The block is **not signed off**. It has been taken through placement, scan stitching and a clock tree that
meets the insertion and skew limits on placement parasitics. Routing, GDS and the whole sign-off run are open
(see Status).

## Targets and results

Each figure names the run or check that produced it; runs are recorded in `runs/`. The bench figures come
from `signoff run signoff/rfa.toml --only lock,design,bench,coverage,mutants` at commit 437b025.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 55,478 standard cells at ALIGN_OFFSETS 16 | run 001 | met |
| Sustained 400GbE client throughput | at least 425 Gb/s | 442.6 Gb/s | bench, workload run | met |
| Latency, ingress capture to egress | at most 24 core cycles | 19.38 (400GbE), 23.80 (4 x 100GbE), 21.68 (OTUC) | bench | met, 0.2 cycle margin in 4 x 100GbE |
| Setup, all modes, SS 0.63 V 100 C with OCV | slack at least 0 | placed, ideal clocks: clk_line +37.3 ps, clk_core -1.5 ps with chains stitched; sign-off timing not run | run 004 | **open** |
| Hold at SS and FF | slack at least 0 | not repaired; run 003's repair did not converge | run 003 | **open** |
| clk_line insertion and skew | at most 350 ps and 80 ps | 271.1 / 30.6 ps slow, 174.6 / 23.1 ps fast (placement parasitics) | run 005 | met before routing |
| clk_core insertion and skew | at most 350 ps and 80 ps | 285.2 / 33.6 ps slow, 187.3 / 34.9 ps fast (placement parasitics) | run 005 | met before routing |
| Standard-cell power, line down against full load | at most 15% | 4.42% (1.652 mW against 37.388 mW, typical corner, placement parasitics); every root gate passes no edge with the line down | `make idle-power` on run 005's database | met before routing |
| SLVT share of cells | at most 25% | 17.7% after the clock tree | run 005, `make slvt-share` | met before routing |
| Static IR drop per rail | at most 2.5% | not run | | **open** |
| Starting utilization, outline | 48%, 1.6:1 | 47.96%, 180.144 x 112.590 um core | run 002 | met |
| Scan chains | one domain each, at most 450 flops | 31 chains of at most 360 flops, shift simulation passes | run 004, `make scan-sim` | met on the placed database |
| Controller pulses, glitch-free switching | one launch and one capture pulse | exactly 2 or 0 pulses in 24 captures, no edge near scan_en changes | `make controller-sim`, synthesized netlist | met on the synthesized netlist |
| No unknown control output after each reset | none | none, RTL and synthesized netlist | `make reset-sim`, `make reset-sim-netlist` | met |
| Coverage, lines and branches | 90% | 99.15% and 98.5% | bench | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20; six survivors listed in the RFA Specification, section 16 | bench | met |
| Routing, GDS, DRC, LVS, sign-off timing in every mode | SIGNOFF PASS | not reached | | **open** |

## Using the repository

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD-
flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog and KLayout. `build/` holds every generated file and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants, the flow through detailed placement, the early sign-off check on the placed database, and the floorplan check |
| `make bench` | lock, design and the testbench on the RTL |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages (variant `base`, `FLOW_THREADS` 4); `finish` writes the GDS |
| `make signoff` | from a clean checkout to GDS at 8 threads, then the whole sign-off run and every script below on the final database (hours, not in CI) |
| `make handoff` | GDS, LEF, netlists, SPEF, Liberty at the slow and fast corners and the mode SDCs in `build/handoff` |
| `make sizing` | synthesis at ALIGN_OFFSETS 16, 32 and 64 |
| `make check-floorplan`, `make clock-report` | the floorplan and scan check, and the insertion and skew report |
| `make scan-sim`, `make controller-sim`, `make reset-sim` | scan shift through every chain, controller pulses, four-state resets |
| `make idle-power`, `make slvt-share`, `make utilization` | line-down power against full load, SLVT share, utilization by stage |

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rfa` |
| `model/` | simulation model of the SRAM macro with the pins of its LEF |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDCs for `func`, `shift`, `capture` and the flow |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the checks are seen to fail on |

## Status

Closed: the RTL of all six units at full size with ALIGN_OFFSETS 16, the testbench with twelve runs,
coverage and mutants, the constraints of the three modes, the flow through placement with scan chains
stitched by location, a clock tree that meets the insertion and skew limits before routing, and the
project's scan-shift, controller, reset, power, SLVT and utilization scripts. `make ci` passed on a clean
copy of the tree of commit 5b1341e less its chain section of the floorplan check, in 32 minutes (mutants
beside the flow, then the early check and the floorplan check on the placed database); the chain section
was then run on the same placed database and passed.

Open, in the order they will be worked: the post-tree hook must read the SDC again so that the port
budgets follow the tree (run 003), then hold repair, routing, GDS and the whole sign-off run in every
mode and corner, with power, IR drop, DRC and LVS. The chains are stitched before the pins are placed,
which costs clk_core 70 ps of placed slack (run 004). The 4 x 100GbE latency margin is 0.2 cycles.
The line-down power run takes the line down at a frame end, so a loss of line mid-frame with partial
words left in the gearbox and staging is not exercised by it. `make signoff` does not exist yet.
