# pika-ces

pika-ces is a four-circuit DS3/E3 circuit-emulation SAR. Each circuit's octets, taken from a byte-wide tributary bus, are
protected by a Reed-Solomon (128,124) long interleaver and carried in AAL1 cells on a UTOPIA Level 2 PHY port; in the other
direction one shared errors-and-erasures decoder corrects the received matrices in place, and an adaptive clock recovery
loop per circuit paces the octets back onto the bus. The chip, `ces_chip`, is one flat level with 96 pads and twelve
1024x64 SRAMs, in IHP SG13G2 at 104 MHz.

![Routed chip](runs/routed.png)

The picture is the routed database of run release-3 (RTL of bac7b2e, flow of dde55ff to resizing, 87a3312 from detailed
placement, ECO of dbfeb6b): macros grey, pads and bond pads dark and light grey, registers coloured by unit (circuits 0
to 3 red, orange, green, blue; decoder purple; UTOPIA pink; tributary cyan; register file and BIST olive), other cells
light grey. `scripts/layout_picture.py` draws it.

## Status

The chip is not signed off. Run release-3 (runs/release.rst) is `make signoff` from a fresh clone, which built the chip
to GDS with seal ring and fill, judged the ECO's database with sign-off's routing and parasitics checks, ran the sign-off
command in both modes with DRC and LVS, and then the project's own checks. It was restarted once, from detailed
placement, after a fault in the flow, and its ECO script is that of a later commit; runs/release.rst gives the commits of
each stage. The figures below come from release-3 unless a row names another run. Setup at the core clock (-1.41 ns on
52 endpoints), hold on six functional and four shift endpoints (at most 0.076 ns, at the fast corner), electrical limits
and clock pin slew stay open, each in signoff/pending with its figure. Routing, parasitics, LVS, DRC (the kit's main and
density rules), antennas, grid, IR, power, crossings, equivalence, the bench on the netlist and the other checks pass,
and so do the project's own checks (CHECKS PASS). The verdict was SIGNOFF FAIL, only because the figure record still held
release-2's slack (see Open).

Against release-2, setup went from -1.71 ns (644 endpoints, 221 ns in all) to -1.41 ns (52 endpoints, 25 ns), slew
misses at the slow corner from 695 to 136, the UTOPIA trunk net is whole, and the UTOPIA pads and the SRAM BIST inputs
are within their limits. The flow's estimates and its ECO now use sign-off's corner scaling of the wire capacitance, and
on trial eco-5 the flow and sign-off read the same slack to the picosecond (runs/eco.rst). The ECO of release-3 mended
the hold misses (+0.016 ns) but lost 1 ps of setup, so its guard kept the routed database; the hold misses above are that
database's.

The hand-off views of release-3 build with `make handoff` (runs/release.rst lists them). Release 1.0 is not named: the
chip is not signed off, no release run of the current RTL has reached sign-off, and `signoff run --release` has not been
run.

**The figures in this README and in doc/ are release-3's, whose RTL is bac7b2e. The RTL at HEAD differs from it** (0870db0):
every circuit's decoder requests and responses now pass a link register (`mem_link`), not only those of circuits 0 and 3,
because release-3's worst setup path ran from the reassembly's bank valid flag through circuit 1's or 2's memory port
arbitration into the decoder's request register within one cycle. The bench (16 of 16), coverage and mutants pass on it
(the same three survivors as before), and the synthesized netlist has 131,803 cells (size passes). That RTL was built
to global route twice and never routed (runs/link_stage.rst):

- Trial c1, with the SRAM read registers moved beside their macros (`flow/read_register_place.tcl`): setup after the
  repair at global route -1.27 ns on 24 endpoints (release-3: -1.75 ns at the same stage), but hold before that repair
  -2.08 ns on 952 endpoints.
- Run release-4, a fresh clone meant as release 1.0, with the move off: setup -1.32 ns on 479 endpoints, hold -2.04 ns on
  2,133 endpoints. Its hold repair at global route had reached -1.05 ns after 14 minutes, and the run was stopped there,
  since the flow and sign-off could no longer end within the session. A timing session on its tree database found single
  clock leaf buffers at 1.9 to 2.1 ns with global-route parasitics. The wires ahead of them are the tree's last branch
  nets, about 1 mm across, whose global routes run two to four times their half-perimeter.

HEAD keeps the move on (`READ_REGISTER_PLACE = 1`), and removes chains of four or more `rebuffer*` cells after the placed
and tree repairs (on c1's tree database: -1.41 to -0.94 ns). The ECO's guard now counts a setup or hold slack that stays
at zero or more as no worse. `make signoff RECORD=1` records the figures of a run whose design change moves them.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 104 MHz, slow corner, 0.3 ns uncertainty, 5% derates | sign-off setup WNS -1.41 ns, TNS -25.0 ns (52 of 14,515 endpoints; worst the reassembly's bank valid flag into the decoder's bank 0 request data register); +2.89 ns typical, +4.12 ns fast | release-3 |
| Hold at every corner, both modes | func +0.24 ns slow, +0.033 ns typical, -0.076 ns fast (6 endpoints, a tributary frame register); shift +0.23 ns slow, +0.099 ns typical, -0.056 ns fast (4 endpoints, the scan-in chain heads) | release-3 |
| UTOPIA 33 MHz, 19.7 ns in and out, 9.5 pF | met at every corner: every output has at least +0.06 ns at the slow corner (`irq_n` is the worst, the UTOPIA outputs have more) | release-3 |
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
| Memory BIST | `make bist-netlist` on release-3's routed netlist: 12 of 12 memories pass, one at a time with the circuit in reset, read over SPI and `irq_n` (20,479 core cycles each, 30 min of Icarus with 0.1 ns on every flip-flop and no other delays); `make bist-netlist-bad` failed on the held bit of memory 7, as it must, on release-1's netlist | release-3 netlist |
| Static IR drop 2% per rail at 1.25 x peak (1.6% at the workload's peak) | sign-off at the workload's peak (247.6 mW): VDD 1.22%, VSS 1.02%, worst beside a core clock leaf buffer between the receive memory columns, fed at the five supply pads of each rail; at 1.25 x peak that is 1.53% and 1.28% | release-3 |
| Supply current density, 60% of the LEF's DC limit at 1.25 x peak | passes on sign-off's own solve of release-3, its currents times 1.25, every memory at 12 mW: worst TopMetal2 at 56.1% of the derated limit (a pad entry strap), Metal1 50.8%, Metal5 36.0%, vias 27.9%, TopVia2 21.8%, TopMetal1 20.9%, TopVia1 18.2% (runs/supply.rst describes the check) | own checks on release-3 |
| Slew, capacitance, fanout | 136 slew and 70 capacitance pins over at the slow corner, 3 and 33 at the typical, 0 and 12 at the fast; fanout passes | release-3 |
| Register clock pins 150 ps at typical | 9 of 11,860 over, worst 680 ps | release-3 |
| DRC, LVS, antennas, routing | DRC: no marker in the kit's main and density rules (1,061 Pad.fR markers inside the kit's I/O cell are noted and not counted; the extra rules are not run, see Open); LVS passes (416,280 instances, 82,387 nets, 84 ports); antennas pass; routing: 0 opens, 0 shorts, 0 rule markers, 7.09 m of wire | release-3 |

This is a flat chip, so there is no timing across levels to add up. The specification's routing bound is TopMetal2,
since the chip's ports are its bond pads on TopMetal2; signal wires stay on Metal1 to Metal5, which the floorplan check in
CI holds (`make check-floorplan`, its item 'signal layers').

## Open

- Setup at the core clock misses by up to 1.41 ns on release-3 (52 endpoints, 25.0 ns in all): the reassembly's bank
  flags into the decoder's request registers and the receive memories' read data of the outer circuits, long links between
  the macro rows and the middle channel. Unit fences held circuits 0 and 3 beside their macros but made the placed repair
  end at -5.0 ns (runs/place_fences.rst). The register stage in the links is in the RTL at HEAD, but has not been routed.
- The RTL at HEAD misses hold by about 2 ns on 950 to 2,100 endpoints at global route, from the clock tree's last branch
  nets (about 1 mm across), whose global routes run two to four times their half-perimeter (runs/link_stage.rst). Clock
  nets on Metal4 and Metal5 only halved one such stage but left worst hold at -1.52 ns. A tree with short branches,
  routing the clock nets first, or lighter links for circuits 1 and 2 (only their ready needs a register) are the next
  attempts; none has been run.
- Circuit 3's `add_dropped` counter in the register file misses by about 0.4 to 0.55 ns in the placed and tree
  estimates of the HEAD RTL: its event crosses the die from circuit 3's reset synchronizer and then a 16-bit ripple
  increment. A register on each counter event passed the bench, coverage and mutants in a working tree but is not
  committed. The reassembly's slot word register (`u_reasm.slot_word`, -1.24 ns placed on release-4) is a wide
  multiplexer read in the UTOPIA receive port behind a decoded address.
- Hold: six functional endpoints (-0.076 ns) and four shift chain heads (-0.056 ns) miss at the fast corner on
  release-3. The ECO mended them, but its guard refused the result, since setup, missed before and after, was 1 ps worse
  (runs/release.rst). The guard at HEAD counts a slack that stays at zero or more as no worse; a result that loses
  setup already missed is still refused, so the same case would be refused again.
- Release 1.0 is not named and `signoff run --release` (`make release-bars`) has not been run: release-4, meant as
  release 1.0, was stopped at global route (above). runs/signoff.csv holds release-2's and release-3's figures; a full
  run of HEAD moves the synthesized cell count by 5.4% (131,803 against 125,017), so its record check needs
  `make signoff RECORD=1`.
- The ECO's slew and setup repairs lost 1.1 ns of setup on trial eco-4, because new buffers are sized without their wires,
  so the ECO repairs hold only.
- Electrical: 136 slew and 70 capacitance pins over at the slow corner (worst a gate input at 4.70 ns against 2.51 ns, and
  a read-data register output of circuit 3 at 488 fF against 300 fF). The reset distribution was not designed as its own
  tree.
- Clocks: 9 of 11,860 register clock pins are slower than 150 ps at the typical corner (worst 680 ps), on long tree
  branches (runs/clock_slew.rst); branch buffering is not in the flow.
- DRC: the kit's extra rule set is left out (`extra_rules = false` in signoff/ces_chip.toml), as sign-off leaves it out of
  a release of over 10,000 cells. Its front-end part reads the memories flat and never finished on this chip (over 100
  minutes on one thread); its other parts ran on eco-2 and found only the 7 minimum-area markers of that run's open trunk
  nets.
- Release-3's sign-off verdict was FAIL, not OPEN, only because the figure record (runs/signoff.csv) still held
  release-2's setup slack and exception count. A run with `--only slack,exceptions --record` on release-3's results
  renewed them; the other recorded figures are release-2's and lie within 2% of release-3's.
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

The test command, which CI runs on every landing (CI passes `NUM_CORES=8`):

    make test

It lints the RTL, runs the unit and model tests, and runs `signoff run signoff/ces_chip.toml --only
lock,design,bench,coverage,mutants`. Open items stand in signoff/pending. CI then places the chip without the placed repair
and checks it (`make ci-flow`, with `FLOW_CORES=8`). CI took 39 min 37 s on a clean clone of 5d1966d with an empty HOME, while two timing sessions of six threads shared the
machine (23 min 30 s on 6ae1818 beside one flow run); the commits after 5d1966d change only records and documents.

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
