r04: placement of the committed design
======================================

A clean clone of commit deea2a3 was built with ``make place`` (eight threads): the project's synthesis with storage clock gates, the floorplan, pin, macro and grid hooks, scan swap, global placement with the chains stitched by location, resizing and detailed placement with setup repair.
This RTL has the bank controller's page admission with the draining credit, which brought ``demap_rate_b`` to 1.000000.

=============================  ===========================
Figure                         Value
=============================  ===========================
Cells at synthesis             114,362 (8,844 buffers and ties)
Storage clock gates            427
Core                           194.5 by 291.9 um
Sized utilization              52% (15,435 um2 of cells, 14,045 um2 of macros)
Placed cells                   111,970 logic, 7,975 taps
Placed utilization             54.95%
SLVT share                     10.1% of logic cells, 9.5% of all cells
=============================  ===========================

Figures from ``scripts/report_cells.tcl`` and ``report_checks`` on ``3_place.odb`` at SS with placement parasitics and ideal clocks:

=====  ===========  ======================================================================
Group  Worst slack  Worst endpoint
=====  ===========  ======================================================================
core   -0.2 ps      ``u_bank_4`` write data, from carrier A's local reset register in the
                    bank controller (one endpoint, TNS -0.2 ps)
carA   +1.3 ps      scan-enable pins of staging A, from ``scan_en``
carB   +1.7 ps      scan-enable pins of staging B, from ``scan_en``
pclk   +38 ps       ``set_max_delay`` from ``scan_en`` into the shadow registers
=====  ===========  ======================================================================

The core clock misses by 0.2 ps on one endpoint, well inside the 45 ps aim for this stage.
The worst carrier paths start at ``scan_en``, which the flow leaves free so that shift paths are repaired; in the functional mode of sign-off it is held at 0 by case analysis.
Hold was not timed, because the clocks are ideal until the tree exists.

The own floorplan check passed in CI on the same RTL (commit deea2a3, ``make ci``: 4 passed, 0 failed), after the pin regions were drawn 1 um short of the edge thirds.
``EQ_CMULT`` stays at 2: it is the lowest value that meets the throughput, and 4 would add about 22,000 cells to a design already above the planned 50,000.

``signoff run signoff/kahala_demap.toml --early`` on the same ``3_place.odb``:

::

    PASS  placement    2 of 2 items passed, 30 s
    PASS  exceptions   3 of 3 items passed, 253 s
    PASS  constrained  19 of 19 items passed, 254 s
    PASS  sdc          23 of 23 items passed, 255 s
    SIGNOFF PARTIAL kahala_demap (not signed off): 4 passed

The lock was not compared in that clone, which had no locked folder beside it.
