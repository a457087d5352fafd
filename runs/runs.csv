run,date,rtl,stage_reached,clock_ps,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,record
r01-synth-stock,2026-12-20,92d6ce3 worktree,synthesis,909,,,,,,144028,31535,r01_synth_stock.rst
r02-place-gated,2026-12-20,92d6ce3 worktree,detailed placement,909,0.0,0.0,not timed,,,118033,30850,r02_place_gated.rst
r03-cts-stock,2026-12-20,92d6ce3 worktree,clock tree,909,-759,,not timed,,,,,r03_cts_stock.rst
r04-place,2026-12-20,deea2a3,detailed placement,909,-0.2,-0.2,not timed,,,119955,31184,r04_place.rst
r05-cts-noinsertion,2026-12-20,92d6ce3 worktree,clock tree,909,,,not timed,,,,,r05_cts_no_insertion.rst
r06-cts-own,2026-12-20,b2eccf1 worktree,clock tree (13 trials),909,,,not timed,,,,,r06_clock_tree.rst
r07-release-stock-tree,2026-12-20,b2eccf1,clock tree repair (stopped),909,-223,-44415,-415 (in repair),,,,,r07_release_stock_tree.rst
r08-full,2026-12-21,b0a7a58 to da2fa3c (RTL deea2a3),sign-off (FAIL),909,-124,-8744,-77 (FF),0,0,117832,18638,r08_full.rst
r09-full,2026-12-21,6d1c172 to be11d70,ECO detailed route (stopped),909,+0.015 (global route),,-63.2 before ECO; +5.7 after (FF func),0,0,114667,29254,r09_full.rst
r11-full,2026-12-21,6dd9647 to 0a4eced,sign-off (FAIL: LVS gds/wires and slew; see record),909,+0.6 (sign-off SS func),0,+5.2 (sign-off FF func),0,0 (route stage and ECO route),114430,29235,r11_full.rst
r12-eco,2026-12-22,f05c298 to 001d7e0 (r11's route),ECO detailed route (stopped: DRT-1231),909,+0.2 (ECO session SS),0,+5.2 (ECO session FF func),,1218 (2nd pass),,,r12_eco.rst
r12c-signoff,2026-12-22,001d7e0 (r11's ECO route and swaps),sign-off (electrical open; own clock and scan checks fail),909,pass (sign-off),0,pass (sign-off),0,0 (120 windows),122606,18936,r12_eco.rst
r12d-eco-setup,2026-12-22,8e46fb7 (r12c's routed database),ECO setup session (trial; its ECO route stopped),909,+0.6 (ECO session SS),,,,,,,r13_route.rst
r13-full,2026-12-22,8796b4d,detailed route (stopped at 30% of the first pass),909,,,+10.0 (global route FF func),0,25053 at 30% of pass 0,,,r13_route.rst
r14-full,2026-12-22,5df2235 to 4f5f765,sign-off (OPEN: slew 19 pins at SS; every other check passes),909,+0.18 (sign-off SS func),0,+9.1 (sign-off FF func),0,0 in sign-off DRC (router: 2788 markers after the ECO route),123622,18811,r14_full.rst
r15-full,2026-12-22,c8515e4 (ECO scripts of 277c38d),sign-off (SIGNOFF PASS in the release run; the first run failed only on the left-over slew pending row),909,+0.95 (sign-off SS func),0,+6.6 (sign-off FF func),0,0 (sign-off DRC; router 0 after the ECO route from the guides),124183,18896,r15_full.rst
r16-views-101,2026-12-23,c8515e4 (scripts of 53b072b),views of release 1.0.1 on r15's database (ECO and final stages rerun with the corrected swap report; same DEF and netlist as r15),909,+0.9 (ECO check SS func),0,+6.6 (ECO check FF func),0,not run (layout unchanged),124183,18896,r16_views_101.rst
e01-llr-rounding,2026-12-23,release 1.0 with eco/llr_rounding patches (8c26303 to b92576a),detailed route (incremental route stopped three times on DRT-1231; full reroute from the guides clean); not repaired or signed off,909,not timed,,not timed,,0 (router; full reroute),126613,,e01_llr_rounding.rst
r17-release-101,2026-12-23,1e785cb,sign-off (release run of 1.0.1: SIGNOFF PASS; same layout as r15),909,+0.95 (sign-off SS func),0,+6.6 (sign-off FF func),0,0 (sign-off DRC),124183,18896,r17_release_101.rst
e02-llr-make,2026-12-23,release 1.0 with eco/llr_rounding patches (1e785cb),ECO repair failed (setup at SS func on carrier A's demapper); not finished or signed off,909,-209.7 (ECO check SS func),,+5.4 (ECO check FF func),,0 (router),126603,,e02_llr_make.rst
e03-llr-remap,2026-12-23,release 1.0 with eco/llr_rounding patches (2aa2028 and route_held.tcl of 02752a8),placement (cones mapped again and sized) and a held-wire route stopped by hand after 28 iterations (41 to 129 M2 violations from the 9th on),909,-87.5 (placement estimate SS func),,not timed,,89 (router; stopped by hand),,,e03_llr_remap.rst
e04-llr-held,2026-12-23,release 1.0 built from an empty build folder (4e7b8d8) with eco/llr_rounding patches of 2d7cc5c,ECO sign-off (SIGNOFF FAIL: one M2 short between a patch net and a held net in lvs and routing; record has no row),909,+0.95 (sign-off SS func),0,+6.6 (sign-off FF func),0,1 short (sign-off routing and lvs; router 0),125929,,e04_llr_held.rst
e05-llr-release,2026-12-24,release 1.0 of run e04's build with eco/llr_rounding patches of 67b52e0,ECO sign-off (release run: SIGNOFF PASS; 30 checks),909,+0.95 (sign-off SS func),0,+6.6 (sign-off FF func),0,0 (sign-off routing and drc; router 0),125929,,e05_llr_release.rst
r18-release-12,2026-12-24,cf3a6c5 (release 1.2; bench and documents to the release commit),sign-off (record run SIGNOFF PASS with 28 checks; release run SIGNOFF PASS with 29 checks),909,+0.49 (sign-off SS func),0,+5.15 (sign-off FF func),0,0 (sign-off drc; router 0 after the ECO route),125227,19133,r18_release_12.rst
r19-release-rebuild,2026-12-26,cf3a6c5 (release 1.2) with the bench of c690791,sign-off (one make signoff into an empty build folder: release run SIGNOFF PASS with 29 checks),909,+0.49 (sign-off SS func),0,+5.15 (sign-off FF func),0,0 (sign-off drc; router 0 after the ECO route),125227,19133,r19_release_rebuild.rst
