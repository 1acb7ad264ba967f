# pika-ces

pika-ces is a four-circuit DS3/E3 circuit-emulation SAR. Each circuit's octets, taken from a byte-wide tributary bus, are
protected by a Reed-Solomon (128,124) long interleaver and carried in AAL1 cells on a UTOPIA Level 2 PHY port; in the other
direction one shared errors-and-erasures decoder corrects the received matrices in place, and an adaptive clock recovery
loop per circuit paces the octets back onto the bus. The chip, `ces_chip`, is one flat level with 96 pads and twelve
1024x64 SRAMs, in IHP SG13G2 at 104 MHz.

![Routed chip](runs/routed.png)

The picture is the routed database of run eco-2 (RTL of bac7b2e, flow of 76d7d25): macros grey, pads and bond pads dark
and light grey, registers coloured by unit (circuits 0 to 3 red, orange, green, blue; decoder purple; UTOPIA pink;
tributary cyan; register file and BIST olive), other cells light grey. `scripts/layout_picture.py` draws it.

## Status

`make signoff` has been run once from a clean checkout (run release-1, runs/release.rst): it built the chip to GDS with
seal ring and fill, ran the sign-off command in both modes and then the project's own checks. Its ECO stage stopped, so
that chip carries no ECO, and its sign-off run was stopped by the machine's memory limit during the DRC deck, so it has
every figure but DRC. The ECO stage now works in timing, and run eco-2 is that ECO on release-1's routed database, with the
fill of 47d54c8 and a full sign-off run of its own. Eco-2 has the better timing but two open clock trunk nets, which
release-1 does not have. The chip is not signed off: timing, electrical, clock, grid, IR, parasitics, routing, LVS and DRC items
stay open, each in signoff/pending with its figure.

The RTL is frozen at bac7b2e. The misses that remain are wires and clock branches, which the flow must mend, and none of
them calls for an RTL change.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 104 MHz, slow corner, 0.3 ns uncertainty, 5% derates | sign-off setup WNS -1.69 ns, TNS -277 ns (860 of 14,515 endpoints; worst the decoder write data into the link request registers of circuits 0 and 3); -2.19 ns and 1,210 endpoints before the ECO (worst from the reassembly engine into the decoder's request registers) | eco-2; release-1 |
| Hold at every corner, both modes | func +0.22 ns slow, +0.08 ns typical, -0.009 ns fast; shift +0.22 ns slow, +0.11 ns typical, -0.002 ns fast (before the ECO: func -0.38 ns fast, shift -0.34 ns slow) | eco-2; release-1 |
| UTOPIA 33 MHz, 19.7 ns in and out | setup -0.44 ns into the transmit Clav registers from `utp_tx_data[4]`, whose pad net carries four hold delay cells for its chain head; `utp_rx_clav` +0.02 ns, `utp_tx_clav` +0.23 ns | eco-2 |
| UTOPIA clock insertion at most 3.5 ns, plan about 2.0 ns | 1.48 to 2.72 ns at the slow corner, 0.72 to 1.28 ns at the fast (clock report); `spi_miso` and `irq_n` on the west branch 0.58 ns from the port at the slow corner | own checks on release-1 |
| Tributary 38.88 MHz, 11.6 ns in and out | setup WNS +4.69 ns at the slow corner | eco-2 |
| SPI and static pins, 4.8 ns | `spi_miso` +0.20 ns, `irq_n` +0.13 ns on the west branch | eco-2 |
| Decode: service cycles x width / 8 <= 1,000 | 840 (1,681 cycles at width 4, measured at the ports, an upper bound) | bench workload, e5fd656 |
| About 32,000 cells | 57,178 logic cells without buffers at first synthesis (width 4); 125,045 cells in the synthesized netlist with buffers and ties | synth-count; release-1 |
| Square core, 52% utilization | die 3,724.32 um, core 3,005 um square; 49.7% placed, 52.4% after routing | release-1; eco-2 |
| Eight scan chains through the UTOPIA data pads | eight chains: six on core_clk (1,747 to 1,748 flops), one on utp_clk (970), one on trib_clk (403); the scan shift simulation shifts 72,044 bits over five patterns with no error, and no control output is unknown after reset | release-1 |
| Self-checking bench, at most twelve runs under 40 s | 16 of 16 items pass, 27.8 s of simulation | e5fd656 |
| Coverage 90% of lines and branches | 97.9% of lines, 96.5% of branches | e5fd656 |
| Mutants | 28 of 30 caught in the main draw (26 needed), 19 of 20 in the control draw | e5fd656 |
| Static IR drop 2% per rail at 1.25 x peak | sign-off's check measured nothing (the pad drivers' supply pins were on no net); the project's own solve, fed at the same five points per rail, reads VDD 1.44% and VSS 1.22% at 1.25 x peak (1.44% and 1.21% on eco-2) | release-1; eco-2 |
| Supply current density, 60% of the LEF's DC limit at 1.25 x peak | passes: worst Metal5 at 64.0% of the derated limit (38% of the DC limit), Metal1 57.2%, vias 34.2%, with every memory at 12 mW | own checks on release-1 |
| DRC, LVS, antennas | DRC not finished: in the parts of the deck that had finished when these figures were taken (all but extra0), 1,068 markers: 1,061 on the pads' recommended metal exit length (Pad.fR) and 7 minimum-area markers (M2.d, M3.d, M4.d) on eco-2's two open trunk nets; no window under the local metal density, against 36 on release-1 with the earlier fill; LVS passes on release-1 (25 of 25) and finds eco-2's two open trunk nets (24 of 25); antennas pass (router's check and sign-off) | eco-2; release-1 |

This is a flat chip, so there is no timing across levels to add up.

## Open

- Setup at the core clock misses by up to 1.69 ns on eco-2 (860 endpoints, 277 ns in all), worst on the decoder's write
  data into the link request registers of circuits 0 and 3, and the read-data registers of circuit 0's receive memory B.
  These are long wires from the middle channel. The ECO buffers new nets without their wires (EST-0027), so a second
  round on the rerouted database, or buffers placed by hand on these links, is the next step.
- Hold on eco-2 misses by 9 ps (func) and 2 ps (shift) at the fast corner, against 0.38 ns and 0.34 ns before the ECO.
- The hold repair of the scan-in paths put its delay cells on the whole pad net of `utp_tx_data[4]`, ahead of the branch
  to the UTOPIA logic, which costs utp_clk setup 0.44 ns. The chain heads need a branch of their own before the repair.
- Electrical: on eco-2, 380 slew and 163 capacitance pins are over at the slow corner, among them the SRAM BIST address
  inputs of circuits 0 and 3 (2.82 ns against the macros' 0.60 ns), which the ECO made worse, and buffers that the ECO
  sized without their wires (for the reason above).
- Clocks: 13 of 11,860 register clock pins are slower than 150 ps at the typical corner (worst 822 ps on eco-2), down
  from 120 on route-1; they hang on tree branches of up to 2.1 mm, which repair after the tree shortened in a trial at the
  tree only (runs/clock_slew.rst). On release-1 one shift port register was 1.22 ns off its mean against 1.2 ns; eco-2
  passes that item.
- Grid and IR: on release-1 and eco-2 the 70 pad drivers had their supply pins on no net, because global connection
  passes over do-not-touch cells. Sign-off's IR check therefore could not count their current and measured nothing.
  b490be7 connects them (0 left on eco-2's database), and no build has shown it yet.
- Routing on eco-2: the ECO's incremental detailed route left the two trunk nets beside the core and UTOPIA clock pad
  buffers open (net13085, net13086), with 7 minimum-area markers on them and a Metal2 short at the `utp_clk` pad, although
  the router's own check found nothing. Sign-off's routing, parasitics and LVS checks fail on them. Release-1 has none of
  these. The ECO must leave the trunk nets alone, or check connectivity before it keeps its result.
- Routing: sign-off counts the bond-pad ports on TopMetal2 as signal nets above Metal5. The specification puts pad
  connections on TopMetal1 and TopMetal2, so this stands as a 'tool:' row; the floorplan check's wire trace (0 signal wires
  above Metal5 on eco-2) stands in. The row was tried again on release-1 and eco-2, with the same result.
- DRC: the deck's front-end part (extra0) reads the SRAMs flat and has not finished on this chip in any run (over 100
  minutes on one thread), and it was still running on eco-2 when these figures were taken. The 1,061 Pad.fR
  markers are a recommended rule, which sign-off notes and does not count, and lie in the kit's I/O cell, whose pad pin
  leaves the bond pad for 3 um where 7 um are recommended (runs/drc.rst).
- Release-1's sign-off run was stopped by the machine's memory limit while the deck's longest part was running (two
  full sign-off runs side by side), so it has no DRC figure; every other check of it completed.
- Circuit 0's and circuit 3's logic is placed partly in the middle channel rather than beside their macro rows (see the
  picture and runs/place_regions.rst). Regions in the global placer did not converge.
- The two surviving mutants have no effect that the specification makes visible at the ports (a reassembly state
  register loaded while idle, and the first stage of the core-side UTOPIA reset synchronizer). The bench cannot see the
  copy of a cell into its UTOPIA slot, so the resets in mid-fill are placed from the add octet that makes the cell due, and
  whether a cell already complete in the slot is still sent is not checked. UTP_PARITY's saturation at 0xFFFF is not tested
  (65,535 parity cells would take about 60 ms of simulation).
- Supply pad positions: the five VDD and five VSS core supply pads stay where the floorplan puts them, since the project's
  own solve reads 1.44% and 1.22% from them against the 2% budget. Sign-off's IR check has not confirmed this yet (see
  Grid and IR).
- The field and generator polynomials are the ones the specification gives for ITU-T I.363.1's RS(128,124) code (field
  x^8 + x^7 + x^2 + x + 1, roots alpha^120 to alpha^123); no copy of the recommendation was at hand to check them against.
- The decode figure is measured at the ports and so is an upper bound; the chip has no port-visible decode-done event.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification and the design review |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and its vector writer; `model/murphi/` the protocol models |
| `tests/` | unit tests of the RTL, model tests, vectors (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | ORFS configuration and the project's hooks: floorplan, power grid, scan stitch, placed repair, clock trees, routing, ECO, fill |
| `scripts/` | lint, unit-test runner, floorplan check, layout picture, and the project's own checks |
| `mk/` | make targets of the project's own checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `runs/` | the runs table and a record of each run that decided something |

## Tools

The installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT`). Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as
signed off. `make model` needs the Debian package `rumur`.

## Build and test

The test command, which CI runs on every landing:

    make test

It lints the RTL, runs the unit and model tests, and runs `signoff run signoff/ces_chip.toml --only
lock,design,bench,coverage,mutants`. Open items stand in signoff/pending. CI then places the chip without the placed repair
and checks it, and CI takes 26 to 29 minutes in all:

    make ci-flow

Other targets: `make synth-count` (first-synthesis size at widths 4, 8 and 16), `make place` (through detailed placement
with the placed repair), `make model` (the Murphi models, outside CI), `make vectors` (rewrites tests/cases from the model), `make cts`, `make route`
and `make gds` (the later stages; GDS with seal ring and fill), `make checks` (the project's own checks on the final
database and the sign-off run's power) and `make checks-bad` (each own check on its bad input), and `make signoff`, which
builds everything to GDS and runs `signoff run signoff/ces_chip.toml` in both modes and `make checks`. It runs outside CI.
In release-1 it ran 3 h 44 min on eight threads until its sign-off run was stopped during DRC. The sign-off run needs about
15 GB of memory on its own, so two sign-off runs must not share this machine.
