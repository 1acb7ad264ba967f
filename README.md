# pika-ces

pika-ces is a four-circuit DS3/E3 circuit-emulation SAR. Each circuit's octets, taken from a byte-wide tributary bus, are
protected by a Reed-Solomon (128,124) long interleaver and carried in AAL1 cells on a UTOPIA Level 2 PHY port; in the other
direction one shared errors-and-erasures decoder corrects the received matrices in place, and an adaptive clock recovery
loop per circuit paces the octets back onto the bus. The chip, `ces_chip`, is one flat level with 96 pads and twelve
1024x64 SRAMs, in IHP SG13G2 at 104 MHz.

![Routed chip](runs/routed.png)

The picture is the final database of release 1.2, run release-14 (a clean build of d284e46): macros grey, pads and bond
pads dark and light grey, registers coloured by unit (circuits 0 to 3 red, orange, green, blue; decoder purple; UTOPIA
pink; tributary cyan; register file and BIST olive), other cells light grey. The UTOPIA group in the east margin is the
transmit cell slots. `scripts/layout_picture.py` draws it.

## Status

**Release 1.3 (run release-15) is signed off: `SIGNOFF PASS ces_chip: 32 passed; not applicable: levels, faults`,
with its own checks passing. It mends the kit's recommended rule TM2.bR, which release 1.2 breaks.**

Release 1.2's layout breaks the kit's recommended rule TM2.bR, 5 um of space beside a TopMetal2 line wider than 5 um
over a parallel run of more than 50 um, twice: the core ring's two rails are 12 um wide and stand 2 um apart on its
north and south sides, which are TopMetal2 and about 3,065 um long. Sign-off's run of the kit's deck does not report
it (the kit writes the rule in a form that finds no wide line beside another wide line; runs/drc.rst), so release
1.2's SIGNOFF PASS does not cover it; the miss is listed under Open, by its name
`ces_chip:drc:rule/TM2.bR`. Releases 1.0 and 1.1 drew the ring the same way.

Release 1.3 (ffd9d3f) draws the ring's rails 5 um apart on TopMetal2 and still 2 um apart on TopMetal1 (east and
west), which has no such rule; the core and the pad ring do not move. The project's deck
`signoff/decks/topmetal2.drc` checks TM2.bR on the final GDS as an own deck of sign-off's DRC check (items
`own/topmetal2/TM2.bR`), and `make deck-cases`, part of `make test`, runs it on nine small layouts, four of which
break the rule and must give markers (runs/drc.rst).

Release 1.3 is run release-15 (runs/release.rst). `make gds FLOW_CORES=12` in a clean clone of ffd9d3f with an empty
build folder built it from synthesis to the GDS in 5 h 15 min (18:45 to 00:00). Its figures repeat release-14's
through the ECO: the same timing after placement, the tree and global route, 0 violations after the detailed route
with 7,921,894 um of wire (7,921,890 on release-14), and the ECO's own extraction at the end at setup +0.181 ns and
hold +0.010 ns. A clean clone of a4fb4d5, whose flow and sign-off inputs are ffd9d3f's (it changes documents and one
comment of signoff/ces_chip.toml), then ran on release-15's build folder:

- `make pin-list-build`: 96 pads, the same page as doc/pins.rst;
- `make release-bars SIGNOFF_CORES=8` (sign-off with `--release`, 71 minutes): `SIGNOFF PASS ces_chip: 32 passed;
  not applicable: levels, faults`. Its record check passed against runs/signoff.csv (20 of 20 items; every figure the
  same as release-14's to the five digits it prints), and its DRC check passed 4 of 4 items: the kit's 591 main and density
  rules with no counted marker, and the project's deck, item `own/topmetal2` (`1 rules ran`), with no TM2.bR marker
  on the final GDS;
- `make checks SIGNOFF_RUN=build/signoff/release` (20 minutes): CHECKS PASS;
- `make handoff` (beside the sign-off): the 14 hand-off views from release-15's final database, with a manifest
  naming a4fb4d5 with `tree_dirty` false.

Rows of the tables below whose Run column names release-14 hold for release 1.3 as well: release-15's sign-off, its
own checks and `make placement-report` on its build gave the same figures to the digits shown. The rows that differ
name release-15: the IR drop (`VDD` 0.635%, 7.62 mV), the supply current density (worst pad entry 32.7%,
`u_pad_vdd_0` at 58.8 mA; TopMetal2 31.5%), the bench's time (73 s) and DRC (the TM2.bR items). Not read again on
release-15: the synthesized cell count without buffers and ties (its netlist comes from the same RTL and scripts,
and sign-off's count of all cells, 132,151, is the same), the scan shift simulation's time, and the clock trees of
runs/clock_groups.rst.

Release 1.2 is run release-14 at d284e46 (runs/release.rst). It is one `make signoff
RECORD=1 FLOW_CORES=12 SIGNOFF_CORES=8` in a clean clone of d284e46 with an empty build folder, from synthesis to the
GDS and sign-off, in 4 h 40 min (18:41 to 23:21). Sign-off ended `SIGNOFF PASS ces_chip: 31 passed; not applicable:
levels, faults, record`. The record check is not applicable because the run wrote its figures to runs/signoff.csv
(`--record`), since the mended RTL moves them: the excepted endpoints went from 446 to 418 (6.3%, over the record
check's 2%), and seven other figures moved within it (runs/release.rst). signoff/pending is empty.

The own checks in the same `make signoff` ended `CHECKS FAIL: checks-scan`, on the item `software reset bits: 5 of
the 6 CONTROL reset bits among them`. The check looked for UTP_RESET by its register name in spi_regs, and since the
repair UTP_RESET reaches its reset through `utp_reset_held_q` in ces_core, so the check stopped before it shifted any
pattern. 05cb2fb changes only the check's list of names, and `make checks` from a clone of 05cb2fb on release-14's
build then ended CHECKS PASS (23 minutes, with the scan shift simulation of 79,690 bits). On the same build, `make release-bars` (sign-off with `--release`, eight threads, beside the own checks and the hand-off) ended `SIGNOFF PASS ces_chip: 32 passed; not applicable: levels, faults`, its record check passing against the new runs/signoff.csv (20 of 20 items passed). `make handoff` built the 14 hand-off views from release-14's final database, with a manifest naming 1248ed7 (the commit of the new record) with `tree_dirty` false.

Release 1.2 builds three mends of the UTOPIA port RTL, the ECO's route of the clock trunks under their rule, and the
core supply pad entries, on top of release 1.1 (run release-12 at 87226f0, the signed-off build before it, whose
records stay in runs/release.rst):

- A TX_HEADER write while a circuit sent could leave a cell with a header made of two values, because the receive slot
  fill read the four header octets from the live register in four cycles. The fill now takes the whole header in its
  grant cycle. The same cause was mended in the reassembler's RX_HEADER compare and in clock recovery's read of CONFIG.
- UTP_RESET while reassembly read a cell from its transmit slot cleared the slot under it, so the rest of the cell went
  into its column as zeros or as words of the other slot. The reset now waits until reassembly is between cells, and
  reassembly starts no cell while the bit is set. CELLS_RECEIVED counts a cell once its octets are written.
- For four UTOPIA cycles after UTP_RESET ended, the chip answered polls and selections at addresses 0 to 3 whatever
  PHY_BASE held, because the PHY address registers and the circuit-active flags were reset with the port. They now have
  a synchronizer of `rst_n` alone.
- The bench's run `utopia_races` checks all three faults at the chip's pins. It fails in each of its three parts on
  release 1.1's RTL and passes on release 1.2's, in the bench, and at gate level on the synthesized and the final
  netlist (sign-off's gatesim check).
- The ECO routes the clock trunks again under their rule of twice the minimum width and spacing, and refuses a result
  whose trunks fail `scripts/clock_trunks.py`. On release-14 both ECO passes' checks and `make checks-trunks` on the
  final database pass: 7 nets, 48 segments, 0 narrow stretches and 0 spacing misses (runs/clock_trunks.rst). Release
  1.1's trunks are 0.20 um wide over their whole length.
- `make pad-entries` (`flow/pad_entries.py`) removes the grid generator's straps toward the pad ring, which on the north
  and south sides stopped 2 um short of the core ring, and draws one entry per supply pad from the pad's own pin to the
  ring, 30 um wide on TopMetal2 (TopMetal1 for `VSS` on the north and south, 23.4 um for `u_pad_vdd_1`) with its
  TopVia2 cuts (runs/pad_entries.rst). Sign-off feeds each rail at those pins, and its frozen check holds everything
  below TopMetal1 to the stage's input.

Against release 1.1, release 1.2 reads: setup +0.181 ns (+0.157), hold +0.010 ns (+0.048; a scan input in shift mode at
the fast corner, +0.038 ns in func mode), drop at the workload's peak `VDD` 0.636% and `VSS` 0.610% (1.072% and
0.812%), power 261.2 mW (259.7), 132,151 synthesized cells (131,820), cell area 1.615 mm2 (1.614).

Figures at a glance (func mode unless named):

| Item | slow | typical | fast |
|---|---|---|---|
| Setup WNS, func (ns) | +0.181 (`irq_n` output budget; +0.344 into registers and memories) | +1.915 (output), +3.749 | +2.722 (output), +4.105 |
| Setup WNS, shift (ns) | +8.219 (output), +11.547 | +12.362 (output), +14.651 | +14.552 (output), +16.321 |
| Hold WNS, func (ns) | +0.062 | +0.042 | +0.038 |
| Hold WNS, shift (ns) | +0.062 | +0.042 | +0.010 (scan input `utp_tx_data[4]`) |
| Recovery / removal (ns) | +0.951 / +0.956 | +2.993 / +0.532 | +3.643 / +0.304 |
| UTOPIA port skew (ns, limit 0.909) | 0.497 | 0.338 | 0.234 |
| UTOPIA clock insertion (ns, at most 3.5; own checks) | 1.444 to 2.300 | | 0.673 to 1.101 |

Runs named in the table: release 1.3 is run release-15 and release 1.2 run release-14; release 1.1 is run release-12, signed off with its release bars and hand-off; release
1.0 is run release-5, whose hand-off was built and which ended SIGNOFF OPEN (slack, clocks, electrical); release-8b was
the newest full run before release-11 (runs/release.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 104 MHz, slow corner, 0.3 ns uncertainty, 5% derates | met: setup WNS +0.181 ns at the slow corner (the `irq_n` output budget; +0.344 ns into registers and memories), +1.915 ns typical, +2.722 ns fast; shift +8.219 / +12.362 / +14.552 ns; TNS 0 | release-14 (sign-off); release 1.1: +0.157 ns; release-8b: -0.083 ns on 1 endpoint; release 1.0 (release-5): -1.580 ns on 14 endpoints |
| Hold at every corner, both modes | met: func +0.062 ns slow, +0.042 ns typical, +0.038 ns fast (a reassembler octet into circuit 0's receive memory A); shift +0.010 ns fast, on the scan input `utp_tx_data[4]` into circuit 0's playout `row_release` scan pin; recovery +0.951 ns and removal +0.304 ns worst | release-14 (sign-off); release 1.1: +0.048 ns; release 1.0: shift -0.025 ns fast on one scan input |
| UTOPIA 33 MHz, 19.7 ns in and out, 9.5 pF | met at every corner: outputs +1.197 ns (`utp_tx_clav`) and inputs +0.755 ns (`utp_tx_data`) at the slow corner, hold +1.661 ns at the fast; UTOPIA port registers at most 0.497 ns from the clock's mean arrival at the slow corner, against 0.909 ns (0 of 128 over) | release-14 (sign-off's slack and clocks checks, its timing tables); release 1.1: outputs +1.033, inputs +1.111, skew 0.364 ns; release 1.0: `utp_rx_clav` -0.072 ns, port skew 0.94 ns |
| UTOPIA clock insertion at most 3.5 ns, plan about 2.0 ns | 1.444 to 2.300 ns at the slow corner, 0.673 to 1.101 ns at the fast, over 972 register clock pins (clock report, extracted parasitics); `spi_miso` and `irq_n` on the west branch 0.580 ns from the port at the slow corner | release-14 (own checks); release 1.1: 1.700 to 2.608 ns |
| Tributary 38.88 MHz, 11.6 ns in and out | met: outputs +4.395 ns (`trib_drop_data`) and inputs +8.665 ns at the slow corner; hold +0.192 ns (`trib_add_data`) at the fast; port skew 0.386 ns against 0.772 ns | release-14 (sign-off) |
| SPI and static pins, 4.8 ns | met: `irq_n` +0.181 ns and `spi_miso` +0.201 ns at the slow corner, SPI inputs +3.065 ns or more; output hold +1.280 ns at the fast | release-14 (sign-off) |
| Decode: service cycles x width / 8 <= 1,000 at the built width, 4 (width 16 misses it, Design plan, Decoder) | 842 (1,684 cycles at width 4, measured at the ports, an upper bound) | release-14 (sign-off's goals) |
| About 32,000 cells | 57,178 logic cells without buffers at first synthesis (width 4, release 1.1's RTL); 65,174 cells without buffers and ties, 132,151 in all, in the synthesized netlist (size check: at most 96,000) | synth-count; release-14 |
| Square core, 52% utilization | die 3,724.32 um (the frozen outline, sign-off's goals), core 3,005.28 x 3,005.10 um; 52.9% in cells and macros after routing (1.615 mm2 of cells) | release-14 |
| Circuits beside their macro rows (plan) | not met for circuits 0 and 3: 57.8% of circuit 0's cell area and 54.4% of circuit 3's lie in the middle channel, a mean 537 and 513 um from their pin edges (circuits 1 and 2, whose pin edges face the middle channel: 158 and 116 um); channel densities north 13.7%, middle 53.4%, south 5.6% (`make placement-report`) | release-14 |
| Eight scan chains through the UTOPIA data pads | eight chains: six on core_clk (1,929 to 1,930 flops), one on utp_clk (972), one on trib_clk (403); the scan shift simulation shifts 79,690 bits over five patterns with no error (992 s), and no control output is unknown after reset | release-14 (own checks, from 05cb2fb) |
| Self-checking bench, at most twelve runs under 40 s | 17 of 17 items pass; twelve runs, 73 s in release-15's sign-off (beside the hand-off) and 50 s in release-14's, over the 40 s (45 s in `make test` at b5ec277, 47 s in CI at c73e61d) | release-15 and release-14 (sign-off's bench) |
| Coverage 90% of lines and branches | 97.9% of lines, 96.5% of branches | release-14 |
| Mutants | 29 of 30 caught in the main draw (26 needed), 19 of 20 in the control draw (14 needed), two proved equivalent by sign-off; the two survivors are caught by unit tests that sign-off does not run (runs/mutants.rst) | release-14 |
| Memory BIST | not run on the netlists of releases 1.2 and 1.3. On release 1.1's (release-11's routed netlist): `make bist-netlist` passes 12 of 12 memories, one at a time with the circuit in reset, read over SPI and `irq_n`; `make bist-netlist-bad` fails only memory 7, whose read bit 13 is held. Sign-off's gatesim check runs the bench's BIST run on the final netlists of releases 1.3 and 1.2 and passes | release-12 netlist; release-15 and release-14 (gatesim) |
| Static IR drop 2% per rail at 1.25 x peak (1.6% at the workload's peak) | sign-off at the workload's peak (261.2 mW): VDD 0.635% (7.62 mV, beside `clkbuf_1_0_0_core_clk_trunk_middle` at (1505.0, 1670.3) um), VSS 0.610% (7.32 mV), fed at the pins of the five supply pads of each rail; at 1.25 x peak 0.79% and 0.76% | release-15 (sign-off); release-14: VDD 0.636% (7.63 mV); release 1.1: 1.072% and 0.812% |
| Supply current density, 60% of the LEF's DC limit at 1.25 x peak | passes on sign-off's own solve, its currents times 1.25: every pad entry at most 32.7% of the derated limit when charged with its pad's whole current (the TopVia2 cuts of `u_pad_vdd_0`; on wire 22.7%, `u_pad_vdd_1`), TopMetal2 31.5% (a stripe 136 um from `u_pad_vdd_1`), Metal1 36.2%, Metal5 27.8% (E), TopMetal1 20.1%, TopVia1 12.1% (E), Via1 to Via4 12.0%, TopVia2 8.7%; pad currents 34.2 to 58.8 mA (`VDD`) and 44.9 to 54.9 mA (`VSS`) (runs/supply.rst). Release-14: pad entries 32.4%, TopMetal2 31.6%, `VDD` pads up to 58.4 mA. Release 1.1: TopMetal2 59.1%, and its `u_pad_vdd_4` strap 98.0% with the pad's whole current | release-15 (own checks); release-14 (own checks, from 05cb2fb) |
| Slew, capacitance, fanout | none over at any corner in either mode; worst capacitance the UTOPIA data pads at 9,750 fF against 10,000 fF, worst fanout 8 against 8 | release-14 (sign-off); release-8b: 32 slew and 1 capacitance pins at the slow corner; release 1.0: 233 and 97 |
| Register clock pins 150 ps at typical | none over, worst 87.7 ps (circuit 0's bank 1 link `skid_data[67]`) | release-14 (sign-off); release-8b: 3, worst 460 ps; release 1.0: 15, worst 1,215 ps |
| DRC, LVS, antennas, routing | DRC: no marker in the kit's 591 main and density rules (1,061 Pad.fR markers inside the kit's I/O cells are noted and not counted), and none from the project's deck for the kit's recommended rule TM2.bR (items `own/topmetal2/TM2.bR`); the kit's extra rules are outside sign-off (see Open); LVS passes (412,465 instances, 85,579 nets, 84 ports); antennas pass; routing: 0 of 84,641 signal nets open, 0 shorts, 0 rule markers, 7.91 m of wire | release-15 (sign-off); release-14: the same, with no own deck, and TM2.bR, which sign-off's run of the kit's deck does not report, gives 2 markers on its core ring (a known issue, see Open) |
| Core and UTOPIA clock trunks at twice minimum width and spacing | met outside the router's pin tapers: 7 trunk nets, 48 segments at 0.40 um, 0 narrow stretches, 0 spacing misses; 17 pin tapers at the default width (26.0 um in all) listed by the check and not failed (`make checks-trunks`, runs/clock_trunks.rst). Release 1.1: not met, all eight trunk nets at 0.20 um over their whole length | release-14 (own checks); release-13 (release 1.1's ECO database) |
| Power | 261.2 mW at the typical corner over the workload's window (sign-off's power check) | release-14 |

This is a flat chip, so there is no timing across levels to add up. The specification's routing bound is TopMetal2,
since the chip's ports are its bond pads on TopMetal2; signal wires stay on Metal1 to Metal5, which the floorplan check in
CI holds (`make check-floorplan`, its item 'signal layers').

## Open

- Known issue of release 1.2 (run release-14), and of releases 1.0 and 1.1, whose ring was drawn the same way: the
  core ring's TopMetal2 rails stand 2 um apart over about 3,065 um on the north and south sides, against the kit's
  recommended 5 um beside a line wider than 5 um (TM2.bR). Run on release 1.2's layout from a clean checkout of
  fe51df7, the rule gives:
  `ces_chip:drc:rule/TM2.bR: 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is
  5.0 um' at (1862.16, 342.10) in ces_chip, (1862.16, 3381.20) in ces_chip`.
  Sign-off's run of the kit's deck does not report it, so release 1.2's SIGNOFF PASS does not cover it, and a part
  built from release 1.2 keeps the miss. Release 1.3 draws those rails 5 um apart, and its sign-off runs the project's
  deck for TM2.bR on the final GDS, which gives no marker there (Status).
- Sign-off's run of the kit's deck executes TM2.bR (release-15's DRC log), but the kit writes the rule with KLayout's
  default shielding, and in that form, run as a probe on the deck cases, it gives no marker on two wide lines facing
  each other, only on a wide line beside a narrow one (runs/drc.rst). The project's deck stands in for it. The same
  run executes the kit's other recommended rules (MIM.gR, the npn rules, Pad.fR); whether their forms have a like
  weakness was not examined.
- Circuits 0 and 3 keep 55 to 58% of their cell area in the middle channel (release-10's placement, as release-5's),
  against the plan's circuits beside their macro rows; unit fences cost 4 ns of placed setup (runs/place_fences.rst).
  Timing closes with it, but the long links between the macro rows and the middle channel remain.
- The reset distribution was not designed as its own tree: recovery and removal are met at every corner (+0.337 and
  +0.338 ns worst) and no reset net is over its slew limit, through the flow's repair alone.
- Release-14's own `make signoff` exited with status 1: its own checks ended `CHECKS FAIL: checks-scan`, because the
  scan check named UTP_RESET's reset flop by its release 1.1 name. 05cb2fb mends the check's list of names and nothing
  else, and `make checks` from a clone of 05cb2fb on release-14's build passed. A user who runs `make signoff` at
  d284e46 gets the failure; from 05cb2fb on the scan check passes.
- Hold margins are thin: +0.010 ns in `shift` mode at the fast corner, on the scan input `utp_tx_data[4]` into the scan
  pin of circuit 0's playout `row_release`, and +0.038 ns in `func` mode (release 1.1: +0.048 ns). The ECO's own
  extraction read +0.010 ns as well.
- Memory BIST alone over the chip's pins (`make bist-netlist`) has not been run on the netlists of releases 1.2 and
  1.3; it passed on release 1.1's. Sign-off's gatesim check runs the bench's BIST run on the final netlists of
  releases 1.2 and 1.3, without cell delays.
- Release 1.1 (release-12), the signed-off build before release 1.2, carries the three UTOPIA port faults that release 1.2 mends,
  clock trunks 0.20 um wide over their whole length (3,472 um, seven neighbours 0.215 to 0.275 um away), and pad
  straps of which the west strap of `u_pad_vdd_4` stands at 98.0% of the derated limit with its pad's whole current.
  A part built from release 1.1 keeps them.
- The kit's `VSS` pad cell has no TopMetal2 on its core side. Read from the kit's GDS (not extracted), its path from
  the bond pad to its TopMetal1 pin passes rows of 92 Via3 cuts, about 22 mA at the derated 0.24 mA a cut, while the
  `VSS` pads carry 45 to 55 mA at 1.25 times peak with the entries of releases 1.2 and 1.3 (up to 76 mA on release 1.1). The kit
  gives no current rating for its pad cells, and neither sign-off nor the own checks judge the inside of a kit cell
  (design review R22). This stays open until the kit's rating is known.
- Two layers' worst shares on releases 1.2 and 1.3 stand above release 1.1's: `VSS` Metal1 at 36.2% against 35.1% (a rail in
  the middle channel) and `VSS` TopMetal1 at 20.1% against 20.0% (the stripe under `u_pad_vss_2`, which fed almost
  nothing before the entries). Every other layer's worst share is lower (runs/supply.rst). The two builds differ in
  RTL and placement as well as in the entries.
- The trunk check lets the router's pin tapers pass: on release-14, 17 pieces at the default width, 26.0 um in all
  (longest 2.00 um), each wholly within 2.4 um of the cell pin it lands on. One, at the `utp_clk` pad's core-side pin,
  touches the pad's own obstruction. The requirement allows no narrow stretch, so these are listed here as a miss of
  the letter of it.
- UTOPIA clock insertion reaches 2.300 ns at the slow corner on release-14 (2.608 ns on release 1.1), within the 3.5 ns
  limit but over the plan's 2.0 ns.
- The clock trees, as measured on the runs of runs/clock_groups.rst and not measured again on release-14: the four UTOPIA receive slot groups stay 0.46 to 0.51 ns after the middle
  channel at the tree, and the middle channel's own tree spreads its registers over about 0.5 ns, which was not worked
  on; the channel feeds cross the macro rows by design.
- A release from synthesis to sign-off takes four and a half to six and a half hours at twelve threads: release-14,
  4 h 40 min in one `make signoff` (the ECO's two passes 91 minutes of it, with three antenna rounds in the first);
  release-15, 5 h 15 min to the GDS and then 71 minutes of release bars at eight threads. On release-15 the detailed
  route took 64 minutes and the ECO 139, against 40 and 91 on release-14, from inputs that differ in the core ring
  alone; why was not examined. The repair of global route took 14 minutes on release-14 (`repair_design` 559 s, setup
  and hold 262 s; release-12: 18 and 28 minutes) and 15 on release-15 (610 s and 296 s).
- Every ECO move stays in the build. On release-14 the delay-cell move found nothing to do in either pass (setup met
  before the ECO), the second pass kept 3 driver swaps and one repeater and gained 4 ps of setup, and the first pass
  did the rest (runs/release.rst). Whether a move could go can only be judged by a release run without it, which was
  not run.
- The ECO adds no buffer by a repair for slew, capacitance or setup: on trial eco-4 its repairs lost 1.1 ns of setup,
  and on trial eco2-b `repair_design` in the second pass read -4.919 ns after its route and was refused by the guard;
  why was not examined. It swaps cells and puts one repeater beside the driver of each long net still over its limit
  (runs/eco.rst).
- DRC: the kit's extra rule set is left out of sign-off (`extra_rules = false` in signoff/ces_chip.toml), as sign-off
  leaves it out of a release of over 10,000 cells. Trial drc-extra2, the DRC check alone with the extra rules on from an
  uncommitted copy of the configuration (`patience = 12`), ran on release-11's GDS and ended `PASS drc 3 of 3 items
  passed, 7657 s`: 863 rules and density with no counted marker. Its front-end part alone takes about two hours on one
  thread (runs/drc.rst). It is a partial run, not part of a sign-off verdict.
- Mutants: sign-off names two survivors on releases 1.2 and 1.3 (runs/mutants.rst), the UTP_PARITY saturation constant and the UTOPIA
  reset synchronizer's first stage. Unit tests that sign-off does not run catch both; the top-level bench cannot
  reach them (65,536 parity cells are about 53 ms of bus time; a one-cycle earlier reset release shows at no port).
  Release 1.1's draw had a third, the reassembler's `current` loaded in every IDLE cycle, which `make formal` (Yosys
  miter, ABC `dprove`, part of `make test`) still proves equivalent to the engine.
- The top-level bench cannot see the copy of a cell into its UTOPIA receive slot. A circuit reset in mid-fill and with a
  complete cell in the slot is checked by the utp_rx_port unit test only (runs/rx_slot_reset.rst).
- The bench's twelve runs took 50 s together in release-14's sign-off, 45 s in `make test` at b5ec277 and 47 s in CI at
  c73e61d, against the 40 s that sign-off's bench rules ask for (release 1.1's eleven runs: 27.1 s in release-12's
  sign-off, 47 s on the repeat from 15345cf). Sign-off notes the overrun and its bench check still passes. The time
  follows the machine's load.
- Most bench runs set FILL_TARGET to one matrix, 6,016 octets, below the lower bound of 6,656 octets that the
  interface specification (Playout) now gives. Their circuits' matrices do not close together, so no underrun shows, but
  those runs play out with a setting outside the specified range.
- The bench's `utopia_races` run has these limits: every reset cut it sweeps (0 to 220 ns after word 26) finds the
  cell whole on release 1.2's RTL, so the outcome of a cell lost and erased is not reached there; only circuit 0's TX_HEADER is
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

It lints the RTL, runs the unit tests, the equivalence proof of mutant 17 (`make formal`) and the model tests, runs the
project's TopMetal2 deck (`signoff/decks/topmetal2.drc`, the kit's rule TM2.bR, which sign-off runs on the GDS as an own
deck) on nine small layouts of tests/cases, four of which break the rule and must give markers (`make deck-cases`), and
runs `signoff run signoff/ces_chip.toml --only lock,design,bench,coverage,mutants`. Open sign-off items would stand in signoff/pending, which is empty now. Beside it, on eight more cores, CI places the
chip to global placement with the scan chains stitched, legalizes that database alone (`scripts/legalize.tcl`), and runs
the floorplan and scan check, the same check on a flipped macro (which must fail), and `signoff run --early` on it
(`make ci-flow`, with `FLOW_CORES=8`). CI took 16 min 20 s on a clean clone of
ffd9d3f with an empty HOME, at the lowest priority beside release-15's flow (8 min 21 s on c0e98b2 with no other run
on the machine).

    make ci-flow

Other targets:

| Target | What it does |
|---|---|
| `make synth-count` | first-synthesis size at decoder widths 4, 8 and 16 |
| `make place`, `make cts`, `make route`, `make gds` | the flow's stages; `gds` ends with the seal ring and fill, after the ECO, its gate and the pad entries |
| `make pad-entries` | the metal-only stage that draws the core supply pad entries on the gated ECO database (its input kept as `6_1_base.odb`) |
| `make metal-only REF_GDS=...`, `make metal-only-bad REF_GDS=...` | layer-by-layer XOR of the final GDS against a signed-off one, where only the top vias and metals may differ, and the comparison failing on a copy with a Metal3 shape moved and one with a Metal5 square added |
| `make signoff` | everything to GDS, then `signoff run signoff/ces_chip.toml` in both modes, the pin list for its comparison, and `make checks` (outside CI; release-14 at twelve threads took 4 h 40 min to the sign-off verdict: synthesis to placement 17 minutes, tree 8, global route 28, detailed route 40, the two ECO passes 91, the gate, pad entries and GDS 36, sign-off 57 at eight threads; the own checks took 23 minutes more on the rerun from 05cb2fb; release-12 took 4 h 30 min in all) |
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
