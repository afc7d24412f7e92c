# Chalumeau-TBR

Chalumeau-TBR is the NR downlink transport-block reassembly engine of a 5G
handset modem. It takes the hard decisions of four LDPC decoders, strips each
code block's CRC24B and filler, checks the code-block and transport-block
CRCs, reassembles the transport blocks in SRAM and writes them to system
memory over a 256-bit AXI4 master, with verdict and data descriptors pushed to
layer 2. It is built in ASAP7 at 1.0 GHz as four identical hardened slices
(`tbr_slice`, one per decoder) under a top (`tbr_top`) that holds the
descriptor scheduler, the DMA gather and the register port.

![tbr_top routed (commit 13c88a4): four slices in a row under the 70 um north strip, with the M7 blockage stripes drawn over the die](runs/tbr_top_route.png)

The design is not signed off. Both levels are routed to GDS under make and
have had a whole sign-off run. The slice (runs/2026-12-24-slice-rtl-pairing.rst,
`10d6ed6`) passes setup (+2.4 ps), hold, the clock checks, electrical,
structure, crossings, equivalence, power and the bench. Its router faults,
DRC faults and LVS shorts stay at the slot table's pin edge, its IR drop at
the table is over the slice's share, and the mutants miss by one. The top
(runs/2026-12-24-top-repair-access.rst, `13c88a4`, with a 90 um gather
channel since `26d48dc`) reads -150.2 ps setup on 65 endpoints and -2.7 ps
hold, 725 router violations and 81 LVS shorts in one box below the west
staging SRAM, 59.8 ps port skew, 5.40% IR drop against its 2.25% share, and
45,061 cells against the size limit of 45,000. The routed top shifts a
pattern through all 20 chains. With `13c88a4` the slice's repair stage
changes as well. The slice built again with it has the same views but
misses setup by 0.7 ps. The top's figures rest on the earlier slice.
The slice's hand-off views in use were written without the routed wires,
so the top's figures above time the slices optimistically. `5098a85` mends
the view stage, and timed with its views the same top also misses output
setup by 122 ps and hold by 11.4 ps at the slices' pins. The top has not
been rebuilt on them. Every open item stands in [signoff/pending](signoff/pending) with its
figure, and [runs/index.rst](runs/index.rst) keeps the history of the runs.

The RTL was frozen at commit `3471806`. After freeze an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. Commits `3a96b0e`, `cdf5e2b`, `7ca0462`, `6d23acd`, `210f843` and
`347dd46` changed the top's gather, AXI write and register block for its
placed timing report and signoff's size check, and `62c369b` registers the
AXI write response at the port for the placed top's worst path, each with
its reason. The
ports keep their protocol and the register map.

## Targets and measured results

Slice figures come from the slice flow of commit `a48087a` to GDS and
views and from signoff's whole run on them, and where a row names
`10d6ed6`, `62c369b`, `1663679` or `13c88a4`, from that commit's flow and
whole run (the run of `10d6ed6` is the last with `--record`). Top figures
come from the top flow of commit `13c88a4` on the routed views of the slice
of `10d6ed6`, to GDS under make, from signoff's whole run with `--record`
and from the project's own checks on it, all on 2026-12-24, and where a row
names an earlier commit, from that commit's runs
([runs/index.rst](runs/index.rst)). Slack before the clock tree is with
ideal clocks. Function figures come from signoff's bench, coverage and
mutation checks of the top on commit `13c88a4` and of the slice on
`a48087a`, and from the bench's runs at seeds 1 to 3 on `62c369b`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at sign-off | slice: +2.4 ps in signoff's whole run on 10d6ed6 (+5.1 ps on a48087a and 2f1582a), -0.7 ps (one clock-gate enable) on the slice built again with the repair stage of 13c88a4; top: -150.2 ps in signoff's whole run on 13c88a4 (65 endpoints, TNS -1.166 ns), the worst u_queue.count[5] into the queue SRAMs' write data, then the W register and the AXI response (-146.8 ps with 546 endpoints on 6d09b59); flat timing across both levels -150.2 ps (runs/2026-12-24-top-repair-access.rst) | slice met in the main build; top open |
| Hold at FF, 8 ps | slack >= 0 at sign-off | slice +3.6 ps in signoff's whole run on 10d6ed6 (+11.5 ps on a48087a and 2f1582a), both modes; top -2.7 ps (3 endpoints, u_reg_block.acc_addr[1] to op_addr[8]) in both modes on 13c88a4; flat timing across both levels -18.7 ps (168 endpoints, decoder inputs into the slices) (runs/2026-12-24-top-repair-access.rst) | slice met, top open |
| reg_clk 250 MHz, asynchronous | crossings bounded and listed | signoff's sdc, constrained and exceptions checks pass on both routed levels (slice 10d6ed6, top 13c88a4); the crossings check passes on the slice, and on the top of 13c88a4 since the scan inputs' entry was added after its whole run (`--only crossings`) (runs/2026-12-24-top-repair-access.rst) | met |
| Sustained input rate | >= 490 beats per 1,000 cycles | slowest slice 490.0 at the worst of seeds 1 to 12 (seed 5), each over at least 120,000 cycles (`make sustained` on c0b2942, runs/2026-12-25-sustained-window.rst) | met, no margin |
| Verdict latency | <= 13 cycles | at most 11 over 36 runs (seeds 1 to 3) | met in simulation |
| Slice utilization | 46% routed | 43.6% on the routed slice of 10d6ed6 (`make layout-figures-slice`: 4,903 of 11,236 um2; 43.5% on a48087a) | open: 2.4 points under the plan, within the project check's band of 40 to 52% |
| Channels between slices | <= 12 um | 11.93 um | met in the floorplan |
| Die shape | about 2.2 : 1 | 493.5 x 234.9 um (2.10 : 1) since 22ca637; 2.21 : 1 with a 58 um strip, which overflowed global route by 48,163 after ten congestion iterations against 189 at 70 um (runs/2026-12-21-top-strip-height.rst) | open: below 2.2 to give the north strip room to route |
| Routing layers | slice M6, top M7, a third of M7 free | M7 stripes 8 um wide at 24 um pitch cover 33.54% of the die's width, and no top signal wire lies in a stripe (`make layout-figures-top` on 13c88a4); the slice routes on M2 to M6 | met |
| SLVT share | <= 32% per level | slice 11.3% of routed cells (10d6ed6; 9.1% on a48087a), top 6.4% of routed cells (13c88a4) | met |
| Static IR drop | 0.75% slice, 2.25% top | slice VSS 1.21%, VDD 0.95% at the slot table (10d6ed6, unchanged since 1663679); top VDD 5.40% at u_slice1 and VSS 5.12% at u_slice0 (13c88a4), 6.62% added (runs/2026-12-24-top-repair-access.rst) | open |
| Slice size, NUM_CONTEXTS 6 to 12 | about 24,000 cells | 31,211 placed cells at NUM_CONTEXTS = 6 (30,454 synthesized) | measured size, above plan |
| Top's own logic | about 15,000 cells | 48,572 synthesized (`tbr_top` alone, 26d48dc), 45,061 without buffers and ties; 75,534 routed with the tree and delay cells (13c88a4) | measured size, above plan; signoff's size check fails (45,061 against at most 45,000, runs/2026-12-24-top-repair-access.rst) |
| Whole design | about 111,000 placed cells and 24 SRAMs | 180,391 placed cells (4 x 31,211 + 55,547) and 24 SRAMs | measured size, above plan |
| Scan | full scan, chains per domain, shift simulated | slice 4 chains of 1,405 and 1,406 flops; top 3 core_clk chains and 1 reg_clk chain; shift simulated through all 20 chains of the routed top of 13c88a4 with four routed slice netlists (`make scan-shift-top`, 40,245 flops, PASS), and through the routed slice of the main build (10d6ed6, 4 chains, 5,634 flops, PASS on 44abb30) | met |
| No control output unknown after reset | four-state simulation | slice and top pass on the RTL of 44abb30 (`make fourstate`) | met in RTL simulation |
| Bench, both levels | every run passes | 12 of 12 runs | met |
| Coverage | 90% of lines and branches | top 99.90% and 99.61% (210f843), slice 100% and 100% (1663679) | met, in CI |
| Mutants, tbr_top draw | 26 of 30; 14 of 20 in control | 28 of 30; 17 of 20 in control (13c88a4; 16 of 20 on 210f843) | met |
| Mutants, tbr_slice draw | 26 of 30; 14 of 20 in control | 25 of 30 in signoff's whole runs on 1663679, ac85c11, 6cf349c and a48087a | open: the five survivors change no port output under the interface document (runs/2026-12-20-mutants.rst) |
| Bench on netlists | every run passes | slice: every run passes on the synthesized and the final netlist at signoff's three random starts and all ones (1663679, and again on 6cf349c), after the bench's reg_clk reset check was moved to the third edge (3a96b0e); top: signoff's gatesim passes 24 of 24 items on the final netlist of 13c88a4 | met |
| Routing, DRC, LVS | clean | slice: 821 router violations, 5 DRC rules broken, 12 LVS shorts, most at the slot table's pin edge (10d6ed6); top of 13c88a4 (90 um gather channel since 26d48dc): first global route 57 overflow, 739 router violations after seven passes (725 in signoff's count, 718 in one box below the west staging SRAM), 135 DRC faults of 7 rules in the windows drawn and 81 LVS shorts at those faults (runs/2026-12-24-top-repair-access.rst); 15,641 router violations, 2,312 DRC faults and 57 shorts on 6d09b59 | open |
| ECOs and hand-off | both revisions signed off | not started | open |

## Using the repository

The project needs these tools, all on the `chip` machine image: the
installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and, for the protocol models, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: `make test` |
| `make test` | unit benches, signoff's lock, design, bench, mutation and coverage checks of both levels, the slice flow to placement, `signoff run --early` on both levels, the floorplan check |
| `make unit` | unit benches of the packer, the slice and the top |
| `make bench` | the top-level bench, every run (`RUN=name`, `BENCH_SEED=n`) |
| `make sustained` | the workload run over a 120,000-cycle window at seeds 1 to 12, with the slowest slice at the worst seed (`SEEDS=...`, outside CI) |
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make slice-place`, `make top-place` | each level from RTL to a placed database under `build/` |
| `make slice-final`, `make top-final` | each level to its routed database, GDS and, for the slice, its views for the top |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks (hours, outside CI) |
| `make scan-shift-slice`, `make scan-shift-top` | a pattern shifted through every scan chain of a netlist (`-bad` twins must fail) |
| `make fourstate` | Icarus four-state simulation of both levels after reset (`fourstate-bad` must fail) |
| `make layout-figures-slice`, `make layout-figures-top`, `make flat-timing` | utilization, channels, SLVT, M7 blockages, skew, IR split and flat timing (`-bad` twins must fail) |

`make test` runs three lanes side by side (the slice's checks with the
unit benches, the top's checks, and the flow). On a fresh clone of
`1f9a5bd` with an empty HOME, on the machine's 15 cores with nothing else
running, `bash .ci/run` passed its 8 steps in 1,332 s (about 22 minutes),
most of it signoff's mutation and coverage checks of each level. CI passed
on the landing of `3a85508` in 1,272 s. The project aims at 20 minutes.

Make `build/` a link to a folder outside the checkout if you want results to
survive a fresh checkout; a stage runs again only when the content of its
inputs changes.

## Documents

* [doc/specification.rst](doc/specification.rst): the specification, with
  floorplan, clocking, sizes and margins.
* [doc/interface.rst](doc/interface.rst): ports, registers, descriptors and
  the rules that verification checks.
* [doc/design_review.rst](doc/design_review.rst): the review findings and
  what covers each.
* [doc/model_checking.rst](doc/model_checking.rst): the Murphi models.
* [doc/integration.rst](doc/integration.rst): notes for chip integration.
* [runs/index.rst](runs/index.rst): the runs and their records.
* [signoff/pending](signoff/pending): every open sign-off item with its
  figure.
