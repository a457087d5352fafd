Run r18: release 1.2, one layout from synthesis with the two RTL fixes and the SRAM check derate
================================================================================================

Run r18 built commit cf3a6c5's RTL and constraints into an empty build folder with ``make final`` (started 16:56, final stage ended 21:20), one stage after the other, and then signed the final database off.
The RTL holds release 1.1's LLR rounding, applied to rtl/ in commit 799a58a, and the two fixes of commit 616068b: a stray last-of-slot RE after a soft reset that interrupted no slot has no effect, and a carrier with blocks waiting leaves the last block descriptor to the other.
Both SDC files derate the SRAMs' setup and hold times by 10% as well as their arcs (commit cf3a6c5).
A new layout was needed because the build folder was empty and the changes reach the bank controller, the FIFOs and the weight rows, and the derate moves the timing at every SRAM pin.
The later commits up to the release run change only the bench, its cases, documents and a Makefile comment, so the sums of every stage's inputs are the ones that the stages were built from.

Stage times
-----------

CI on a clean clone and the function checks ran beside synthesis and placement, which slowed those stages.

================  =========  ==========================================================
Stage             Wall time  Result
================  =========  ==========================================================
synthesis         6 min      115,474 cells (run r15: 114,420), as sign-off counts them
floorplan         1 min      core 194.454 by 291.870 um, utilization 0.522
global place      14 min
detailed place    8 min
clock tree        10 min     setup repair to +0.4 ps at the placement estimate
global route and  37 min     overflow 0; hold at FF func from -45.9 ps on 1,481
its repairs                  endpoints to +10.0 ps (5,007 buffers); setup at SS -11.2 ps
                             on 3 endpoints to +0.3 ps
detailed route    74 min     10 threads, peak 44.8 GB; violations after passes 0 to 5:
                             41,379, 5,746, 4,225, 188, 6, 0
ECO repairs       25 min     on the wires extracted from the routed database (below)
ECO route         68 min     full route from the guides, peak 44.8 GB; violations after
                             passes 0 to 7: 41,245, 5,701, 3,943, 159, 13, 2, 2, 0
ECO swaps and     12 min     slew, hold and setup steps, then the checks of both modes
checks                       at FF and SS
final             8 min
================  =========  ==========================================================

ECO on the routed database
--------------------------

==========================  ============================================  =======
Session (extracted wires)   Result                                        Cells
==========================  ============================================  =======
func at FF                  3 below 0 (worst -2.2 ps) to +10.0 ps         236
shift at FF                 +4.5 to +10.0 ps                              4
func and shift at SS        +16.3 and +19.1 ps                            0
setup and design, func SS   slew pins to 0; setup -54.7 ps to +0.7 ps     714
==========================  ============================================  =======

The swaps on the routed wires, each in a session of one mode and one corner with the SPEF of the ECO route:

======================  ================================================  ======
Step                    Result                                            Swaps
======================  ================================================  ======
slew at FF, then SS     no pin over its limit at either corner            0
hold, func at FF        1 endpoint below 0 (worst -5.3 ps) to +5.2 ps     1
setup, func at SS       11 endpoints below 0 (worst -4.1 ps) to +0.5 ps   12
setup, shift at SS      +532.2 ps                                         0
======================  ================================================  ======

The hold swap moved one scan register of carrier A's bank entry from LVT to RVT, and the setup swaps moved five NOR2 and seven OA211 gates from RVT to LVT.
The checks that followed, in fresh sessions, read hold +5.2 ps at FF and +18.3 ps at SS in both modes, setup +0.5 ps at SS in func mode, and no slew or capacitance violation at FF or SS in either mode.
SLVT is 16.52% of 125,217 logic cells (run r15: 13.04%).

The smallest hold slack at FF is +5.2 ps (run r15: +6.6 ps), just above the 5 ps margin that the requirements keep inside the block.

Layout
------

.. image:: route_r18_final.png
   :width: 300

The final database (``6_final.def``), drawn by ``scripts/layout_picture.py``: carrier A red, carrier B blue, weight control amber, bank controller green, drain violet, unnamed logic grey, macros black.
The floorplan, pins, macros and grid are release 1.0's.

Sign-off
--------

``signoff run signoff/kahala_demap.toml -j 10 --record`` (commit b66d720) read SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable, and wrote 16 figures to runs/signoff.csv in 31 minutes::

    PASS  slack        36 of 36 items passed, 486 s
    PASS  gatesim      24 of 24 items passed, 872 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  routing      5 of 5 items passed, 1837 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kahala_demap: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =====================  =====================
Figure                         Run r15 (release 1.0)  Run r18 (release 1.2)
=============================  =====================  =====================
Setup at SS, func              +0.95 ps               +0.49 ps
Hold at FF                     +6.6 ps                +5.15 ps
Synthesis cells                114,420                115,474
Placed cells                   124,183                125,227
Cell area                      18,895.7 um2           19,133.0 um2
Utilization                    58.45%                 58.87%
Power on the bench's workload  54.31 mW               54.69 mW
IR drop                        1.16%                  1.27%
Wire length                    1,012,250 um           995,428 um
Mutants caught                 26 of 30               26 of 30
=============================  =====================  =====================

The release run, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` on the same database and sources with the recorded runs/signoff.csv, read SIGNOFF PASS in 33 minutes::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kahala_demap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst hold path at FF (+5.15 ps) ends at ``u_bank_ctrl.map_page[512]``, and the worst to a macro pin (+7.1 ps) at a data pin of ``u_bank_ctrl.u_bank_0``.
The own scripts, run by ``make signoff`` beside it, passed: clock insertion and skew (core 282.7 to 325.5 ps, carA 285.8 to 347.8 ps, carB 283.2 to 330.2 ps, worst of 14,820 crossing pairs 51.0 ps), cells (16.52% SLVT), the four-state reset and all 16 scan chains.

Views
-----

``make views`` wrote the views from the final database. The first ``make check-views`` failed on two margins of the port budget table, which are measured and rounded up: ``wl_carrier`` read 30.00 ps of input setup against the weight row's 28 ps (func, SS) and ``scan_en`` 30.16 ps against the scan row's 29 ps (shift, SS). With 30 and 31 ps the views pass their comparison with flat timing in both modes at SS and FF, the abstract check passes and the wrong views are rejected.

The hand-off SDC check fails at SS and passes at FF::

    FIGURE handoff_reference_core_early_func_SS_ps -2.104 (u_bank_ctrl.u_carrier_a.second_word[10]$_DFFE_PP_/CLK against u_weight_ctrl.u_rows_a.row_valid_q[32]$_SDFF_PP0_/CLK)
    FAIL check_handoff_sdc: the reference registers differ by 2.104 ps in clock arrival, more than 2.0 ps, in func at SS
    FIGURE handoff_reference_scan_late_shift_SS_ps 2.890 (u_descrambler_b.out_llr_q[33]$_SDFFCE_PN0P_/CLK against u_bank_ctrl.u_carrier_b.page_mask[23]$_SDFF_PP0_/CLK)
    FAIL check_handoff_sdc: the reference registers differ by 2.890 ps in clock arrival, more than 2.0 ps, in shift at SS
    PASS check_handoff_sdc func FF: 86787 slacks within 0.408 ps of the project's SDC
    PASS check_handoff_sdc shift FF: 128273 slacks within 0.303 ps of the project's SDC

The hand-off SDC's reference registers are the ones that ``at_mean_arrival`` picks over all three corners at once, and on this database they lie up to 2.9 ps from sign-off's SS pick. The rejection of a moved ``wl_ready`` budget stops at the same limit before it compares slacks. Neither is mended in this run.

CI on a clean clone of commit d44d822 (``.ci/run``, empty environment) passed 5 of 5 in 660 s.
