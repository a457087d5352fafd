r15: one clean build from synthesis to sign-off, with the slew fixed in the ECO
===============================================================================

Run r15 built a clean clone of commit c8515e4 into an empty build folder, one ``make`` stage after the other.
The clone was pulled to commits 8837115, ded9e7a and 277c38d, which change only the ECO's scripts, during synthesis, floorplan and placement, so every stage from the global route on ran with them.
It then ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``, and, once the pending list was emptied (commits d523862 and c07641b), ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14`` on the same database.
No stage was skipped or stamped by hand.
With the clone pulled to commit 11c8ac8, the sums of every stage's inputs equal the ones that the stages were built from, so ``make signoff`` of that commit rebuilds nothing in this build folder. That ``make signoff SIGNOFF_JOBS=14`` went straight to the sign-off, which read SIGNOFF PASS with 28 checks passed (record 18 of 18) in 32 minutes, and the own scripts passed.

Against run r14 it changes three things in the ECO stage:

- The ECO setup session repairs slew and capacitance with a slew margin of 30% instead of 15% on its pessimistic wire estimates (twice the platform's signal resistance, a quarter more capacitance), because r14's route left 19 test-enable pins up to 14% over the limit.
- A new step of ``flow/eco_vt.tcl`` moves the driver of any net still over its slew limit on the routed wires to its faster twin, at FF and then at SS. In r15 it found nothing to do.
- The ECO route removes every signal wire and routes the whole design again from its guides, since r14's incremental route stopped twice on DRT-1231 and ended with 2,788 markers of its own.

Stage times
-----------

================  =========  ==========================================================
Stage             Wall time  Result
================  =========  ==========================================================
synthesis         4 min
floorplan         1 min
global place      10 min
detailed place    4 min
clock tree        7 min
global route and  18 min     overflow 0; hold, then setup and design repair at SS,
its repairs                  with the same figures as r14
detailed route    61 min     10 threads, peak 46.6 GB; violations after passes 0 to 5:
                             41,631, 5,632, 3,980, 129, 1, 0 (as r14)
ECO repairs       13 min     on the wires extracted from the routed database (below)
ECO route         61 min     full route from the guides, peak 45.9 GB; violations after
                             passes 0 to 5: 41,801, 5,247, 3,619, 169, 3, 0
ECO swaps and     13 min     slew, hold and setup steps, then the checks of both modes
checks                       at FF and SS
final             6 min
sign-off          35 min     ``SIGNOFF_JOBS=14``, own scripts included
================  =========  ==========================================================

The stages to the route repeat r14 exactly (the same repair figures and router counts), which shows that a run at these thread counts repeats.
The detailed route took 61 minutes here against 51 in r14, on a machine of the same kind.

ECO on the routed database
--------------------------

==========================  ============================================  =======
Session (extracted wires)   Result                                        Cells
==========================  ============================================  =======
func at FF                  2 below 0 (worst -1.1 ps) to +10.0 ps         359
shift at FF                 +9.4 to +10.0 ps                              9
func and shift at SS        +11.7 ps                                      0
setup and design, func SS   383 slew pins to 0; setup -14.3 ps to +0.1    759
==========================  ============================================  =======

The wider slew margin made the electrical repair insert 757 buffers on 369 nets (r14: 198 cells in all), which took setup at SS from -14.3 ps on 13 endpoints to -109.9 ps on 61 before the setup repair brought it to +0.1 ps.
The session changed 1,191 nets, and 1,924 nets had no wires when the ECO route began, so the incremental route that r14 used would have taken them as a small ECO (its limit was 2,000).
The full route from the guides ended with no violation and no antenna violation.

The swaps on the routed wires, each in a session of one mode and one corner with the SPEF of the ECO route:

======================  ================================================  ======
Step                    Result                                            Swaps
======================  ================================================  ======
slew at FF, then SS     no pin over its limit at either corner            0
hold, func at FF        2 endpoints below 0 (worst -0.1 ps) to +6.6 ps    4
hold, shift at FF       +6.6 ps                                           0
setup, func at SS       4 endpoints below 0 (worst -33.8 ps) to +0.9 ps   10
setup, shift at SS      +521.2 ps                                         0
======================  ================================================  ======

The hold swaps moved two buffers and two carrier write registers from LVT to RVT, and the setup swaps six repair buffers (``wire17289`` to ``wire17310``, BUFx4f) from LVT to SLVT and four AO21 and AOI21 gates from RVT to LVT; SLVT is 13.04% of 124,173 logic cells.
The checks that followed, in fresh sessions, read hold +6.6 ps at FF and +12.0 ps at SS in both modes, setup +0.9 ps at SS in func mode, and no slew or capacitance violation at FF or SS in either mode.
The hold session at FF reported a setup worst of -504.3 ps after its swaps, with no endpoint below 0 ps, where the fresh check session of the same database reads +219.0 ps; this figure of the swap session's incremental timing has not been traced, and the sign-off, which times the final database afresh, passes setup at every corner.

Sign-off
--------

The first sign-off (``--record``, commit 277c38d in the clone) read::

    FAIL  electrical   13 of 14 items passed, 507 s
            fail pending/slew/*: nothing fails under the pending row kahala_demap:electrical:slew/*: remove the row
    SIGNOFF FAIL kahala_demap (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record
    PASS report_clocks, report_cells, sim_reset_x, sim_scan_shift (own scripts)

Every item of every check passed: slew, capacitance and fanout in both modes at every corner among them.
The one failure is the pending row left over from r14, which the sign-off rejects because nothing fails under it.
Commits d523862 and c07641b remove the row, so the pending list is empty, and commit the figures that ``--record`` wrote to runs/signoff.csv.

The release run (``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14``, commit d523862 in the clone with runs/signoff.csv as committed in c07641b) read::

    PASS  electrical   13 of 13 items passed, 526 s
    PASS  slack        36 of 36 items passed, 534 s
    PASS  drc          3 of 3 items passed, 970 s
    PASS  routing      5 of 5 items passed, 1562 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kahala_demap: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS report_clocks, report_cells, sim_reset_x, sim_scan_shift (own scripts)

The clone has no lock folder beside it, so the lock check was not applicable there; ``signoff lock`` in the project's own checkout read LOCK PASS.
The release bar adds no check of its own to this configuration (no fault is listed for release), and it requires an empty pending list, which it has.

Figures of the sign-off (runs/signoff.csv): setup slack at SS in func mode +0.95 ps, hold at FF in func mode +6.6 ps (the smallest of any mode and corner), power on the bench workload 54.31 mW, die 58,874.9 um2 (goal at most 58,875), cell area 18,895.7 um2, wire 1,012,250 um, 114,841 timed endpoints.

The own scripts on the final database and its SPEF::

    core   285.1 to 322.6 ps (mean 303.3), skew 37.4 ps
    carA   283.4 to 340.2 ps (mean 317.2), skew 56.8 ps
    carB   287.0 to 347.4 ps (mean 315.8), skew 60.4 ps
    pclk   145.8 to 150.6 ps, skew 4.9 ps
    macro clock pins 304.7 to 341.7 ps, skew 37.0 ps
    14,824 crossing pairs, none over 80 ps, worst 51.3 ps
    SLVT 13.04% of logic cells (11.57% of all cells), utilization 58.45%
    PASS sim_scan_shift (16 chains flushed), PASS sim_reset_x

The worst paths of each check, from the release run's timing reports (``scripts/worst_paths.py`` on its output folder, up to ten a check; slack in ps):

==============  ========  =====================================================  ====================================================
Check           Slack ps  Startpoint                                             Endpoint                                            
==============  ========  =====================================================  ====================================================
func SS setup   0.9       u_bank_ctrl.u_carrier_b.pages_left[0]$_SDFFE_PP0P_     u_bank_ctrl.u_search.group_high[42]$_DFF_P_         
func SS setup   2.5       u_bank_ctrl.u_carrier_a.reset_q$_DFF_P_                u_bank_ctrl.u_bank_5.u_ram                          
func SS setup   3.5       u_bank_ctrl.u_carrier_b.pages_left[0]$_SDFFE_PP0P_     u_bank_ctrl.u_search.group_low[28]$_DFF_P_          
func SS setup   4.3       u_bank_ctrl.u_carrier_a.reset_q$_DFF_P_                u_bank_ctrl.u_bank_5.u_ram                          
func SS setup   5.5       u_bank_ctrl.u_carrier_b.pages_left[0]$_SDFFE_PP0P_     u_bank_ctrl.u_search.group_low[35]$_DFF_P_          
func SS setup   68.7      u_clock_reset.car_rst_b$_DFF_P_                        u_staging_b.rows[3].u_row.start_lane[1]$_SDFFE_PP0P_
func SS setup   76.7      u_clock_reset.car_rst_b$_DFF_P_                        u_staging_b.rows[7].u_row.start_lane[1]$_SDFFE_PP0P_
func SS setup   81.3      u_clock_reset.car_rst_b$_DFF_P_                        u_staging_b.rows[6].u_row.start_lane[2]$_SDFFE_PP0P_
func SS setup   100.9     u_staging_b.u_read.order_read_pointer[0]$_SDFFE_PP0P_  u_staging_b.ready_q$_SDFF_PP0_                      
func SS setup   102.4     u_clock_reset.car_rst_b$_DFF_P_                        u_equalizer_b.set1_cinit_q[24]$_SDFFE_PP0P_         
func SS hold    12.0      u_staging_b.rows[5].u_row.accumulator[54]$_DFFE_PP_    u_staging_b.rows[4].u_row.fragment[54]$_DFFE_PP_    
func SS hold    12.7      u_staging_b.rows[7].u_row.slot_word_0[60]$_DFFE_PP_    u_staging_b.rows[2].u_row.fragment[61]$_DFFE_PP_    
func SS hold    12.8      u_bank_ctrl.u_carrier_b.lookup_part[39]$_SDFFCE_PP0P_  u_bank_ctrl.map_page[21]$_DFFE_PP_                  
func SS hold    17.2      u_staging_b.rows[5].u_row.accumulator[55]$_DFFE_PP_    u_staging_b.rows[4].u_row.fragment[55]$_DFFE_PP_    
func SS hold    20.4      u_staging_b.rows[6].u_row.fragment[55]$_DFFE_PP_       u_staging_b.rows[6].u_row.slot_word_1[55]$_DFFE_PP_ 
func SS hold    23.5      u_descrambler_b.out_llr_q[47]$_SDFFCE_PN0P_            u_staging_b.rows[5].u_row.accumulator[63]$_DFFE_PP_ 
func SS hold    24.1      u_staging_b.rows[2].u_row.slot_word_0[58]$_DFFE_PP_    u_staging_b.u_read.st_word[52]$_DFFE_PP_            
func SS hold    26.8      u_bank_ctrl.u_carrier_a.lookup_part[39]$_SDFFCE_PP0P_  u_bank_ctrl.u_carrier_b.pending_select[1]$_SDFF_PP0_
func SS hold    27.4      u_staging_a.rows[1].u_row.accumulator[111]$_DFFE_PP_   u_staging_a.rows[3].u_row.slot_word_1[63]$_DFFE_PP_ 
func SS hold    28.8      u_staging_a.rows[6].u_row.fragment[81]$_DFFE_PP_       u_staging_a.rows[7].u_row.accumulator[87]$_DFFE_PP_ 
func FF setup   219.0     dq_ready                                               u_drain.buffer_count[1]$_SDFFE_PP0P_                
func FF setup   222.2     wl_valid                                               _198746__copy14                                     
func FF setup   226.4     dq_ready                                               u_drain.buffer_count[0]$_SDFFE_PP0P_                
func FF setup   228.2     dq_ready                                               u_drain.out_tag[12]$_SDFFE_PP0P_                    
func FF setup   228.5     dq_ready                                               u_drain.out_tag[9]$_SDFFE_PP0P_                     
func FF setup   368.6     u_clock_reset.car_rst_b$_DFF_P_                        u_staging_b.rows[3].u_row.start_lane[1]$_SDFFE_PP0P_
func FF setup   371.0     u_clock_reset.car_rst_b$_DFF_P_                        u_staging_b.rows[7].u_row.start_lane[1]$_SDFFE_PP0P_
func FF setup   373.7     u_clock_reset.car_rst_b$_DFF_P_                        u_staging_b.rows[6].u_row.start_lane[2]$_SDFFE_PP0P_
func FF setup   376.4     u_clock_reset.car_rst_b$_DFF_P_                        u_equalizer_b.set1_cinit_q[24]$_SDFFE_PP0P_         
func FF setup   376.6     u_clock_reset.car_rst_b$_DFF_P_                        u_equalizer_b.set0_cinit_q[24]$_SDFFE_PP0P_         
func FF hold    6.6       u_bank_ctrl.u_carrier_b.write_word_q[31]$_DFFE_PP_     u_bank_ctrl.u_bank_0.u_ram                          
func FF hold    7.0       u_bank_ctrl.u_carrier_b.write_word_q[24]$_DFFE_PP_     u_bank_ctrl.u_bank_0.u_ram                          
func FF hold    7.1       u_weight_ctrl.head_data_q[12]$_DFFE_PP_                u_weight_ctrl.u_weight_a.u_ram                      
func FF hold    7.2       u_bank_ctrl.u_carrier_a.write_word_q[10]$_DFFE_PP_     u_bank_ctrl.u_bank_2.u_ram                          
func FF hold    7.3       u_bank_ctrl.u_carrier_b.write_word_q[22]$_DFFE_PP_     u_bank_ctrl.u_bank_0.u_ram                          
func FF hold    7.8       u_staging_b.rows[1].u_row.slot_word_0[79]$_DFFE_PP_    u_staging_b.rows[7].u_row.slot_word_1[62]$_DFFE_PP_ 
func FF hold    8.0       u_weight_ctrl.u_rows_a.data_q[60]$_DFFE_PP_            u_equalizer_a.row_data1_q[60]$_DFFE_PP_             
func FF hold    8.2       u_weight_ctrl.u_rows_b.data_q[74]$_DFFE_PP_            u_equalizer_b.row_data1_q[74]$_DFFE_PP_             
func FF hold    8.3       u_weight_ctrl.u_rows_a.data_q[34]$_DFFE_PP_            u_equalizer_a.row_data1_q[34]$_DFFE_PP_             
func FF hold    8.4       u_staging_b.u_read.st_cb[2]$_DFFE_PP_                  u_staging_b.rows[7].u_row.slot_word_1[36]$_DFFE_PP_ 
shift SS setup  521.3     u_apb_regs.snapshot_status[14]$_DFFE_PP_               u_apb_regs.apb_prdata[14]$_SDFFE_PP0P_              
shift SS setup  545.7     u_apb_regs.snapshot_dropped_b[2]$_DFFE_PP_             u_apb_regs.apb_prdata[18]$_SDFFE_PP0P_              
shift SS setup  551.2     u_apb_regs.snapshot_dropped_b[6]$_DFFE_PP_             u_apb_regs.apb_prdata[22]$_SDFFE_PP0P_              
shift SS setup  559.6     u_apb_regs.snapshot_blocks_a[0]$_DFFE_PP_              u_apb_regs.apb_prdata[0]$_SDFFE_PP0P_               
shift SS setup  574.6     u_apb_regs.snapshot_status[13]$_DFFE_PP_               u_apb_regs.apb_prdata[13]$_SDFFE_PP0P_              
shift SS setup  4845.6    apb_paddr[9]                                           u_apb_regs.apb_prdata[6]$_SDFFE_PP0P_               
shift SS setup  4861.8    apb_paddr[9]                                           u_apb_regs.apb_prdata[15]$_SDFFE_PP0P_              
shift SS setup  4863.6    apb_paddr[2]                                           u_apb_regs.apb_prdata[16]$_SDFFE_PP0P_              
shift SS setup  4863.6    apb_paddr[2]                                           u_apb_regs.apb_prdata[19]$_SDFFE_PP0P_              
shift SS setup  4864.1    apb_paddr[2]                                           u_apb_regs.apb_prdata[17]$_SDFFE_PP0P_              
shift SS hold   12.0      u_staging_b.rows[5].u_row.accumulator[54]$_DFFE_PP_    u_staging_b.rows[4].u_row.fragment[54]$_DFFE_PP_    
shift SS hold   12.7      u_staging_b.rows[7].u_row.slot_word_0[60]$_DFFE_PP_    u_staging_b.rows[2].u_row.fragment[61]$_DFFE_PP_    
shift SS hold   12.8      u_bank_ctrl.u_carrier_b.lookup_part[39]$_SDFFCE_PP0P_  u_bank_ctrl.map_page[21]$_DFFE_PP_                  
shift SS hold   17.2      u_staging_b.rows[5].u_row.accumulator[55]$_DFFE_PP_    u_staging_b.rows[4].u_row.fragment[55]$_DFFE_PP_    
shift SS hold   20.4      u_staging_b.rows[6].u_row.fragment[55]$_DFFE_PP_       u_staging_b.rows[6].u_row.slot_word_1[55]$_DFFE_PP_ 
shift SS hold   35.5      u_apb_regs.shadow_a_cinit[4]$_SDFFE_PP0P_              u_apb_regs.shadow_a_cinit[2]$_SDFFE_PP0P_           
shift SS hold   40.7      u_apb_regs.shadow_a_cinit[9]$_SDFFE_PP0P_              u_apb_regs.shadow_a_cinit[12]$_SDFFE_PP0P_          
shift SS hold   41.0      u_apb_regs.shadow_b_n_small[4]$_SDFFE_PP0P_            u_apb_regs.shadow_b_e_large[2]$_SDFFE_PP0P_         
shift SS hold   41.0      u_apb_regs.u_soft_ack_sync_a.stage1_q$_SDFF_PP0_       u_apb_regs.u_soft_ack_sync_b.stage1_q$_SDFF_PP0_    
shift SS hold   41.1      u_apb_regs.shadow_a_e_large[5]$_SDFFE_PP0P_            u_apb_regs.shadow_a_e_large[4]$_SDFFE_PP0P_         
shift FF setup  718.6     u_apb_regs.snapshot_status[14]$_DFFE_PP_               u_apb_regs.apb_prdata[14]$_SDFFE_PP0P_              
shift FF setup  731.6     u_apb_regs.snapshot_dropped_a[2]$_DFFE_PP_             u_apb_regs.apb_prdata[18]$_SDFFE_PP0P_              
shift FF setup  734.8     u_apb_regs.snapshot_dropped_b[6]$_DFFE_PP_             u_apb_regs.apb_prdata[22]$_SDFFE_PP0P_              
shift FF setup  738.4     u_apb_regs.snapshot_blocks_a[0]$_DFFE_PP_              u_apb_regs.apb_prdata[0]$_SDFFE_PP0P_               
shift FF setup  745.9     u_apb_regs.snapshot_dropped_a[4]$_DFFE_PP_             u_apb_regs.apb_prdata[20]$_SDFFE_PP0P_              
shift FF setup  5232.0    apb_paddr[9]                                           u_apb_regs.apb_prdata[6]$_SDFFE_PP0P_               
shift FF setup  5241.5    apb_paddr[9]                                           u_apb_regs.apb_prdata[5]$_SDFFE_PP0P_               
shift FF setup  5241.9    apb_paddr[9]                                           u_apb_regs.apb_prdata[4]$_SDFFE_PP0P_               
shift FF setup  5242.5    apb_paddr[9]                                           u_apb_regs.apb_prdata[15]$_SDFFE_PP0P_              
shift FF setup  5243.9    apb_paddr[9]                                           u_apb_regs.apb_prdata[2]$_SDFFE_PP0P_               
shift FF hold   6.6       u_bank_ctrl.u_carrier_b.write_word_q[31]$_DFFE_PP_     u_bank_ctrl.u_bank_0.u_ram                          
shift FF hold   7.0       u_bank_ctrl.u_carrier_b.write_word_q[24]$_DFFE_PP_     u_bank_ctrl.u_bank_0.u_ram                          
shift FF hold   7.1       u_weight_ctrl.head_data_q[12]$_DFFE_PP_                u_weight_ctrl.u_weight_a.u_ram                      
shift FF hold   7.2       u_bank_ctrl.u_carrier_a.write_word_q[10]$_DFFE_PP_     u_bank_ctrl.u_bank_2.u_ram                          
shift FF hold   7.3       u_bank_ctrl.u_carrier_b.write_word_q[22]$_DFFE_PP_     u_bank_ctrl.u_bank_0.u_ram                          
shift FF hold   10.9      u_apb_regs.shadow_a_cinit[4]$_SDFFE_PP0P_              u_apb_regs.shadow_a_cinit[2]$_SDFFE_PP0P_           
shift FF hold   15.1      u_apb_regs.shadow_a_cinit[9]$_SDFFE_PP0P_              u_apb_regs.shadow_a_cinit[12]$_SDFFE_PP0P_          
shift FF hold   15.2      u_apb_regs.apb_prdata[25]$_SDFFE_PP0P_                 u_apb_regs.apb_prdata[27]$_SDFFE_PP0P_              
shift FF hold   15.2      u_apb_regs.shadow_b_n_small[4]$_SDFFE_PP0P_            u_apb_regs.shadow_b_e_large[2]$_SDFFE_PP0P_         
shift FF hold   15.2      u_apb_regs.u_soft_ack_sync_a.stage1_q$_SDFF_PP0_       u_apb_regs.u_soft_ack_sync_b.stage1_q$_SDFF_PP0_    
==============  ========  =====================================================  ====================================================

The setup paths at SS end in the bank controller's search and at the soft-bit bank 5 macro, whose timing rests on the typical-only view. The carrier reset registers' paths into the staging rows keep 69 ps or more.

The final layout picture is runs/route_r15_final.png (``scripts/layout_picture.py`` on the final DEF).

Not done in this run: the cause of the -504.3 ps figure above; the slew of the test-enable nets was not compared between the flow's extraction and the sign-off's, since both now read no violation.

After the run: the swap scripts restructured
--------------------------------------------

Commit 9f04734 gives the slew, hold and setup steps of ``flow/eco_vt.tcl`` one procedure for a swap, where the slew step had repeated the swap, its SLVT cap and its counting, and lets ``flow/eco.mk`` run the six swap sessions from one list instead of two loops.
A rerun of r15's eco step with it (the repairs and the ECO route unchanged, since their input sums are equal) gave the same swaps in every session, the same check figures and no slew or capacitance violation at FF or SS in either mode.
The slew step's swapping, which found nothing to do in r15, was tried on r15's placed database at a 40 ps limit with placement estimates: 1,504 drivers in its first round and 1 in its second, as before the change.
Then ``make signoff SIGNOFF_JOBS=14`` of commit 9f04734 on that build ran the final stage again and the sign-off: SIGNOFF PASS with 28 checks passed (electrical 13 of 13, slack 36 of 36, record 18 of 18), and the own scripts passed.
