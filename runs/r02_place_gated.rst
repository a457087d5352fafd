r02: storage clock gates, placement at 909 ps
=============================================

Synthesis now runs the project's own script, which adds ``clockgate`` ahead of flop mapping: every group of eight or more flops that share an enable gets an ``ICGx1`` (422 gates) and loses its multiplexers.

=====================  ===========  ===========
Figure                 r01          r02
=====================  ===========  ===========
Cells at synthesis     144,028      111,546
Buffers and ties       11,687       8,602
Flip-flops             19,538       20,069
Area (with macros)     31,535 um2   28,850 um2
=====================  ===========  ===========

The floorplan hook sized the core at 52% for 15,090 um2 of cells and 14,045 um2 of macros: 193.3 by 290.0 um.
After scan swap (20,069 flops rebuilt as SDFH), global placement, resizing and detailed placement with setup repair, the design holds 118,033 standard cells and reports 55% utilization.

Timing at SS with placement parasitics and ideal clocks, from ``report_checks`` on ``3_place.odb``:

=====  ===========  =========================================================
Clock  Worst slack  Worst endpoint
=====  ===========  =========================================================
core   +1.6 ps      ``u_bank_ctrl.map_valid[25]`` from a page lookup register
carA   +30.1 ps     ``u_staging_a.ready_q``
carB   +24.8 ps     ``u_staging_b`` fragment scan-enable pins
pclk   +76 ps       ``set_max_delay`` paths into the shadow registers
=====  ===========  =========================================================

Setup is met on every clock at placement, within the 5% aim of the trial netlist.
Hold was not timed, because the clocks are ideal until the tree exists.
The run used the working tree at commit 92d6ce3 with the synthesis script as a scratch copy; the script landed afterwards as ``flow/synth.tcl``.
