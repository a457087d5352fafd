r05: tree builder without insertion-delay balancing
===================================================

Same placed database and pre-tree hook as r03, with ``-no_insertion_delay`` added, so that the builder no longer pads free branches to match the gated subtrees.
The delay-buffer chains are gone, but the tree is still far from its targets.

======  =============  =============  =============  =============
Domain  r03 mean ps    r03 skew ps    r05 mean ps    r05 skew ps
======  =============  =============  =============  =============
core    521.2          144.2          526.2          256.2
carA    1,093.3        66.7           768.5          165.0
carB    1,168.4        80.1           818.3          191.6
macros  508.7          79.1           599.2          86.9
======  =============  =============  =============  =============

The worst crossing pair fell from 708 to 351 ps.
The earliest core flop still sees 426 ps, so the free part of the core tree is itself too slow before any gate is reached.
The expanded path in r03 shows about 155 ps from the pin to the first tree buffer, through two buffers that placement repair put on the clock input net, and long BUFx8 and BUFx12 stages across the 290 um height from a pin at the middle of the south edge.
The report estimates clock wires with placement parasitics, which the platform rates at about 51 ohm/um, against about 19 on M5, so these figures overstate routed latency by an unknown margin.

Next steps for the own clock script: a trunk from the pin up the middle of the core on M5 and above with strong buffers, the storage gates used as leaf drivers, the carrier gates fed from that trunk in their regions, and the clock report run with M5 wire resistance and then with extracted parasitics.
