Wire capacitance of the flow's estimates (trial wire-rc-1)
==========================================================

Why
---

On release-1, setup read -0.48 ns at global route and -1.53 ns once the routed chip was extracted (the flow's final
report); sign-off read -2.19 ns. A timing session of our own on release-1's ``6_final.odb`` compared, for 400 signal nets
longer than 300 um (half perimeter), the wire capacitance of the placement estimate (``estimate_parasitics -placement``
with the platform's layer values) with that of the routed chip's SPEF from the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Extracted over estimated (median a net)
   * - 300 to 600 um
     - 178
     - 1.09
   * - 600 to 1,200 um
     - 187
     - 1.29
   * - over 1,200 um
     - 35
     - 1.11
   * - all, in sum
     - 400
     - 1.40

The estimate gives 0.173 fF a micron of half perimeter, the extraction 0.210 (medians); a tenth of the nets had over
2.4 times the estimate, which are the nets that the router took round the macros. The repairs after placement, after the
tree and at global route therefore sized and buffered for wires lighter than the routed ones.

What changed
------------

``flow/wire_rc.tcl`` reads the platform's RC file and sets every layer's and the default wires' capacitance again, times
``WIRE_CAP_SCALE``; resistance stays. The hooks of detailed placement (placed repair), the tree and global route source
it. The ECO and the final report use extracted parasitics and are not affected.

Trial
-----

wire-rc-1 (``build/flow_dev12``) starts from release-2's resized placement (``3_4_place_resized.odb`` of 36d3328) with
``WIRE_CAP_SCALE=1.25`` (the flow as committed in b8cfe64) and runs detailed placement, the tree, global route, detailed route and the ECO of 5b1bd3b, at
6 and 8 threads. Release-2 is the same database with the platform's values (scale 1.0). Figures at each stage are the
flow's own, in its own wire model, so only the routed, extracted rows compare like with like.

.. list-table::
   :header-rows: 1

   * - Stage
     - release-2 (1.0)
     - wire-rc-1 (1.25)
   * - Placed repair, setup WNS / TNS (estimate)
     - -0.44 / -0.63 ns
     - -0.55 / -1.12 ns
   * - Tree and repair, setup WNS / TNS (estimate)
     - -0.53 / -1.06 ns
     - -1.11 / -3.08 ns
   * - Global route repair: buffers for the limits, setup endpoints, hold buffers
     - 498 in 314 nets, 269, 9
     - 624 in 439 nets, 481, 47
   * - Global route, setup WNS after repair (estimate)
     - -0.54 ns
     - -1.11 ns
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Routed and extracted, before the ECO: setup WNS
     - -1.496 ns
     - -0.816 ns
   * - Routed and extracted, before the ECO: hold WNS
     - -0.348 ns
     - -0.329 ns
   * - Routed and extracted, before the ECO: slew / capacitance / fanout misses
     - 303 / 172 / 56
     - 102 / 96 / 42
   * - After the ECO (flow's extraction): setup WNS / hold WNS
     - -0.962 / -0.121 ns
     - -1.004 / -0.103 ns
   * - After the ECO: slew / capacitance / fanout misses
     - 369 / 130 / 22
     - 185 / 91 / 9
   * - ECO: nets rerouted, antenna rounds
     - 3,682, 2
     - 2,439, 5

With the heavier wires the repairs buffered more nets earlier, and the routed chip came out 0.68 ns better in setup, with
a third of the slew misses. The ECO then lost that lead in setup: on wire-rc-1 it ended 0.19 ns worse than it began,
and both runs end near -1.0 ns in the ECO's own extraction. Which of the ECO's steps lost the setup (its new buffers are
timed without wires, and its hold buffers follow) was not examined. The electrical misses stay at half.

The flow's default is now 1.25, and a scale other than 1.25 was not tried.

Sign-off's parasitics, slack, electrical and clocks checks were run later on wire-rc-1's result after the ECO
(``build/signoff/wrc1_timing``, 2026-12-23)::

    setup/func/slow_1p08V_125C  -1.8683 ns, u_core.u_decoder.write_data_q[51]$_DFFE_PN0P_/Q to
        u_core.gen_circuit[3].g_bank[1].g_link.u_link.u_request.skid_data[59]$_DFFE_PN0P_/D; 280 of 14516 endpoints miss, by 72.38 ns in all
    output_setup/func/slow_1p08V_125C  -0.4325 ns, u_core.u_utp_tx.u_phy.poll_addr_q[0]$_DFF_PN1_/Q to utp_tx_clav
    hold/func/fast_1p32V_m40C   -0.01091 ns; hold/shift/fast_1p32V_m40C  -0.2275 ns, utp_tx_soc to u_core.u_utp_tx.g_slot[0].u_gate.u_gate/GATE
    slew/func/slow_1p08V_125C   303 pins over; worst u_core.gen_circuit[3].u_tx_mem.u_sram.u_macro/A_BIST_WEN 1.901 ns (at most 0.5952)
    capacitance/func/slow_1p08V_125C  121 pins over
    slew/func/typ_1p20V_25C     573.51 ps (at most 150), 4 of 11860 clock pins over

Against release-2 the worst setup is 0.15 ns worse but the total is a third (-72 against -221 ns), and every net had
its parasitics (the trunk net stayed connected in this ECO). The gap of 0.86 ns between the flow's and sign-off's reading
of the same database led to the corner parasitics of runs/eco.rst; the UTOPIA and shift hold misses led to the shift
minimum on the UTOPIA inputs in the flow's constraints, and the BIST slew to a buffer beside each BIST input.
