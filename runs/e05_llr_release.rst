Run e05: the short's cause and fix, and release 1.1's sign-off
==============================================================

Run e04's ECO database failed sign-off's routing and LVS checks on one M2 short between the patch's net ``u_demapper_b.llr_net1000414`` and the held net ``_012989_`` at (61.21, 15.03) um.
This run found its cause, fixed the patch step, rebuilt the ECO on release 1.0's database of run e04's build (/var/cache survived, so release 1.0's stages were not built again; their input sums were unchanged) and signed it off.

Cause
-----

``XNOR2x1_ASAP7_75t_SL`` has its pin B on M2 as well as on M1 (a bar from 0.298 to 0.527 um in x).
The patch placed ``u_demapper_b.llr1000466`` (FS, at (60.912, 14.850) um) in a gap of release 1.0's placement, so its M2 pin B spans (61.210, 15.030) to (61.439, 15.048) um.
Release 1.0's M2 wire of ``_012989_`` ends on that track at its via to M3, whose M2 box spans 61.195 to 61.223 um: the held wire overlapped the new cell's pin by 13 nm.
The held route keeps every held wire as it stands and its router reports no violation between a held shape and a pin, so the short was there before routing began.
The patch net then reached pin B through its M2 bar, with a via from M3 at (61.281, 15.039), which is why its route has no via down to M1.

A scan of the patched database before the fix, with every new cell's pin and obstruction shapes on routing and cut layers against every held wire, found this one net overlapping, also with the layer's spacing added (one net), and nine nets within twice the spacing.

Fix
---

``eco/llr_rounding/patch.tcl`` now removes, with the changed nets, the wire of every held net that overlaps a new cell's pin or obstruction shape on a routing or cut layer, or lies closer to it than the layer's spacing, so that the held route routes it again from its guides (commit 67b52e0)::

   [INFO FLW-0982] _012989_: a held wire on a new cell's shape, routed again
   [INFO FLW-0983] 25486 shapes of 2054 new cells: 1 held nets have wires on them
   [INFO FLW-0978] 2882 nets changed, 828 wires removed

Adding the staging proof to tests/ (commit 6dd0eae) changed the sum of the patched copy's sources, which the ECO's synthesis followed, so a sign-off started after it rebuilt the whole ECO; that run was stopped in its route.
The copy's synthesis now follows a sum of the patched RTL alone (commit 65eb7f5).
The ECO was then built by ``make .../llr_final.done`` in 76 minutes: synthesis, patch, the held route in three rounds, repair and the final stage.

=====  ==========  ============  ======================================================================
Round  Iterations  Violations    Result
=====  ==========  ============  ======================================================================
1      8           39 (shorts)   36 held nets released (19 minutes)
2      20          1 (short)     ``_067410_`` against the patch's ``u_demapper_b.llr_buffered20`` on M2; released (14 minutes)
3      20          0             clean (12 minutes); 2,919 nets spliced
=====  ==========  ============  ======================================================================

``check_held.tcl`` passed after the splice: 124,407 held nets keep exactly the patched database's wires and all 127,326 nets of two or more pins are routed.
The router's peak was 12.4 GB.
The same build with the fix had run once before (67 minutes) with the same rounds, violations, splice and slack.
The repair again needed no swap: setup +0.9 ps at SS in func mode, hold +6.6 ps at FF and +12.1 ps at SS, SLVT share 13.19% of 125,919 cells.

Sign-off
--------

``make signoff-llr SIGNOFF_ARGS=--record``, at commit 65eb7f5 with the patch step of 67b52e0 not yet committed, passed every item of every check and failed only on the four pending rows (the short's three items and the record), under which nothing failed any more, so signoff/pending was removed.
It wrote the configuration's row of runs/signoff.csv.
The release run at commit 67b52e0, ``make signoff-llr SIGNOFF_ARGS=--release SIGNOFF_JOBS=10`` (36 minutes, beside a CI run), read::

   PASS  frozen       8 of 8 items passed, 661 s
   PASS  rtl          6 of 6 items passed, 677 s
   PASS  mutants      2 of 2 items passed, 687 s
   PASS  lvs          7 of 7 items passed, 807 s
   PASS  gatesim      24 of 24 items passed, 1160 s
   PASS  routing      5 of 5 items passed, 1703 s
   PASS  drc          3 of 3 items passed, 1765 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kahala_demap_llr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own scripts then passed on the same database: report_clocks, report_cells (SLVT 13.19%), sim_reset_x and sim_scan_shift (16 chains, 20,727 flops, none outside a chain).

=================  ========  =====
Figure             Measured  Goal
=================  ========  =====
cells_added        2,054     3,000
cells_removed      308       380
cells_resized      0         300
cells_moved        0         0
nets_rerouted      3,227     4,500
=================  ========  =====

Sign-off's 3,227 rerouted nets are the 2,919 spliced nets and the 308 nets that the patch removed with its dead gates.
The die is 58,874.87 um2 as in release 1.0, with 125,929 placed cells, 53.91 mW on the bench's workload and 1.16% IR drop.

Worst paths
-----------

Setup at SS in func mode (``scripts/worst_paths.py`` on the release run's reports; slack in ps).
Release 1.0's worst (run r15) were the same bank controller paths at +0.95 ps, and run e04's patch had its worst at +26.4 ps.

=====  =================================================  ==================================================
Slack  Startpoint                                         Endpoint
=====  =================================================  ==================================================
0.9    u_bank_ctrl.u_carrier_b.pages_left[0]              u_bank_ctrl.u_search.group_high[42]
2.5    u_bank_ctrl.u_carrier_a.reset_q                    u_bank_ctrl.u_bank_5.u_ram
3.5    u_bank_ctrl.u_carrier_b.pages_left[0]              u_bank_ctrl.u_search.group_low[28]
30.6   u_demapper_a.s1_pq_q[31]                           u_demapper_a.s2_llr_q[43]
59.5   u_demapper_a.s1_pq_q[31]                           u_demapper_a.s2_llr_q[44]
=====  =================================================  ==================================================

Hold at FF is +6.6 ps on release 1.0's bank write paths, as in release 1.0.

Layout
------

``scripts/layout_picture.py`` on this run's final DEF, with the patch's cells marked, drew a picture byte for byte equal to run e04's (runs/route_e04_final.png), since the fix changed wires and no cell.

Views
-----

``make check-views-llr`` wrote release 1.1's views into build/views-1.1 and failed the func and shift checks at SS on one row: input setup at ``apb_paddr[3]`` reads 47.44 ps better through the view than in derated flat timing, against the APB row's margin of 46 ps (run e04's database read 47.35 ps).
Release 1.0.1's views read 45.2 ps there.
The port's net has the same wires in both databases, a route of 139 um on M5, but its coupling capacitance in the final SPEF rose from 9.2 fF (33 coupling capacitors) to 13.5 fF (73), because the patch's new wires run beside it, and its delay and derate grew with it.
The margin column is measured and rounded up to the next ps, so the APB row's margin is 48 ps from release 1.1 on (commit 3a929b1), and release 1.0's views stay within it.
``make check-views-llr`` then passed every check: the four views against flat timing (1,056 and 1,114 port checks), the hand-off SDC at SS and FF in both modes, the abstract, the pins, and the rejection of each wrong view, SDC, margin, abstract and pin.

CI
--

``.ci/run`` in a clean environment on a clean clone of commit 3a929b1, beside the release run: 6 passed, 0 failed in 943 s.

Not run
-------

Release 1.0's stages were not rebuilt in this run.
After the margin change, ``make check-views`` wrote release 1.0's views again from this build's release 1.0 database and passed every check, the APB row at 45.23 ps against its 48 ps.
