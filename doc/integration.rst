kahala-demap integration
========================

``kahala_demap`` is integrated as a hardened partition of the modem, from the database of run r18 (release 1.2).
The top places it from its abstract, times it from its Liberty views, balances its own clock tree to the block's insertion delays and joins the block's supply pins on M9.
``make views`` writes the views from the routed database, and ``make check-views`` holds the timing views to flat timing of the block's netlist and parasitics.
The port budgets and their margins hold for the views of run r18, against which they were checked.
The other figures, the tables of Timing views against flat timing among them, were measured on the database of run r15 (release 1.0), whose outline, pins, macros and power grid release 1.2 keeps, unless a line says otherwise.
Sign-off passed on run r18's database, with setup at SS +0.49 ps and hold at FF +5.15 ps, and no pin over its slew or capacitance limit at any corner.
Figures that rest on the typical-only Liberty of the ``fakeram_256x128`` macros are marked as estimates.

Views
-----

=================================  ===============================================================
File                               Contents
=================================  ===============================================================
``kahala_demap.gds``               layout as routed and filled
``kahala_demap.def``               placed and routed design
``kahala_demap.lef``               abstract: signal pins, supply pins on M9, obstructions
``kahala_demap.v``                 final netlist, without supply pins
``kahala_demap_pg.v``              final netlist with supply pins
``kahala_demap_SS.spef``           parasitics, slow corner (also ``_TT``, ``_FF``)
``kahala_demap_func_SS.lib``       timing view, functional mode, slow corner (also ``_TT``, ``_FF``)
``kahala_demap_shift_SS.lib``      timing view, shift mode, slow corner (also ``_TT``, ``_FF``)
``kahala_demap_func.sdc``          the block's constraints, functional mode
``kahala_demap_shift.sdc``         the block's constraints, shift mode
``reports/clock_insertion.csv``    insertion delay per clock domain and at each macro clock pin
``reports/pins.csv``               pin, direction, edge, layer and position
``reports/scan_chains.csv``        scan chains with their ports, clocks and lengths
=================================  ===============================================================

The netlists leave out taps, fill and decap cells.
The abstract obstructs the whole die, 198.774 by 296.19 um, on every layer that the block uses: M1 to M9, the cut layers V1 to V8 and the threshold-voltage implants.
The top therefore routes around the block and reaches the signal pins from outside the edges, on the pins' own layers (M4 on the west and east edges, M5 on the south edge).
The pins lie inside the obstructions of their layers, as ``write_abstract_lef`` writes them.
V9 is left open, so that the top can join the M9 supply pins from the layer above.
``write_abstract_lef -bloat_occupied_layers`` ends its obstructions at the block's bounding box, which stops at the highest pin (y = 295.416 um), and obstructs no cut layer, so the obstructions are widened to the die and the cut layers added when the abstract is written.
``make check-views`` compares the union of the abstract's obstructions and pins with the die, layer by layer, on every layer of the routed design and of the abstract.
It must also reject the abstract as the tool alone writes it, which is release 1.0's abstract.
On run r15's database the check passed on all 23 layers.
It rejected release 1.0's abstract, in which the metal and implant layers were open along the north edge (a strip of 0.774 um, 153.85 um2) and the cut layers over the whole die.

The parasitics are extracted from the final database with the kit's RC rules, in a session for each corner.
ASAP7 has one set of rules, so the three files agree but for their header.

Each timing view is written by ``write_timing_model`` in a session with its own corner's libraries alone, from the block's SDC of its mode with two changes that are made by script: the clock ports have no driving cell and the outputs no load.
``write_timing_model`` counts a clock port's driving cell into every arc and the outputs' load into every clock-to-output arc, and in run r08 the 10 fF load alone added 29 ps to the clock-to-output arcs at SS.
The data inputs are characterized at the transition that the SDC's driving cell (``BUFx2_ASAP7_75t_R``) gives into each pin's own load, without the driver's delay, which the top counts itself.
The views carry no derate, because ``write_timing_model`` sets the session's derates aside and writes the same view with or without them.
In the views run of release 1.0.1 on the database of run r15, ``make views-derate`` (``tests/cases/views/write_derated_views.tcl``) wrote the functional view at SS three times in one session: with the block's derates, with none and with 0.5 early and 1.5 late.
The three files differ only in their library name, and each gives ``apb_pwdata[0]`` a setup time of 105.8 ps (rise) and 103.4 ps (fall) and a hold time of -44.8 ps and -39.9 ps, while the session's own hold slack from that input was 163.3 ps without derates, 140.9 ps with the block's and -61.3 ps with the wide ones.
``scripts/write_timing_model.tcl`` therefore takes the derates off before it writes a view, and the block's on-chip variation is given instead as the margin column of the port budget table.
In the sequential libraries the views are written with, the clock gates' CLK to GCLK fall arc has its ``when`` condition removed, because OpenSTA passes no clock edge through a gate whose ENA or SE is held at 1, and in shift mode ``test_mode`` holds SE.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDC files hold the project's constraints of each mode in plain SDC, which OpenSTA reads with ``kahala_demap.v`` and one corner's Liberty alone.
They are written by ``scripts/write_handoff_sdc.tcl`` in an openroad session of the final database with the libraries and parasitics of SS, TT and FF, after the clock tree, and each constraint is written as that session applies it.
Values are written as evaluated, and port groups, register sets and patterns keep the query that selected them.
In functional mode ``test_mode`` and ``scan_en`` are held at 0, and in shift mode ``test_mode`` at 1.
Times are in ps and capacitance in fF, as the files' ``set_units`` states.

The port budgets stay referred to a register, by ``-reference_pin`` on its clock pin, rather than to the clock port with the insertion written as a number.
The timer then takes the register's clock arrival at the corner that it times, so one file serves every corner, and at the top that arrival includes the top's own delay to ``clk_core`` and ``apb_pclk``.
A number would hold at one corner only, since the mean core arrival is 294 ps at SS and 207 ps at FF.

Each clock's register is the one nearest the mean arrival at all three corners together, as ``at_mean_arrival`` picks it in a session of every corner (run r15):

======  =====  =======================================================
Mode    Clock  Reference pin
======  =====  =======================================================
func    core   ``u_staging_a.u_read.st_word[26]$_DFFE_PP_/CLK``
shift   scan   ``u_staging_b.rows[1].u_row.fragment[30]$_DFFE_PP_/CLK``
both    pclk   ``u_apb_regs.shadow_b_e_small[10]$_SDFFE_PP0P_/CLK``
======  =====  =======================================================

Sign-off times each corner in a session of its own, where ``at_mean_arrival`` picks the register nearest the mean at that corner alone.
These picks differ between corners, and on run r15 the core register picked at SS arrives 5.3 ps before the mean at FF, and the one picked at FF 8.3 ps after the mean at SS.
A file written in a session of one corner would therefore be off by that much at another.

``make check-handoff-sdc``, which ``make check-views`` runs, times the final database at SS and FF in both modes with the views' SPEF, once with the project's SDC as sign-off reads it (openroad, final database) and once with the hand-off SDC (OpenSTA, ``kahala_demap.v``).
It compares the worst setup and hold slack at every port and at every register data pin.
A slack that counts from a port budget moves by the difference between the hand-off register's clock arrival and that of the one-corner pick, which the check measures and requires to be under 2 ps.
That difference is the tolerance, with 0.002 ps on top because slacks are compared at 0.001 ps.

Every port (378 inputs and 198 outputs) and register data pin (63,561) is compared, 43,394 of them timed in functional mode and 64,137 in shift mode (run r15):

=============  =======  ==================  ==================================================  =========  ======
Mode, corner   Slacks   Equal to 0.002 ps   Largest difference, hand-off less project           Tolerance  Result
=============  =======  ==================  ==================================================  =========  ======
func, SS       86,787   84,597              -0.785 ps, setup (``re_a_data[70]``)                0.787 ps   pass
func, FF       86,787   85,030              -1.488 ps, hold (``re_b_data[60]``)                 1.489 ps   pass
shift, SS      128,273  84,601              +0.567 ps, setup (a register's ``SE``)              0.568 ps   pass
shift, FF      128,273  85,037              -1.441 ps, setup (``re_a_data[79]``)                1.443 ps   pass
=============  =======  ==================  ==================================================  =========  ======

The slacks that differ are those of paths from or to a port, whose budgets count from the reference registers, so in shift mode they include the scan enable of every register.
The pclk register is the same as sign-off's at FF and 0.026 ps apart at SS.

On run r18's database the hand-off SDC refers the budgets to ``u_bank_ctrl.u_carrier_a.second_word[10]$_DFFE_PP_/CLK`` (core), ``u_descrambler_b.out_llr_q[33]$_SDFFCE_PN0P_/CLK`` (scan) and ``u_apb_regs.apb_prdata[30]$_SDFFE_PP0P_/CLK`` (pclk).
The check passes at FF (at most 0.41 ps between the registers) and fails at SS, where the core register's early arrival is 2.104 ps before that of sign-off's SS pick in functional mode and the scan register's late arrival 2.890 ps after it in shift mode.
At SS, slacks that count from a core or scan port budget can therefore differ from sign-off's by up to that much, and the rejection of the moved ``wl_ready`` budget below stops at the same limit before it compares slacks.

On run r15's database the check rejected a hand-off SDC whose ``wl_ready`` output budget is moved from 450 to 460 ps (functional mode, SS), on that one slack:

.. code-block:: text

   setup at wl_ready: project 242.102, hand-off 232.887, -9.215 ps
   FAIL check_handoff_sdc: 1 slacks of the hand-off SDC differ from the project's SDC by more than 0.787 ps in func at SS

Clocks
------

==========  ==============  ========  ===============================================
Clock       Port            Period    Relation
==========  ==============  ========  ===============================================
core        ``clk_core``    909 ps    reference of every core-side port
carA        inside          1,818 ps  core behind a clock gate, every second edge
carB        inside          3,636 ps  core behind a clock gate, every fourth edge
pclk        ``apb_pclk``    10 ns     asynchronous to core
scan        ``clk_core``    10 ns     replaces core in shift mode
==========  ==============  ========  ===============================================

Insertion delay from the clock ports at SS, without derates, with the extracted parasitics of run r15 (``scripts/report_clocks.tcl``, which drives each clock port with ``BUFx2_ASAP7_75t_R`` as the SDC does):

=======  =========  =======  =======  =======  =======
Domain   Registers  Min      Mean     Max      Skew
=======  =========  =======  =======  =======  =======
core     8,131      285.1    303.3    322.6    37.4
carA     6,196      283.4    317.2    340.2    56.8
carB     6,196      287.0    315.8    347.4    60.4
pclk     204        145.8    148.9    150.6    4.9
macros   10         304.7    329.3    341.7    37.0
=======  =========  =======  =======  =======  =======

Times are in ps.
The macro clock pins range from 304.7 ps (``u_weight_ctrl.u_weight_b``) to 341.7 ps (``u_bank_ctrl.u_bank_2``), each listed in ``reports/clock_insertion.csv``, and are estimates, since the last stage drives the macros' typical-only pin load.
No core-carrier crossing pair differs by more than 51.3 ps of the 80 ps allowed.
The timing views give the insertion from an ideal edge at the pin as their clock tree path, which for the rising edge runs from 252 to 326 ps at ``clk_core`` in functional mode and from 251 to 332 ps in shift mode at SS, from 178 to 237 ps at FF, and from 129 to 138 ps at ``apb_pclk`` at SS.

The port budgets count from the mean clock arrival at the block's registers.
Sign-off measured that arrival with the constraints as they stand (``BUFx2_ASAP7_75t_R`` at the clock port, 5% derates, mean of early and late) at:

=======  =======  =======  =======
Clock    SS       TT       FF
=======  =======  =======  =======
core     294 ps   236 ps   207 ps
pclk     146 ps   115 ps   99 ps
=======  =======  =======  =======

The top clocks its registers on the core-side ports at the mean core arrival, that is, its own delay to the block's ``clk_core`` pin plus the block's insertion, and its registers on the APB port at the mean pclk arrival.
The views start from an ideal edge at the clock pin, so the top adds the real arrival at ``clk_core`` and ``apb_pclk`` itself.
The top's clock drivers see 2.7 fF at ``clk_core`` and 2.1 fF at ``apb_pclk``, as the SS views give the pins' capacitance.

Resets
------

Both resets are synchronous and active low, and each needs its clock running.
At power-up, ``rst_core_n`` stays low until ``apb_presetn`` has been low at a rising edge of ``apb_pclk``, because the core acts on the APB domain's requests as soon as it leaves reset.
``rst_core_n`` is registered twice before it reaches the core and carrier registers, and the bench checks that every ready is low from the fourth core edge of it on.
The bench and the reset simulation hold ``rst_core_n`` low for 20 to 24 core cycles and ``apb_presetn`` for 4 pclk cycles, and shorter pulses are not tested.
A request written over APB during ``rst_core_n`` is carried out after it (interface specification, Requests that meet).
A carrier's soft reset is requested by its ``SOFT_RESET`` bit and lasts 12 core cycles.

APB crossing
------------

The register file runs on ``apb_pclk``, which has no relation to ``clk_core``.
Commit, soft-reset and status requests cross as levels through two-flop synchronizers, and the configuration and the status snapshot cross as held data, so the top needs no relation between the clocks.
Paths between the two domains are bounded by ``set_max_delay`` of 909 ps without clock latency and have no hold check.
A status read waits a few pclk cycles for the snapshot from core, and a write to a carrier's registers waits while its commit is pending.

Port budgets
------------

====================================================  ======  ======  =====  ======
Ports                                                 Input   Output  Clock  Margin
====================================================  ======  ======  =====  ======
``re_a_*``, ``re_b_*``, ``rst_core_n``                360 ps  360 ps  core   26 ps
``wl_*``                                              450 ps  450 ps  core   30 ps
``dq_*``                                              410 ps  410 ps  core   33 ps
``apb_*``                                             4 ns    4 ns    pclk   48 ps
``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``    30%     30%     core   31 ps
``scan_in[15]``, ``scan_out[15]``                     30%     30%     pclk   16 ps
====================================================  ======  ======  =====  ======

An input budget counts from the mean clock arrival to the signal at the pin, before the delay that the pin's own load adds to the outside driver, which the constraints take as ``BUFx2_ASAP7_75t_R``.
An output budget is the time that the outside path takes before the capturing register's edge, with 10 fF on the pin.
Every minimum delay is 0 ps, so the top's registers must be clocked at the mean arrival of the block's registers (see Clocks) for the budgets to hold.
In shift mode every core-side port has 30% of the 10 ns scan period.

The margin stands in for the block's on-chip variation, which the views do not carry.
The top adds it to the setup and the hold time of every input that it times through a view, and at every output it adds it to the clock-to-output time for setup and takes it off for hold.
Each margin covers the largest amount by which a port of its row reads better through the view than in flat timing with the block's derates (5% on cells and nets, 10% on the macros), over setup and hold at SS and FF in both modes, rounded up to the next ps.
The views of release 1.2 (run r18) were measured against them (see Timing views against flat timing), and no margin has been lowered since release 1.0.
The APB row's margin is 48 ps from release 1.1 on (46 ps before), because release 1.1's views read 47.4 ps of input setup at ``apb_paddr[3]`` at SS, where the rounding patch's new wires raise that port's coupling capacitance from 9.2 to 13.5 fF.
The weight and scan rows' margins are 30 and 31 ps from release 1.2 on (28 and 29 ps before), because release 1.2's views read 30.0 ps of input setup at ``wl_carrier`` at SS in functional mode and 30.16 ps at ``scan_en`` at SS in shift mode.

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` times the top in tests/cases/views/ twice at SS and at FF in both modes: once with the block as its view, and once flat, with the block's netlist and its SPEF, the outside pins stitched onto the block's port nodes.
The top holds a launching register and a ``BUFx2_ASAP7_75t_R`` at every input and a capturing register at every output, clocked at the block's mean arrival as flat timing measures it from an ideal edge at the pin (in functional mode core 287.6 ps at SS and 206.1 ps at FF, pclk 136.5 ps and 95.2 ps), with the budgets above set as the registers' clock-to-output and setup times.
Both sides are timed without derates, since the views carry none.
The flat top is then timed a second time with the derates of the block's constraints, set on the block's cells and nets alone, because the outside registers, drivers and clock buffers carry the assigned budgets and latencies.
The outside registers stay at the mean arrival without derates, which is also the mean of the early and the late arrival with them.

Setup and hold are compared at every port, at an input as referred to the output of the outside driver, and at an output for hold against flat timing with the late clock-to-output, which is the one arc that the view carries.
The tolerance is 3 ps for the slew of the driver, plus a fifth of the wire delay of the port's net inside the block.
The view starts such a net from an ideal edge at the pin, while flat timing counts part of the net's delay into the outside driver, about a sixth of it on this block.

=============  ======  =========================================  ================  ======
Mode, corner   Checks  Worst input, view less flat                Worst output      Result
=============  ======  =========================================  ================  ======
func, SS       1,056   +6.0 ps, setup (``apb_pwdata[0]``)         0.4 ps            pass
func, FF       1,056   -8.9 ps, hold (``apb_pwdata[0]``)          0.5 ps            pass
shift, SS      1,114   +6.0 ps, setup (``apb_pwdata[0]``)         0.4 ps            pass
shift, FF      1,114   -8.9 ps, hold (``apb_pwdata[0]``)          0.5 ps            pass
=============  ======  =========================================  ================  ======

The APB inputs differ the most, because their nets run furthest into the block (at most 24 fF and 42 ps of wire, both at ``apb_pwdata[0]`` at SS), so their tolerance reaches 11.4 ps.
The other inputs agree within 1.1 ps.
In functional mode the chains 1 and 3 to 13 begin on a carB register, and their ``scan_in`` has no check in the functional view, because a view holds arcs only to clocks defined on its ports.
The shift view times them.

The check rejects views written the wrong way (functional mode, FF, run r15):

.. list-table::
   :header-rows: 1

   * - View
     - Checks out of tolerance
   * - From the constraints as they stand (driving cell on the clock ports, 10 fF on the outputs)
     - 1,048 of 1,056: clock-to-output 19.2 to 26.5 ps late at the core ports and 17.7 to 19.7 ps at APB, inputs 4.7 to 14.4 ps off
   * - With the slow and the fast corner in one session
     - 525 of 1,056: the clock-to-output arcs take the slow corner's arrival, 118.2 to 210.8 ps late, and 161 input setup checks are 3.1 to 4.5 ps off

Against derated flat timing, the views run of release 1.0.1 on the database of run r15 measured the following worst ports, view less flat, and the check holds every port to the margin of its row:

============  =======================  ========================  ======================  ======================
Mode, corner  Input setup              Input hold                Output, late            Output, early
============  =======================  ========================  ======================  ======================
func, SS      45.2 (``apb_paddr[3]``)  25.0 (``re_b_data[56]``)  26.4 (``dq_valid``)     24.6 (``dq_tag[2]``)
func, FF      28.4 (``apb_paddr[3]``)  15.8 (``re_b_data[56]``)  15.8 (``dq_valid``)     15.0 (``dq_valid``)
shift, SS     45.2 (``apb_paddr[3]``)  25.0 (``re_b_data[56]``)  27.1 (``scan_out[3]``)  25.0 (``scan_out[3]``)
shift, FF     28.4 (``apb_paddr[3]``)  16.5 (``scan_en``)        17.4 (``scan_out[3]``)  15.9 (``scan_out[3]``)
============  =======================  ========================  ======================  ======================

Times are in ps.
At an output the margin is taken on the late clock-to-output for setup and on the early one for hold.
The difference between the late and the early arc, which the view cannot express, is left out of it and given below.
At ``apb_pwdata[0]`` at SS, for example, the view reads setup 23.5 ps and hold 11.9 ps better than derated flat timing.
With a margin column of 0 ps the check fails all 1,056 port checks of the functional view at SS, while the same view stays within its tolerance of flat timing without derates.

A pin moved off its edge is rejected too: with ``re_a_data[0]`` moved to the east edge, ``scripts/report_pins.tcl`` finds it at 0.500 of that edge and fails.

The slack that the top reads through a view differs from flat timing by more than the view's own error, for two reasons that a Liberty view cannot express:

- Hold at every output reads better through the view, because its clock-to-output arc is the late arrival: by up to 26.5 ps at SS and 17.9 ps at FF in functional mode, and 36.5 ps and 22.3 ps at ``scan_out`` in shift mode.
- The outside driver sees an input pin as one lumped capacitance, so at the APB inputs the view reads setup 18.4 ps worse and hold 21.7 ps better than flat at SS (14.7 ps and 14.5 ps at FF). At SS the same holds at ``scan_in[0]`` by 5.8 ps and 7.8 ps, at ``re_b_valid`` by 5.9 ps and 6.1 ps and at ``scan_in[2]`` by 4.4 ps and 5.9 ps. At the other inputs the two agree within 2.5 ps.

Hold at the block's outputs and at its APB inputs, ``scan_in[0]``, ``scan_in[2]`` and ``re_b_valid`` is therefore timed flat at the top, or given these figures as margin.

Outline and pins
----------------

The die is 198.774 by 296.190 um, with a core of 194.454 by 291.870 um.
Signal pins lie on M4 at the west and east edges and on M5 at the south edge.
``reports/pins.csv`` gives each pin's position, and ``scripts/report_pins.tcl`` holds the pins to the interface specification and to the edges below.
The span is a fraction of the edge, counted from its south end (west and east) or its west end (south).

=============================  =====  =====  =====
Ports                          Edge   From   To
=============================  =====  =====  =====
``re_a_*``                     west   0.667  1.000
``wl_*``                       west   0.333  0.667
``re_b_*``                     west   0.000  0.333
``dq_*``                       east   0.333  0.667
``apb_*``                      south  0.000  0.500
``rst_core_n``                 south  0.470  0.530
``clk_core``                   south  0.490  0.510
``test_mode``, ``scan_*``      south  0.500  1.000
=============================  =====  =====  =====

Supply and grid
---------------

The block has one supply pair, ``VDD`` and ``VSS``.
Each is a pin of nine M9 straps, 1.6 um wide, running from y = 2.151 to 294.039 um on a 21.6 um pitch, ``VDD`` from x = 8.16 um and ``VSS`` from x = 5.36 um (left edges of the first straps).
The top joins them on M9 or from the layer above.

=======  ==========  ==========  ==========================================
Layer    Width       Pitch       Use
=======  ==========  ==========  ==========================================
M1, M2   0.018 um    0.54 um     cell rails
M5       0.120 um    5.4 um      vertical straps, and over each macro
M6       0.288 um    5.4 um      horizontal straps, and over each macro
M7       0.288 um    10.8 um     vertical straps
M8       0.960 um    21.6 um     horizontal straps
M9       1.600 um    21.6 um     vertical straps, the supply pins
=======  ==========  ==========  ==========================================

The figures below are sign-off's figures of run r15 (``signoff`` power and ir, typical corner, 0.7 V), and they are estimates, because the macros count with their typical-only Liberty and the 2.0 mW that sign-off adds to each of the ten.

=============================================  ==================================
Figure                                         Sign-off, run r15
=============================================  ==================================
Power on the bench workload (25.0 us)          54.3 mW
of which macros                                22.8 mW, 20.0 mW of it added
of which clock network                         18.2 mW
Current on each rail (54.3 mW at 0.7 V)        77.6 mA
Worst drop on VDD                              6.56 mV (0.94%) at (195.2, 160.1) um
Worst drop on VSS                              8.13 mV (1.16%) at (195.8, 171.2) um
Limit                                          3% on each rail
=============================================  ==================================

The drop was solved with the nine M9 pin straps of each rail as ideal sources over their whole length.
A top that feeds the straps from bumps or from a coarser grid adds its own drop to these figures.

Scan
----

The block has full scan in 16 chains, stitched by location after placement, each ending in an AND gate with ``test_mode`` ahead of its ``scan_out``.
``scripts/sim_scan_chains.py`` traces them through the final netlist of run r15, and ``scripts/write_scan_table.tcl`` adds each chain's clock in shift mode:

=========  ==========  ==============  ========  ==========
Chain      Registers   Ports           Clock     Inverting
=========  ==========  ==============  ========  ==========
0 to 3     1,368       0 to 3          scan      no
4          1,369       4               scan      yes
5 to 8     1,368       5 to 8          scan      no
9          1,369       9               scan      yes
10 to 13   1,368       10 to 13        scan      no
14         1,369       14              scan      yes
15         204         15              pclk      no
=========  ==========  ==============  ========  ==========

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
The scan flops (``SDFHx*``) have only QN, so chains 4, 9 and 14, with an odd number of registers, deliver their data inverted.
Chains 0 to 14 hold the core and carrier registers and shift on ``clk_core``, and chain 15 holds the pclk registers and shifts on ``apb_pclk``, so no chain mixes clocks and none needs a lock-up latch.

Shift procedure:

1. Hold ``test_mode`` at 1 for the whole test. It opens every clock gate, so the carrier registers shift on ``clk_core``, and it lets each chain's last register through to ``scan_out``.
2. Set ``scan_en`` to 1 and give 1,369 edges on ``clk_core`` and 204 on ``apb_pclk`` to load or unload every chain.
3. Set ``scan_en`` to 0 for capture.

The shift constraints time ``clk_core`` as the scan clock at 10 ns and give every core-side port 30% of that period.
In functional mode ``test_mode`` and ``scan_en`` must be held at 0, as the functional constraints assume, and every ``scan_out`` is then held at 0, whether or not a chain's last register has a reset.

Known limits
------------

- Sign-off's DRC ran its deck on 120 of the die's 600 windows, and its LVS traced metal and vias to the cells' pins without extracting devices, because ASAP7 has no LVS deck. Both took the macros as their LEF pins. Fanout was not checked, since neither Liberty nor the SDC limits it.
- The views carry no derate, since ``write_timing_model`` sets derates aside. The top adds the margin column of the port budget table instead, which was measured against a view timed without derates and covers SS and FF only.
- The views hold no arc to a clock generated inside the block (carA, carB).
- The typical-corner views and the hand-off SDC are written but not compared with flat timing, which ``make check-views`` does at SS and FF only.
- The views describe release 1.2 (run r18). Release 1.1's views are written from its ECO database at commit 02a7f67 by ``make views-llr``.
- The SRAMs have a typical view only. The insertion at the macro clock pins and the power and drop figures are estimates, and so are sign-off's hold paths to the macros, the worst of which (+7.1 ps at FF in run r18) ends at a data pin of ``u_bank_ctrl.u_bank_0``. No data path from an input or to an output ends or starts at a macro pin, so the timing views do not rest on the macros' view.
- The drop figures assume ideal sources on the block's M9 pins.
- Reset pulses shorter than those of the bench are not tested.
