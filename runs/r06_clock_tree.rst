r06: own clock tree on the r04 placement
=======================================

Thirteen tree trials (e1 to e13) were run with ``make do-cts`` on the placed database of r04, each at four threads, with the timing repair after the tree left out so that only the tree changed.
Each was measured with ``scripts/report_clocks.tcl`` at SS without derates, from placement parasitics with clock wires on M5.
The report in r05 read clock wires at the platform's 51 ohm/um; from this run on it reads them on M5, as the tree script estimates them, so the r05 figures below are not directly comparable and overstate that tree.

Cause
-----

The expanded clock paths of the trials showed four separate losses.

- The port's driver, a BUFx2 in the constraints, drove 147 um of wire from the pin at the middle of the south edge to the root at the centre of the registers: 113 ps before the first tree cell.
- Every storage gate drove a subtree of its own, up to 210 registers spread over the whole die, so a gated register sat two or three buffers deeper than a free one. Carrier registers behind a storage gate sat behind two such subtrees.
- Gates driving 8 to 24 loads that lay far apart took 95 to 130 ps from clock to gated clock. A gate's clock pin loads its driver as much as five register clock pins (2.2 fF against 0.46 fF), so carrier gate copies driving other gates were overloaded.
- The builder balances the free registers against the gates' clock pins, not against the registers behind the gates, so free registers came 50 to 60 ps early.

::

       112.7  clkbuf_0_clk_core/A                                fo=1    98.82,149.04 BUFx12_ASAP7_75t_L   (e1)
       363.3  u_clock_reset.u_gate_a.u_icg_copy17/CLK            fo=5    106.38,169.83 ICGx3_ASAP7_75t_SL  (e3)
       473.6  u_clock_reset.u_gate_a.u_icg_copy17/GCLK           fo=24
       300.7  u_clock_reset.u_gate_a.u_icg_copy47/CLK            fo=9    125.928,129.06 ICGx1_ASAP7_75t_SL (e8)
       398.0  u_clock_reset.u_gate_a.u_icg_copy47/GCLK           fo=8

Fix
---

``flow/clock_tree.tcl`` runs before the tree.
It splits every storage gate, and then each carrier gate, into copies that take the same clock, enable and test enable, each driving one group of loads from the group's centre.
Groups are halved along their wider side until each has a weight of at most 24 (16 for carrier gates), counting a gate's clock pin as five, and spans at most 16 um of half perimeter.
Copies are sized from ICGx1 to ICGx4 by that weight, in SLVT.
A BUFx24 beside the pin drives the new root net ``clk_core_root``, and the builder is given ``-clk_nets {clk_core_root apb_pclk}``, so it builds the tree down to the gates' clock pins and no subtree below any gate.
The macro gates are ICGx4 beside the macro clock pins.
``flow/clock_balance.tcl`` runs after the tree and puts one BUFx4 at a time between the driver and the loads of every core or carrier leaf net whose registers are clocked before 315 ps, in up to four passes.

Results
-------

==========  ==============  ==============  ==============  ==============  ===========
Trial       core ps         carA ps         carB ps         macros ps       crossing ps
==========  ==============  ==============  ==============  ==============  ===========
r05         426 to 682      648 to 813      687 to 879      not reported    351
e1          368 to 585      477 to 622      476 to 643      499 to 563      188
e2          605 to 749      562 to 1,230    577 to 1,315    620 to 663      685
e3          339 to 458      359 to 558      357 to 615      453 to 474      214
e4          349 to 511      398 to 580      401 to 658      469 to 505      179
e5          256 to 415      296 to 475      304 to 535      311 to 370      162
e7          256 to 363      307 to 486      299 to 471      324 to 391      161
e8          255 to 348      313 to 447      302 to 452      318 to 362      156
e9          254 to 381      313 to 380      307 to 412      355 to 403      100
e11         295 to 381      313 to 380      307 to 412      355 to 403      100
e13         314 to 393      316 to 380      315 to 412      355 to 403      88
==========  ==============  ==============  ==============  ==============  ===========

e1 split the gates by count only, with ``-no_insertion_delay`` as in r05; e2 was the same with the builder's insertion-delay balancing, which again padded everything to the deepest branch.
e3 added the input buffer (which the builder then moved to the root) and ``-clk_nets``, and e4 was e3 with ``-no_insertion_delay``.
e5 fixed the buffer in place, e7 and e8 bounded each group's span at 24 and 16 um, e9 weighted gate loads, and e11 and e13 padded early nets to 295 and 315 ps (e10, padding to 50 ps below the latest register, was stopped once its first pass showed a target of 382 ps).
In e13 the skew is 79 ps in core, 64 ps in carA and 96 ps in carB; 49 of 14,690 crossing pairs are over 80 ps.
``-balance_levels`` (e6) and ``-no_obstruction_aware`` (e12) left the tree unchanged.
The settings of e13 went into the flow at commit b0a7a58.

Open
----

The latest registers lie in the strip south of the bank macros and in the carrier B region beside it, which the tree reaches around the macros: core reaches 393 ps against its 350 ps cap, and the macro clock pins 403 ps.
Carrier B's skew and the worst crossing pairs come from the same strip.
These are placement-stage estimates; the routed figures come from the extracted parasitics of the full run.
