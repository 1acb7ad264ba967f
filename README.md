# pika-ces

pika-ces is a four-circuit DS3/E3 circuit-emulation SAR. Each circuit's octets, taken from a byte-wide tributary bus, are
protected by a Reed-Solomon (128,124) long interleaver and carried in AAL1 cells on a UTOPIA Level 2 PHY port; in the other
direction one shared errors-and-erasures decoder corrects the received matrices in place, and an adaptive clock recovery
loop per circuit paces the octets back onto the bus. The chip, `ces_chip`, is one flat level with 96 pads and twelve
1024x64 SRAMs, in IHP SG13G2 at 104 MHz.

![Routed chip](runs/routed.png)

The picture is the final database of run release-11 (RTL of 4822190, placement rebuilt at a055947, tree to ECO of fc7c4a5): macros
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

Open at release 1.0 (signoff/pending held a row for each then; it now holds what HEAD's build still misses):

- slack: setup at the slow corner misses on 14 of 15,540 endpoints (-1.580 ns, 7.76 ns in all; the worst a UTOPIA input
  into `u_utp_tx.parity_bad_q`, the core clock's worst -0.657 ns on circuit 3's bank 1 link request register);
  `utp_rx_clav` misses its output budget by 0.072 ns; shift hold misses by 0.025 ns on one scan input at the fast corner.
- clocks: UTOPIA port register arrivals spread 0.942 ns against 0.909 ns; 15 of 12,884 register clock pins slower than
  150 ps at the typical corner (worst 1,215 ps).
- electrical: 233 slew and 97 capacitance pins over at the slow corner, 6 and 31 at the typical, 0 and 15 at the fast.

Run release-8b (runs/release.rst) is the newest full build. It takes release-8's ECO database (release-5's synthesis and
placement, release-6's tree, release-7's routes, the cell-swap ECO of 753988a) through the ECO's second pass of b61bdbb
(runs/eco.rst, eco2-a), which swaps cells again on its own extraction of the first pass's result and routes what it
touched: delay cells on long nets become buffers where hold allows, and the select gates before 48 SRAM data inputs take
a larger drive. `make signoff RECORD=1` then ran the ECO gate (passed), the GDS, the full sign-off (`--record`, 8
threads) and the project's own checks. Sign-off ended `SIGNOFF OPEN ces_chip (not signed off): 27 passed; open: slack,
clocks, electrical; not applicable: frozen, levels, faults, record`:

- slack: setup misses at the slow corner on 1 of 15,539 endpoints (-0.083 ns, circuit 3's bank 0 link `down_data[66]`,
  which the second pass's route moved); hold, recovery and removal are met at every corner in both modes (worst hold
  +0.043 ns fast), and every UTOPIA, tributary and SPI budget is met.
- clocks: the UTOPIA port registers lie up to 1.225 ns from the clock's mean arrival at the slow corner (96 of 128 over
  0.909 ns; in shift 1.225 ns against 1.2 ns); 3 of 12,884 register clock pins are slower than 150 ps at the typical
  corner (worst 460 ps).
- electrical: 32 slew and 1 capacitance pins over at the slow corner, 3 and 0 at the typical, none at the fast (release-8:
  88 and 6, 3 and 6, 0 and 3).

Among its passed checks: DRC with no marker in 591 rules and density, LVS (412,880 instances, 85,633 nets, 84 ports),
antennas, routing, IR at the workload's peak (261.2 mW) VDD 1.062% and VSS 0.818% against 1.6%, and 7.88 m of wire. It
wrote its figures to runs/signoff.csv, which now holds release-8b's record. The rows marked 'own checks' are release-8's
(CHECKS PASS); release-8b holds release-8's clock trees, scan chains and supply grid.

Trial eco3-a ran one more ECO pass on release-8b's ECO database with what HEAD adds: the path sizing's 0.25 ns margin
(twice a route had taken 0.13 to 0.20 ns from a path the swaps had left at 0.05 ns) and a repeater beside the driver of
each long net that no swap mended (13 nets). Sign-off's slack, clocks, electrical, routing and parasitics checks on its
result (SIGNOFF PARTIAL runs): slack met everywhere (worst setup +0.160 ns, hold +0.025 ns), electrical met at every
corner in both modes, routing and parasitics passed; clocks stay open (UTOPIA port skew 1.3 ns). eco3-a was not
streamed or judged by the other checks, so the slack and electrical rows stay in signoff/pending with release-8b's
figures.

Release-8b is not signed off, and release 1.0 stays release-5, whose hand-off was built. The UTOPIA port skew needs
HEAD's tree stage (404965f places the UTOPIA clock gates beside their registers). Run release-9, which held it on
release-5's placement, was stopped in its global route's antenna repair when its machine was shut down, and none of its
results survived (runs/release.rst). Run release-10, a clean build of a055947, held it from synthesis on, and was
stopped in global route once trials at global route had shown its register clock pins up to 1,586 ps (runs/clock_slew.rst).
Run release-11 continues from release-10's placement with the tree stage of fc7c4a5, which moves registers out of the
gaps between macro columns and puts flip-flops far from their tree buffer behind a buffer beside them; its global route
ended with setup and hold met (+0.004 and +0.007 ns after repair), detailed route took 56 minutes, and sign-off's clocks
check on its routed database passed every item: UTOPIA port skew 0.361 ns against 0.909 ns, register clock pin slew at
most 80.7 ps at the typical corner (runs/release.rst). That database missed setup (-1.215 ns) and hold (-0.082 ns)
before its ECO. After the ECO's first pass, sign-off's slack, clocks and electrical checks (SIGNOFF PARTIAL) met every
slack item (setup +0.157 ns, hold +0.048 ns worst) and every clock item, and left 9 slew and 3 capacitance pins over at
the slow corner (worst 2.651 ns against 2.507 ns, and 304.7 fF against 300 fF), none at the typical and fast corners.
The ECO's second pass then added one repeater and four driver swaps, and on its result sign-off's slack, clocks and
electrical checks met every item at every corner in both modes (SIGNOFF PARTIAL; the only failures were the pending
rows, which nothing failed under any more). signoff/pending is therefore empty. Release-11's ECO gate then passed
(routing and parasitics) and its GDS was being streamed when this text was written; its full sign-off run was stopped
unfinished after about 45 minutes, before LVS, the record check and `make checks` had ended, with every check that had
ended passed, DRC, IR, antennas, routing, slack, clocks and electrical among them (runs/release.rst). These are
therefore not signed-off figures, and the chip stays not signed off until one run ends SIGNOFF PASS.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 104 MHz, slow corner, 0.3 ns uncertainty, 5% derates | sign-off setup WNS -0.083 ns, TNS -0.083 ns (1 of 15,539 endpoints, circuit 3's bank 0 link `down_data[66]`); +1.90 ns typical, +2.71 ns fast; shift +4.93 / +10.72 / +13.67 ns; trial eco3-a +0.160 ns (slack check only); release-11 after its first ECO pass (slack check only): +0.212 ns slow (+0.157 ns on the `irq_n` output budget), +3.43 ns typical, +4.12 ns fast, shift +11.35 / +14.41 / +16.10 ns | release-8b, release-11; release 1.0 (release-5): -1.580 ns on 14 endpoints |
| Hold at every corner, both modes | func +0.052 ns slow, +0.044 ns typical, +0.043 ns fast; shift +0.052 ns slow, +0.044 ns typical, +0.043 ns fast; recovery and removal met; release-11 after its first ECO pass (slack check only): func and shift +0.113 / +0.063 / +0.048 ns, recovery +0.199 ns slow, removal +0.338 ns fast | release-8b, release-11; release 1.0: shift -0.025 ns fast on one scan input |
| UTOPIA 33 MHz, 19.7 ns in and out, 9.5 pF | every input and output budget met at every corner; UTOPIA port registers up to 1.225 ns from the clock's mean arrival at the slow corner, against 0.909 ns (96 of 128 over); release-11's routed database before its ECO: 0.361 ns, none over (sign-off's clocks check) | release-8b, release-11; release 1.0: `utp_rx_clav` -0.072 ns, five transmit-side input registers down to -1.580 ns, port skew 0.94 ns |
| UTOPIA clock insertion at most 3.5 ns, plan about 2.0 ns | 1.567 to 3.257 ns at the slow corner, 0.753 to 1.520 ns at the fast, over 970 register clock pins (clock report, extracted parasitics); `spi_miso` and `irq_n` on the west branch 0.58 ns from the port at the slow corner | own checks on release-8 |
| Tributary 38.88 MHz, 11.6 ns in and out | met; worst tributary output `trib_drop_data[0]` +4.72 ns at the slow corner | release-5 |
| SPI and static pins, 4.8 ns | met; `spi_miso` register +0.89 ns at the slow corner; `irq_n` +2.71 ns at the fast | release-5 |
| Decode: service cycles x width / 8 <= 1,000 | 842 (1,684 cycles at width 4, measured at the ports, an upper bound) | release-5 (sign-off's goals) |
| About 32,000 cells | 57,178 logic cells without buffers at first synthesis (width 4); 65,109 cells without buffers and ties, 131,820 in all, in release-5's synthesized netlist (size check: at most 96,000) | synth-count; release-5 |
| Square core, 52% utilization | die 3,724.32 um, core 3,005.28 x 3,005.10 um; 52.9% in cells and macros after routing (1.61 mm2 of cells) | release-8b |
| Circuits beside their macro rows (plan) | not met for circuits 0 and 3: 57.7% of circuit 0's cell area and 54.9% of circuit 3's lie in the middle channel, a mean 529 and 513 um from their pin edges (circuits 1 and 2, whose pin edges face the middle channel: 171 and 128 um); channel densities north 13.8%, middle 53.4%, south 5.5% (`make placement-report`) | release-5 |
| Eight scan chains through the UTOPIA data pads | eight chains: six on core_clk (1,918 to 1,919 flops), one on utp_clk (970), one on trib_clk (403); the scan shift simulation shifts 79,228 bits over five patterns with no error (1,118 s), and no control output is unknown after reset | own checks on release-8 |
| Self-checking bench, at most twelve runs under 40 s | 16 of 16 items pass | release-5 (sign-off's bench) |
| Coverage 90% of lines and branches | 97.9% of lines, 96.5% of branches | release-5 |
| Mutants | 28 of 30 caught in the main draw (26 needed), 19 of 20 in the control draw | release-5 |
| Memory BIST | `make bist-netlist` on release-5's routed netlist: 12 of 12 memories pass, one at a time with the circuit in reset, read over SPI and `irq_n` (3,110 s beside a sign-off run); `make bist-netlist-bad` on the same netlist: only memory 7, whose read bit 13 is held, fails, with BIST_STATUS FAIL (2 of 3 memories pass, 34 min) | release-5 netlist |
| Static IR drop 2% per rail at 1.25 x peak (1.6% at the workload's peak) | sign-off at the workload's peak (261.2 mW): VDD 1.062% (worst beside a core clock leaf buffer of the middle channel at (1336.1, 1579.5) um), VSS 0.818%, fed at the five supply pads of each rail; at 1.25 x peak that is 1.33% and 1.02% | release-8b |
| Supply current density, 60% of the LEF's DC limit at 1.25 x peak | passes on sign-off's own solve of release-8, its currents times 1.25: worst TopMetal2 at 59.4% of the derated limit (a pad entry strap of `u_pad_vdd_4`, 0.6 points from the limit), Metal1 51.3%, Metal5 37.7%, Via1 to Via4 28.2%, TopVia2 23.1%, TopMetal1 22.2%, TopVia1 19.2% (runs/supply.rst describes the check) | own checks on release-8 |
| Slew, capacitance, fanout | 32 slew and 1 capacitance pins over at the slow corner (worst `_119365_/B1` at 4.66 ns against 2.51 ns, behind a 982 um net), 3 and 0 at the typical, none at the fast (shift: 1 capacitance pin at the typical and fast); fanout passes; trial eco3-a: none over (electrical check only); release-11 after its first ECO pass (electrical check only): 9 slew and 3 capacitance pins at the slow corner (2.651 ns against 2.507 ns, 304.7 fF against 300 fF), none at the typical and fast | release-8b, release-11; release 1.0: 233 and 97 at the slow corner |
| Register clock pins 150 ps at typical | 3 of 12,884 over, worst 460 ps (circuit 3's bank 0 link `skid_data[38]`); release-11's routed database before its ECO: none over, worst 80.7 ps (sign-off's clocks check) | release-8b, release-11; release 1.0: 15, worst 1,215 ps |
| DRC, LVS, antennas, routing | DRC: no marker in the kit's 591 main and density rules (1,061 Pad.fR markers inside the kit's I/O cell are noted and not counted; the extra rules are not run, see Open); LVS passes (412,880 instances, 85,633 nets, 84 ports); antennas pass; routing: 0 of 84,699 signal nets open, 0 shorts, 0 rule markers, 7.88 m of wire | release-8b |
| Power | 261.2 mW at the typical corner over the workload's window (sign-off's power check) | release-8b |

This is a flat chip, so there is no timing across levels to add up. The specification's routing bound is TopMetal2,
since the chip's ports are its bond pads on TopMetal2; signal wires stay on Metal1 to Metal5, which the floorplan check in
CI holds (`make check-floorplan`, its item 'signal layers').

## Open

- Sign-off: release 1.0 (release-5) ends SIGNOFF OPEN, with slack, clocks and electrical open as listed above. Release
  1.0 is therefore not signed off. `make release-bars` (`signoff run --release`, its own --out) on release-5 ended `SIGNOFF FAIL ces_chip (not signed off): 28 passed; failed: slack, clocks, electrical; not
  applicable: frozen, levels, faults` (81 min): under `--release` the pending rows cover nothing, and the record check
  passed 20 of 20 against the figures that the full run wrote.
- Setup on release-8b: 1 endpoint at the slow corner (-0.083 ns), circuit 3's bank 0 link `down_data[66]`. The second
  ECO pass left it at 0.05 ns or more and its route took it under zero, as the first pass's route had done to release-8's
  `skid_data[41]` (0.2 ns). HEAD sizes paths to 0.25 ns, which trial eco3-a met at +0.160 ns in sign-off's slack check;
  no full run holds that margin yet. Release 1.0 (release-5) misses on 14 endpoints (-1.580 ns) and `utp_rx_clav` by
  0.072 ns.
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
- Hold on release-8b passes at every corner in both modes (+0.043 ns worst; eco3-a +0.025 ns). Release 1.0 misses in
  `shift` on one endpoint at the fast corner (-0.025 ns).
- The ECO adds no buffer by a repair for slew, capacitance or setup: on trial eco-4 its repairs lost 1.1 ns of setup, and
  on trial eco2-b `repair_design` in the second pass (114 buffers in 84 nets) read -4.919 ns after its route and was
  refused by the guard; why was not examined. It swaps cells and, at HEAD, puts one repeater beside the driver of each
  long net still over its limit (runs/eco.rst). The guard still refuses a result that is worse in worst setup by any
  amount (release-3, release-7, eco2-b).
- Electrical on release-8b: 32 slew and 1 capacitance pins over at the slow corner, 3 and 0 at the typical: eleven long
  gate nets (worst `_119364_` to `_119365_`, 982 um, 4.66 ns against 2.51 ns), a fanout buffer across 1.8 mm, the test
  mode pad's core-side net (44 loads over 2 mm) and one SRAM data input at 0.600 ns against 0.595 ns. eco3-a's repeaters
  cleared them in sign-off's electrical check; no full run holds them yet. The reset distribution was not designed as
  its own tree. Release 1.0 has 233 slew and 97 capacitance pins over.
- Clocks on release-8b: the UTOPIA port registers lie up to 1.225 ns from the clock's mean arrival (96 of 128 over
  0.909 ns; eco3-a 1.3 ns, with the mean moved from 2.967 to 3.043 ns although no clock net changed, not examined),
  since the transmit slot gates stood 1.2 mm from their registers (runs/clock_groups.rst), and 3 of 12,884 register
  clock pins are slower than 150 ps at the typical corner (worst 460 ps, circuit 3's bank 0 link `skid_data[38]`, a
  register that the placer had left in a gap between macro columns, runs/clock_slew.rst). HEAD's tree stage places the
  UTOPIA gates beside their registers (404965f), moves registers out of the macro gaps and buffers flip-flops far from
  their tree buffer (fc7c4a5). On release-11's routed database, before its ECO, sign-off's clocks check passed every
  item (port skew 0.361 ns, worst register clock pin 80.7 ps). That is not yet a full run: the ECO, the GDS and the full
  sign-off of release-11 had not run when this text was written. Release 1.0: 0.94 ns, and 15 pins (worst 1,215 ps);
  its UTOPIA insertion reaches 3.247 ns at the slow corner, within 3.5 ns but well over the plan's 2.0 ns.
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
  (65,535 parity cells would take about 60 ms of simulation); release-11's sign-off run named a third survivor that
  follows from it, bit 0 of a UTOPIA counter's saturation constant (`rtl/spi_counter.sv`, line 23).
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
(`make ci-flow`, with `FLOW_CORES=8`). CI took 8 min 12 s on a clean clone of
f944503 with an empty HOME, beside the GDS and sign-off of a twelve-thread build.

    make ci-flow

Other targets:

| Target | What it does |
|---|---|
| `make synth-count` | first-synthesis size at decoder widths 4, 8 and 16 |
| `make place`, `make cts`, `make route`, `make gds` | the flow's stages; `gds` ends with the seal ring and fill, after the ECO and its gate |
| `make signoff` | everything to GDS, then `signoff run signoff/ces_chip.toml` in both modes, the pin list for its comparison, and `make checks` (outside CI; on release-10 and release-11 at ten and twelve threads: synthesis to placement about 22 minutes, tree 6, global route 69, detailed route 56, the two ECO passes about 65, the gate and GDS about 25, then sign-off) |
| `make signoff RECORD=1`, `make release-bars` | the same, writing runs/signoff.csv in place of comparing it (after a change that moves the recorded figures); sign-off with `--release` into build/signoff/release |
| `make checks`, `make checks-bad` | the project's own checks on the final database and the sign-off run, and each of them on its bad input |
| `make placement-report` | each unit's share of cell area by channel and each circuit's distance from its macro row |
| `make handoff` | the hand-off views of the final database into build/handoff, with a manifest |
| `make pin-list`, `make pin-list-bad` | doc/pins.rst from the database, and the generator stopping on a ring with a pad missing |
| `make bist-netlist`, `make bist-netlist-bad` | BIST of all twelve memories on the final netlist over the chip's pins (about 30 minutes), and the run with one read bit held that must fail on that memory only |
| `make model`, `make vectors` | the Murphi models (outside CI, needs `rumur`), and the vectors in tests/cases from the Python model |

The sign-off run needs about 15 GB of memory on its own, so two sign-off runs must not share this machine.
