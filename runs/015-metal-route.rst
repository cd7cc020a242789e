015 A metal-only change routed on met1 to met3 with every other wire held
=========================================================================

Revision C is to rewire spare cells on revision B's routed database without adding, removing, resizing or moving a cell. Only met1 to met3 and their vias (mcon, via, via2) may change, and only on the changed nets. An incremental global and detailed route also moves untouched neighbours and the clock trunks on met4, so the changed nets are routed in a scratch session read from the patched DEF. There every other net is made special, with its wiring as special wiring, so that the routers take it as fixed metal. Only the changed nets are routed, on met1 to met3, and their wiring is spliced into the patched DEF.

The run was ``make metal-route-test`` at commit 5c1af61, with ``METAL_START`` set to a copy of release 1.0's routed revision B DEF and ``METAL_BUILD`` to a copy of the flow's folder whose ``views/`` holds the SRAM views, both outside the checkout. Each router session ran on 4 threads. The whole test took 50 s and at most 874 MB. A second run gave byte-identical spliced DEFs for both cases.

Cases
-----

In the strip case, 20 nets lose their wiring. They are taken at even steps from the 513 signal nets of 2 to 4 pins whose every pin is on a ``u_axi`` cell and whose wiring stays below via3 (``u_axi._0001_`` to ``u_axi._0670_``, in ``build/metal_route/strip/nets.txt``). In the rewire case, two gate inputs move to the nearest other such net, as a spare cell's rewire would, and the four nets keep their stale wiring, which the scratch session removes:

- ``u_axi._0676_`` pin B from ``u_axi._0003_`` to ``u_axi._0009_``
- ``u_axi._0684_`` pin C from ``u_axi._0011_`` to ``u_axi._0076_``

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip
     - Rewire
   * - changed nets
     - 20
     - 4
   * - nets held as special, their shapes
     - 40,259, 682,000
     - 40,275, 682,088
   * - router violations, antenna violations, opens, cells added in the scratch session
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - splice check: other nets byte-identical to the patched DEF
     - 40,259 of 40,259
     - 40,275 of 40,275
   * - splice check: changed nets' wires and vias on met1 to met3, mcon, via and via2
     - 195 of 195
     - 82 of 82
   * - splice check: li1, via3, met4, via4 and met5 against revision B
     - 27,466 shapes, none lost or gained
     - 27,466 shapes, none lost or gained
   * - read-back of the whole spliced layout: rule violations, opens, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - scratch session, splice, read-back (wall time, peak memory)
     - 6.2 s 874 MB, 10.0 s 665 MB, 1.4 s 360 MB
     - 5.1 s 868 MB, 9.6 s 665 MB, 1.3 s 360 MB

The splice check also found COMPONENTS, PINS, SPECIALNETS and BLOCKAGES equal to revision B's in both cases.

The changed nets' wire length by layer, as revision B has it and after the route, in um (vias as counts), from ``lengths.txt``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Strip before
     - Strip after
     - Rewire before
     - Rewire after
   * - met1
     - 113.45
     - 32.35
     - 46.70
     - 15.80
   * - met2
     - 97.36
     - 105.64
     - 46.36
     - 57.19
   * - met3
     - 0.00
     - 83.72
     - 0.00
     - 42.78
   * - all wire
     - 210.81
     - 221.71
     - 93.06
     - 115.77
   * - mcon, via, via2
     - 41, 33, 0
     - 41, 42, 16
     - 15, 13, 0
     - 15, 16, 10

The router moves longer met1 runs of revision B up to met3 (``u_axi._0276_`` had 11.93 um on met1 and now has 11.96 um on met3), which adds 16 via2 cuts in the strip case and 5% of wire. In the rewire case the before is the nets' old connectivity, so the two columns route different pins.

Checks seen failing
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What failed
   * - the scratch DEF with the first wire of a changed net moved to met4
     - ``FAIL  changed nets' 195 wires and vias on met1 to met3, mcon, via and via2: wire met4 on u_axi._0001_ (1)``
   * - the spliced DEF with one met1 wire of ``_0001_``, not a changed net, moved up by one track
     - ``FAIL  other nets byte-identical to the patched DEF: 40258 of 40259, differing _0001_``
   * - a net to an SRAM data pin as the changed net
     - ``1 pins of the changed nets lie above met3: _0175_ at u_preamble.u_macro/din0[2]``
   * - the read-back of the strip case's patched DEF
     - ``opens: 20``, one for each stripped net

Limits
------

- A pin with no shape below met4 cannot be reached, and the scratch session stops on it. That holds for 107 of the 123 signal pins of the 512x32 SRAM and 31 of the 50 of the 1024x8, so a change that rewires an SRAM pin needs met4.
- A changed net whose old wiring uses via3 or met4 loses it when routed again, and the splice check fails against the start database. Such a net must keep that wiring, which the scratch session does not do.
- Antenna violations are cured by metal bridges only. None were found here, so the bridges were not exercised.
- The scratch DEF holds the other nets without wiring, because some of revision B's small patches cannot be written as special wires. It is only of use through the splice.
- Clock nets, nets to the block's ports and nets with a non-default rule were not among the changed nets, and were not tried.
- The rewire edits only the DEF's connectivity. No netlist was changed or proved equivalent, and no timing was extracted. The spliced layouts were checked by the router's own rule and wiring checks, not by sign-off's DRC and LVS.
