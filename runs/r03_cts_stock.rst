r03: stock tree builder on the gated design
===========================================

``clock_tree_synthesis`` ran on the placed r02 database with the project's pre-tree hook, which moves each carrier gate to the centre of its carrier's flops and each macro gate beside its macro's clock pin, and estimates clock wires on M5.
Arguments: ``-sink_clustering_enable -repair_clock_nets -root_buf BUFx12_ASAP7_75t_L`` with BUFx4, BUFx8 and BUFx12.

The own clock report (``scripts/report_clocks.tcl``) on the result:

======  ==========  ==========  ==========  ========
Domain  Min ps      Mean ps     Max ps      Skew ps
======  ==========  ==========  ==========  ========
core    448.4       521.2       592.6       144.2
carA    1,065.1     1,093.3     1,131.8     66.7
carB    1,132.4     1,168.4     1,212.5     80.1
pclk    209.7       212.6       217.2       7.5
macros  470.3       508.7       549.5       79.1
======  ==========  ==========  ==========  ========

Every insertion cap is missed, and the worst crossing pair differs by 708 ps.
The expanded clock path of a carA flop shows why: 19 ``delaybuf_*_core`` cells ahead of the carrier gate and five more behind it.
The builder treats each gate as a sink whose subtree delay it must match, so it pads the free branches up to the deepest gated branch, which here is the carrier gate followed by a storage gate.
Timing repair after the tree then started from -759 ps and was stopped.

Fix to come: the project's own clock script must build the gated branches so that a storage gate stands in for a leaf buffer, build the carrier branches from their gates, and balance the free branches against them without the builder's padding.
This run is not in the committed flow's results.
