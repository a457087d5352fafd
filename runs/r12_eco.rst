r12: ECO stage again on run r11's routed database
=================================================

Run r11's sign-off failed on LVS and DRC, which run r08 had passed, and on slew.
Run r12 repeats the ECO stage, the final stage and ``make signoff SIGNOFF_ARGS=--record`` in r11's clone, brought to commit f05c298 and later to ff03765, from the route stage's database ``5_3_fillcell.odb`` of run r11.
The stages up to routing were not run again: their inputs did not change, and their sums matched.

Cause of the LVS and DRC misses
-------------------------------

The GDS of r11 held 41,436 stacked V1 and V2 vias with no M2 between them (``VIA12 VIA23`` at one point in the DEF), where the route stage's database held none without a patch.
The router draws an M2 patch beside each such stack (``NEW M2 ( 144405 123705 ) RECT ( -23 -9 0 9 )`` on net ``_030302_``), and the patches were gone from the ECO's result.
A DEF written from r11's ECO-routed database holds 216,228 patch rectangles; the same database, after ``extract_parasitics`` in the same session, holds 585.
Extraction orders every wire of the session's database again, and every ECO session that extracted and then wrote its database (the threshold-voltage swaps in r11) handed on wires without patches.
The 34,340 V1.M2.EN.2 markers, the other spacing markers and the 29 M2 wire ends missing from the GDS (re-encoded ends such as ``( 152760 * ) ( 152757 * 0 )``, which the route wrote as a separate segment with its own extension) all come from this.
The same cause explains the 1.7 million violations of r11's first incremental ECO route: the hold sessions extracted and then wrote their databases, so the router started from unchanged nets without patches.

Change (f05c298): parasitics are extracted in sessions of their own (``flow/eco_extract.tcl``), which write only a SPEF; the repair, swap and check sessions read it. The ECO route keeps the unchanged nets' wires again.

Slew
----

The 302 pins over 320 ps at SS in r11 sit on 74 nets, most of them the test-enable tree and its long-wire buffers.
Timed on the routed database with placement estimates, the worst pins read 198 ps (``wire17681/A``) and 196 ps (``_198907__copy5/SE``); with r11's extracted parasitics they read 439 and 436 ps, so the flow's repair after global routing never saw them.

The setup session of the ECO now repairs slew and capacitance first, on the extracted wires (f05c298, 2128e30, e4cb8cf, ff03765).
Three starts failed before it ran:

- the count of fanout violations in the session's report stopped the tool (signal 11 in ``sta::CheckFanouts``); the recipe then went on to the route with r11's old ``5_5_eco_setup.odb``, and the route was stopped by hand within a minute. The count was dropped, and a failed setup session now fails the step (2128e30);
- ``repair_design`` with the global routes as the parasitics source stopped with RSZ-0074 (``Failed to build tree from global routes for pin '_155443_/Y' ... found route to 1 pins, expected 6``): a routed database's global-route trees are incomplete;
- with placement estimates at twice the platform's wire resistance and 1.25 times its capacitance, it stopped with RSZ-3006 on a net whose load was an untouchable hold buffer; the repair now runs before the hold buffers are made untouchable (ff03765).

In a trial session on the same database, placement estimates at the platform's values left 65 pins over the limit after the repair (95 buffers on 73 nets); the scaled estimates left none (133 buffers on 74 nets).

ECO repair sessions
-------------------

The hold sessions ran on the wires extracted in sessions of their own and gave r11's figures exactly (func at FF: 1,450 endpoints below 0 ps, worst -86.4 ps, before; +5.2 ps and 4,885 cells after; shift at FF: +10.0 ps and 215 cells; none at SS).
The setup session (commit ff03765) then found 455 pins over the slew limit on 74 nets with the extracted wires and repaired them:

::

    [INFO FLW-0948] func at SS after hold repair: 455 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 133 buffers in 74 nets.
    [INFO FLW-0948] func at SS after electrical repair: 0 slew and 0 capacitance violations
    [INFO FLW-0942] func at SS after setup repair: 0 setup endpoints below 0, worst 0.2 ps, total 0.0 ps
    [INFO FLW-0943] 133 cells added, 235 nets changed, 96 wires removed

The hold passes of this run were made with commit f05c298's scripts, which later commits did not change; after the setup session's fixes, only the setup session was run again by hand with the step's commands, and the step's sum was computed from its inputs before its stamp was written.

ECO route
---------

With the unchanged nets' wires kept, and none of them extracted, the router's first pass met 4,368 violations by three tenths of the die, where r11's first incremental ECO route had met 1,745,474, and ended at 13,178 (the route stage's first pass: 37,908). The second pass left 1,218, in 30 and 31 minutes, at up to 44.3 GB.

In its third pass the router stopped on two pins without an access point, on nets that the repair had not touched:

::

    [ERROR DRT-1231] Pin u_equalizer_b.f_item_q\[35\]$_DFFE_PP_/D does not have access point
    [ERROR DRT-1231] Pin u_staging_b.rows\[5\].u_row.start_lane\[2\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR FLW-0945] detailed routing of the ECO stopped: DRT-1231

The step's retry found no pin name in the error itself, so it gave up.
Change (001d7e0): the route's messages are captured (``tee``), the pins are read from them, their nets lose their wires, and the route runs again; the pins are kept in a file that a later start of the step reads first.
The route was started again with that file written from the stopped route's two messages.
Its first two passes gave 13,212 and 1,233 violations, and its third pass stopped the same way on two other pins, a carrier gate copy's clock pin among them:

::

    [ERROR DRT-1231] Pin _198966__copy2/CLK does not have access point
    [ERROR DRT-1231] Pin u_bank_ctrl.u_carrier_b.pending_slot\[36\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0946] detailed routing stopped, wires of clk_car_a_copy447, _020036_ removed: DRT-1231

Each new start repeats the first two passes (about 65 minutes), and each attempt so far met new pins in its third pass, so the run was stopped there.
Change (fe80b5b): the ECO route removes every signal wire again and routes the design from its guides, as in run r11 (clean after 152 minutes at 44.4 GB).
With the kept wires, extraction was not the only fault: the router does not find access points for pins of untouched nets once it rips them up.
The route of r12's repaired database (with the slew buffers) has therefore not been made, and the final stage and sign-off of r12 were not reached.

Hold on the global routes (trial)
---------------------------------

Beside the run, the hold and setup sessions were tried on r11's global-routed database ``5_1_grt.odb``, timed on the global routes (copies of the scripts of the time, outside the flow), to see whether hold can be repaired before the one detailed route.
They ran in 24 minutes at 6 threads and under 2.8 GB each:

==========================  ==========  ========  ===========
Session                     Below 0 ps  Worst ps  Cells added
==========================  ==========  ========  ===========
func at FF, before          1,638       -89.7
func at FF, after           0           +10.0     5,252
shift at FF                 0           +10.0     40
func and shift at SS        0           +22.8     0
setup at SS, before         21          -53.8
setup at SS, after          0           +0.4      87 (slew)
==========================  ==========  ========  ===========

The global routes read only 3 pins over the slew limit, against 455 with the extracted wires of the routed database, so the test-enable nets would still need the ECO's repair after the detailed route.
Scaling every layer's resistance by 2 and capacitance by 1.25 in the global-route estimates turned this into 5,350 pins (``wire17681/A`` 571 ps, against 439 ps extracted), which is too coarse to serve.
The trial database was not routed, so post-route hold and setup of this order are not known.

Run r12c: sign-off of r11's design without the extraction fault
---------------------------------------------------------------

To judge the cause of the LVS and DRC misses without waiting for another route, r11's ECO-routed database ``5_5_eco.odb`` (routed from the guides, never extracted) was taken in a copy of the build folder, r11's 16 threshold-voltage swaps were replayed on it by name from its swap logs (``dbInst swapMaster``, no timing, no extraction), and the flow's final stage and ``signoff run`` (commit 001d7e0's configuration) followed.
The final DEF holds all 216,228 patch rectangles and no bare ``VIA12 VIA23`` stack (r11: 585 and 41,436).

::

    PASS  slack        36 of 36 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 301 pins over; worst wire17681/A 0.4388 ns (at most 0.32)
    FAIL  lvs          7 of 8 items passed
            fail pending/gds/wires: nothing fails under the pending row kahala_demap:lvs:gds/wires: remove the row
    FAIL  drc          3 of 5 items passed
            fail pending/gds/wires: nothing fails under the pending row kahala_demap:drc:gds/wires: remove the row
            fail pending/rule/*: nothing fails under the pending row kahala_demap:drc:rule/*: remove the row

LVS and DRC now fail only on their own stale pending rows, which were removed; every other check that printed passed (size, structure, bench, design, equivalence, crossings, coverage, RTL comparison, placement, gate-level simulation, mutants, parasitics, corners, power, grid, macros, IR drop, exceptions, constrained, clocks, SDC). The routing check and the verdict line had not printed after 75 minutes, when this record was written.
The own scripts, which had not run on r11's database, found three misses of r11's design:

::

    FAIL report_clocks: core insertion reaches 350.9 ps, over 350; carB skew is 95.1 ps, over 80; macros insertion reaches 369.1 ps, over 350
    FAIL sim_reset_x: netlist control outputs are unknown after reset
    FAIL sim_scan_shift: chain 13 breaks after \u_bank_ctrl.u_carrier_b.second_word[80]$_DFFE_PP_: no scan flop or scan output follows

Chains 13 and 14 end on ``scan_out_gate_13`` and ``14``, whose inputs repair had swapped before the tree (test_mode on A in r11's ``3_place.odb``); the scan order script then connected the chain ends to pin A, so each gate became the AND of two chain registers and its scan output is unknown after reset.
Change (b51d8bd): the script connects the chain end to the gate input that the test-mode tree does not drive (checked on r11's ``3_place.odb``: A for 14 gates, B for gates 13 and 14).
The clock figures of r11's tree are worse than r08's (core 287 to 324 ps, carB skew 63 ps, macros 292 to 343 ps); their cause has not been looked into.
The other 14 chains flush, and SLVT is 12.77% of logic cells.

Not done: the route, final stage and sign-off of r12's repaired database; views and check-views; a rebuild from the clock tree on with the scan order fix.
