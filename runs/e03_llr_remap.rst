Run e03: the rounding cones mapped again for late inputs, and a route that holds every other wire
===================================================================================================

Run e02's repair failed on carrier A's demapper because the patch's rounding logic follows late nets of release 1.0's adders as a long ripple chain (runs/e02_llr_make.rst).
Run e03 changes the patch at commit 2aa2028 and judges it at placement, in the same build folder, by hand and outside the make stages:

- ``cones.py`` takes the gates of the database's cones that lie behind a late net (12 or more logic levels behind a register in the database) and maps them again with ABC's delay script, every input of theirs arriving at once, so that the chain after the late nets is balanced. The gates before them stay as synthesized. The mapped gates are held to the synthesized ones on the 4,096 patterns of every patched register's input.
- ``patch.tcl`` then sizes the patch's own cells for setup at SS in func mode, on the placement's wire estimates, with every other cell held (dont-touch) and every other endpoint set aside, and legalizes them with every other cell locked.

The check of the mapped gates against the synthesized ones was seen to fail once, on a copy of ``cones.py`` that connects the mapped cone's inputs one place out of order (``cones.py: the mapped cone differs from the synthesized one at _025837_``).
After the procedures of ``patch.tcl`` and ``cones.py`` were tidied (in the commit of this record), the patch step gave the same ``cones.tcl`` and a byte-identical patched database.

The level of 12 was read off the levels of the 915 database nets that the cones read (417 lie less than 4 levels from a register, the rest up to about 40) and not swept.

Placement
---------

Setup at SS in func mode on the placement's estimates, worst of carrier A's demapper (``carA``, 1,818 ps); carrier B's demapper meets timing in every case:

===========================================================  ============  =====================
Patch                                                        Cells added   Worst slack, ``carA``
===========================================================  ============  =====================
run e02 (synthesized cones)                                  2,672         -219.4 ps
late gates mapped again (1,150 gates into 1,311)             2,833         -133.9 ps
and the patch's cells sized (80 cells, 24 up, 56 faster Vt)  2,833         -87.5 ps
===========================================================  ============  =====================

With the mapping, run e02's worst path (``s3_llr_q[48]``) meets timing at placement (+67.9 ps).
The worst paths are now those into ``s2_llr_q[33:38]``, where release 1.0's cells reach the patch at 1,926 ps and the patch adds 11 levels (330 ps before sizing).

A first trial of the sizing set the dont-touch through the timer's command and read -11.8 ps. Comparing its database with the patch showed that it had moved 30 of release 1.0's registers and gates to faster threshold voltages, so the hold had not applied to them, and the figure is not the patch's. ``patch.tcl`` therefore sets the flag on each database instance.

Run e02's route lost 87 ps on this path between the placement's estimate (-219.4 ps) and the extracted wires (-306.7 ps), and its threshold-voltage passes then won 97 ps back. A patch at -87.5 ps would therefore end near -80 ps after the same route and passes, so this patch alone does not close.

Route that holds every other wire
---------------------------------

``eco/llr_rounding/route_held.tcl`` routes only the patch's open nets: in a session read from the patched database's DEF, every net that keeps its wires becomes a special net with its shapes as special wires, the open nets keep their guides, and ``detailed_route`` routes those alone; their wires are then copied into the patched database, which is filled, and ``check_held.tcl`` fails unless every held net keeps exactly the patched database's wires and every net of two or more pins is routed.
Before this run, the preparation, the holding (124,172 held nets, 1,315,846 boxes, 3,838 nets left to route on run e02's patch), a splice of release 1.0's own wires for 25 changed nets and the check were run, and the check was seen to fail on a database with two held nets changed and on a splice that left nets open.

Run e03 started that route on its own patch (sized, 3,999 open nets) at 10 threads, with nothing large beside it.
It held 124,172 nets with 1,315,846 boxes and routed the 3,999 open nets at a peak of 25.5 GB, where the release's full route takes 46 GB. No DRT-1231 stopped it, but its violations stopped falling:

::

   [INFO DRT-0199]   Number of violations = 3658.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 170.    (3rd)
   [INFO DRT-0199]   Number of violations = 58.     (7th)
   [INFO DRT-0199]   Number of violations = 45.     (11th to 14th)
   Viol/Layer          M2
   EOL                  2
   Metal Spacing        2
   Short               35
   eolKeepOut           6

Every violation left lies on M2, mostly shorts, where the router can move only the new wires against held ones.
The later iterations, which widen the router's search, did not end them either: 41 after the 15th, then between 46 and 129 up to the 27th (55 minutes in all), so the route was stopped by hand there, 37 iterations short of the flow's limit of 64.
Its splice, extraction and timing check were not run, so neither the held wires in a finished database nor the routed timing of this patch have been measured.
The router's report after its 5th iteration (65 violations) names the nets of each: 46 touch one of the patch's nets and 5 two of them. The other 14 (for example ``_104470_`` against ``_104471_``) were first read as lying between held nets alone, which was wrong: a later reading of the same report against the list of open nets found that each of them involves a net that the patch rewired and that is routed again, so none lies between two held nets. The held boxes were then compared with the patched database's wire metal and were equal for all 124,172 held nets, and the router does not check a pair of fixed shapes against each other. What remains is the access to the patch's pins: 5 of the 63 pins at the violations have no free M2 track left beside the held wires, so the open net's wire must cross a held one. A route that frees the held nets whose M2 crosses such a pin, with their guides, has not been written or run.

Not run
-------

The ``make eco-llr`` stages were not rerun with these scripts, and nothing of run e03 was signed off.
