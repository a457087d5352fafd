Run e01: symmetric LLR rounding as a functional ECO on release 1.0's database
==============================================================================

Run e01 made release 1.1's change of the LLR rounding (specification, Data flow, Demapper) as a patch on release 1.0's final database, the one run r15 built and run r16 rebuilt byte for byte.
Ports, pins, outline, macros, clock tree and every unchanged cell stay where release 1.0 put them.
The steps are the ones of ``eco/llr_rounding/database.mk``, run by hand one after the other at commit 8c26303 (patch) and b92576a (route and later), with the route at 6 threads instead of the make rule's 10. ``make eco-llr`` has not yet been run from end to end.

The patch
---------

The patched sources (``make eco-llr-source``: release 1.0's RTL, bench, model and vectors with ``eco/llr_rounding/design.patch`` and ``bench.patch`` applied, the vectors generated again) were synthesized by the release's own script, registers keeping their names.

``eco/llr_rounding/changed.py`` proves with Yosys, on the demapper alone, which registers change: the pairs of release 1.0's and the patched module that are not proven equal are ``s2_llr_q[47:0]`` and the wire ``s2_all[63:48]``, which feeds ``s3_llr_q[63:48]``, so 64 registers in each demapper.
The same proof on two copies of release 1.0's demapper finds none.

``eco/llr_rounding/cones.py`` takes those registers' cones from the patched synthesis and stops them at values that release 1.0's database already computes, found by simulating both netlists on 4,096 random patterns of the register outputs and inputs, half of them sign-extended numbers of random width so that the arithmetic does not always saturate:

==========================================  ===========
Figure                                      Count
==========================================  ===========
registers patched                           128
gates in their full cones                   7,151
gates built in the database                 2,672
nets of the database that the cones read    915
dead gates removed                          242
nets whose wires were removed               3,838
==========================================  ===========

Release 1.0's ``llr_of`` used only bits 12 and up of each term, so its netlist does not hold the terms' low bits that the new rounding needs, and the patch builds the last adder stages of the terms again.

The patched synthesis differs from release 1.0's netlist at 678 registers outside the demappers (625 in ``u_staging_a``, 41 in ``u_bank_ctrl``, 12 in ``u_drain``) on the same patterns, where register outputs take any value.
A synthesis of release 1.0's own RTL from another folder differs at none, so the difference follows the change, through a flat synthesis that optimizes across the units. It was not traced further.
The patch leaves those registers as release 1.0 has them, so sign-off's ``equiv`` compares the layout with release 1.0's netlist with the same cones put in (``1_2_yosys_patched.v``, also written by ``cones.py``), and ``rtl`` compares the layout with the patched RTL.

``eco/llr_rounding/patch.tcl`` builds the cones in the database, moves the 128 registers' D pins to them, removes the gates that drive nothing any more, places each new cell at the mean of the cells it connects to and legalizes with every other cell locked (largest move 5.3 um), and removes the wires of every net whose pins changed.

Route
-----

``eco/llr_rounding/route.tcl`` (commit b92576a, removed since) routed the 3,838 open nets with every other wire kept, and on a pin without an access point (DRT-1231) removed that net's wires and started again, at most three times, as the release's ECO route does.
Each start repeats the pin access of every instance (10 minutes at 6 threads) and the first optimization iteration over the whole die, since the router cannot resume:

=======  ==========================================  ===========  ==================================================
Start    Iterations                                  Peak memory  Stopped on
=======  ==========================================  ===========  ==================================================
1        0th at 20%                                  4.8 GB       ``u_staging_a.rows[4].u_row.slot_word_0[112]/SE``
2        0th (4,315 violations), 1st (549)           44.1 GB      ``u_staging_a.rows[6].u_row.accumulator[0]/SE``
3        0th (4,883 violations), 1st (1,112)         44.1 GB      ``u_staging_a.u_read.st_word[121]/D``
=======  ==========================================  ===========  ==================================================

Every stop came at the start of an iteration and on a register of ``u_staging_a`` whose net the patch did not touch.
The fourth start was stopped by hand after 2 hours 5 minutes of routing in all, because it could not have ended, been repaired and signed off within the session.
The incremental route therefore gave no routed database.

A second attempt routed the same patched database with the release's own ECO route (``flow/eco_route.tcl``, 10 threads), which removes every signal wire (124,172 nets) and routes from the global-route guides.
It ended clean in one start, with no DRT-1231, in 56 minutes at a peak of 46.5 GB::

   [INFO DRT-0199]   Number of violations = 42417.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 5998.    (1st)
   [INFO DRT-0199]   Number of violations = 3932.    (2nd)
   [INFO DRT-0199]   Number of violations = 146.     (3rd)
   [INFO DRT-0199]   Number of violations = 10.      (4th)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

This route reroutes every net of the block, so the frozen table's ``nets_rerouted`` would count all of them, far over the goal of 4,500 that the patch's own size set. Its database (``patch/full/routed.odb``) was not extracted, repaired, finished or signed off, because the session ended first. ``eco/llr_rounding/database.mk`` now routes with ``flow/eco_route.tcl``, and the incremental route's script (``eco/llr_rounding/route.tcl``, commit b92576a) was removed. The goal on rerouted nets stays at 4,500 and will be missed by this route; it is not changed.
No sign-off of the ECO configuration and no views of release 1.1 exist yet.

Next
----

The three pins lie 85 to 97 um from the nearest new cell, in ``u_staging_a``, and ``pin_access`` run alone on the patched database and on release 1.0's found an access point for every signal pin of both (0 pins without one, read from each pin's preferred access points).
The stops are therefore not caused by cells that the patch placed next to those registers, and each start stopped on a different pin, as run r15's ECO route did on pins of D, SE, CLK and SI.
Before the next start, the router's pin access and the pins it rejects must be compared between two starts on the same database, to tell a pin that has no access point from one that the router loses between its own passes. The release's own ECO route, which removes every signal wire and routes from the guides, ended clean after one such retry in run r15, but it would reroute every net of the block, which the frozen table counts.
