# pika-ces

pika-ces is a four-circuit DS3/E3 circuit-emulation SAR. Each circuit's octets, taken from a byte-wide tributary bus, are
protected by a Reed-Solomon (128,124) long interleaver and carried in AAL1 cells on a UTOPIA Level 2 PHY port; in the other
direction one shared errors-and-erasures decoder corrects the received matrices in place, and an adaptive clock recovery
loop per circuit paces the octets back onto the bus. The chip, `ces_chip`, is one flat level with 96 pads and twelve
1024x64 SRAMs, in IHP SG13G2 at 104 MHz.

![Routed chip](runs/routed.png)

The picture is the final database of run release-8 (RTL of 4822190 and release-5's placement, ECO of 753988a): macros
grey, pads and bond pads dark and light grey, registers coloured by unit (circuits 0 to 3 red, orange, green, blue;
decoder purple; UTOPIA pink; tributary cyan; register file and BIST olive), other cells light grey. The UTOPIA group in
the east margin is the transmit cell slots. `scripts/layout_picture.py` draws it.

## Status

**The chip is not signed off.** Release 1.0 is run release-5 (runs/release.rst) at commit 7fe2f3d: `make signoff
FLOW_CORES=8 RECORD=1` in a fresh clone, with synthesis to placement built at 4822190 (the flow changes between 4822190
and 7fe2f3d reach no stage before the clock trees). The flow built the chip to GDS with seal ring and fill, and sign-off's
routing and parasitics checks passed the ECO's database before the GDS was streamed. The full sign-off run of `make
signoff` was stopped with the session that started it; the same command (`signoff run signoff/ces_chip.toml --out
build/signoff/full -j 8 --record`) was then run again on the same results in the same clone, followed by `make checks`,
`make handoff` and `make release-bars`, as `make signoff` and the release steps run them.

Sign-off verdict of release 1.0: `SIGNOFF OPEN ces_chip (not signed off): 27 passed; open: slack, clocks, electrical;
not applicable: frozen, levels, faults, record`. The record check is N/A because the run wrote its 18 figures to
runs/signoff.csv (`--record`, since the synthesized netlist moved by more than 5% from the last record). The project's
own checks: CHECKS PASS. `make release-bars` (sign-off with `--release`): SIGNOFF FAIL, with slack, clocks and
electrical failed and 28 checks passed.

Open at release 1.0, each in signoff/pending with its figure:

- slack: setup at the slow corner misses on 14 of 15,540 endpoints (-1.580 ns, 7.76 ns in all; the worst a UTOPIA input
  into `u_utp_tx.parity_bad_q`, the core clock's worst -0.657 ns on circuit 3's bank 1 link request register);
  `utp_rx_clav` misses its output budget by 0.072 ns; shift hold misses by 0.025 ns on one scan input at the fast corner.
- clocks: UTOPIA port register arrivals spread 0.942 ns against 0.909 ns; 15 of 12,884 register clock pins slower than
  150 ps at the typical corner (worst 1,215 ps).
- electrical: 233 slew and 97 capacitance pins over at the slow corner, 6 and 31 at the typical, 0 and 15 at the fast.

Run release-8 (runs/release.rst) is the newest build. It takes release-7's routed database, which holds HEAD's flow
after the clock trees (channel trees for the UTOPIA and tributary clocks, a third balancing version, the UTOPIA outputs'
source buffer beside the logic, the last global-route overflow kept for the detailed router), through the ECO of
753988a, which first swaps cells on the extracted wires (runs/eco.rst): delay cells that earlier hold repairs had put on
paths that now miss setup become buffers, drivers over their slew or capacitance limit and cells on paths still missing
setup take a larger drive. Sign-off of slack, clocks and electrical on release-8's ECO database (`--only
slack,clocks,electrical`, SIGNOFF PARTIAL) reads:

- slack: setup misses at the slow corner on 2 of 15,539 endpoints (-0.147 ns, 0.223 ns in all, circuit 3's bank 0 and
  bank 1 link `skid_data[41]` from the decoder's write data); hold, recovery and removal are met at every corner in both
  modes (worst hold +0.043 ns fast), and every UTOPIA, tributary and SPI budget is met.
- clocks: the UTOPIA port registers lie up to 1.210 ns from the clock's mean arrival at the slow corner (96 of 128 over
  0.909 ns; in shift 1.209 ns against 1.2 ns); 3 of 12,884 register clock pins are slower than 150 ps at the typical
  corner (worst 461 ps).
- electrical: 88 slew and 6 capacitance pins over at the slow corner, 3 and 6 at the typical, 0 and 3 at the fast.

The full sign-off run of release-8's `make signoff` (`--record`, 8 threads, 80 min) ended `SIGNOFF OPEN ces_chip (not
signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, levels, faults, record`, with the same
slack, clocks and electrical figures. Among its passed checks: DRC with no marker in 591 rules and density, LVS (412,868
instances, 85,633 nets, 84 ports), antennas, routing, IR at the workload's peak (261.2 mW) VDD 1.062% and VSS 0.818%
against 1.6%, and 7.89 m of wire. It wrote its figures to runs/signoff.csv, which now holds release-8's record. The
project's own checks (`make checks`) on release-8 ended CHECKS PASS; the rows marked 'own checks' are release-8's. Release-8 is not signed off, and release 1.0 stays release-5, whose hand-off was
built. HEAD also moves the
UTOPIA clock gates beside their registers in the tree stage (404965f, runs/clock_groups.rst), which no routed run holds
yet.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 104 MHz, slow corner, 0.3 ns uncertainty, 5% derates | sign-off setup WNS -0.147 ns, TNS -0.223 ns (2 of 15,539 endpoints, circuit 3's bank 0 and bank 1 link `skid_data[41]`); +1.90 ns typical, +2.71 ns fast; shift +4.94 / +10.73 / +13.68 ns | release-8 (slack check only); release 1.0 (release-5): -1.580 ns on 14 endpoints |
| Hold at every corner, both modes | func +0.055 ns slow, +0.046 ns typical, +0.043 ns fast; shift +0.055 ns slow, +0.046 ns typical, +0.043 ns fast; recovery and removal met | release-8 (slack check only); release 1.0: shift -0.025 ns fast on one scan input |
| UTOPIA 33 MHz, 19.7 ns in and out, 9.5 pF | every input and output budget met at every corner; UTOPIA port registers up to 1.210 ns from the clock's mean arrival at the slow corner, against 0.909 ns (96 of 128 over) | release-8 (slack and clocks checks); release 1.0: `utp_rx_clav` -0.072 ns, five transmit-side input registers down to -1.580 ns, port skew 0.94 ns |
| UTOPIA clock insertion at most 3.5 ns, plan about 2.0 ns | 1.567 to 3.257 ns at the slow corner, 0.753 to 1.520 ns at the fast, over 970 register clock pins (clock report, extracted parasitics); `spi_miso` and `irq_n` on the west branch 0.58 ns from the port at the slow corner | own checks on release-8 |
| Tributary 38.88 MHz, 11.6 ns in and out | met; worst tributary output `trib_drop_data[0]` +4.72 ns at the slow corner | release-5 |
| SPI and static pins, 4.8 ns | met; `spi_miso` register +0.89 ns at the slow corner; `irq_n` +2.71 ns at the fast | release-5 |
| Decode: service cycles x width / 8 <= 1,000 | 842 (1,684 cycles at width 4, measured at the ports, an upper bound) | release-5 (sign-off's goals) |
| About 32,000 cells | 57,178 logic cells without buffers at first synthesis (width 4); 65,109 cells without buffers and ties, 131,820 in all, in release-5's synthesized netlist (size check: at most 96,000) | synth-count; release-5 |
| Square core, 52% utilization | die 3,724.32 um, core 3,005.28 x 3,005.10 um; 52.9% in cells and macros after routing (1.61 mm2 of cells) | release-8 |
| Circuits beside their macro rows (plan) | not met for circuits 0 and 3: 57.7% of circuit 0's cell area and 54.9% of circuit 3's lie in the middle channel, a mean 529 and 513 um from their pin edges (circuits 1 and 2, whose pin edges face the middle channel: 171 and 128 um); channel densities north 13.8%, middle 53.4%, south 5.5% (`make placement-report`) | release-5 |
| Eight scan chains through the UTOPIA data pads | eight chains: six on core_clk (1,918 to 1,919 flops), one on utp_clk (970), one on trib_clk (403); the scan shift simulation shifts 79,228 bits over five patterns with no error (1,118 s), and no control output is unknown after reset | own checks on release-8 |
| Self-checking bench, at most twelve runs under 40 s | 16 of 16 items pass | release-5 (sign-off's bench) |
| Coverage 90% of lines and branches | 97.9% of lines, 96.5% of branches | release-5 |
| Mutants | 28 of 30 caught in the main draw (26 needed), 19 of 20 in the control draw | release-5 |
| Memory BIST | `make bist-netlist` on release-5's routed netlist: 12 of 12 memories pass, one at a time with the circuit in reset, read over SPI and `irq_n` (3,110 s beside a sign-off run); `make bist-netlist-bad` on the same netlist: only memory 7, whose read bit 13 is held, fails, with BIST_STATUS FAIL (2 of 3 memories pass, 34 min) | release-5 netlist |
| Static IR drop 2% per rail at 1.25 x peak (1.6% at the workload's peak) | sign-off at the workload's peak (261.2 mW): VDD 1.062% (worst beside a core clock leaf buffer of the middle channel at (1336.1, 1579.5) um), VSS 0.818%, fed at the five supply pads of each rail; at 1.25 x peak that is 1.33% and 1.02% | release-8 |
| Supply current density, 60% of the LEF's DC limit at 1.25 x peak | passes on sign-off's own solve of release-8, its currents times 1.25: worst TopMetal2 at 59.4% of the derated limit (a pad entry strap of `u_pad_vdd_4`, 0.6 points from the limit), Metal1 51.3%, Metal5 37.7%, Via1 to Via4 28.2%, TopVia2 23.1%, TopMetal1 22.2%, TopVia1 19.2% (runs/supply.rst describes the check) | own checks on release-8 |
| Slew, capacitance, fanout | 88 slew and 6 capacitance pins over at the slow corner (worst `_119365_/B1` at 4.68 ns against 2.51 ns, delay cell `hold14533` at 466 fF against 300 fF), 3 and 6 at the typical, 0 and 3 at the fast; fanout passes | release-8 (electrical check); release 1.0: 233 and 97 at the slow corner |
| Register clock pins 150 ps at typical | 3 of 12,884 over, worst 461 ps (circuit 3's bank 0 link `skid_data[38]`) | release-8 (clocks check); release 1.0: 15, worst 1,215 ps |
| DRC, LVS, antennas, routing | DRC: no marker in the kit's 591 main and density rules (1,061 Pad.fR markers inside the kit's I/O cell are noted and not counted; the extra rules are not run, see Open); LVS passes (412,868 instances, 85,633 nets, 84 ports); antennas pass; routing: 0 of 84,699 signal nets open, 0 shorts, 0 rule markers, 7.89 m of wire | release-8 |
| Power | 261.2 mW at the typical corner over the workload's window (sign-off's power check) | release-8 |

This is a flat chip, so there is no timing across levels to add up. The specification's routing bound is TopMetal2,
since the chip's ports are its bond pads on TopMetal2; signal wires stay on Metal1 to Metal5, which the floorplan check in
CI holds (`make check-floorplan`, its item 'signal layers').

## Open

- Sign-off: release 1.0 (release-5) ends SIGNOFF OPEN, with slack, clocks and electrical open as listed above. Release
  1.0 is therefore not signed off. `make release-bars` (`signoff run --release`, its own --out) on release-5 ended `SIGNOFF FAIL ces_chip (not signed off): 28 passed; failed: slack, clocks, electrical; not
  applicable: frozen, levels, faults` (81 min): under `--release` the pending rows cover nothing, and the record check
  passed 20 of 20 against the figures that the full run wrote.
- Setup on release-8: 2 endpoints at the slow corner (-0.147 ns), circuit 3's link `skid_data[41]` of banks 0 and 1.
  After the ECO's cell swaps they had 0.05 ns or more, and the incremental route and the hold repair after the swaps
  took 0.2 ns from them. The ECO does not swap again after its route. Release 1.0 (release-5) misses on 14 endpoints
  (-1.580 ns, the UTOPIA transmit-side registers behind the UTOPIA inputs and circuit 3's link request registers) and
  `utp_rx_clav` by 0.072 ns.
- HEAD's clock trees (runs/clock_groups.rst): the four UTOPIA receive slot groups stay 0.46 to 0.51 ns after the middle
  channel at the tree, since no net on their side of the macro rows is early enough and a gate may not take one across;
  the middle channel's own tree spreads its registers over about 0.5 ns, which was not worked on; the channel feeds cross
  the macro rows by design, and their global routes can still run three times their half-perimeter.
- Global route needs 28 to 30 extra rounds, and four runs ended them with one Metal3 overflow left on one net whose
  repeater stands in the 60 um gap beside the first macro column. HEAD keeps that overflow for the detailed router, in
  the incremental routes after the repairs as well (release-6 stopped there with GRT-0116 after 1 h 50 min). The gaps
  between macro columns carry all the traffic between channels, and the placer puts cells in them despite their soft
  blockages.
- The repair of global route takes 60 to 95 minutes (repair_design about 34 minutes, then setup and hold), which makes a
  release about five and a half hours long.
- Hold on release-8 passes at every corner in both modes (+0.043 ns worst). Release 1.0 misses in `shift` on one
  endpoint at the fast corner (-0.025 ns).
- The ECO adds no buffer for slew, capacitance or setup, since on trial eco-4 its repairs lost 1.1 ns of setup to new
  buffers sized without their wires. It swaps cells instead (runs/eco.rst). A trial with `repair_design` after the swaps
  (`ECO_REPAIRS="design hold"`, 97 buffers in 129 nets) was stopped in its antenna rounds for time and gave no figure.
  The guard still refuses a result that is worse in worst setup by any amount (release-3, release-7).
- Electrical on release-8: 88 slew and 6 capacitance pins over at the slow corner. The capacitance misses are delay cells
  of the earlier hold repairs on long nets (`hold14533` at 466 fF against 300 fF), which have no larger drive, and one
  gate (`_119364_`, 471 fF in shift), whose load also makes the worst slew (4.68 ns against 2.51 ns). The reset
  distribution was not designed as its own tree. Release 1.0 has 233 slew and 97 capacitance pins over.
- Clocks on release-8: the UTOPIA port registers lie up to 1.210 ns from the clock's mean arrival (96 of 128 over
  0.909 ns), since the transmit slot gates stood 1.2 mm from their registers (runs/clock_groups.rst). HEAD places them
  beside their registers in the tree stage (404965f), which a tree-stage trial put at 0.642 ns with placement
  parasitics, not yet routed. 3 of 12,884 register clock pins are slower than 150 ps at the typical corner (worst
  461 ps). Release 1.0: 0.94 ns, and 15 pins (worst 1,215 ps); its UTOPIA insertion reaches 3.247 ns at the slow corner,
  within 3.5 ns but well over the plan's 2.0 ns.
- Supply current density: TopMetal2 at a pad entry strap reaches 59.4% of the derated limit on release-8 (59.6% on
  release-5, 56.1% on release-3), 0.6 points from the 60% bar, while sign-off's power figure rose from 247.6 mW on
  release-3 to 261.2 mW.
- Circuits 0 and 3 keep 55 to 58% of their cell area in the middle channel (release-5), against the plan's circuits
  beside their macro rows; unit fences cost 4 ns of placed setup (runs/place_fences.rst).
- DRC: the kit's extra rule set is left out (`extra_rules = false` in signoff/ces_chip.toml), as sign-off leaves it out of
  a release of over 10,000 cells. Its front-end part reads the memories flat and never finished on this chip (over 100
  minutes on one thread); its other parts ran on eco-2 and found only the 7 minimum-area markers of that run's open trunk
  nets.
- The hand-off of release 1.0 was built from the release clone with runs/signoff.csv modified by the run's `--record`
  (its manifest says `tree_dirty`, with that one file); the file is committed here as the record.
- The two surviving mutants have no effect that the specification makes visible at the ports (a reassembly state
  register loaded while idle, and the first stage of the core-side UTOPIA reset synchronizer). The bench cannot see the
  copy of a cell into its UTOPIA slot, so the resets in mid-fill are placed from the add octet that makes the cell due, and
  whether a cell already complete in the slot is still sent is not checked. UTP_PARITY's saturation at 0xFFFF is not tested
  (65,535 parity cells would take about 60 ms of simulation).
- Supply: IR and current density come from one solve, sign-off's (runs/supply.rst). The records of release-2 and of
  trial wire-rc-1 in runs/ quote the project's earlier second solve, whose layer resistances were the flow's and not the
  technology LEF's.
- The field and generator polynomials are the ones the specification gives for ITU-T I.363.1's RS(128,124) code (field
  x^8 + x^7 + x^2 + x + 1, roots alpha^120 to alpha^123); no copy of the recommendation was at hand to check them against.
- The decode figure is measured at the ports and so is an upper bound; the chip has no port-visible decode-done event.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review, the integration notes and the generated pin list |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking top-level testbench, and the BIST bench for the final netlist |
| `model/` | the Python reference model and its vector writer; `model/murphi/` the protocol models |
| `tests/` | unit tests of the RTL, model tests, vectors (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | ORFS configuration and the project's hooks: floorplan, power grid, scan stitch, placed repair, clock trees, routing, ECO, fill |
| `scripts/` | lint, unit-test runner, floorplan check, layout picture, placement report, hand-off views, pin list, supply report, and the project's own checks |
| `mk/` | make targets of the project's own checks, the hand-off and BIST on the netlist |
| `signoff/` | the sign-off configuration and its locked limits |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as
signed off. `make model` needs the Debian package `rumur`.

## Build and test

The test command, which CI runs on every landing (CI passes `NUM_CORES=7`):

    make test

It lints the RTL, runs the unit and model tests, and runs `signoff run signoff/ces_chip.toml --only
lock,design,bench,coverage,mutants`. Open items stand in signoff/pending. Beside it, on eight more cores, CI places the
chip to global placement with the scan chains stitched, legalizes that database alone (`scripts/legalize.tcl`), and runs
the floorplan and scan check, the same check on a flipped macro (which must fail), and `signoff run --early` on it
(`make ci-flow`, with `FLOW_CORES=8`). CI took 18 min 33 s on a clean clone of 3590feb with an empty HOME, while a
sign-off run of eight threads and a global route shared the machine.

    make ci-flow

Other targets:

| Target | What it does |
|---|---|
| `make synth-count` | first-synthesis size at decoder widths 4, 8 and 16 |
| `make place`, `make cts`, `make route`, `make gds` | the flow's stages; `gds` ends with the seal ring and fill, after the ECO and its gate |
| `make signoff` | everything to GDS, then `signoff run signoff/ces_chip.toml` in both modes, the pin list for its comparison, and `make checks` (outside CI, about 5.5 hours at eight threads on release-5) |
| `make signoff RECORD=1`, `make release-bars` | the same, writing runs/signoff.csv in place of comparing it (after a change that moves the recorded figures); sign-off with `--release` into build/signoff/release |
| `make checks`, `make checks-bad` | the project's own checks on the final database and the sign-off run, and each of them on its bad input |
| `make placement-report` | each unit's share of cell area by channel and each circuit's distance from its macro row |
| `make handoff` | the hand-off views of the final database into build/handoff, with a manifest |
| `make pin-list`, `make pin-list-bad` | doc/pins.rst from the database, and the generator stopping on a ring with a pad missing |
| `make bist-netlist`, `make bist-netlist-bad` | BIST of all twelve memories on the final netlist over the chip's pins (about 30 minutes), and the run with one read bit held that must fail on that memory only |
| `make model`, `make vectors` | the Murphi models (outside CI, needs `rumur`), and the vectors in tests/cases from the Python model |

The sign-off run needs about 15 GB of memory on its own, so two sign-off runs must not share this machine.
