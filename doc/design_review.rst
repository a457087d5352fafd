kahala-demap design review
==========================

The plan was read against the block owner's requirements one kind of failure at a time (ordinary operation, limits, errors and mode changes, then budgets), with concrete cases worked through it step by step.
Each finding below has its failing case, its severity, the fix taken into the specification, and the test or run that covers it.
A finding whose test has not run yet says so in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Carrier gates closed while idle, so during ``rst_core_n`` or a soft reset of an idle carrier its flops get no edge and stay unknown, and the staging write pointer starts at random against a core read pointer of 0.
     - serious
     - The divider counter is held at zero by reset, which opens both carrier gates on every core edge. The gate enable includes a carrier reset in progress, which lasts 12 core cycles.
     - ``scripts/sim_reset_x.sh`` on the RTL (passes). Bench runs ``reset_core`` and ``reset_soft`` (pass).
   * - DR2
     - A soft reset of carrier A in mid-block clears only the carA side, so the staging FIFO replays stale words through a cleared page map, the RE FIFO replays REs and the filling block's pages leak until the pool is exhausted.
     - serious
     - The carrier reset is one core register that clears both sides of both FIFOs in the same core cycle, drops the filling block and returns its pages, and holds ``re_x_ready`` low. Complete blocks still drain.
     - Bench run ``reset_soft``: three resets of A and two of B in mid-traffic, the free-page count back to 128 (passes).
   * - DR3
     - 64QAM with E = 10,236 has E/Qm = 1,706, so row 1 starts inside word 106 whose lower lanes arrive 1,696 layer-symbols later. With one accumulator a row the word is lost or overwritten. With E/Qm a multiple of 16 every row completes a word in one cycle and a one-word write port cuts the rate.
     - serious
     - Head-fragment registers per row, merged with every register that holds the same word at the block's last layer-symbol, the final word padded. The staging FIFO is 16 words deep with a write port of up to Qm words a carrier cycle.
     - Bench runs ``deinterleave`` and ``workload``, with ``demap_rate_a`` and ``demap_rate_b`` at 1.000000 (pass).
   * - DR4
     - With ``dq_ready`` registered at the pin the output register advances on the previous cycle's ready, so ready 0, 1, 1, 0 takes one word twice and loses the next.
     - serious
     - ``dq_ready`` drives the output register's load enable directly. A registered copy feeds only the credit count, and the output buffer holds five words.
     - Bench runs ``backpressure`` with two seeds (pass). The ``dq_ready`` path meets setup at SS in placement (run r02).
   * - DR5
     - Weight SRAM A on the gated carA tree has no clock while A is idle or in reset, so a load for A is lost, or the shared ``wl_ready`` blocks B's loads.
     - moderate
     - Both weight SRAMs are on the core tree. ``wl_ready`` depends on core state alone. The equalizer reads over a timed core-to-carrier path.
     - Bench run ``weights`` (passes).
   * - DR6
     - A slot of A fills 137 rows and two slots do not fit. Without an interlock the next slot's loads overwrite rows before they are read.
     - serious
     - Per-row written-this-slot bits and a slot-open flag. The first load of the next slot waits until the last-of-slot RE has passed the fetch, and an RE waits for its row's bit.
     - Bench run ``weights`` (passes).
   * - DR7
     - Configuration written while a carrier's gate is closed crosses into a stopped domain, so the first REs use the old Qm and c_init.
     - moderate
     - Every pclk crossing lands in core. The configuration is double-buffered and the carrier takes the committed set at its first-of-slot item.
     - Bench run ``config`` (passes).
   * - DR8
     - An LLR saturated to -128 and negated by the descrambler stays -128, the wrong sign at full confidence.
     - moderate
     - Saturation to -127 to +127.
     - Bench run ``saturation`` and the model's self-test (pass).
   * - DR9
     - A flop divider puts about 170 ps ahead of the carrier tree, so the carrier tree lands at 435 to 465 ps, over the 420 ps cap and 135 to 165 ps from the core tree at crossings.
     - serious
     - Carrier clocks are core-tree branches behind one clock gate each, enabled every second or fourth core cycle.
     - ``scripts/report_clocks.tcl`` after the tree. With the own clock script (run r08, placement parasitics) carA reaches 315 to 375 ps and carB 316 to 385 ps, means 17 and 23 ps above the core mean of 326 ps, and no crossing pair differs by more than 80 ps (worst 70 ps). The stock trees of runs r03 and r05 missed every cap. On the final database of run r15, with its extracted parasitics, carA reaches 283 to 340 ps and carB 287 to 347 ps against a core of 285 to 323 ps, and the worst of 14,824 crossing pairs differs by 51.3 ps. Bench runs ``deinterleave`` and ``config`` check that a carrier in a one-layer slot takes an RE on every carrier cycle, every 2 core cycles for A and 4 for B, which fails when carA's gate passes two neighbouring core edges.
   * - DR10
     - The SRAM Liberty gives 1.345 pJ a clock edge, so ten ungated macros on core draw about 27 mW against 17.6 mW, before the 2.0 mW per macro that sign-off adds.
     - moderate
     - Every macro clock is gated by its access enable inside the SRAM wrapper.
     - Sign-off power and ir on the routed design of run r08 pass: 54.4 mW for the whole block on the bench workload, with every macro clock gated.
   * - DR11
     - A slot whose data starts at symbol 2 with DMRS in symbol 2 has its first-of-slot flag on a DMRS RE, which the FIFO drops, so the new configuration is never taken. A slot ending in a DMRS symbol loses its last-of-slot flag, the row bits are never cleared, and the next slot's first load holds ``wl_ready`` low for both carriers.
     - serious
     - A DMRS RE that carries a slot flag is stored as a marker that produces no layer-symbol and carries the flag to the equalizer.
     - Bench run ``slot_edges`` (passes).
   * - DR12
     - The weight port cannot tell a late load of the current slot from an early load of the next. Slot n+1's row 50, offered while slot n (rows 0 to 49) is still open, is taken as a late load of slot n, then cleared at slot n's end, and the first RE of slot n+1 waits for ever.
     - serious
     - New port ``wl_first`` marks the first row of each slot. That row, and every load behind it, is held while the carrier's slot is open. A non-first row offered while no slot is open is taken and discarded.
     - Bench run ``weights`` (passes).
   * - DR13
     - A soft reset of a carrier in mid-slot, while the FFT goes on with the slot's remaining symbols, clears the row bits, so the slot's tail waits for weights that are never sent again, or is equalized with the next slot's weights.
     - serious
     - Row bits and the slot flag survive a carrier reset. After the reset the FIFO write side discards REs until the next first-of-slot, and a discarded last-of-slot RE still closes the slot's weights. A last-of-slot RE cleared from the FIFO by the reset closes the slot at the reset.
     - Bench run ``reset_soft`` (passes).
   * - DR14
     - With one block draining, one queued and one filling for A (120 pages), a 256QAM block of B gets its eight rows' first pages and then stalls with a fifth of its block stored.
     - moderate
     - A block reserves its own page count at its first word, plus 40 pages for the other carrier while that carrier holds no reservation.
     - Bench run ``pages`` (passes).
   * - DR15
     - Slot n at 256QAM and slot n+1 at QPSK with no gap. Changing the configuration at slot n+1's first RE demaps slot n's last layer-symbols as QPSK and flushes its last block with the new E.
     - serious
     - Two slot sets per carrier. Every item carries its slot parity and every stage reads the set of the item it holds, so the change happens exactly at the boundary without a bubble. A first-of-slot item waits only while the slot two back is still in the pipeline.
     - Bench run ``config`` (passes).
   * - DR16
     - In the sustained workload both carriers complete blocks within one drain time. With A's next block filling, A's previous block draining and B's complete block waiting, the strict reservation admits B's next block only when the drain has eight pages left to free, so B stalls for 272 core cycles.
     - serious
     - Admission counts the pages that the drain has still to free in the other carrier's block, and a headroom of 40 pages less the other carrier's waiting blocks keeps the guarantee of DR14.
     - Bench run ``workload``: ``demap_rate_b`` 1.000000 (passes).
   * - DR17
     - After stitching, 15 of the 16 scan chains end on a register without reset, so ``scan_out`` is unknown after reset in functional mode.
     - minor
     - Each chain ends in an AND gate with ``test_mode``, placed by the stitching hook, so ``scan_out`` is low in functional mode.
     - ``scripts/sim_reset_x.sh`` on the stitched netlist of the r04 placement restitched with the gates passes. Ending each chain on its nearest reset register had been tried first and left two chains, which hold only storage registers, without one.
   * - DR18
     - Run r08: the combinational carrier gate enable runs from ``car_rst_a`` through the activity and phase logic to the 530 enable pins of carA's gate copies, whose clock pins sit one gate ahead of the launching register. Setup fails at SS by 124 ps on 247 endpoints.
     - serious
     - Each gate enable becomes a core register computed one cycle ahead. Phase and reset keep their timing, and a carrier that becomes active gets its first edge at most one phase later. The arithmetic is in the specification under Clocks.
     - Bench: every run passes with ``demap_rate_a`` and ``demap_rate_b`` at 1.000000 on the changed RTL. Runs r09 and r11 met setup at SS after global routing (+0.015 and +0.13 ps in the flow's timing). Run r11's sign-off met setup at SS in func mode at +0.6 ps after its ECO stage, with no carrier gate enable among its worst ten paths.
   * - DR19
     - Release 1.1 rounding at and beside the ties. The patched ``llr_of`` and ``scale_llr`` give x = 2,047 and -2,047 to 0, 2,048 and -2,048 to 1 and -1, 6,143 and -6,143 to 1 and -1, 6,144 and -6,144 to 2 and -2, and x = -1 to 0. Both agree with the rule, and release 1.0 gives 0, -1, 0, -1, 1, -2, 1, -2 and -1 for the same values. The case holds.
     - none, holds
     - None needed.
     - Model self-test ``test_demap_rounding_and_saturation``. Bench run ``saturation`` of the patched sources, whose rounding slots carry these values and which fails on release 1.0's RTL.
   * - DR20
     - Release 1.1 rounding beside +127.5 and -127.5 LSB. For x = 522,239, 522,240 and 522,241 the quotient is 127, 128 and 128, and for the negated values it is -127, -128 and -128. The saturation gives +127 and -127 in every case, so -522,240 never reaches -128. The case holds.
     - none, holds
     - None needed.
     - Model self-test ``test_demap_rounding_and_saturation``. Bench run ``saturation`` of the patched sources (x = 522,238, 522,240 and 522,241 and their negations).
   * - DR21
     - Width of the rounding sum. The 33-bit sum x + 2047 + ~x[32] wraps only for x at or above 2^32 - 2,048, where it gives -127 instead of +127. The largest term is 32,767 x 65,535 = 2,147,385,345 and the smallest is -32,768 x 65,535 = -2,147,450,880, and level 1 to 3 terms are smaller in magnitude, so no term can reach the wrap. The extracted ``llr_of`` was compared in Verilator with an independent round-half-away reference for every x within 2^24, eleven offsets around every multiple of 4,096 over the 33-bit range and 20 million random x (76.6 million values in all), with no mismatch within 2^31. The case holds.
     - none, holds
     - None needed, because the margin to the wrap is about 2^31.
     - Model self-test ``test_llr_rounding_is_odd`` (model only). Bench run ``saturation`` of the patched sources at scale 65,535.
   * - DR22
     - Every modulation at scales 0 and 65,535. The patched ``kd_demapper`` was run against the patched model for every I value from -32,768 to 32,767 at scales 0, 1, 2,047, 2,048, 2,049, 4,095, 4,096, 65,535 and two random scales, with 655,368 layer-symbols for each of QPSK, 16QAM, 64QAM and 256QAM. Lanes 0 to 7 carry d0, d1, d2 and d3 on I and then Q, and lanes from Qm up are zero. Every lane matched, and scale 0 gave 0 in every lane. The same run on release 1.0's RTL gave 284,175 mismatches at 256QAM, so the comparison detects a wrong rounding rule. The case holds.
     - none, holds
     - None needed.
     - Bench run ``saturation`` of the patched sources, whose rounding slots cover every level of each modulation on both layers and carriers.
   * - DR23
     - A lane negated by the descrambler. The demapper and ``kd_descrambler`` were chained with c_init 1,234,567 over the slots of DR22, with random back-pressure, and compared with the model's descrambled LLRs. Every lane matched. At 256QAM the negated lanes included 366,619 at +127, 1,696,759 at -127, 299,532 at 0 and 33,918 at +1 or -1, and each came out as the exact negation. ``llr_of`` of -x equals the 8-bit negation of ``llr_of`` of x for every x of DR21 within 2^31. The case holds.
     - none, holds
     - None needed.
     - Model self-test ``test_llr_rounding_is_odd``. Bench run ``saturation`` of the patched sources checks LLR(-x) = -LLR(x) on 1,528 pairs a carrier through the descrambler's signs, and fails on release 1.0's RTL.
   * - DR24
     - Pipeline and registers of release 1.1. The patch adds only the function variable ``rounded`` inside ``llr_of``, and the module's register declarations are unchanged. With the same stimulus and back-pressure, every demapper and descrambler handshake falls in the same cycle in both releases (QPSK and 256QAM compared). In a generic Yosys synthesis of ``kd_demapper`` alone the flop count rises from 377 to 379, because release 1.0's LLR sign flops of lanes 4 and 5 equal the sign of d2 and merge with ``s2_d2i_q[31]`` and ``s2_d2q_q[31]``, while release 1.1 keeps them apart. The other generic cells rise from 5,387 to 5,780. The case holds.
     - none, holds
     - None in the RTL. Scan chain lengths and flop counts of the ECO database should allow two more flops in each demapper.
     - Bench run ``workload`` of the patched sources (``demap_rate_a`` and ``demap_rate_b`` 1.000000, 27,471 cycles as in release 1.0). The project's synthesis keeps registers apart, and ``eco/llr_rounding/cones.py`` found the same 21,176 registers, clock gates and macros by name in both releases' netlists.
   * - DR25
     - The specification's Demapper text for both releases. The rule, its oddness, the description of release 1.0 and the six rows of the edge-value table were computed with both releases' ``llr_of`` and agree with them. Release 1.0's mean error over integer x is -4,095/8,192 LSB, which matches the half LSB stated. The case holds.
     - none, holds
     - None needed.
     - Model self-test ``test_demap_rounding_and_saturation``.
   * - DR26
     - Release 1.1's ``llr_of`` in the form that its ECO builds. The rounding no longer forms the 33-bit sum x + 2047 + ~x[32]: it adds x[11] (for x of either sign) or x[11] with any of x[10:0] set (for a negative x) to the quotient's low byte, and takes quotients of 127 and above as +127 and of -128 and below as -127. DR21's wrap cannot arise in this form, and DR24's function variables are now ``up_positive`` and ``up_negative``. Both forms were compared in Icarus for every quotient from -140 to 140 with every low part from -6,000 to 6,000 (3.4 million values) and for 2 million random x of up to 32 bits, with no mismatch; a copy whose negative round-up ignores x[10:0] gave 254 mismatches. The terms d1 to d3 carry a keep attribute in the patched RTL, which changes no function. The case holds.
     - none, holds
     - None needed. The comparison bench was a review step and is not kept in the repository.
     - Bench runs ``saturation`` and ``workload`` of the patched sources in the configuration's sign-off (lock, design, bench, coverage and mutants), and sign-off's ``rtl`` and ``equiv`` on the ECO's database.
