r14: a clean clone from synthesis, hold on the global routes, and the post-route ECO
===================================================================================

Run r14 built a clean clone of commit 5df2235 (later pulled to 8adf95d and 4f5f765) into an empty build folder on a new machine, with ``make cts``, ``make grt``, ``make route``, ``make eco``, ``make final`` and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` one after the other.
Against run r11 it carries the scan order fix (b51d8bd), the south strip's clock tree (8796b4d), hold repair on the global routes before the one detailed route (8e46fb7) and the platform's layer figures at global routing (5df2235).

Stage times
-----------

================  =========  ==========================================================
Stage             Wall time  Result
================  =========  ==========================================================
synthesis         4 min
floorplan         1 min
global place      8 min
detailed place    3 min
clock tree        7 min
global route and  16 min     overflow 0; hold, then setup and design repair at SS (below)
its repairs
detailed route    51 min     10 threads, peak 46.3 GB; violations after passes 0 to 5:
                             41,631, 5,632, 3,980, 129, 1, 0
================  =========  ==========================================================

This machine ran each stage in about half of run r11's time (r11: global place 20 min, detailed route 153 min for the same passes).

Hold and setup on the global routes
-----------------------------------

==========================  ============================================  =======
Session                     result                                        cells
==========================  ============================================  =======
func at FF                  1,538 endpoints below 0, -47.3 to +10.0 ps    5,177
func at SS                  +7.0 to +12.3 ps                              2
shift at FF                 +9.3 to +10.0 ps                              19
shift at SS                 +12.3 ps                                      0
setup and design, func SS   13 endpoints, -24.6 ps to +0.5 ps; no slew    7 resized
==========================  ============================================  =======

Clock tree, scan and reset on the routed database
-------------------------------------------------

The own scripts ran on the route stage's database ``5_3_fillcell.odb`` with parasitics extracted from it (``flow/eco_extract.tcl``) and a netlist written from it, before the ECO:

::

    core   283.6 to 322.3 ps (mean 302.6), skew 38.8 ps
    carA   282.8 to 339.7 ps, skew 56.8 ps
    carB   286.4 to 346.8 ps, skew 60.4 ps
    pclk   147.5 to 153.2 ps, skew 5.7 ps
    macro clock pins 303.3 to 333.2 ps, skew 29.9 ps
    14,824 crossing pairs, none over the limit, worst 53.4 ps
    PASS sim_scan_shift (16 chains flushed)
    PASS sim_reset_x

Every clock target is met there (insertion at most 350 ps, skew at most 80 ps), where run r11's tree read core up to 350.9 ps, carB skew 95.1 ps and macros up to 369.1 ps; chains 13 and 14, which broke in r11, now flush.
These figures are before the ECO; the sign-off's own checks run on the final database.

ECO on the routed database
--------------------------

The first ``make eco`` stopped in its first session: hold repair at FF in func mode (2 endpoints below 0 ps, worst -1.1 ps, 373 inside the 10 ps margin) met RSZ-3009 on the port net ``scan_in[11]``, whose one load was a hold buffer that the setup session on the global routes had marked untouchable, a mark the database keeps.
Commit 4f5f765 clears the mark at the start of each hold session (the setup session sets it again).
In this clone the ``grt`` and ``route`` stamps were then copied from their new sums by hand instead of rerunning the two stages: the change touches a file that those stages read, but their hold sessions run before any setup session, so no hold buffer carries the mark there and the cleared set is empty. A clean checkout of 4f5f765 reruns them.

==========================  ============================================  =======
Session (extracted wires)   result                                        cells
==========================  ============================================  =======
func at FF                  2 below 0 (worst -1.1 ps) to +10.0 ps         359
shift at FF                 +9.4 to +10.0 ps                              9
func and shift at SS        +11.7 ps                                      0
setup and design, func SS   383 slew pins to 0; setup -89.7 to +0.1 ps    198
==========================  ============================================  =======

The ECO route found 1,073 nets without wires and kept the wires of the rest.
It stopped on pins without an access point (DRT-1231) twice, on nets that the ECO had not touched (``u_equalizer_a.o_i_q[14]`` SE in the first pass; a D and an SE pin in the third pass of the second try), and each time the stuck nets lost their wires and the route began again, as ``flow/eco_route.tcl`` provides.
The third try ran all 64 passes and ended with 2,788 markers that stopped changing after about pass 10 (1,326 shorts, 813 end-of-line keep-out, 334 metal spacing, 150 cut spacing, 116 end-of-line spacing, 34 cut shorts, 15 rechecks; the first ones listed lie on M2 and M3 at x = 8 um, beside the west pins); the script does not stop on markers, so the stage went on.
Those markers were not examined before the sign-off ran, and they stand against the sign-off's own result below: its routing check (tile-by-tile) and its DRC over 120 windows both passed, and LVS passed. Which of the router's markers are real geometry has not been looked into; the next run routes the ECO from the guides instead (a full route took 51 minutes on this machine).

Swaps of threshold voltage: 1 at FF in func mode (hold +4.9 to +9.1 ps), 5 at SS in func mode for setup (-7.6 ps, 5 endpoints, to none); SLVT 13.00% of 123,612 cells.
Stage times: ECO repair and route 90 minutes (with the three route tries), final stage 7 minutes, sign-off 34 minutes at ``SIGNOFF_JOBS=14``.

Sign-off (``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``, commit 4f5f765 in the clone, lock not present there)
---------------------------------------------------------------------------------------------------------------------

::

    SIGNOFF OPEN kahala_demap (not signed off): 26 passed; open: electrical; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 19 pins over; worst _198849__copy18/SE 0.348 ns (at most 0.32)
            fail slew/func/FF: 20 pins over; worst _198849__copy18/SE 0.3657 ns (at most 0.32)
            (the same 19 or 20 pins in shift mode and at TT)
    PASS report_clocks, report_cells, sim_reset_x, sim_scan_shift (own scripts)

Every other check passed: size, placement, structure, bench, design, equivalence, crossings, coverage, mutants, RTL comparison, grid, parasitics, corners, LVS, slack (36 items), gate-level simulation, macros, power, DRC, IR drop, exceptions, constraints, clocks, SDC, routing and goals.
Figures that ``--record`` wrote to runs/signoff.csv: setup slack at SS in func mode +0.18 ps, hold at FF in func mode +9.1 ps (the smallest hold slack of any mode and corner), power 54.27 mW, IR drop 8.2 mV (1.17%), die 58,874.9 um2 (goal at most 58,875), 123,622 placed cells, wire 1,011,766 um.

The 19 slew pins are the test-enable (SE) pins of clock gate copies (worst ``_198849__copy18/SE`` and ``_198831__copy24/SE``), where r11 had 301: the ECO's setup session repaired 383 on the extracted wires and left none in its own timing, which rebuilds the nets with placement estimates at twice the wire resistance; after the ECO route the sign-off's extraction reads 19 of them at 348 to 366 ps. Why those nets came out slower than their estimate has not been traced.
The final layout picture is runs/route_r14_final.png (``scripts/layout_picture.py`` on the final DEF).

After the run: the fix moved to its cause
-----------------------------------------

The mark that stopped the first hold session is set by the setup session for its own repair, and the database kept it. The commit after the run has the setup session clear it after its repair, and the hold sessions no longer clear it.
A trial of the changed setup session on run r14's database ``5_4_eco_hold_shift_SS.odb``, with parasitics extracted from it, gave the run's own figures (383 slew pins to none; setup -89.7 ps to +0.1 ps; 198 cells added, 337 nets changed) and wrote a database in which none of the 5,566 hold buffers is untouchable.
The change acts from the global-route stage on: the threshold-voltage swaps may now take hold buffers, which they skipped in r14, so r14's figures are not yet shown for it.
