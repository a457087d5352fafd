Run r19: release 1.2 rebuilt by one make signoff into an empty build folder
===========================================================================

Run r19 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` in a clone of the project with an empty build folder, started at 00:09 and ended at 03:52, one command from synthesis to the own scripts.
The clone was made at commit f0449a6 and brought to commit c690791 at 00:27, during global placement.
The commits between them change only the bench, two generated case scripts and documents, so every stage was built from the inputs of release 1.2, and the sign-off step read c690791's bench with its steady-pace check of the carrier clocks.
CI on a clean clone of c690791 ran beside the clock tree and global route.

Stage times
-----------

================  =========  ==========================================================
Stage             Wall time  Result
================  =========  ==========================================================
synthesis         4 min
floorplan to      15 min     floorplan, global and detailed placement
placement
clock tree        8 min
global route and  20 min
its repairs
detailed route    57 min     violations after passes 0 to 5: 41,379, 5,746, 4,225, 188,
                             6, 0
ECO repairs       13 min
ECO route         56 min     violations after passes 0 to 7: 41,245, 5,701, 3,943, 159,
                             13, 2, 2, 0
ECO swaps and     11 min
checks
final             6 min
sign-off          33 min     29 checks at ``-j 10`` (28 min), then the own scripts
================  =========  ==========================================================

The router's counts pass for pass are run r18's, and so is every figure below, so the rebuild repeated run r18's layout.
No new picture was drawn; runs/route_r18_final.png stands for this layout too.
Wall times come from the stage stamps, to the minute. The stages took less time than in run r18; the reason was not looked into.

Result
------

::

    PASS  bench        16 of 16 items passed, 87 s
    PASS  gatesim      24 of 24 items passed, 1024 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=54.687 period_ns=0.909 setup_slack_ns=0.000489 hold_slack_ns=0.005151 ...
    SIGNOFF PASS kahala_demap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS report_clocks
    PASS report_cells
    PASS sim_reset_x
    PASS sim_scan_shift

===========================  =================  =================
Figure                       Run r18            Run r19
===========================  =================  =================
Setup at SS, func            +0.49 ps           +0.49 ps
Hold at FF                   +5.15 ps           +5.15 ps
Power                        54.69 mW           54.69 mW
Logic cells, final           125,217            125,217
SLVT share of logic cells    16.52%             16.52%
Utilization                  58.87%             58.87%
Insertion, carA              285.8 to 347.8 ps  285.8 to 347.8 ps
Worst crossing skew          51.0 ps            51.0 ps
===========================  =================  =================

The bench's new check ran on the RTL and on the synthesized and final netlists in the bench and gatesim checks, and passed there.
``make views`` and ``make check-views`` were not run on this build.
