# RFA: OpenZR+ receive frame adapter

The receive frame adapter takes the decoded line stream of an OpenZR+ oFEC decoder (eight 64-bit lanes
with per-lane valid on `clk_line`, 939.8 MHz), writes it into eight lane reorder buffers that cross into
`clk_core` (1.0 GHz), aligns it to the frame alignment word, removes overhead, stuffing and padding, and
delivers one 400GbE stream, four 100GbE streams or a sub-rated OTUC stream as 512-bit words to the host
PCS. It is one flat hardened block in ASAP7 with eight `fakeregfile_128x64` SRAMs, a clock controller for
each fast domain, four root clock gates and a register port on `clk_cfg`. It is timed in three modes:
`func`, `shift` and `capture`.

![Routed block, run 008](runs/img/008_final.png)

The block is **not signed off**. It has been taken to a routed GDS with no routing violation, and the whole
sign-off run on it gives SIGNOFF FAIL: setup closes in every mode and corner, and the misses in hold, slew,
the `tck_scan` tree, port buffers, one bench item on the final netlist and one DRC rule are listed in
`signoff/pending` with their causes (run 008). The RTL is frozen (`runs/rtl_freeze.rst`).

## Targets and results

Each figure names the run or check that produced it; runs are recorded in `runs/`. The sign-off figures come
from `signoff run signoff/rfa.toml -D variant=pdn --record` on run 008 (flow of commit 88384d1); the bench
figures from the same run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Cells | about 50,000 (ceiling 100,000) | 55,525 standard cells synthesized at ALIGN_OFFSETS 16 | run 001, sign-off `size` | met |
| Sustained 400GbE client throughput | at least 425 Gb/s | 442.6 Gb/s | sign-off `goals`, workload run | met |
| Latency, ingress capture to egress | at most 24 core cycles | 19.38 (400GbE), 23.80 (4 x 100GbE), 21.68 (OTUC) | sign-off `goals`, bench | met, 0.2 cycle margin in 4 x 100GbE |
| Setup, all modes, SS 0.63 V 100 C with OCV | slack at least 0 | +39.9 ps (func and capture), +491.6 ps (shift) | run 008, sign-off `slack` | met |
| Hold at SS and FF | slack at least 0 | func: +24.3 ps SS, -3.3 ps FF; shift: -21.4 ps SS, -21.5 ps FF; output hold -84.7 ps at `scan_out[31]` | run 008, sign-off `slack` | **open**, listed |
| clk_line insertion and skew | at most 350 ps and 80 ps | 263.2 / 44.8 ps slow, 171.6 / 29.7 ps fast (extracted) | run 008, `make clock-report` | met |
| clk_core insertion and skew | at most 350 ps and 80 ps | 281.0 / 45.5 ps slow, 184.1 / 34.8 ps fast (extracted) | run 008, `make clock-report` | met |
| Standard-cell power, line down against full load | at most 15% | 4.19% (1.574 mW against 37.531 mW, typical corner) | run 008, `make idle-power` | met |
| SLVT share of cells | at most 25% | 7.53% of 57,862 cells | run 008, `make slvt-share` | met |
| Static IR drop per rail | at most 2.5% | 1.61% VDD, 1.13% VSS, with 2.5 mW per SRAM (estimate: typical-only SRAM view) | run 008, sign-off `ir` | met |
| Starting utilization, outline | 48%, 1.6:1 | 48.08%, 179.712 x 112.320 um core; 54.15% final | run 008, `make utilization` | met |
| Scan chains | one domain each, at most 450 flops | 31 chains of at most 360 flops plus chain 31, shift simulation passes on the final database | run 008, `make scan-sim` | met |
| Controller pulses, glitch-free switching | one launch and one capture pulse | exactly 2 or 0 pulses in 24 captures, no edge near scan_en changes, final netlist | run 008, `make controller-sim` | met |
| No unknown control output after each reset | none | none, RTL and final netlist | `make reset-sim`, `make reset-sim-netlist` | met |
| Coverage, lines and branches | 90% | 99.15% and 98.5% | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20; six survivors listed in the RFA Specification, section 16 | sign-off `mutants` | met |
| Routing, DRC, LVS, electrical, clocks | SIGNOFF PASS | routing and LVS pass; 71 M7.W.2 in the GDS, 99 slew pins at SS, `tck_scan` without a tree, two ports without buffers, one gatesim item | run 008 | **open**, listed |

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

Closed: the RTL of all six units at full size with ALIGN_OFFSETS 16, frozen; the testbench with twelve runs,
coverage and mutants; the constraints of the three modes; the flow from synthesis to GDS with scan chains
stitched on the global placement, hand-built clock fronts, timing repair after the tree against port budgets
that follow the tree, and a grid whose rail stacks leave M3 open; the whole sign-off run on the routed block
(run 008); `make signoff` and `make handoff`; and the project's scan-shift, controller, reset, clock, power,
SLVT and utilization scripts, all passing on the final database.

Open, in `signoff/pending` with figures and causes: hold in shift mode at the chain inputs and the ingress
inputs, output hold at `scan_out[31]` and `scan_out[30]`, three hold endpoints at FF in func and capture
mode, slew on two nets, the missing `tck_scan` tree and port buffers, the M7 width of the macro grid's via
stacks, and the scan run of the bench on the final netlist. The next step is an ECO round on the routed
database for the hold and slew misses, with the flow SDC, the `tck_scan` branch and the macro grid changed
for the next full run. The 4 x 100GbE latency margin is 0.2 cycles. The line-down power run takes the line
down at a frame end, so a loss of line mid-frame with partial words left in the gearbox and staging is not
exercised by it. Run 008 was made with 6 threads up to global routing and 14 in detailed routing, while
`make signoff` pins 8, so its rebuild can differ from run 008 in detail. CI (`make ci`) was run on a clean
copy of the tree before landing.
