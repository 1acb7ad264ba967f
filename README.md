# pika-ces

pika-ces is a four-circuit DS3/E3 circuit-emulation SAR. Each circuit's octets, taken from a byte-wide tributary bus, are
protected by a Reed-Solomon (128,124) long interleaver and carried in AAL1 cells on a UTOPIA Level 2 PHY port; in the other
direction one shared errors-and-erasures decoder corrects the received matrices in place, and an adaptive clock recovery
loop per circuit paces the octets back onto the bus. The chip, `ces_chip`, is one flat level with 96 pads and twelve
1024x64 SRAMs, in IHP SG13G2 at 104 MHz.

![Routed chip](runs/routed.png)

The picture is the final database of release 1.1, run release-12 (a clean build of 87226f0; release-11's is the same): macros
grey, pads and bond pads dark and light grey, registers coloured by unit (circuits 0 to 3 red, orange, green, blue;
decoder purple; UTOPIA pink; tributary cyan; register file and BIST olive), other cells light grey. The UTOPIA group in
the east margin is the transmit cell slots. `scripts/layout_picture.py` draws it.

## Status

**Release 1.1 is signed off, and HEAD is not laid out.** Release 1.1 carries three UTOPIA port faults that HEAD's RTL
mends, and its clock trunks are drawn at the minimum width, which HEAD's ECO mends (both below and under Open).
Release 1.1 is run release-12 at 87226f0 (runs/release.rst). It is one `make signoff
RECORD=1 FLOW_CORES=12 SIGNOFF_CORES=8` in a clean clone of 87226f0 with an empty build folder, from synthesis to the
GDS, sign-off and the own checks, in 4 h 30 min. It ends `SIGNOFF PASS ces_chip: 30 passed; not applicable: frozen,
levels, faults, record`, and the project's own checks in the same `make signoff` end CHECKS PASS. signoff/pending is empty. The record check is not
applicable because the run wrote its figures to runs/signoff.csv (`--record`), which came out unchanged; later runs are
compared with them. On the same build, `make release-bars` (sign-off with `--release`, ten threads) ended `SIGNOFF
PASS ces_chip: 31 passed; not applicable: frozen, levels, faults`, its record check passing 20 of 20 against
runs/signoff.csv, and `make handoff` built the 14 hand-off views with a manifest naming 87226f0 with `tree_dirty`
false. The figures below come from release-12 unless the Run column says otherwise.

Release-12 repeats release-11, which was built in two clones (release-10's placement at ten threads, then the tree to
the GDS at twelve): the databases after placement, the tree, detailed route, the fill cells and the ECO are the same
files (SHA-1), the GDS holds the same 6,170,024 elements in its 264 cells (only time stamps and the order of fill shapes
differ), the layout picture is the same file, and every sign-off and own-check line is the same except the bench's
simulation time (27.1 s against 39.2 s). `make release-bars` and `make handoff` ran again on release-12
(above); BIST on the routed netlist and trial drc-extra2 ran on release-11's databases, which are the same files. The commits after 87226f0 add the equivalence
proof of mutant 17 and a unit test, and records; of the files `make signoff` reads they change only the test targets of
the Makefile.

The release was repeated as a new user would build it: the plain `make signoff FLOW_CORES=12 SIGNOFF_CORES=8` in a
clean clone of 15345cf with an empty build folder. By the run's reported figures it ended `SIGNOFF PASS ces_chip: 30
passed; not applicable: lock, frozen, levels, faults` (the clone has no lock beside it), its record check passing 20 of
20 and CHECKS PASS, in 5 h 17 min. Its databases after placement, the tree, detailed route, the fill cells and the ECO
are the same files as release-12's. Its bench took 47 s, over the 40 s that sign-off notes.

HEAD carries the metal-only revision for release 1.2, which sizes the core supply pad entries from their current
(runs/pad_entries.rst). A stage after the ECO's gate, `make pad-entries` (`flow/pad_entries.py`), removes the grid
generator's straps toward the pad ring, which on the north and south sides stop 2 um short of the core ring, and draws
one entry per supply pad from the pad's own pin to the ring, 30 um wide on TopMetal2 (TopMetal1 for `VSS` on the north
and south) with its TopVia2 cuts. Sign-off feeds each rail at those pins. On trial entries-30, release-12's ECO database
with the entries drawn and then streamed and filled as in a release:

- the full sign-off run ended `SIGNOFF FAIL ces_chip: 31 passed; failed: ir`, because the configuration still held the
  feed points of an earlier draft and one lay on no wire; with the points read from the trial's database, `--only ir`
  passed on its own (`VDD` 0.594%, `VSS` 0.567% at the workload's peak, against 1.072% and 0.812%); DRC, LVS, the
  frozen check (nothing below TopMetal1 changed against the stage's input) and the record check (20 of 20) passed;
- the own checks for scan shift, reset, feed points and clocks passed on the full run; current density, which needs the
  solve that failed there, passed on the IR rerun, with every pad entry at most 32.2% of the derated limit when charged
  with its pad's whole current and every layer's worst share at or below release 1.1's (TopMetal2 31.5% against 59.1%);
- a second sign-off run on the trial, with the corrected points and the release bars (`--release`), ended `SIGNOFF
  PASS ces_chip: 32 passed; not applicable: levels, faults`, the frozen check among them, and `make checks` on it
  ended CHECKS PASS; `make handoff` built the 14 views from the trial (manifest at a9a5932, `tree_dirty` false);
- `make metal-only` against release-12's GDS passed: only TopMetal1, TopVia2 and TopMetal2 (with their pins and fill)
  differ, and 52 layers from Activ to TopVia1 have an empty XOR.

HEAD also mends three faults of the UTOPIA port in the RTL, which release 1.1 carries:

- A TX_HEADER write while a circuit sent could leave a cell with a header made of two values, because the receive slot
  fill read the four header octets from the live register in four cycles. The fill now takes the whole header in its
  grant cycle. The same cause was mended in the reassembler's RX_HEADER compare and in clock recovery's read of CONFIG.
- UTP_RESET while reassembly read a cell from its transmit slot cleared the slot under it, so the rest of the cell went
  into its column as zeros or as words of the other slot. The reset now waits until reassembly is between cells, and
  reassembly starts no cell while the bit is set. CELLS_RECEIVED counts a cell once its octets are written.
- For four UTOPIA cycles after UTP_RESET ended, the chip answered polls and selections at addresses 0 to 3 whatever
  PHY_BASE held, because the PHY address registers and the circuit-active flags were reset with the port. They now have
  a synchronizer of `rst_n` alone.

The bench's run `utopia_races` checks all three faults at the chip's pins. It fails in each of its three parts on
release 1.1's RTL and passes on HEAD.

HEAD's ECO also keeps the clock trunks at their rule of twice the minimum width and spacing, and a new own check,
`make checks-trunks`, measures the drawn trunk wires (runs/clock_trunks.rst). A clean build of 3123c97 (release-13)
repeated release-12's databases through the ECO and was stopped there, before sign-off (runs/release.rst).

HEAD has not been laid out as a release, so until the next release run release 1.1 is the signed-off build, and the
figures below are release-12's (release 1.1's RTL) unless the Run column says otherwise. Trial utopia-1 took the mended
RTL through placement, the tree, global route (setup +0.003 ns, hold +0.050 ns, no overflow) and detailed route (0
violations) into the new ECO, which was stopped in its antenna rounds (runs/utopia_repair.rst).

Figures at a glance (func mode unless named):

| Item | slow | typical | fast |
|---|---|---|---|
| Setup WNS, func (ns) | +0.157 (`irq_n` output budget; +0.257 into registers and memories) | +1.898 (output), +3.433 | +2.711 (output), +4.122 |
| Setup WNS, shift (ns) | +7.599 (output), +11.346 | +12.062 (output), +14.407 | +14.435 (output), +16.100 |
| Hold WNS, func and shift (ns) | +0.113 | +0.063 | +0.048 |
| Recovery / removal (ns) | +0.337 / +0.964 | +3.225 / +0.561 | +3.799 / +0.338 |
| UTOPIA port skew (ns, limit 0.909) | 0.364 | 0.331 | 0.320 |
| UTOPIA clock insertion (ns, at most 3.5; own checks) | 1.700 to 2.608 | | 0.797 to 1.518 |

Earlier runs named in the table: release 1.0 is run release-5, whose hand-off was built and which ended SIGNOFF OPEN
(slack, clocks, electrical), and release-8b was the newest full run before release-11 (runs/release.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 104 MHz, slow corner, 0.3 ns uncertainty, 5% derates | met: setup WNS +0.157 ns at the slow corner (the `irq_n` output budget; +0.257 ns into registers and memories), +1.898 ns typical, +2.711 ns fast; shift +7.599 / +12.062 / +14.435 ns; TNS 0 | release-12 (sign-off); release-8b: -0.083 ns on 1 endpoint; release 1.0 (release-5): -1.580 ns on 14 endpoints |
| Hold at every corner, both modes | met: func and shift +0.113 ns slow, +0.063 ns typical, +0.048 ns fast; recovery +0.337 ns and removal +0.338 ns worst | release-12 (sign-off); release 1.0: shift -0.025 ns fast on one scan input |
| UTOPIA 33 MHz, 19.7 ns in and out, 9.5 pF | met at every corner: outputs +1.033 ns (`utp_tx_clav`) and inputs +1.111 ns (`utp_tx_data`) at the slow corner, hold +1.881 ns at the fast; UTOPIA port registers at most 0.364 ns from the clock's mean arrival at the slow corner, against 0.909 ns (0 of 128 over) | release-12 (sign-off's slack and clocks checks, its timing tables); release-8b: port skew 1.225 ns; release 1.0: `utp_rx_clav` -0.072 ns, port skew 0.94 ns |
| UTOPIA clock insertion at most 3.5 ns, plan about 2.0 ns | 1.700 to 2.608 ns at the slow corner, 0.797 to 1.518 ns at the fast, over 970 register clock pins (clock report, extracted parasitics); `spi_miso` and `irq_n` on the west branch 0.581 ns from the port at the slow corner | release-12 (own checks) |
| Tributary 38.88 MHz, 11.6 ns in and out | met: outputs +4.966 ns (`trib_drop_data`) and inputs +7.226 ns at the slow corner; hold +0.512 ns (`trib_add_data`) at the fast; port skew 0.165 ns against 0.772 ns | release-12 (sign-off) |
| SPI and static pins, 4.8 ns | met: `irq_n` +0.157 ns and `spi_miso` +0.197 ns at the slow corner, SPI inputs +2.917 ns or more; output hold +1.281 ns at the fast | release-12 (sign-off) |
| Decode: service cycles x width / 8 <= 1,000 at the built width, 4 (width 16 misses it, Design plan, Decoder) | 842 (1,684 cycles at width 4, measured at the ports, an upper bound) | release-12 (sign-off's goals) |
| About 32,000 cells | 57,178 logic cells without buffers at first synthesis (width 4); 65,109 cells without buffers and ties, 131,820 in all, in the synthesized netlist (size check: at most 96,000) | synth-count; release-12 |
| Square core, 52% utilization | die 3,724.32 um (the frozen outline, sign-off's goals), core 3,005.28 x 3,005.10 um; 52.9% in cells and macros after routing (1.61 mm2 of cells) | release-12 |
| Circuits beside their macro rows (plan) | not met for circuits 0 and 3: 57.7% of circuit 0's cell area and 54.9% of circuit 3's lie in the middle channel, a mean 529 and 513 um from their pin edges (circuits 1 and 2, whose pin edges face the middle channel: 171 and 128 um); channel densities north 13.8%, middle 53.4%, south 5.5% (`make placement-report`) | release-12 (release-10's placement; release-5 the same) |
| Eight scan chains through the UTOPIA data pads | eight chains: six on core_clk (1,918 to 1,919 flops), one on utp_clk (970), one on trib_clk (403); the scan shift simulation shifts 79,228 bits over five patterns with no error (888 s), and no control output is unknown after reset | release-12 (own checks) |
| Self-checking bench, at most twelve runs under 40 s | HEAD: 17 of 17 items pass; twelve runs, 45 s in all on three cores beside a layout run (47 s in CI at c73e61d). Release 1.1: eleven runs, 27.1 s (39.2 s in release-11's run, 47 s on the repeat from 15345cf) | `make test` at b5ec277; release-12 (sign-off's bench) |
| Coverage 90% of lines and branches | 97.9% of lines, 96.5% of branches | release-12 |
| Mutants | HEAD: 29 of 30 caught in the main draw (26 needed), 19 of 20 in the control draw (14 needed), two proved equivalent by sign-off; the two survivors are caught by unit tests that sign-off does not run. Release 1.1: 28 of 30 and 19 of 20, with a third survivor that `make formal` proves equivalent (runs/mutants.rst) | `make test` at b5ec277; release-12 |
| Memory BIST | `make bist-netlist` on release-11's routed netlist: 12 of 12 memories pass, one at a time with the circuit in reset, read over SPI and `irq_n` (2,612 s, four runs at a time); `make bist-netlist-bad` on the same netlist: only memory 7, whose read bit 13 is held, fails, with BIST_STATUS FAIL (2 of 3 memories pass, 22 min) | release-12 netlist |
| Static IR drop 2% per rail at 1.25 x peak (1.6% at the workload's peak) | sign-off at the workload's peak (259.7 mW): VDD 1.072% (beside the core clock trunk buffer `clkbuf_1_0_1_core_clk_trunk` at (1870.8, 1655.1) um), VSS 0.812%, fed at the five supply pads of each rail; at 1.25 x peak that is 1.34% and 1.01%; with release 1.2's entries, fed at the pads' own pins, VDD 0.594% and VSS 0.567% at the peak | release-12; trial entries-30 |
| Supply current density, 60% of the LEF's DC limit at 1.25 x peak | passes on sign-off's own solve, its currents times 1.25: worst TopMetal2 at 59.1% of the derated limit by segment (a pad entry strap 79 um from `u_pad_vdd_4`, 47.25 mA in 8.33 um), Metal1 51.0%, Metal5 37.5%, Via1 to Via4 28.1%, TopVia2 22.9%, TopMetal1 22.1%, TopVia1 19.1%; charged with its pad's whole current (78.4 mA), that strap stands at 98.0%. With release 1.2's entries: worst entry 32.2% (cuts) and 22.6% (wire) with the pad's whole current, TopMetal2 31.5% (a mesh stripe beside `u_pad_vdd_1`), Metal1 34.2%, Metal5 27.7%, TopMetal1 20.0%, TopVia1 12.1%, Via1 to Via4 10.7%, TopVia2 8.7% (runs/supply.rst) | release-12 (own checks); trial entries-30 (own checks on its IR run) |
| Slew, capacitance, fanout | none over at any corner in either mode; worst capacitance the UTOPIA data pads at 9,750 fF against 10,000 fF, worst fanout 8 against 8 | release-12 (sign-off); release-8b: 32 slew and 1 capacitance pins at the slow corner; release 1.0: 233 and 97 |
| Register clock pins 150 ps at typical | none over, worst 80.6 ps (circuit 0's bank 1 link `skid_data[20]`) | release-12 (sign-off); release-8b: 3, worst 460 ps; release 1.0: 15, worst 1,215 ps |
| DRC, LVS, antennas, routing | DRC: no marker in the kit's 591 main and density rules (1,061 Pad.fR markers inside the kit's I/O cells are noted and not counted); with the extra rules, 863 rules and no counted marker in trial drc-extra2 on release-11's GDS (outside sign-off, see Open); LVS passes (413,015 instances, 85,779 nets, 84 ports); antennas pass; routing: 0 of 84,858 signal nets open, 0 shorts, 0 rule markers, 7.87 m of wire | release-12 |
| Core and UTOPIA clock trunks at twice minimum width and spacing | release 1.1: not met, all eight trunk nets drawn at 0.20 um (the minimum) over their whole length, 3,472 um, with seven neighbours 0.215 to 0.275 um away; HEAD's ECO on the same routed database: 88 segments at 0.40 um, no spacing miss, 13 pin tapers at the default width (21.3 um in all) listed by the check and not failed (`make checks-trunks`, runs/clock_trunks.rst) | release-13 (the same ECO database as release-12); trial trunks-1 |
| Power | 259.7 mW at the typical corner over the workload's window (sign-off's power check) | release-12 |

This is a flat chip, so there is no timing across levels to add up. The specification's routing bound is TopMetal2,
since the chip's ports are its bond pads on TopMetal2; signal wires stay on Metal1 to Metal5, which the floorplan check in
CI holds (`make check-floorplan`, its item 'signal layers').

## Open

- Circuits 0 and 3 keep 55 to 58% of their cell area in the middle channel (release-10's placement, as release-5's),
  against the plan's circuits beside their macro rows; unit fences cost 4 ns of placed setup (runs/place_fences.rst).
  Timing closes with it, but the long links between the macro rows and the middle channel remain.
- The reset distribution was not designed as its own tree: recovery and removal are met at every corner (+0.337 and
  +0.338 ns worst) and no reset net is over its slew limit, through the flow's repair alone.
- HEAD has not been laid out. The next release is one `make signoff RECORD=1` from a clean checkout of HEAD (the
  mended RTL moves the recorded figures), then `make release-bars`, whose record check compares the new figures, and
  `make handoff`. It builds the mended RTL with the pad entries and the ECO's trunk route, and takes about four and a
  half to five and a half hours at twelve threads. Until then the signed-off build, release 1.1, carries the three
  UTOPIA port faults listed under Status.
- Release 1.1's pad entries (the signed-off build): on the north and south sides the grid generator's straps stop 2 um
  short of the core ring, so four supply pads feed the core only through the pad ring's rails, and the west strap of
  `u_pad_vdd_4` carries 78.4 mA in 8.33 um, 98.0% of the derated limit when charged with its pad's whole current
  (59.1% by segment, 0.9 points under the bar). Release 1.2 replaces those straps.
- The kit's `VSS` pad cell has no TopMetal2 on its core side. Read from the kit's GDS (not extracted), its path from
  the bond pad to its TopMetal1 pin passes rows of 92 Via3 cuts, about 22 mA at the derated 0.24 mA a cut, while the
  `VSS` pads carry 45 to 55 mA at 1.25 times peak with release 1.2's entries (up to 76 mA on release 1.1). The kit
  gives no current rating for its pad cells, and neither sign-off nor the own checks judge the inside of a kit cell
  (design review R22). This stays open until the kit's rating is known.
- Single supply segments beside release 1.2's new entries carry more than on release 1.1 (a TopMetal2 stripe beside
  `u_pad_vdd_1` at 31.5%, the `VSS` TopMetal1 stripe under `u_pad_vss_2` at 20.0%), because the north and south pads
  fed almost nothing before. Every layer's worst share is lower than on release 1.1, or equal (`VSS` TopMetal1, 20.0%).
- Release 1.1 misses the trunk requirement: its ECO routed the eight core and UTOPIA trunk nets again without their
  rule, so each is 0.20 um wide from pad to first branch (3,472 um in all, `core_clk_trunk` 695 um on Metal3 the
  longest stretch), and seven neighbours lie 0.215 to 0.275 um from them against 0.42 um. The clock report's rule check
  had passed them. HEAD's ECO routes the trunks again under their rule and refuses a result whose trunks fail
  `scripts/clock_trunks.py`; on trial trunks-1 they came out at 0.40 um with no spacing miss.
- The trunk check lets the router's pin tapers pass: 13 pieces at the default width, 21.3 um in all on trial trunks-1
  (longest 3.26 um, on `clknet_0_core_clk_trunk`), each wholly within 2.4 um of the cell pin it lands on. One, at the
  `utp_clk` pad's core-side pin, touches the pad's own obstruction. The requirement allows no narrow stretch, so these
  are listed here as a miss of the letter of it.
- UTOPIA clock insertion reaches 2.608 ns at the slow corner, within the 3.5 ns limit but over the plan's 2.0 ns.
- HEAD's clock trees (runs/clock_groups.rst): the four UTOPIA receive slot groups stay 0.46 to 0.51 ns after the middle
  channel at the tree, and the middle channel's own tree spreads its registers over about 0.5 ns, which was not worked
  on; the channel feeds cross the macro rows by design.
- The repair of global route takes about an hour (release-12: `repair_design` 18 minutes, setup and hold 28), and a
  release from synthesis to sign-off about four and a half hours at twelve threads.
- The ECO adds no buffer by a repair for slew, capacitance or setup: on trial eco-4 its repairs lost 1.1 ns of setup,
  and on trial eco2-b `repair_design` in the second pass read -4.919 ns after its route and was refused by the guard;
  why was not examined. It swaps cells and puts one repeater beside the driver of each long net still over its limit
  (runs/eco.rst).
- DRC: the kit's extra rule set is left out of sign-off (`extra_rules = false` in signoff/ces_chip.toml), as sign-off
  leaves it out of a release of over 10,000 cells. Trial drc-extra2, the DRC check alone with the extra rules on from an
  uncommitted copy of the configuration (`patience = 12`), ran on release-11's GDS and ended `PASS drc 3 of 3 items
  passed, 7657 s`: 863 rules and density with no counted marker. Its front-end part alone takes about two hours on one
  thread (runs/drc.rst). It is a partial run, not part of a sign-off verdict.
- Mutants: sign-off names two survivors on HEAD (runs/mutants.rst), the UTP_PARITY saturation constant and the UTOPIA
  reset synchronizer's first stage. Unit tests that sign-off does not run catch both; the top-level bench cannot
  reach them (65,536 parity cells are about 53 ms of bus time; a one-cycle earlier reset release shows at no port).
  Release 1.1's draw had a third, the reassembler's `current` loaded in every IDLE cycle, which `make formal` (Yosys
  miter, ABC `dprove`, part of `make test`) still proves equivalent to the engine.
- The top-level bench cannot see the copy of a cell into its UTOPIA receive slot. A circuit reset in mid-fill and with a
  complete cell in the slot is checked by the utp_rx_port unit test only (runs/rx_slot_reset.rst).
- The bench's twelve runs took 45 s together in `make test` at b5ec277 and 47 s in CI at c73e61d, both beside a layout run, against
  the 40 s that sign-off's bench rules ask for (release 1.1's eleven runs: 27.1 s in release-12's sign-off, 47 s on the
  repeat from 15345cf). Sign-off notes the overrun and its bench check still passes. The time follows the machine's load.
- Most bench runs set FILL_TARGET to one matrix, 6,016 octets, below the lower bound of 6,656 octets that the
  interface specification (Playout) now gives. Their circuits' matrices do not close together, so no underrun shows, but
  those runs play out with a setting outside the specified range.
- The bench's `utopia_races` run has these limits: every reset cut it sweeps (0 to 220 ns after word 26) finds the
  cell whole on HEAD, so the outcome of a cell lost and erased is not reached there; only circuit 0's TX_HEADER is
  rewritten, and on release 1.1's RTL the torn header showed at 2 of its 18 write offsets; only PHY_BASE 6 is tried,
  and the chip's own addresses are timed by their Clav answers against a reference release at PHY_BASE 0. The
  reassembler's RX_HEADER compare and clock recovery's CONFIG read are checked by unit tests only (RX_HEADER) or not
  at all (CONFIG).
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
| `tests/` | unit tests of the RTL, the equivalence proof (`tests/formal/`), model tests, vectors (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | ORFS configuration and the project's hooks: floorplan, power grid, scan stitch, placed repair, clock trees, routing, ECO, fill |
| `scripts/` | lint, unit-test runner, floorplan check, layout picture, placement report, hand-off views, pin list, supply report, and the project's own checks |
| `mk/` | make targets of the project's own checks, the hand-off and BIST on the netlist |
| `signoff/` | the sign-off configuration and its locked limits |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end and ABC (`yosys-abc`), Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as
signed off. `make model` needs the Debian package `rumur`.

## Build and test

The test command, which CI runs on every landing (CI passes `NUM_CORES=7`):

    make test

It lints the RTL, runs the unit tests, the equivalence proof of mutant 17 (`make formal`) and the model tests, and runs `signoff run signoff/ces_chip.toml --only
lock,design,bench,coverage,mutants`. Open sign-off items would stand in signoff/pending, which is empty now. Beside it, on eight more cores, CI places the
chip to global placement with the scan chains stitched, legalizes that database alone (`scripts/legalize.tcl`), and runs
the floorplan and scan check, the same check on a flipped macro (which must fail), and `signoff run --early` on it
(`make ci-flow`, with `FLOW_CORES=8`). CI took 12 min 0 s on a clean clone of
c73e61d with an empty HOME, beside a three-thread layout run (8 min 21 s on c0e98b2 with no other run on the machine).

    make ci-flow

Other targets:

| Target | What it does |
|---|---|
| `make synth-count` | first-synthesis size at decoder widths 4, 8 and 16 |
| `make place`, `make cts`, `make route`, `make gds` | the flow's stages; `gds` ends with the seal ring and fill, after the ECO, its gate and the pad entries |
| `make pad-entries` | the metal-only stage that draws the core supply pad entries on the gated ECO database (its input kept as `6_1_base.odb`) |
| `make metal-only REF_GDS=...`, `make metal-only-bad REF_GDS=...` | layer-by-layer XOR of the final GDS against a signed-off one, where only the top vias and metals may differ, and the comparison failing on a copy with a Metal3 shape moved and one with a Metal5 square added |
| `make signoff` | everything to GDS, then `signoff run signoff/ces_chip.toml` in both modes, the pin list for its comparison, and `make checks` (outside CI; release-12 at twelve threads took 4 h 30 min: synthesis to placement 14 minutes, tree 6, global route 58, detailed route 55, the two ECO passes 61, the gate and GDS 25, sign-off 37 at eight threads and the own checks 14; the repeat from 15345cf took 5 h 17 min) |
| `make signoff RECORD=1`, `make release-bars` | the same, writing runs/signoff.csv in place of comparing it (after a change that moves the recorded figures); sign-off with `--release` into build/signoff/release |
| `make checks`, `make checks-bad` | the project's own checks on the final database and the sign-off run (scan shift, reset, feed points, current density with each pad entry, clocks, clock trunks as drawn), and each of them on its bad input |
| `make placement-report` | each unit's share of cell area by channel and each circuit's distance from its macro row |
| `make handoff` | the hand-off views of the final database into build/handoff, with a manifest |
| `make pin-list`, `make pin-list-bad` | doc/pins.rst from the database, and the generator stopping on a ring with a pad missing |
| `make bist-netlist`, `make bist-netlist-bad` | BIST of all twelve memories on the final netlist over the chip's pins (about 45 minutes, four runs at a time), and the run with one read bit held that must fail on that memory only |
| `make model`, `make vectors` | the Murphi models (outside CI, needs `rumur`), and the vectors in tests/cases from the Python model |

The sign-off run needs about 15 GB of memory on its own, so two full sign-off runs must not share this machine. Note that
`make -n signoff` is not a dry run: make runs every recipe line that names `$(MAKE)` even under `-n`, and the sign-off
line does, for `make checks`.
