# pika-ces

pika-ces is a four-circuit DS3/E3 circuit-emulation SAR. Each circuit's octets, taken from a byte-wide tributary bus, are
protected by a Reed-Solomon (128,124) long interleaver and carried in AAL1 cells on a UTOPIA Level 2 PHY port; in the other
direction one shared errors-and-erasures decoder corrects the received matrices in place, and an adaptive clock recovery
loop per circuit paces the octets back onto the bus. The chip, `ces_chip`, is one flat level with 96 pads and twelve
1024x64 SRAMs, in IHP SG13G2 at 104 MHz.

![Routed chip](runs/routed.png)

The picture is not yet renewed: it is the routed database of run release-3 (RTL of bac7b2e, flow of dde55ff to resizing, 87a3312 from detailed
placement, ECO of dbfeb6b): macros grey, pads and bond pads dark and light grey, registers coloured by unit (circuits 0
to 3 red, orange, green, blue; decoder purple; UTOPIA pink; tributary cyan; register file and BIST olive), other cells
light grey. `scripts/layout_picture.py` draws it.

## Status

The chip is not signed off. Run release-5 (runs/release.rst) is `make signoff RECORD=1` from a fresh clone: synthesis to
placement at 4822190, the clock trees and every later stage at 7fe2f3d (the flow changes between them reach no earlier
stage). It built the chip to GDS with seal ring and fill, judged the ECO's database with sign-off's routing and parasitics
checks (both pass), and started the sign-off command in both modes. That full sign-off run had not ended when this README was written; a sign-off run of its own on the
same database with `--only slack,clocks,electrical` (`build/signoff/timing` of the clone) gave the figures below, each
OPEN: setup at the slow corner misses on 14 of 15,540 endpoints (-1.580 ns, 7.76 ns in all), hold passes in `func` at
every corner and misses on one `shift` endpoint at the fast corner (-0.025 ns), and clock and electrical limits miss as
listed. By 09:09, when the session's work stopped, the full run had also passed lock, rebuilt, design, size,
structure, bench, crossings, equiv, placement, antenna, coverage, parasitics, corners, grid, macros, exceptions,
constrained, sdc, gatesim and power; DRC, LVS, IR, mutants, the record, current density and the project's own checks were
not judged on release-5. `make bist-netlist` passed on its netlist (12 of 12 memories); the rows that name
release-3 keep release-3's figures.

Against release-3, release-5 carries the RTL of HEAD: a link register on every circuit's decoder requests and responses
(0870db0) and a register on each counter event of the register file (4822190), each with its reason from a report; the
bench (16 of 16), coverage and mutants (the same three survivors) pass on it, and the netlist has 131,848 cells. Its flow
builds one clock tree for each channel of the core and balances the trees' groups (`flow/clock_channels.tcl`,
`flow/clock_balance.tcl`, runs/clock_groups.rst): the single tree had put its last branch buffers in the middle channel
and their leaves up to 1.4 mm away across a macro row, where global route took their wires two to four times round, and
it had clocked the 1,664 UTOPIA receive slot registers 0.73 to 0.82 ns after the rest. With both, every core-clock
endpoint met setup at the tree and after the repair of global route, and the flow's own extraction after routing read
setup -1.588 ns (TNS -7.85 ns) and hold -0.317 ns; the ECO mended hold to -0.025 ns, and its guard kept it. The
setup misses left are a UTOPIA input path into `u_utp_tx.parity_bad_q` (-1.580 ns), circuit 3's bank 1 link request
register (`down_data[24]`, -0.657 ns, the core clock's worst) and four more core-clock endpoints down to -0.159 ns, and
`utp_rx_clav` (-0.072 ns).

**HEAD's flow goes further than release-5's** (fd1c49d to 3583c8b): channel trees for the UTOPIA and tributary clocks
too, a third balancing version, the UTOPIA outputs' strong source buffer placed beside the logic rather than beside the
placed repair's first buffer, and a global route that keeps a last overflow for the detailed router. Run release-6 took
release-5's placed database through that flow (the tree from trial r5b, 6 threads; global route at 7 threads). At the
end of the repair of global route its setup was -0.417 ns (`utp_tx_clav`, 2 endpoints) against release-5's -2.121 ns
(`utp_rx_clav`, 9 endpoints), and hold before that repair missed on 895 endpoints at -1.13 ns against 1,349 at -3.39 ns.
Release-6 was stopped in its hold repair of global route at the end of the session: it was not routed and not judged by
sign-off, so HEAD's flow has no sign-off figures.

Release 1.0 is not named: the chip is not signed off, and `signoff run --release` (`make release-bars`) was not run.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 104 MHz, slow corner, 0.3 ns uncertainty, 5% derates | sign-off setup WNS -1.580 ns, TNS -7.76 ns (14 of 15,540 endpoints; worst a UTOPIA input into `u_utp_tx.parity_bad_q`; core clock worst -0.657 ns, circuit 3's bank 1 link request register); +1.90 ns typical, +2.71 ns fast | release-5 (`--only slack,clocks,electrical`) |
| Hold at every corner, both modes | func +0.080 ns slow, +0.052 ns typical, +0.050 ns fast; shift +0.080 ns slow, +0.052 ns typical, -0.025 ns fast (1 endpoint, a scan input) | release-5 |
| UTOPIA 33 MHz, 19.7 ns in and out, 9.5 pF | `utp_rx_clav` misses its output budget by 0.072 ns at the slow corner (1 of 31 outputs); the input `utp_tx_soc` into `u_utp_tx.parity_bad_q` misses by 1.580 ns; UTOPIA port registers' clock arrivals spread 0.94 ns against 0.91 ns allowed (66 of 128 over) | release-5 |
| UTOPIA clock insertion at most 3.5 ns, plan about 2.0 ns | 1.48 to 2.68 ns at the slow corner, 0.72 to 1.24 ns at the fast (clock report); `spi_miso` and `irq_n` on the west branch 0.58 ns from the port at the slow corner | own checks on release-3 |
| Tributary 38.88 MHz, 11.6 ns in and out | met | release-3 |
| SPI and static pins, 4.8 ns | met; `irq_n` +0.06 ns at the slow corner, +1.83 ns at the typical | release-3 |
| Decode: service cycles x width / 8 <= 1,000 | 840 (1,681 cycles at width 4, measured at the ports, an upper bound) | bench workload, e5fd656 |
| About 32,000 cells | 57,178 logic cells without buffers at first synthesis (width 4); 125,017 cells in the synthesized netlist with buffers and ties | synth-count; release-3 |
| Square core, 52% utilization | die 3,724.32 um, core 3,005.28 x 3,005.10 um; 51.9% in cells and macros after routing (1.52 mm2 of cells) | release-3 |
| Circuits beside their macro rows (plan) | not met: 82.7% of circuit 0's cell area and 76.1% of circuit 3's lie in the middle channel, 714 and 709 um from their pin edges; channel densities north 11.2%, middle 52.7%, south 3.5% (`make placement-report`) | release-3 |
| Eight scan chains through the UTOPIA data pads | eight chains: six on core_clk (1,747 to 1,748 flops), one on utp_clk (970), one on trib_clk (403); the scan shift simulation shifts 72,044 bits over five patterns with no error, and no control output is unknown after reset | own checks on release-3 |
| Self-checking bench, at most twelve runs under 40 s | 16 of 16 items pass, 27.8 s of simulation | e5fd656 |
| Coverage 90% of lines and branches | 97.9% of lines, 96.5% of branches | e5fd656 |
| Mutants | 28 of 30 caught in the main draw (26 needed), 19 of 20 in the control draw | e5fd656 |
| Memory BIST | `make bist-netlist` on release-5's routed netlist: 12 of 12 memories pass (3,110 s); on release-3's: 12 of 12 memories pass, one at a time with the circuit in reset, read over SPI and `irq_n` (20,479 core cycles each, 30 min of Icarus with 0.1 ns on every flip-flop and no other delays); `make bist-netlist-bad` failed on the held bit of memory 7, as it must, on release-1's netlist | release-3 netlist |
| Static IR drop 2% per rail at 1.25 x peak (1.6% at the workload's peak) | sign-off at the workload's peak (247.6 mW): VDD 1.22%, VSS 1.02%, worst beside a core clock leaf buffer between the receive memory columns, fed at the five supply pads of each rail; at 1.25 x peak that is 1.53% and 1.28% | release-3 |
| Supply current density, 60% of the LEF's DC limit at 1.25 x peak | passes on sign-off's own solve of release-3, its currents times 1.25, every memory at 12 mW: worst TopMetal2 at 56.1% of the derated limit (a pad entry strap), Metal1 50.8%, Metal5 36.0%, vias 27.9%, TopVia2 21.8%, TopMetal1 20.9%, TopVia1 18.2% (runs/supply.rst describes the check) | own checks on release-3 |
| Slew, capacitance, fanout | 233 slew and 97 capacitance pins over at the slow corner (worst a gate input at 4.50 ns against 2.51 ns, a fanout buffer at 1,456 fF against 1,200 fF), 6 and 31 at the typical, 0 and 15 at the fast; fanout passes | release-5 |
| Register clock pins 150 ps at typical | 15 of 12,884 over, worst 1,215 ps (`u_utp_tx.word_count_q[4]`, behind the UTOPIA clock's detoured leaf) | release-5 |
| DRC, LVS, antennas, routing | DRC: no marker in the kit's main and density rules (1,061 Pad.fR markers inside the kit's I/O cell are noted and not counted; the extra rules are not run, see Open); LVS passes (416,280 instances, 82,387 nets, 84 ports); antennas pass; routing: 0 opens, 0 shorts, 0 rule markers, 7.09 m of wire | release-3 |

This is a flat chip, so there is no timing across levels to add up. The specification's routing bound is TopMetal2,
since the chip's ports are its bond pads on TopMetal2; signal wires stay on Metal1 to Metal5, which the floorplan check in
CI holds (`make check-floorplan`, its item 'signal layers').

## Open

- Setup on release-5: 14 endpoints at the slow corner, 7.76 ns in all. The worst is the UTOPIA input `utp_tx_soc` into
  `u_utp_tx.parity_bad_q` (-1.580 ns, UTOPIA clock); the core clock misses on circuit 3's link request registers (-0.657 ns
  worst), circuit 3's transmit memory BIST read flag (-0.308 ns) and the reassembly's slot word (-0.252 ns); `utp_rx_clav`
  misses its output budget by 0.072 ns. HEAD's UTOPIA source buffer change was made for the UTOPIA outputs and has not
  been routed.
- HEAD's clock trees (runs/clock_groups.rst): the four UTOPIA receive slot groups stay 0.46 to 0.51 ns after the middle
  channel at the tree, since no net on their side of the macro rows is early enough and a gate may not take one across;
  the middle channel's own tree spreads its registers over about 0.5 ns, which was not worked on; the channel feeds cross
  the macro rows by design, and their global routes can still run three times their half-perimeter (3,809 um for
  1,315 um on release-5). HEAD's flow was taken to global route only (release-6, above).
- Global route needs 28 to 30 extra rounds, and three runs ended them with one overflow left on one net whose repeater
  stands in the 60 um gap beside the first macro column. HEAD keeps that overflow for the detailed router
  (`-allow_congestion`); no detailed route has yet run behind that setting. The gaps between macro columns carry all the
  traffic between channels, and the placer puts cells in them.
- Hold on release-5: `func` passes at every corner (worst +0.050 ns fast); `shift` misses on one endpoint at the fast corner
  (-0.025 ns, a slot register into a segmentation register's scan input), after the ECO (-0.317 ns before it).
- Release 1.0 is not named and `signoff run --release` (`make release-bars`) has not been run. `make bist-netlist-bad`
  was last seen failing as it must on release-1's netlist.
- The ECO's slew and setup repairs lost 1.1 ns of setup on trial eco-4, because new buffers are sized without their wires,
  so the ECO repairs hold only.
- Electrical on release-5: 233 slew and 97 capacitance pins over at the slow corner (worst a gate input at 4.50 ns
  against 2.51 ns, fanout buffers at up to 1,456 fF against 1,200 fF). The reset distribution was not designed as its own
  tree.
- Clocks on release-5: 15 of 12,884 register clock pins slower than 150 ps at the typical corner (worst 1,215 ps, UTOPIA
  transmit registers behind the UTOPIA clock's detoured leaf nets), and the UTOPIA port registers' arrivals spread
  0.94 ns against 0.91 ns. HEAD splits the UTOPIA clock's tree by channel for that reason; not yet routed.
- DRC: the kit's extra rule set is left out (`extra_rules = false` in signoff/ces_chip.toml), as sign-off leaves it out of
  a release of over 10,000 cells. Its front-end part reads the memories flat and never finished on this chip (over 100
  minutes on one thread); its other parts ran on eco-2 and found only the 7 minimum-area markers of that run's open trunk
  nets.
- runs/signoff.csv still holds release-2's and release-3's figures: release-5's full sign-off run with `--record` had
  not ended when the session's work stopped, so its figures are not recorded and its verdict is not known.
- The two surviving mutants have no effect that the specification makes visible at the ports (a reassembly state
  register loaded while idle, and the first stage of the core-side UTOPIA reset synchronizer). The bench cannot see the
  copy of a cell into its UTOPIA slot, so the resets in mid-fill are placed from the add octet that makes the cell due, and
  whether a cell already complete in the slot is still sent is not checked. UTP_PARITY's saturation at 0xFFFF is not tested
  (65,535 parity cells would take about 60 ms of simulation).
- Supply: IR and current density now come from one solve, sign-off's (runs/supply.rst). The records of release-2 and of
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
| `make signoff` | everything to GDS, then `signoff run signoff/ces_chip.toml` in both modes, the pin list for its comparison, and `make checks` (outside CI, about 3.5 hours) |
| `make signoff RECORD=1`, `make release-bars` | the same, writing runs/signoff.csv in place of comparing it (after a change that moves the recorded figures); sign-off with `--release` into build/signoff/release |
| `make checks`, `make checks-bad` | the project's own checks on the final database and the sign-off run, and each of them on its bad input |
| `make placement-report` | each unit's share of cell area by channel and each circuit's distance from its macro row |
| `make handoff` | the hand-off views of the final database into build/handoff, with a manifest |
| `make pin-list`, `make pin-list-bad` | doc/pins.rst from the database, and the generator stopping on a ring with a pad missing |
| `make bist-netlist`, `make bist-netlist-bad` | BIST of all twelve memories on the final netlist over the chip's pins (about 30 minutes), and the run with one read bit held that must fail on that memory only |
| `make model`, `make vectors` | the Murphi models (outside CI, needs `rumur`), and the vectors in tests/cases from the Python model |

The sign-off run needs about 15 GB of memory on its own, so two sign-off runs must not share this machine.
