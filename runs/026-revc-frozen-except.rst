026 Revision C's frozen exception from the change's net list
============================================================

Revision C's frozen table was written before its first run and held li1, via3, met4, via4 and met5 with no exception, on top of the kept base layers, pins, pin order, outline, ports and clock tree. Sign-off's frozen check then failed the one item ``layer/li1`` in runs 018 and 020, because each new mcon via (L1M1_PR) carries a li1 pad::

    FAIL  frozen       10 of 11 items passed, 447 s
            fail layer/li1: 59 changes: _1027_ (L1M1_PR new at 788.45 406.87), arrival_type (L1M1_PR new at
            1041.67 83.81), collided_delay_next (L1M1_PR new at 877.45 202.47), ... and 54 more

The pad lies inside the cell's li1 pin, and the mask comparison finds revision C's li1 mask equal to revision B's. The item stood in the pending list as a tool item, which was wrong, since the frozen table takes exceptions for the changes that it intends. The exception was added after those runs, on that evidence. The pending list held only this item and the spare rehearsal's copy of it, so it was removed, together with the rehearsal's sign-off configuration and its ``make spare-rehearsal-final`` rule. Run 025 stays as the record of that sign-off.

How the names are chosen
------------------------

Sign-off matches each exception against the changed items' names in every frozen item, so the list must be exact. ``scripts/change_except.py`` (``make eco-revc``) reads the change's own net list, revision B's routed DEF and revision C's routed DEF, and writes ``build/eco/revc/final/frozen_except.toml``, which the configuration includes as revision B's includes its own. It refuses, writes nothing and removes an earlier file when the list holds a port net, a clock net (the fan-out of ``clk`` and ``s_axi_aclk`` through every cell but registers and macros, and every net on a clock pin) or a scan control net (``scan_en`` and ``scan_mode`` through buffers, every net on a scan enable pin, and the scan ports).

The net list holds none of these. Five of its 68 nets are spare flops' scan chain nets, which take the new registers' names and now also carry their outputs, and three of them join another register's scan data input directly (two through a hold buffer). The chain links must stay, so the script also refuses a layout in which any scan data input is driven through buffers from another register or port than in revision B. Every link of the 5,039 registers is as in revision B.

An exception that matches no change fails sign-off's ``listed`` item, so only the nets whose mcon vias change go in. The first version kept each net that had a via at a place its own name lacked in the start, and gave 64 nets. The 59 of the earlier failure and the places it printed showed that sign-off compares vias by place: a via on a spare's input pin that moved from the tie net to a signal net is no change. The script now keeps the nets with a via at a place where the start has none, and the nets that lose a via from a place where revision C has none, named as in the start. A via lost from a renamed chain net is named by its old chain name, which the script finds from the driver that both names share. No name was copied from the failure.

::

    change except: 68 nets in the list and 5 start names of renamed nets; 59 gain or lose a mcon via, 14 do not;
    no port, clock or scan control net; 10 in scan chains, every link as in the start; written to
    build/eco/revc/final/frozen_except.toml

The 14 names left out are written as a comment in the file: net14986, net5859, net8760, net8766, spare_axi_2_low, spare_tracker_1_high, u_axi._0058_, u_axi._0154_, u_axi._0565_, u_axi.irq_status[4] and u_back.u_report_link.zone_collided, and the old names of the last two and of u_axi.irq_enable[4].

Bad inputs
----------

``make eco-revc-checks`` runs the script on the net list with ``irq`` added, on the list with the first clock net of the DEF added, and on a copy of the routed DEF in which the first listed net with a scan data input loses it. Each run must fail with its message and leave no file in place of a copy of the good one. All three did::

    change except: port nets in the list (1): irq
    change except: refused, nothing written to build/eco/revc/bad_except/port.toml
    change except: clock nets in the list (1): clknet_leaf_0__0994_
    change except: refused, nothing written to build/eco/revc/bad_except/clock.toml
    change except: scan chain links changed (1): u_back.u_report_link.level[3]$_DFF_P_/SCD
    change except: refused, nothing written to build/eco/revc/bad_except/open_scan.toml

The script takes about 20 s and the three bad inputs about 75 s.

Result
------

Revisions A, B and C were built from the working tree, ending with ``make eco-revc-checks``. Revision C's routed DEF and net list are byte for byte those the script was first written against. The make rules for the exception and its bad inputs were then run on their own, and sign-off's frozen check alone with ``--only frozen --out build/signoff/revc_frozen``::

    PASS  frozen       12 of 12 items passed, 164 s
            note: layer/li1: frozen.except allows 59 changes
    SIGNOFF PARTIAL ranging_detector_revc (not signed off): 1 passed; not run: lock, design, bench, ...

The ``listed`` item reports 0 exception names that match no change, and every other held layer and kept item has 0 changes. The mask comparison of the same build passes every held layer::

    PASS  li1   held, unchanged: 0 differing polygons, 0.000 um2 (1712353 merged polygons before, 313 s)
    PASS  via3  held, unchanged: 0 differing polygons, 0.000 um2 (220793 merged polygons before, 10 s)
    PASS  met4  held, unchanged: 0 differing polygons, 0.000 um2 (24233 merged polygons before, 13 s)
    masks changed: mcon met1 via met2 via2 met3

.. list-table::
   :header-rows: 1

   * - Item
     - Runs 018 and 020
     - This run
   * - ``layer/li1``
     - 59 changes, failed (open with the tool item)
     - pass, 59 changes allowed by the exception
   * - ``listed``
     - not present
     - pass, no exception without a change
   * - other items
     - 10 of 10 passed
     - 10 of 10 passed
   * - verdict
     - SIGNOFF OPEN, FAIL with the release bars
     - PARTIAL (frozen alone)

Whole sign-off
--------------

Revision C's databases were then made again from a clean build with ``make eco-revc-checks`` at commit 7a42724 (the mask comparison, clock comparison, scan flush, reset check, routed floorplan check and the exception's bad inputs all passed), and its whole sign-off was run on them without the release bars, in 61 minutes at eight cores::

    PASS  frozen       12 of 12 items passed, 636 s
            note: layer/li1: frozen.except allows 59 changes
    PASS  lvs          216 of 216 items passed, 3345 s
    PASS  drc          3 of 3 items passed, 3645 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ranging_detector_revc: 31 passed; not applicable: rebuilt, levels, faults

Every recorded figure is within the record check's bounds, and the main ones equal run 020's: setup +0.72229 ns at ss, hold +0.080481 ns at ff, 371,573 um² of cells, 114.94 mW, IR drop 0.158%, no cell added, removed, resized or moved, 73 nets rerouted. Sign-off's bench catches 27 of 30 mutants and 19 of 20 in control logic.

Not done
--------

- The whole sign-off was run without the release bars and not from a clean checkout, so it is not a release run.
- For the frozen-only run above, revision C's GDS had been removed by a rebuild of its database from the same DEF, and was not streamed again. The whole sign-off ran on a complete build.
- The script's chain check was seen to fail on an open scan input only, not on a link moved to another register.
