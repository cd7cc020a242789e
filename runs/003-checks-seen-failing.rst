003 Flow and floorplan checks seen failing
==========================================

Each check that the flow makes was run once on a bad input, from a copy of the build folder. Every run ended with exit code 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stage
     - Message
   * - ``set_false_path -hold -from [get_ports {rst_n reset_n}]``
     - floorplan
     - ``constraints in mode func: [WARNING STA-0366] port 'reset_n' not found.``
   * - a keep-out of 25% of the outline
     - floorplan
     - ``column u_sum_bank2 ... : no room for u_sum_bank2.u_macro with 100.0 um channels``
   * - no global connection for ``vssd1``
     - grid
     - ``9 supply pins on no net: u_preamble.u_macro/vssd1 ...``
   * - no output delay on ``mac_data`` and ``mac_valid``
     - placed timing
     - ``65 unconstrained endpoints in mode func: {mac_data[0]} ...``

The floorplan check (``make -f flow/Makefile check-bad``) edits the placed DEF, turning ``u_sum_bank0`` to orientation N and moving a tap into the keep-out, and passes only if the check fails on both::

    FAIL  macro u_sum_bank0: orientation N, not FN
    FAIL  keep-out empty: 1 cells ['TAP_TAPCELL_ROW_0_0'], 0 rows, 0 supply wires

Its first run on the real layout also found faults in the flow, which were mended: the met1 rails of the rows beside the keep-out reached 0.34 um into it (the rows now stop 1 um short), and links of the chains that repair had buffered were read as broken (the check now follows buffers). The macro legality checks inside the floorplan (outside the core, overlap, manufacturing grid, top edge off its grid line) were not driven by a bad input.
