# Chalumeau-TBR

Chalumeau-TBR is the NR downlink transport-block reassembly engine of a 5G
handset modem. It takes the hard decisions of four LDPC decoders, strips each
code block's CRC24B and filler, checks the code-block and transport-block
CRCs, reassembles the transport blocks in SRAM and writes them to system
memory over a 256-bit AXI4 master, with verdict and data descriptors pushed to
layer 2. It is built in ASAP7 at 1.0 GHz as four identical hardened slices
(`tbr_slice`, one per decoder) under a top (`tbr_top`) that holds the
descriptor scheduler, the DMA gather and the register port.

![tbr_top routed (commit 6d09b59): four slices in a row under the 70 um north strip, the router's violations in the gather at the strip's centre](runs/tbr_top_route.png)

The design is not signed off. Both levels are routed to GDS and have had a
whole sign-off run. The slice (runs/2026-12-23-slice-rebuild.rst, commit
`a48087a`) passes setup (+5.1 ps), hold (+11.5 ps), the clock checks (port
skew 48.0 ps, clock slew 49.4 ps), electrical, structure, crossings,
equivalence, power and the bench, while the router's violations, DRC faults
and LVS shorts stay at the slot table's pin edge, the IR drop at the table
is over the slice's share and the mutants miss by one. The top
(runs/2026-12-23-top-signoff.rst, commit `6d09b59` on the slice views of
`6cf349c`) reached GDS with 15,641 router violations after six passes: its
global route left 5,873 overflow at the west staging SRAM's column, where
all but 10 of signoff's 16,129 router violations and all but one DRC fault
lie, and its repair
stage stopped on a tool error (RSZ-0074), so the final stage ran on the
detailed route. Its sign-off run reads -146.8 ps setup (scan inputs into
slice 3) and -47.1 ps hold, 3.79% IR drop against 2.25%, and 166 ps of port
skew. Every open sign-off item stands in [signoff/pending](signoff/pending)
with its figure. The top has since been rebuilt at `a48087a` to global
route (scan inputs out of func setup, test_mode buffered, a repair stage
that no longer rebuffers), whose first route overflowed by 3,805 in the
gather, against 298 for the placed database. The scan chains, stitched one
clock net at a time, had 112.7 mm of links. Since `790e219` the top orders
each domain's flops as one group along narrow columns (24.2 mm of links),
and the first route of its tree stage overflows by 1,265. The tree's branches
differ by up to about 100 ps at FF, so the new chains need far more hold
cells (10,662 in the tree stage, which stopped at -74.8 ps)
(runs/2026-12-23-top-scan-order.rst). The slice was built again at
`790e219` with the same netlist, views and sign-off figures. On a new
machine both levels were rebuilt from synthesis under make at `2f1582a`,
with the same figures up to the top's first global route, and the top's
global-route stage then stopped on a congestion error in its incremental
route after three hours, which `4762a1d` mends. Run again with it on the
slice views of `10d6ed6`, the top's first global route overflowed by 9,854
in the gather (runs/2026-12-24-rebuild.rst). Since `26d48dc` the gather channel between
the staging SRAMs is 90 um wide, not 50: the first global route of the
top's global-route stage overflows by 57, the stage takes an hour, and
detailed routing ends with 824 violations after six passes, but the repair
stage stops with no pin access for one flop (DRT-1231), so this top has no
GDS yet (runs/2026-12-24-top-gather-channel.rst). Since `10d6ed6` the slice's
synthesis maps register arrays word by word and keeps every flop, so that
signoff's RTL comparison pairs each register with its own. The slice
laid out from that netlist passes the comparison, with the same open items
otherwise (runs/2026-12-24-slice-rtl-pairing.rst).

The RTL was frozen at commit `3471806`. After freeze an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. Commits `3a96b0e`, `cdf5e2b`, `7ca0462`, `6d23acd`, `210f843` and
`347dd46` changed the top's gather, AXI write and register block for its
placed timing report and signoff's size check, and `62c369b` registers the
AXI write response at the port for the placed top's worst path, each with
its reason. The
ports keep their protocol and the register map, and the bench passes at 490
sustained beats per 1,000 cycles.

## Targets and measured results

Slice figures come from the slice flow of commit `a48087a` to GDS and
views and from signoff's whole run on them, and where a row names
`10d6ed6`, `62c369b` or `1663679`, from that commit's flow and whole run
(the run of `10d6ed6` is the last with `--record`). Top figures
come from the top flow of commit `6d09b59` on the routed views of the slice
of `6cf349c` (identical to those of its rebuild at `20129a5`), through
detailed routing, the final stage on the detailed route and signoff's whole
run, and earlier from `66c607f` and `c151aed`. All ran from 2026-12-21 to
2026-12-23 ([runs/index.rst](runs/index.rst)). Slack before the clock tree is
with ideal clocks. Function figures come from signoff's bench, coverage and
mutation checks of the top on commit `6d09b59` and of the slice on
`a48087a`, and from the bench's runs at seeds 1 to 3 on `62c369b`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack >= 0 at sign-off | slice: +2.4 ps in signoff's whole run on 10d6ed6 (+5.1 ps on a48087a and 2f1582a); top: -146.8 ps in signoff's whole run on 6d09b59 (546 endpoints), the worst scan_in[17] into slice 3, a scan input timed at the functional clock over about 400 um, then gather paths; flat timing across both levels -176.9 ps (runs/2026-12-23-top-signoff.rst) | slice met; top open |
| Hold at FF, 8 ps | slack >= 0 at sign-off | slice +3.6 ps in signoff's whole run on 10d6ed6 (+11.5 ps on a48087a and 2f1582a), both modes; top -47.1 ps (241 endpoints, the gather's low_word registers) on 6d09b59, whose repair stage stopped on RSZ-0074 before its hold repair took effect | slice met, top open |
| reg_clk 250 MHz, asynchronous | crossings bounded and listed | signoff's crossings, sdc, constrained and exceptions checks pass on both routed levels (slice 62c369b, top 6d09b59) | met |
| Sustained input rate | >= 490 beats per 1,000 cycles | 490 at bench seed 1 on 347dd46 and in signoff's bench runs of both levels (210f843, 1663679); 486 to 492 at seeds 1 to 8 | met at the default seed, no margin |
| Verdict latency | <= 13 cycles | at most 11 over 36 runs (seeds 1 to 3) | met in simulation |
| Slice utilization | 46% routed | 43.6% on the routed slice of 10d6ed6 (`make layout-figures-slice`: 4,903 of 11,236 um2; 43.5% on a48087a) | open: 2.4 points under the plan, within the project check's band of 40 to 52% |
| Channels between slices | <= 12 um | 11.93 um | met in the floorplan |
| Die shape | about 2.2 : 1 | 493.5 x 234.9 um (2.10 : 1) since 22ca637; 2.21 : 1 with a 58 um strip, which overflowed global route by 48,163 after ten congestion iterations against 189 at 70 um (runs/2026-12-21-top-strip-height.rst) | open: below 2.2 to give the north strip room to route |
| Routing layers | slice M6, top M7, a third of M7 free | M7 stripes 8 um wide at 24 um pitch cover 33.54% of the die's width; one top clock net has M7 inside a stripe (`make layout-figures-top` on 6d09b59); the slice routes on M2 to M6 | open: one net in a stripe |
| SLVT share | <= 32% per level | slice 11.3% of routed cells (10d6ed6; 9.1% on a48087a), top 7.4% of routed cells (6d09b59) | met |
| Static IR drop | 0.75% slice, 2.25% top | slice VSS 1.21%, VDD 0.95% at the slot table (10d6ed6, unchanged since 1663679); top VSS 3.79%, VDD 3.64% (6d09b59), 5.00% added | open |
| Slice size, NUM_CONTEXTS 6 to 12 | about 24,000 cells | 31,211 placed cells at NUM_CONTEXTS = 6 (30,454 synthesized) | measured size, above plan |
| Top's own logic | about 15,000 cells | 48,521 synthesized (`tbr_top` alone, 347dd46), 44,880 without buffers and ties; 55,547 placed (22ca637) | measured size, above plan; signoff's size check passes (at most 45,000) |
| Whole design | about 111,000 placed cells and 24 SRAMs | 180,391 placed cells (4 x 31,211 + 55,547) and 24 SRAMs | measured size, above plan |
| Scan | full scan, chains per domain, shift simulated | slice 4 chains of 1,405 and 1,406 flops; top 3 core_clk chains and 1 reg_clk chain; shift simulated through all 20 chains of the routed top of 6d09b59 with four routed slice netlists (`make scan-shift-top`, 40,194 flops, PASS), and through the routed slice of a48087a (4 chains, 5,622 flops, PASS) | met |
| No control output unknown after reset | four-state simulation | slice and top pass on 6d23acd | met in RTL simulation |
| Bench, both levels | every run passes | 12 of 12 runs | met |
| Coverage | 90% of lines and branches | top 99.90% and 99.61% (210f843), slice 100% and 100% (1663679) | met, in CI |
| Mutants, tbr_top draw | 26 of 30; 14 of 20 in control | 28 of 30; 16 of 20 in control (210f843) | met |
| Mutants, tbr_slice draw | 26 of 30; 14 of 20 in control | 25 of 30 in signoff's whole runs on 1663679, ac85c11, 6cf349c and a48087a | open: the five survivors change no port output under the interface document (runs/2026-12-20-mutants.rst) |
| Bench on netlists | every run passes | slice: every run passes on the synthesized and the final netlist at signoff's three random starts and all ones (1663679, and again on 6cf349c), after the bench's reg_clk reset check was moved to the third edge (3a96b0e); top: signoff's gatesim passes 24 of 24 items on the final netlist of 6d09b59 | met |
| Routing, DRC, LVS | clean | slice: 823 router violations, 15 routing items with 127 M4 and 71 M5 shorts, 5 DRC rules broken, 12 LVS shorts, most at the slot table's pin edge (10d6ed6; 744 violations and 11 shorts on a48087a); top: 5,873 global-route overflow and 15,641 router violations after six passes, 2,312 DRC faults of 14 rules and 57 LVS shorts, all in the gather at the west staging SRAM's column (6d09b59); first global route of the tree stage of 790e219 1,265 overflow (3,805 on a48087a); top of 26d48dc (90 um gather channel): first global route 57 overflow, 824 router violations after six passes, no GDS since its repair stage stops on DRT-1231 (runs/2026-12-24-top-gather-channel.rst) | open |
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
| `make model` | the Murphi models of the slot protocol (outside CI) |
| `make slice-place`, `make top-place` | each level from RTL to a placed database under `build/` |
| `make slice-final`, `make top-final` | each level to its routed database, GDS and, for the slice, its views for the top |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks (hours, outside CI) |
| `make scan-shift-slice`, `make scan-shift-top` | a pattern shifted through every scan chain of a netlist (`-bad` twins must fail) |
| `make fourstate` | Icarus four-state simulation of both levels after reset (`fourstate-bad` must fail) |
| `make layout-figures-slice`, `make layout-figures-top`, `make flat-timing` | utilization, channels, SLVT, M7 blockages, skew, IR split and flat timing (`-bad` twins must fail) |

`make test` runs three lanes side by side (the slice's checks with the
unit benches, the top's checks, and the flow). On a fresh clone of commit
`21212c2`, with an empty HOME, on eleven cores (the slice flow on eight of
them) while another build used the other four, it passed its 8 steps in 33
minutes, most of it signoff's mutation and coverage checks of each level at
three cores each. Since `a7aec10` each of those two lanes takes half the
cores less one, and CI passed on the landing of `21db7bf` in 1,067 s (about
18 minutes). On a fresh clone of `9e9ca33` with an empty HOME, on eight
cores while a top build used four others, it passed in 1,423 s (about 24
minutes), and CI passed on the landing of `917813f` in 1,263 s (about 21
minutes). The project aims at 20.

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
