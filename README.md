# pika-ces

pika-ces is a four-circuit DS3/E3 circuit-emulation SAR. Each circuit's octets, taken from a byte-wide tributary bus, are
protected by a Reed-Solomon (128,124) long interleaver and carried in AAL1 cells on a UTOPIA Level 2 PHY port; in the other
direction one shared errors-and-erasures decoder corrects the received matrices in place, and an adaptive clock recovery
loop per circuit paces the octets back onto the bus. The chip, `ces_chip`, is one flat level with 96 pads and twelve
1024x64 SRAMs, in IHP SG13G2 at 104 MHz.

![Routed chip](runs/routed.png)

The picture is the routed database of run release-2 (RTL of bac7b2e, flow of 36d3328, ECO of 5b1bd3b): macros grey, pads
and bond pads dark and light grey, registers coloured by unit (circuits 0 to 3 red, orange, green, blue; decoder purple;
UTOPIA pink; tributary cyan; register file and BIST olive), other cells light grey. `scripts/layout_picture.py` draws it.

## Status

`make signoff` has run to its end from a clean checkout once (run release-2, runs/release.rst): it built the chip to GDS
with seal ring and fill, ran the sign-off command in both modes with every check, DRC and LVS included, and then the
project's own checks, which all pass. The run was stopped once, at the start of its ECO stage, and resumed in the same
folder at 5b1bd3b, which changes only the ECO script; every stage before it comes from 36d3328. The figures below are
release-2's sign-off run unless a row names another run. The chip is not signed off: setup at the core clock, hold of one
shift path, electrical limits, clock pin slew, and one open UTOPIA clock trunk net that the ECO leaves, with its routing,
parasitics and LVS items, stay open, each in signoff/pending with its figure. Grid, IR, DRC (the kit's main and density
rules), antennas, power, crossings and the other checks pass. A second sign-off run on the same results, at ff691f3,
ended SIGNOFF OPEN (every miss on its pending row) and wrote the figure record runs/signoff.csv.

Since release-2 the flow scales the wire capacitance of its estimates by 1.25 (runs/wire_rc.rst): from the same placement
this took extracted setup on the routed chip from -1.50 to -0.82 ns before the ECO. No build of the whole flow with it has
been judged by sign-off yet.

The RTL is frozen at bac7b2e. The misses that remain are wires and clock branches, which the flow must mend, and none of
them calls for an RTL change.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 104 MHz, slow corner, 0.3 ns uncertainty, 5% derates | sign-off setup WNS -1.71 ns, TNS -221 ns (644 of 14,516 endpoints; worst the decoder write data into the link request registers of circuit 3); +2.82 ns typical, +3.90 ns fast | release-2 |
| Hold at every corner, both modes | func +0.28 ns slow, +0.13 ns typical, +0.06 ns fast; shift -0.100 ns slow, -0.106 ns typical, -0.128 ns fast on one path into a scan input (circuit 0's receive memory B read data) | release-2 |
| UTOPIA 33 MHz, 19.7 ns in and out | met: `utp_rx_clav` +0.07 ns, the worst output at the slow corner; the scan-in branch buffers keep the hold delay off the `utp_tx_data` pad nets | release-2 |
| UTOPIA clock insertion at most 3.5 ns, plan about 2.0 ns | 1.41 to 2.51 ns at the slow corner, 0.67 to 1.19 ns at the fast (clock report); `spi_miso` and `irq_n` on the west branch 0.58 ns from the port at the slow corner | own checks on release-2 |
| Tributary 38.88 MHz, 11.6 ns in and out | met | release-2 |
| SPI and static pins, 4.8 ns | met; `irq_n` +1.88 ns at the typical corner | release-2 |
| Decode: service cycles x width / 8 <= 1,000 | 840 (1,681 cycles at width 4, measured at the ports, an upper bound) | bench workload, e5fd656 |
| About 32,000 cells | 57,178 logic cells without buffers at first synthesis (width 4); 125,017 cells in the synthesized netlist with buffers and ties | synth-count; release-2 |
| Square core, 52% utilization | die 3,724.32 um, core 3,005.28 x 3,005.10 um; 51.9% in cells and macros after routing | release-2 |
| Eight scan chains through the UTOPIA data pads | eight chains: six on core_clk (1,747 to 1,748 flops), one on utp_clk (970), one on trib_clk (403); the scan shift simulation shifts 72,044 bits over five patterns with no error, and no control output is unknown after reset | own checks on release-2 |
| Self-checking bench, at most twelve runs under 40 s | 16 of 16 items pass, 27.8 s of simulation | e5fd656 |
| Coverage 90% of lines and branches | 97.9% of lines, 96.5% of branches | e5fd656 |
| Mutants | 28 of 30 caught in the main draw (26 needed), 19 of 20 in the control draw | e5fd656 |
| Static IR drop 2% per rail at 1.25 x peak (1.6% at the workload's peak) | sign-off: VDD 1.27%, VSS 1.07% at the workload's peak, fed at the five supply pads of each rail; the project's own solve at 1.25 x peak with every memory at 12 mW: VDD 1.20%, VSS 1.45% | release-2 |
| Supply current density, 60% of the LEF's DC limit at 1.25 x peak | passes: worst Metal5 at 61.3% of the derated limit (37% of the DC limit) over circuit 2's receive memory B, Metal1 55.2%, TopVia1 54.6%, vias 30.4%, with every memory at 12 mW | own checks on release-2 |
| DRC, LVS, antennas | DRC: no marker in the kit's main and density rules (1,061 Pad.fR markers in the kit's I/O cell are noted and not counted); the kit's extra rules are not run (see Open); LVS 24 of 25, the open UTOPIA trunk net; antennas pass | release-2 |

This is a flat chip, so there is no timing across levels to add up.

## Open

- Setup at the core clock misses by up to 1.71 ns on release-2 (644 endpoints, 221 ns in all), worst on the decoder's
  write data into the link request registers of circuit 3: long wires from the middle channel, with buffers that the ECO
  sized without their wires (EST-0027). The wire scale of runs/wire_rc.rst improves the routed chip before the ECO, but
  in that trial the ECO lost the gain again, and which of its steps did so was not examined.
- Hold in shift misses on one path by up to 0.128 ns (fast corner), from circuit 0's receive memory B read data into the
  scan input of a link request register.
- Routing on release-2: the ECO's incremental detailed route leaves the UTOPIA trunk net beside the `utp_clk` pad buffer
  open (net13082), with one minimum-area marker, while the router's own check finds nothing; sign-off's routing,
  parasitics and LVS checks fail on it. Holding the clock nets from the repair changed nothing; routing them without
  their non-default rules cleared the core trunk net and the short at the `utp_clk` pad (runs/eco.rst). The ECO still
  needs a check of its own on these nets, or a route of them from scratch.
- Electrical: 695 slew and 173 capacitance pins over at the slow corner (worst a reset fanout gate input at 5.08 ns
  against 2.51 ns), and at the typical corner the SRAM BIST address inputs of circuits 0 and 3 (1.57 ns against 0.48 ns)
  and the UTOPIA receive data pads at 10.24 pF against 10 pF. The ECO raised the slow-corner slew misses from 303 to 369 in
  its own extraction.
- Clocks: 9 of 11,860 register clock pins are slower than 150 ps at the typical corner (worst 784 ps, a UTOPIA PHY address
  register), on tree branches of up to 2.1 mm. Repair after the tree was tried at the tree only (runs/clock_slew.rst) and
  is not in the flow.
- DRC: the kit's extra rule set is left out (`extra_rules = false` in signoff/ces_chip.toml), as sign-off leaves it out of
  a release of over 10,000 cells. Its front-end part reads the memories flat and never finished on this chip (over 100
  minutes on one thread); its other parts ran on eco-2 and found only the 7 minimum-area markers of that run's open trunk
  nets.
- Routing layers: the specification's routing bound is TopMetal2, since the chip's ports are its bond pads on TopMetal2
  and sign-off's routing check counts ports. Signal wires stay on Metal1 to Metal5, which the floorplan check in CI holds
  (`make check-floorplan`, its item 'signal layers', traces every signal wire of the placed or routed database).
- The sign-off run's figure record (runs/signoff.csv) comes from a second sign-off run on release-2's results at a later
  commit whose changes reach no stage that release-2 ran (runs/release.rst).
- Circuit 0's and circuit 3's logic is placed partly in the middle channel rather than beside their macro rows (see the
  picture and runs/place_regions.rst). Regions in the global placer did not converge.
- The two surviving mutants have no effect that the specification makes visible at the ports (a reassembly state
  register loaded while idle, and the first stage of the core-side UTOPIA reset synchronizer). The bench cannot see the
  copy of a cell into its UTOPIA slot, so the resets in mid-fill are placed from the add octet that makes the cell due, and
  whether a cell already complete in the slot is still sent is not checked. UTP_PARITY's saturation at 0xFFFF is not tested
  (65,535 parity cells would take about 60 ms of simulation).
- Supply pad positions: the five VDD and five VSS core supply pads stay where the floorplan puts them: sign-off's IR check
  reads 1.27% and 1.07% from them against 1.6% at the workload's peak, and the project's own solve at 1.25 x peak 1.20% and
  1.45% against 2%.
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
In release-2 it ran 3 h 7 min on eight threads, not counting one pause: 2 h 14 min to the GDS, 35 min of sign-off and 15
min of own checks. The sign-off run needs about 15 GB of memory on its own, so two sign-off runs must not share this
machine.
