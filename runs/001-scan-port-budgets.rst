001 Scan port budgets
=====================

The first constraints gave the scan ports their domain's budget in functional mode too (6.1 ns on ``clk``, 11 ns on ``s_axi_aclk``), so that no path stayed untimed. The early sign-off run on a stand-in netlist with the nine macros (not committed) refused that, because the locked limits give the scan ports a budget in shift mode alone::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 1 more: no [[timing.port]] gives output_ns

Without any delay in functional mode, the constrained check failed instead (``5 inputs have no set_input_delay``). The constraints now hold ``scan_in`` low by case analysis in functional mode and bound each ``scan_out`` by one period of its chain's clock with ``set_max_delay``. The early run then passed lock, constrained, exceptions, sdc and the tap rule (SIGNOFF PARTIAL).

.. list-table::
   :header-rows: 1

   * - Functional scan constraints
     - constrained
     - sdc
   * - domain budgets on all scan ports
     - pass
     - fail (10 ports)
   * - none
     - fail (10 ports)
     - pass
   * - ``scan_in`` held low, ``scan_out`` bounded
     - pass
     - pass

The same early run notes that the resets are timed by ``set_max_delay`` alone, with no port budget, which is what the interface asks for.
