r09: full run with registered carrier enables, scan order and the ECO stage (incomplete)
========================================================================================

Run r09 started from a clean clone of commit 6d1c172 in an empty build folder: the carrier gate enables as registers (DR18), design and setup repair after global routing, and the scan chains ordered by clock net group after the tree.
The tree stage first stopped in the scan-order hook, because the flow sources a hook inside a procedure and the hook's procedures shared a local variable. With the fix (be11d70) the tree stage was run again from the same placement.
The run reached the ECO stage's incremental detailed route and ended there, when the machine was restarted. No final stage and no sign-off ran, so none of its figures is a sign-off figure.

Stages
------

===============  =========  =====================================================================
Stage            Wall time  Result
===============  =========  =====================================================================
synthesis        9 min      114,667 cells, 29,254 um2; the fixed outline gives 0.520 utilization
global place     19 min     31,282 um2 of cells, 55% of the core
clock tree       15 min     454 balance cells; 4,480 clock net groups over 16 chains;
                            setup -114.4 ps (139 endpoints) repaired to +0.77 ps
global route     22 min     no overflow; 44 buffers on 27 slew misses; setup -36.5 ps (118
                            endpoints) repaired to +0.015 ps; no slew, capacitance or fanout miss
detailed route   138 min    0 violations at 10 threads, peak 44.7 GB
ECO, hold        20 min     see below
ECO, setup       stopped    in the 0th iteration of the incremental detailed route
===============  =========  =====================================================================

The carrier enable setup miss of run r08 (-124 ps on 247 endpoints) did not appear after the tree or at global route once the enables were registered one cycle ahead.
Detailed routing at 10 threads peaked at 44.7 GB, so no other large job can share the machine with it.

Hold in the ECO stage
---------------------

Hold was read in a session with the fast corner alone and the extracted parasitics of the routed database.
Ordering the chains by clock net group took the func-mode hold endpoints at FF from 3,077 in r08 to 1,289.

==========================  ===========  ==========  ===================
ECO step (FF, one mode)     Below 0 ps   Worst ps    Cells added
==========================  ===========  ==========  ===================
func, before                1,289        -63.2
func, after repair          0            +5.7        4,363
shift, before               0            (7 below 5 ps)
shift, after                0            +10.0       174
==========================  ===========  ==========  ===================

``repair_timing -hold`` found 3,375 endpoints within its 10 ps margin in func mode.
Setup at SS after the hold buffers had three endpoints below 0 (worst -6.2 ps), repaired to +3.9 ps by two threshold-voltage swaps.

The r08 hold endpoints, sorted by ``scripts/hold_classes.py`` from its sign-off timing facts at FF in func mode, were 2,423 scan shift, 421 port to register (worst -76.8 ps), 75 within carB, 48 macro inputs, 41 core to carB, 27 within core, 26 core to carA and 15 within carA.
At SS they were 460 scan shift, 282 port to register (worst -95.2 ps) and 2 core to carB.
The input ports' minimum delay is 0 ps from the mean clock arrival, so every input register gets hold buffers.

What was not checked
--------------------

The ECO's detailed route, the final stage, the extraction and the sign-off of this run never ran, so the hold and setup figures above are the flow's own, not sign-off's.
The detailed route's make process was stopped by mistake while the router ran on, and the route stage's fill and copy were finished by hand with the flow's own commands; the next full run repeats every stage from a clean checkout.
