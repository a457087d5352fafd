r13: hold on the global routes, the south clock strip, and a detailed route stopped
===================================================================================

Run r13 built a clone of commit 8796b4d from synthesis to the detailed route, with two changes since run r11: hold repaired on the global routes before the one detailed route (commit 8e46fb7), and a clock tree of its own for the strip between the bottom bank row and the south edge (commit 8796b4d).
It was stopped in the first pass of the detailed route, which could not end inside the working session, and none of its databases was kept.
Two trials on saved databases of runs r11 and r12c came before it; they are recorded here as well.

Clock tree: the south strip (trial on run r11's placed database)
----------------------------------------------------------------

In run r11 the strip below the bottom bank row held 1,616 register clock sinks that the tree reached only across the banks: 175 core registers arrived over 350 ps, carB skew was 87.8 ps and macro clock pins reached 399 ps at the tree stage.
Since commit 8796b4d the clock loads in that strip hang on a net of their own, ``clk_core_south``, driven by a buffer beside the clock pin behind the input buffer, with a delay line sized so that their mean arrival matches the main tree's (``flow/clock_tree.tcl``, ``flow/clock_balance.tcl``).
The clock stage, run on run r11's placed database at that commit, read at SS with placement estimates:

==================  ===================  ===================
Figure              run r11 tree stage   commit 8796b4d
==================  ===================  ===================
core insertion      over 350 ps (175)    313.7 to 339.8 ps
core skew                                26.1 ps
carA skew                                52.8 ps
carB                skew 87.8 ps         314.5 to 369.5 ps, skew 55.0 ps
macro clock pins    up to 399 ps         330.7 to 358.0 ps
worst crossing                           50.6 ps
setup after tree                         +0.2 ps
balance cells       613                  966
==================  ===================  ===================

The strip's tree and the main tree share only the input buffer, about 300 ps of unshared path; on-chip variation between them has not been checked.

Post-route ECO on run r12c's routed database (trial r12d)
---------------------------------------------------------

The ECO's setup session (``flow/eco_setup.tcl``) was tried on run r12c's routed ``5_route.odb`` with a SPEF from ``flow/eco_extract.tcl`` (1 min 43 s at 4 threads, 0.7 GB).
It first stopped on DPL-0036, since that database holds fillers and the session does not remove them; in the flow the hold sessions remove them first, so the flow is unchanged.
With the fillers removed in a scratch copy of the script, the session repaired 301 slew pins to none, and setup from -42.2 ps after the electrical repair to +0.6 ps, at about 3.8 GB.
Its incremental ECO route (2 threads) was stopped by the memory guard when run r13's detailed route needed the memory, so an ECO route that keeps the unchanged nets' wires has still not run to its end.

Run r13
-------

The route stage of commit 8e46fb7 runs the global route, keeps its database, repairs hold on the global routes (FF then SS, one mode a session) and setup and design at SS, and then routes in detail once.
Global routing derated M2 to 0.5, M3 to 0.4 and M4 to M7 to 0.2 (the platform leaves 0.25 on every layer):

==========  ======================  ======================
Layer       run r11 demand          run r13 demand
==========  ======================  ======================
M2          374k                    299k
M3          735k                    622k
M4          209k                    280k
M5          306k                    408k
M6, M7      under 5%                about 5%
overflow    0                       0
==========  ======================  ======================

Hold on the global routes (worst slack):

======================  ==============================  =========
Session                 result                          cells
======================  ==============================  =========
func at FF              1,536 endpoints, -49.4 to +10.0 5,206
func at SS              +11.9 ps                        2
shift at FF             +10.0 ps                        10
shift at SS             +11.9 ps                        0
======================  ==============================  =========

The setup and design repair at SS ran after them; its figures were not read before the run was stopped.

The detailed route (10 threads) counted 25,053 violations at 30% of its first pass and held 43 GB there, with 3 GB of the machine left.
Run r11's route stage counted 7,498 at the same point and 31 GB, and r11's ECO route from the guides, which carried about 5,100 hold buffers, 7,691; so the hold buffers alone did not raise the count, and the layer derating is the change that stands out.
At that rate the pass would not have ended inside the session, and it was stopped.

Changes that follow (commit 5df2235): the derating is withdrawn and the platform's figures stand, and global routing with its repairs is a stage of its own (``grt``), so that a stopped detailed route restarts from the repaired global routes.
Run r14 carries them.

Also in this session: ``.ci/run`` on a clean clone of commit 48c9915 with an empty HOME gave 4 passed, 0 failed in 1,188 s.
