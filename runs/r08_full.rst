r08: full run with the own clock tree
====================================

``make signoff`` was started from a clean clone of commit b0a7a58 in an empty build folder.
Synthesis, floorplan and placement ran once (23:33 to 00:05, the longest step being global placement at 13.7 minutes).
The tree stage was restarted three times in the same build folder, each time after a fix to a tree-stage script, so that only the tree stage and the stages after it ran again.

Tree stage, first start (b0a7a58)
---------------------------------

The carrier enable drove all 527 copies of carrier B's gate with no buffer, and the repair after the tree stalled:

::

       527  577.0 3444.4  909.8 1837.6 v _193653_/Y (AND2x2_ASAP7_75t_R)
    [INFO RSZ-0094] Found 11292 endpoints with setup violations.

Fix (3dbf7b0): ``repair_design`` in the pre-tree hook, after the copies are made. It inserted 450 buffers in 108 nets.

Tree stage, second start (3dbf7b0)
----------------------------------

Setup then started from 10,306 violating endpoints, led by ``test_mode`` to ``scan_out[15]`` at -2,780 ps and by ``scan_en`` into the scan-enable pins.
Those ports switch only at the scan period in shift mode and are held in functional mode, so their setup at the core period is no requirement.
Fix (4725f19): the repair after the tree leaves the setup of ``scan_en`` and ``test_mode`` alone and keeps their hold timed.

Tree stage, third start (4725f19)
---------------------------------

Setup was repaired to +0.47 ps, but hold repair found 28,140 endpoints, most of them shift paths from a register's QN to its chain neighbour's SI, and did not converge:

::

    [INFO RSZ-0046] Found 28140 endpoints with hold violations.
         6130 |       0 |    7122 |            0 |    +1.6% | -146.402 | -1739669.000 | u_staging_b.rows[2].u_row.accumulator[77]$_DFFE_PP_/SI

A hold path read on the e13 trial tree showed the cause of the largest misses: padding a leaf net that also fed a leaf buffer had delayed that buffer's whole subtree, so chain neighbours on different branches sat up to 200 ps apart.
Fix (0d544aa): the balance puts its delay cells ahead of the early registers only, and the repair after the tree and at global route is setup only, leaving hold for the routed database.

Tree stage, fourth start (0d544aa)
----------------------------------

The balance added 721 delay cells in four passes, and setup repair ended at +0.45 ps with no violating endpoint.
``scripts/report_clocks.tcl`` on ``4_cts.odb`` (SS, no derates, placement parasitics with clock wires on M5):

======  =========  ======  =======  ======  =======
Domain  Registers  Min ps  Mean ps  Max ps  Skew ps
======  =========  ======  =======  ======  =======
core    8,119      313.9   326.4    353.2   39.3
carA    6,184      314.8   342.6    375.2   60.4
carB    6,184      315.5   349.5    385.4   70.0
pclk    204        209.4   211.4    213.9   4.5
macros  10         319.1   352.6    366.0   46.9
======  =========  ======  =======  ======  =======

No crossing pair of the 14,694 differs by more than 80 ps; the worst differs by 69.6 ps.
The tree holds 1,489 buffers and 4,514 clock gates (the 427 storage and 2 carrier gates of synthesis, with their copies, and the 10 macro gates).
The core cap of 350 ps is missed by 3.2 ps and the macro clock pins reach 366 ps.
``scripts/report_cells.tcl`` on the same database: 117,832 logic cells, 7,975 taps, SLVT 14.7% of logic cells, utilization 57.6%.

Hold before routing
-------------------

The flow's sessions load both corners.
Read that way, ``4_cts.odb`` of the fourth start has 24,785 hold-violating endpoints (SI 8,993 to -165 ps, D 11,954 to -135 ps, ENA 2,011, SE 1,806, ports 21).
Read with the fast corner alone, as sign-off reads it, the same database has 3,108 (SI 2,440 to -72 ps, D 647 to -41 ps, ports 21).
The carrier clocks are generated at the gate copies, and with both corners loaded their latency up to the copies is taken at the slow corner in the fast view, so most of the first count is not real.
Hold repair therefore belongs in a session with the fast corner alone, followed by a setup check with the slow corner alone; on this run it is left for an ECO on the routed database.
Both counts come from ``report_checks``-style path searches on the flow's SDC, in which ``scan_en`` and ``test_mode`` are free.

Routing and final stage (0d544aa)
---------------------------------

Global routing at 14 threads took 11.5 minutes with no overflow (M2 33%, M3 46%, M4 18%, M5 22%, M6 4%, M7 2% used), and no repair, as set for this run.
Detailed routing took 92 minutes at 14 threads and peaked at 46 GB, nearly the whole machine: iteration 0 ended with 36,020 violations, iteration 1 with 4,618, and the run ended clean.

::

    [INFO DRT-0199]   Number of violations = 0.
    Design area 32683 um^2 58% utilization.

The final stage (fill, extraction, GDS) took 12 minutes.

Own scripts on the final database, ``6_final.v`` and ``6_final.spef``:

======  =========  ======  =======  ======  =======
Domain  Registers  Min ps  Mean ps  Max ps  Skew ps
======  =========  ======  =======  ======  =======
core    8,119      286.6   302.8    324.0   37.4
carA    6,184      286.0   315.9    338.3   52.3
carB    6,184      290.2   323.3    352.9   62.7
pclk    204        173.0   175.4    178.5   5.4
macros  10         291.9   324.4    342.5   50.5
======  =========  ======  =======  ======  =======

- ``scripts/report_clocks.tcl`` with the extracted parasitics: every insertion cap and skew limit is met, no crossing pair of the 14,694 differs by more than 80 ps (worst 58.3 ps), and the carrier means are 13 and 21 ps above the core mean. PASS.
- ``scripts/report_cells.tcl``: 117,832 logic cells, 7,975 taps, 71,897 fill and 92,847 decap cells; SLVT 14.7% of logic cells; utilization 57.6%. PASS.
- ``scripts/sim_reset_x.sh``: no control output is unknown after reset, ``scan_out`` reads 0. PASS.
- ``scripts/sim_scan_shift.sh`` first failed because its chain tracer knew ``test_mode`` only by name, and repair had buffered it ahead of the output gates; the tracer now follows the buffers.

Sign-off (da2fa3c)
------------------

The make process was stopped as its sign-off step began and started again as ``make signoff SIGNOFF_ARGS=--record`` in the same folder, so that the run's figures were written to runs/signoff.csv; every stage was then up to date and only the sign-off command and the own scripts ran.
The command took 68 minutes at eight cores.
The clone had no locked folder beside it, so the lock was not compared.

::

    FAIL  structure    5 of 6 items passed, 152 s
    FAIL  electrical   7 of 13 items passed, 955 s
            fail slew/func/SS: 670 pins over; worst _198909__copy12/SE 0.4241 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed, 965 s
            fail setup/func/SS: -0.12377 ns (at least 0), u_clock_reset.car_rst_a$_DFF_P_/QN to u_clock_reset.u_gate_a.u_icg_copy511/ENA; 247 of 47276 endpoints miss, by 8.744 ns in all
            fail hold/func/FF: -0.076842 ns (at least 0), scan_in[4] to u_demapper_b.s2_d2i_q[24]$_DFFE_PP_/SI; 3076 of 47275 endpoints miss, by 28.27 ns in all
            fail hold/shift/FF: -0.071692 ns (at least 0), scan_in[4] to u_demapper_b.s2_d2i_q[24]$_DFFE_PP_/SI; 3064 of 67966 endpoints miss, by 26.12 ns in all
    FAIL  rtl          4 of 6 items passed, 4100 s
            fail registers: 4815 of 20977 registers' next states differ from the RTL
            fail macros: 48 of 1390 macro inputs differ from the RTL
    SIGNOFF FAIL kahala_demap (not signed off): 23 passed; failed: rtl, structure, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Passed: design, size, placement, bench, coverage, crossings, equiv, grid, lvs, macros, parasitics, corners, power (54.4 mW on the bench workload), gatesim, ir, exceptions, constrained, clocks, sdc, routing, mutants, drc (on 120 of 600 windows, as the command draws them) and goals.
Setup in the shift mode and at the other corners of func passed; hold failed in both modes at SS, TT and FF.

- structure: the sixteen unread inputs that the interface specification leaves unused were not listed; they are now under [[allow]] with their reasons, and ``signoff run --only structure`` was run again on the same database afterwards.
- rtl: of the 20,977 registers, 4,450 were not matched by name to the RTL, 365 have next states that differ and 32 were undecided, and 48 bank address inputs were not matched. equiv, which compares the final netlist with the synthesized one, passes, and the bench passes on both netlists, so the difference lies between the RTL and the synthesized netlist or in the matching of registers. It has not been analysed.
- slack and electrical: as listed in the pending list, with the causes given above.

The mutant run left survivors 12, 14, 22 and 25 of all mutants and 91, 92 and 97 of the control mutants; the check passes.

The own scripts then ran from ``make signoff`` on the final database, with the scripts of commit 3be7a18 (the chain tracer fix included):

::

    PASS report_clocks
    PASS report_cells
    PASS sim_reset_x
    PASS sim_scan_shift

``make signoff`` ended with exit status 2, from the FAIL of the sign-off command, after 78 minutes for the command and the scripts.
``signoff run --only structure`` on the same database after the unread inputs were listed: PASS, 7 of 7 items.
