kahala-demap specification
==========================

kahala-demap is the soft demapper of the NR handset modem for two PDSCH carriers in dual connectivity.
It equalizes each resource element (RE) delivered by the FFT with per-PRB-pair 2x2 MMSE weights, computes SINR-scaled max-log LLRs, descrambles them, undoes the rate-matching bit interleaver and writes every code block into eight shared soft-bit banks.
Complete code blocks leave through one decoder queue in completion order.

The block is one flat level, ``kahala_demap``, implemented in ASAP7 at a 1.1 GHz core clock (SS, 0.63 V, 100 C) with about 123,000 logic cells at ``EQ_CMULT`` = 2 (see Size) and ten ``fakeram_256x128`` macros.
Ports, registers and the outcome of colliding requests are given in the interface specification (doc/interface.rst).

The RTL was frozen at commit deea2a3. One change followed, for timing: the carrier gate enables became registers (design review DR18).
A later change to rtl/ needs a reason from a report, a review finding or a failing test, named in its commit.

Carriers
--------

===========  ============  ===========  =======  ==========  ===================
Carrier      Subcarriers   PRBs (max)   Clock    Period      Weight rows (max)
===========  ============  ===========  =======  ==========  ===================
A            30 kHz        273          carA     1,818 ps    137
B            15 kHz        270          carB     3,636 ps    135
===========  ============  ===========  =======  ==========  ===================

Each carrier carries one or two layers from two receive antennas, with QPSK, 16QAM, 64QAM or 256QAM.
Each carrier demaps one layer-symbol per cycle of its own clock with code blocks of eight layer-symbols or more, which is three times its peak allocation.
The FFT delivers each OFDM symbol in a burst, and the RE FIFO absorbs it.

Data flow
---------

Each carrier has its own pipeline on its own clock.
The stages below are in order, and each passes a stream of items under valid/ready flow control.

1. RE input FIFO (``kd_re_fifo``), written on core, read on the carrier clock.
2. Equalizer (``kd_equalizer``) with the weight fetch, on the carrier clock.
   The weight port, the row-valid bits and both weight SRAMs are in ``kd_weight_ctrl`` on core.
3. Demapper (``kd_demapper``), carrier clock.
4. Descrambler (``kd_descrambler``), carrier clock.
5. Deinterleave staging (``kd_staging``), carrier clock, with a staging FIFO that crosses to core.
6. Bank controller (``kd_bank_ctrl``), core. It owns the eight soft-bit banks, the page allocator and the block descriptors.
7. Code-block arbiter (``kd_cb_arbiter``), core.
8. Drain (``kd_drain``), core, with the output buffer that drives the decoder queue.

The APB4 register file (``kd_apb_regs``) holds the configuration and status, and ``kd_clock_reset`` holds the carrier clock gates and the domain resets.

RE input FIFO
~~~~~~~~~~~~~

The west port is registered at the pins.
An RE tagged DMRS is dropped at the write side, unless it carries the first-of-slot or last-of-slot flag.
Such an RE is stored as a marker, which carries its flags through the pipeline and produces no layer-symbol.
This keeps the slot boundaries when a slot starts or ends in a DMRS symbol.

The FIFO holds eight entries of 80 bits in flip-flops.
Its pointers are binary and cross between core and the carrier clock over timed single-cycle paths.
The ready output is registered, so it is computed with one entry in reserve.

The write side is outside a slot after any reset and after it has stored a last-of-slot RE.
Outside a slot it accepts and discards REs until one carries the first-of-slot flag.
A carrier soft reset interrupts a slot when the write side is inside it or when the RE that the reset discards carries the first-of-slot flag.
After a carrier soft reset, the last-of-slot flag of a discarded RE still closes the weights of the slot that the reset interrupted (see Weights), because the FFT may go on with that slot.
After ``rst_core_n``, which empties the weights, it has no effect.
After a stored last-of-slot RE, a stray last-of-slot RE is discarded without effect.

Equalizer
~~~~~~~~~

An RE with one layer produces one layer-symbol, and an RE with two layers produces two, layer 0 first.
The equalizer holds the RE for one carrier cycle per layer.
It takes the weight row of the RE's PRB pair (row = PRB index / 2, rounded down).

The equalized symbol of layer l is

.. math::

   s_l = \mathrm{sat}_{16}\left( \left\lfloor \frac{w_{l0} y_0 + w_{l1} y_1}{2^{11}} \right\rfloor \right)

with complex products in full precision.
The antenna samples y0 and y1 are 16-bit signed I and Q, and the weights are 12-bit signed I and Q.
The sum is at most 30 bits, the division is an arithmetic shift, and sat16 saturates each of I and Q to -32768 to 32767.
``EQ_CMULT`` is 2 as built and may be 1 to 4.
1 builds one complex multiplier and demaps one layer-symbol every second carrier cycle.
2 and 3 build two multipliers, and 4 builds four, which equalize both layers of an RE in one step.
From 2 up each carrier demaps one layer-symbol per carrier cycle, because the demapper and the later stages take one per cycle.

Weights are fetched ahead of need.
The equalizer looks at the RE behind the one in process, requests its row when it differs from the row held, and keeps two rows (the current and the next), so a row change costs no cycle.
An RE waits at the fetch until its row has been written for the current slot.
A DMRS marker does not wait.

Demapper
~~~~~~~~

Each layer-symbol gives Qm LLRs, where Qm is 2, 4, 6 or 8.
LLR i uses the I part of the symbol when i is even and the Q part when i is odd, so bits 0, 2, 4 and 6 lie on I, as in the mapping of TS 38.211 section 5.1.
With v the part in use, the distance term of level k = i / 2 is

=====  ====================================
Level  Term
=====  ====================================
0      d0 = v
1      d1 = T1 - abs(v)
2      d2 = T2 - abs(abs(v) - T1)
3      d3 = T3 - abs(abs(abs(v) - T1) - T2)
=====  ====================================

The thresholds place the unit-power constellation at 4,096.

==========  ======  ======  =====
Modulation  T1      T2      T3
==========  ======  ======  =====
16QAM       2,591   --      --
64QAM       2,528   1,264   --
256QAM      2,513   1,257   628
==========  ======  ======  =====

Each LLR is the product x of the term and the layer's 16-bit unsigned SINR scale, divided by 4,096, rounded to an integer and saturated to -127 to +127.
A positive LLR favours bit 0.
Release 1.1 and later releases round to nearest with ties away from zero:

.. math::

   \mathrm{LLR} = \mathrm{sat}_{127}\left( \left\lfloor \frac{x + 2^{11} - s}{2^{12}} \right\rfloor \right)

where s is 1 when x is negative and 0 otherwise.
The rule is odd (LLR(-x) = -LLR(x)), so the descrambler's negation and the rounding can be applied in either order.
Release 1.0 shifts x right by 12 (arithmetic, rounding down) before the saturation.
Its mean error is half an LSB toward negative values, so every LLR leans toward bit 1, and the descrambler turns this lean into noise that follows the scrambling sequence.
The rounding is the only difference between releases 1.0 and 1.1.
Latency, throughput, the saturation range and the order of the LLRs are the same in both.

============  ===========  ===========
x             Release 1.0  Release 1.1
============  ===========  ===========
2,047         0            0
2,048         0            1
-2,047        -1           0
-2,048        -1           -1
-6,143        -2           -1
-522,240      -127         -127
============  ===========  ===========

The range is symmetric, so the descrambler's negation never overflows.

Descrambler
~~~~~~~~~~~

The scrambling sequence c(n) is the Gold sequence of TS 38.211 section 5.2.1 with Nc = 1600, started from the slot's c_init.
LLR i of the slot's layer-symbol j is negated when c(j * Qm + i) is 1.
The count n starts at the slot's first layer-symbol and runs across every code block of the slot.
The 1,600-step advance at the slot start is a fixed GF(2) matrix applied to c_init, so it costs no cycle.

Code blocks and the deinterleaver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot holds ``CB_COUNT`` code blocks.
Block r has E_r = ``E_SMALL`` LLRs when r < ``N_SMALL`` and ``E_LARGE`` otherwise, as TS 38.212 section 5.4.2.1 gives them.
Each E_r is a multiple of Qm, at least 2 and at most 10,240.
Block r takes the next E_r / Qm layer-symbols of the slot.

The staging undoes the bit interleaver of TS 38.212 section 5.4.2.2.
With R = E / Qm, LLR i of the block's layer-symbol j goes to position p = i * R + j of the de-interleaved block.
Position p lies in word p / 16 (lane p mod 16), and a block has ceil(E / 16) words.

Each of the Qm interleaver rows fills its positions in order, one per layer-symbol.
A row has a 16-lane accumulator for its current word, which is pushed when its lane 15 is written.
Row i >= 1 usually starts inside a word whose lower lanes belong to the end of row i - 1, and those arrive only at the end of the block.
That first partial word is kept in the row's head-fragment register.
When R < 16 several rows can share one word.
At the block's last layer-symbol every row's last word is merged with every fragment and accumulator that holds the same word, and the block's final word is padded with zeros.
The merge happens in that same carrier cycle, so the next block starts on the next cycle.
Every word is therefore written once and complete, in any order, and the last word pushed is marked as the block's last.

Complete words cross to core through a 16-word staging FIFO, whose write side takes up to Qm words in one carrier cycle.
Each entry carries the word, its index and the block's descriptor fields (code-block index, word count, page count, valid LLRs in the last word, slot parity).

Layer-symbols that arrive after the slot's last code block is complete are discarded and counted.
When a slot ends with a block partly filled, that block is dropped, its pages are returned and it is counted.

Configuration per slot
~~~~~~~~~~~~~~~~~~~~~~

The configuration of a carrier (modulation, layers, c_init, ``CB_COUNT``, ``E_SMALL``, ``E_LARGE`` and ``N_SMALL``) is held three times.
Software writes the shadow set in the pclk domain and commits it.
The commit copies the whole set into the committed set in core in one core cycle.
The carrier copies the committed set into one of its two slot sets at the first-of-slot item, and that item and every later one of the slot carry the set's index (the slot parity).
Every stage reads the set of the item that it holds, so the stages change modulation, c_init and block sizes exactly at the slot boundary, while the pipeline still holds the previous slot.
A first-of-slot item waits at the equalizer while any item of the slot two back is still in the carrier's pipeline or staging, which happens only for slots of a few layer-symbols.

Weights
-------

Each carrier has one weight SRAM of 256 rows, of which the carrier uses 137 (A) or 135 (B).
A row holds the four 12-bit complex weights and the two 16-bit SINR scales of one PRB pair.
Both weight SRAMs are clocked from the core tree through their own clock gates, so loads proceed whatever the carriers' state.

A slot of weights does not fit twice, so the SRAM holds one slot.
``kd_weight_ctrl`` keeps for each carrier one written-this-slot bit per row and a slot-open flag.

================================  ==========================================================
Event                             Action
================================  ==========================================================
Load with ``wl_first`` = 1        Held in the port register while the carrier's slot is open.
                                  Otherwise the row bits are cleared, the slot opens and
                                  the row is written.
Load with ``wl_first`` = 0        Written while the slot is open.
                                  Accepted and discarded while it is closed.
Last-of-slot item passes the      The slot closes and its row bits are cleared.
fetch, or is discarded
Carrier reset                     Row bits and the slot flag are kept. The slot closes only
                                  if the reset cleared a last-of-slot RE from the FIFO or
                                  from the pipeline ahead of the fetch.
================================  ==========================================================

Loads are taken in order at one port, so a held load also holds loads for the other carrier behind it.
``wl_ready`` depends on core state alone and stays high through a carrier reset.
Each SRAM has one port, and a read of the equalizer goes before a load.

Soft-bit banks and pages
------------------------

The eight banks are ``fakeram_256x128`` macros (single port, no write mask, 218 ps access, typical-only Liberty).
Word w of a block lives in bank w mod 8, so every interleaver row is striped across all banks and the drain visits them in rotation.
A stripe is one row address in all eight banks (128 LLRs).
Space is allocated in pages of two stripes (256 LLRs), 128 pages in all.
Word w lies in page slot w / 16 of its block, at bank row 2 * page + (w / 8) mod 2.
A block of 10,240 LLRs takes 40 pages.

The bank controller holds four block descriptors.
Each has the block's page map (40 entries of 7 bits with a valid bit each), its carrier, code-block index, word count, valid LLRs in the last word, slot parity and state (filling or complete).
A page is taken from the free bitmap when the block first writes into it.

A block is admitted at its first word, and then reserves its own page count, ceil(E / 256).
Pages are taken lazily, as the block first writes into each page slot.
With X the admitting carrier and Y the other one, the rule uses these terms:

==================  ===========================================================================
Term                Meaning
==================  ===========================================================================
need                ceil(E / 256) of the admitted block
unreserved          free pages less the pages that filling blocks have reserved and not taken
draining credit     pages that the drain has still to free in the block it reads, when that
                    block is Y's (0 when it is X's or when the drain is idle)
headroom            0 while Y has a filling block, otherwise 40 less the pages of Y's complete
                    blocks that wait behind the drain (at least 0)
==================  ===========================================================================

X is admitted when need is at most unreserved plus the draining credit and, while the headroom is above 0, need plus headroom is at most unreserved.
X takes the last free descriptor only while Y has a filling block or a complete block that waits behind the drain.
A block is admitted only after two core cycles without an admission, completion, drop or release of either carrier, so blocks of fewer than eight layer-symbols can hold their carrier below the rate.
A filling block takes a free page only while the free pages exceed what the other carrier's filling block has reserved and not taken.
When both carriers want admission in one core cycle, carrier A is admitted first and B against what is left.

The headroom keeps room for one filling block of each carrier and one draining block, each of full size, even while the decoder holds ``dq_ready`` low.
A carrier that already has a complete block waiting is the one that stalls.
The draining credit lets a carrier start its next block while the other carrier's block is still being read, which the sustained workload needs when both carriers complete within one drain time.
Those pages are promised only against a drain that is in progress, so a filling block can wait for them only while the decoder holds ``dq_ready`` low, and never for the other filling block.

Each bank takes one access per core cycle.
A drain read goes first, and the two carriers' staging writes share what is left, carrier A first where both want one bank.
The average load is one drain read plus 0.25 words from A and 0.125 from B over eight banks.

Code-block queue and drain
--------------------------

A block is complete when its last-marked word has been written.
The arbiter queues complete blocks in completion order, and when both carriers complete in one core cycle carrier A goes first.
The drain reads the oldest complete block one word per core cycle, in word order.
It returns each page to the free bitmap after reading its last word, and frees the descriptor after the block's last word.

The read latency is three core cycles: the request register, the bank access with the eight-bank select into the east register, and the output register.
``dq_ready`` drives the load enable of the output register directly.
A registered copy of it drives only the drain's credit count, and the output buffer holds five words, so that reads in flight always have room.

Clocks
------

============  ===================================  ==========  ====================
Clock         Source                               Period      Relation
============  ===================================  ==========  ====================
core          port ``clk_core``                    909 ps      reference
carA          gate on core, enabled every 2nd      1,818 ps    synchronous, timed
carB          gate on core, enabled every 4th      3,636 ps    synchronous, timed
pclk          port ``apb_pclk``                    10 ns       asynchronous
scan          port ``clk_core`` in shift mode      10 ns       replaces core
============  ===================================  ==========  ====================

Each carrier clock is a branch of the core tree behind one integrated clock gate, placed in the carrier's region.
A free-running two-bit counter on core enables carA's gate on every second cycle and carB's on every fourth.
The gate enable is also ANDed with the carrier's activity: REs in its FIFO, items in its pipeline or staging, or a reset in progress.
The counter is held at zero by ``rst_core_n``, which enables both gates on every core edge during reset.

Each gate enable is a core register, computed one cycle ahead from the counter's and the reset's next values and from the carrier's activity of the current cycle.
The phase and the reset term therefore keep the timing of a combinational enable, and a carrier that becomes active gets its first edge one core cycle later than it would otherwise, at most two core cycles for carA and four for carB.
An idle carrier sees no extra edge, because its activity changes only on its own edges or on a FIFO write, and the enable is judged again before the next edge of its phase.
The register exists for timing.
In run r08 the enable was combinational: the path from ``car_rst_a`` (clock pin at 325 ps, output at 407 ps) took 310 ps through the activity and phase logic and 505 ps more through the distribution to the 530 enable pins of carA's gate copies, and arrived at 1,223 ps against a required time of 1,099 ps (the copy's clock pin at 1,153 ps, less uncertainty and setup), so it failed by 124 ps.
With the register the logic moves ahead of it, and the same distribution after a clock-to-output of about 80 ps arrives near 910 ps, about 190 ps inside the required time.
In shift mode ``test_mode`` opens every gate.

Every path between core and a carrier is timed at one core period, with no multicycle exception and no false path.
Values that cross are pointers, counters, toggles and held levels, so each side may sample at any of its edges.
Crossings between pclk and core use two-flop synchronizers and held data, bounded by ``set_max_delay`` of 909 ps with ``set_false_path -hold``.

Clock tree targets at SS, measured from ``clk_core``:

==========  ======================================================  =======
Tree        Insertion target                                        Cap
==========  ======================================================  =======
core        280 to 320 ps                                           350 ps
carA, carB  within 40 ps of the core tree's mean at crossing flops  420 ps
==========  ======================================================  =======

Skew is at most 80 ps within each domain and between launch and capture flops of every core-carrier crossing.
All ten macros hang on the core tree behind their own clock gates, balanced with the flops that talk to them.

The tree is built in three steps.
Before the tree, ``flow/clock_tree.tcl`` splits every storage clock gate and then each carrier gate into copies with the same clock, enable and test enable, each placed at the centre of a compact group of loads that it drives directly.
A group holds at most 24 register clock pins (16 for a carrier gate), a gate's clock pin counting as five, within 16 um of half perimeter.
The carrier clocks are defined on every copy of their gate, so each carrier is still one clock behind one logical gate, entered in the carrier's region.
A BUFx24 beside the pin drives the root net, because the port's driver could not drive the 150 um to the centre of the registers.
The tree builder then builds the tree from that root down to the clock pins of the gates and the free registers, with no subtree below any gate, so that a gated register sits one gate below the tree where a free register sits one buffer below it.
The bottom bank row has its pins on the south side, so its gates and many carrier B registers are placed in the strip between those banks and the die edge. The loads in that strip take a second root net, ``clk_core_south``, driven from beside the pin, since the main tree could reach them only across the banks (run r11: a long-wire buffer, up to 50 ps over the other leaves, and carB skew of 95 ps).
The builder builds both trees, and a line of delay buffers ahead of the strip's driver brings its registers to the main tree's mean arrival in each domain.
Carrier registers behind a storage gate sit one gate deeper still.
After the tree, ``flow/clock_balance.tcl`` puts delay buffers ahead of the registers of each leaf net that is clocked before 315 ps, which lifts the free registers to the gated ones.
Tree nets between tree cells are routed on M5 to M7.

Resets
------

All resets are synchronous.

==============================  ==============================================================
Reset                           Effect
==============================  ==============================================================
``rst_core_n``                  Core, carA and carB. Every port of the block is idle, banks and
                                weights are empty, and the committed configuration returns to
                                its reset values.
``apb_presetn``                 pclk domain only. The shadow registers return to their reset
                                values. The committed configuration, traffic and carrier state
                                are kept.
Carrier soft reset (A or B)     That carrier's FIFO (both sides), pipeline, staging (both sides)
                                and filling block, whose pages return. Complete blocks already
                                queued still drain. Weights, committed configuration and the
                                other carrier are kept.
==============================  ==============================================================

A carrier reset is generated in core from the synchronized ``SOFT_RESET`` bit.
It lasts 12 core cycles, during which the carrier gate is open, and clears both sides of the carrier's FIFOs in the same core cycle.
The carrier's ``re_x_ready`` is low during the carrier's soft reset and for one core cycle after it, 13 core cycles in all.
After the reset the write side discards REs until the next first-of-slot.

Test
----

The block has full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), stitched by location after placement.
In shift mode the core and carrier flops shift on ``clk_core`` through open gates, and the pclk flops shift on ``apb_pclk`` on chains of their own, so no chain mixes clocks and no lock-up latch is needed.
Scan flops are ``SDFH*``, which have only QN, so chains invert.
The scan ports stand in the RTL, with ``scan_out`` driven low until insertion.
Each chain ends in an AND gate with ``test_mode``, so ``scan_out`` is low in functional mode and known after reset, whether or not the chain's last register has a reset (DR17).

Floorplan
---------

The outline is a rectangle whose height is 1.5 times its width, sized for 52% utilization of cells and macros at the first synthesis.
The floorplan hook derives it from the synthesized netlist: with 15,435 um2 of cells and 14,045 um2 for the ten macros (each 16.72 by 84.0 um), 52% gives a core of 56,755 um2, that is 194.5 by 291.9 um (run r04).
The 291.9 um height holds the two bank rows of 84 um with the drain's channel between them, and the 194.5 um width holds four macro columns in the east half with 20.16 um pin channels between the mirrored pairs.

=============  ====================================================================
Region         Contents
=============  ====================================================================
West edge      RE A pins in the north third, weight load in the middle, RE B in the
               south third
North-west     Carrier A pipeline and weight SRAM A
South-west     Carrier B pipeline and weight SRAM B, mirrored
East half      Bank array in two rows of four, mirrored pairs with their pin edges
               facing a shared channel
East strip     Drain select, output buffer, decoder queue pins in the middle third
South edge     APB and test pins, ``clk_core`` at the middle
=============  ====================================================================

Signal routing uses M1 to M7.
The power grid has M1 rails, M5 and M6 straps, macro grids over each SRAM, and M7 to M9 straps with block pins on M9.

Budgets
-------

The core period is 909 ps with 27.3 ps setup uncertainty and 5% OCV.
The SRAM read takes 218 ps, or 240 ps with the 10% derate of its typical-only view (which also raises its setup and hold times by 10%), which leaves about 590 ps for the bank select and the wire to the east register.
The RE and weight inputs are registered near their pins, leaving about 500 ps and 410 ps after the input delay.
``dq_ready`` reaches the output register's enable with about 450 ps after its 410 ps input delay.

====================  =============================================  =======================================
Figure                Limit                                          Measured by
====================  =============================================  =======================================
Cells                 at most 150,000 at synthesis                   signoff size
SLVT share            at most 28% of cells                           own script
Insertion delay       core 350 ps, carA and carB 420 ps              own script
Skew                  80 ps in each domain and at crossings          own script
IR drop               3% per rail, 2.0 mW added to every macro       signoff ir
Throughput            1.0 layer-symbol per carrier cycle each with   bench figures demap_rate_a and _b
                      code blocks of eight layer-symbols or more
Signal layers         M1 to M7                                       signoff routing
====================  =============================================  =======================================

The bench measures each carrier's rate at its RE input while the FIFO is full, where an RE is accepted exactly when the equalizer takes one.
The figure is the count of layer-symbols accepted after the window's first RE, divided by the carrier cycles elapsed, printed with six decimals and rounded down.
An even rate over a window does not show that the carrier's edges are evenly spaced, so in the longest one-layer slot of each carrier in the runs ``deinterleave`` and ``config`` the bench also checks that the REs from the slot's 65th to its last are taken exactly one carrier cycle apart (doc/interface.rst, RE input).

Size
----

The final database of run r18 (release 1.2) holds 125,217 logic cells, 20,727 of them registers, and ten tie cells, with ``EQ_CMULT`` = 2, the lowest value that meets the throughput.
The requirements estimated the block at about 50,000 cells.
The staging units, the bank controller, the equalizers and the demappers hold seven tenths of the logic cells, and the cells that the flow inserted (clock gate copies, clock tree, balance, hold, port and repair buffers, and scan output gates) are 18,657 of them.

=========================  ===========  =========
Unit                             Cells  Registers
=========================  ===========  =========
u_apb_regs                       1,776        480
u_bank_ctrl                     17,652      3,947
u_cb_arbiter                       180         15
u_clock_reset                       67         18
u_demapper_a                     7,321        381
u_demapper_b                     7,310        381
u_descrambler_a                  1,550        201
u_descrambler_b                  1,558        201
u_drain                          6,249      1,222
u_equalizer_a                   11,963        864
u_equalizer_b                   12,095        864
u_re_fifo_a                      1,830        766
u_re_fifo_b                      1,769        766
u_staging_a                     16,384      4,885
u_staging_b                     16,009      4,885
u_weight_ctrl                    2,791        851
shared                              56          0
clock gate copies                4,212          0
clock tree buffers                 789          0
clock balance buffers              814          0
scan output gates                   16          0
port buffers                       557          0
hold buffers                     5,260          0
repair buffers and clones        7,009          0
Logic cells, total             125,217     20,727
tie cells                           10          0
Cells, total                   125,227     20,727
=========================  ===========  =========

Registers are counted in the unit that their names carry, and cells that the flow inserted are counted by kind in rows of their own.
A combinational cell is counted in the unit that owns most of the register and macro inputs that it reaches before the first register or macro (or, when it reaches only output ports, most of the registers that drive it), and in the shared row on a tie or when it reaches neither.
The cell total equals the placed cell count of run r18's sign-off (125,227).
Taps (7,975), fill (74,524) and decap (90,477) are placed as well but are not counted, because the netlist leaves them out, and the ten macros (eight in ``u_bank_ctrl``, two in ``u_weight_ctrl``) are not cells of the table.
Synthesis of the same run gave 115,474 cells.
The table is written by ``scripts/report_units.py`` from the netlist that ``make views`` writes from run r18's final database (``6_final.odb``), and the counts of taps, fill and decap are those of ``scripts/report_cells.tcl`` on that database.

Unit interfaces
---------------

These port lists are fixed, and ``_x`` stands for ``_a`` or ``_b``.
Within a carrier the stages pass items with ``valid`` and ``ready``.
An item is a layer-symbol (``sym`` = 1) or a data-less token (``sym`` = 0), and carries ``first`` (first item of a slot), ``end`` (the slot ends after it) and ``parity`` (slot set).

RTL conventions
~~~~~~~~~~~~~~~

The RTL is Verilog-2005, one module per file named after the module, with one statement per line.
It has no initial blocks, system tasks, ``ifdef``, ``translate_off``, latches or ``include``.
Every reset is synchronous and active high inside the block (``rst_core``, ``car_rst``).
``car_rst_x`` is one core register that already includes ``rst_core``.
It resets the carrier's registers in the carrier domain and that carrier's core-side registers (FIFO write sides, page reservations), so both sides clear in the same core cycle.
Kit cells appear only in the wrappers: ``kd_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``), ``kd_sram_256x128`` (``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[127:0]``, ``read_data[127:0]``) and ``kd_sync`` (``clk``, ``rst``, ``d``, ``q``, a two-flop synchronizer).
The SRAM is clocked only when ``enable`` is 1, so ``read_data`` holds its last read until the next access, and read data appears 218 ps after the clock edge of the access.

Every path between a core register and a carrier register is timed at one core period (909 ps), although carA's period is 1,818 ps and carB's 3,636 ps, so those paths are kept register to register or nearly.
Values that cross between core and a carrier are binary pointers, counters, toggles and held levels, so each side may sample them at any of its own edges.
A carrier edge always coincides with a core edge, and carrier registers see core registers that changed up to one core cycle before.
A pulse of one core cycle is never passed from core to a carrier.

Ports by unit
~~~~~~~~~~~~~

- kd_clock_reset: in clk_core, rst_core_n, test_mode, act_a, act_b, srst_req_a, srst_req_b; out rst_core, car_rst_a, car_rst_b, car_rst_next_a, car_rst_next_b (the D inputs of the car_rst_x registers: the values car_rst_x takes at the next core edge), clk_car_a, clk_car_b, srst_ack_a, srst_ack_b, active_a, active_b.
- kd_re_fifo (u_re_fifo_a/_b): in clk_core, clk_car, rst_core, car_rst, car_rst_next (car_rst_next_x, which loads the re_ready register low one core cycle ahead of car_rst, so that re_ready is low in every core cycle of car_rst), re_valid, re_data[79:0]; out re_ready; out fifo_valid, fifo_data[79:0]; in fifo_ready (carrier side, pop); out not_empty (core), last_written (core pulse: an entry with bit 79 was written), last_dropped (core pulse: a last-of-slot RE of a slot that a carrier reset interrupted was discarded at the write side).
- kd_weight_ctrl (u_weight_ctrl): in clk_core, rst_core, car_rst_a, car_rst_b, wl_valid, wl_carrier, wl_first, wl_addr[7:0], wl_data[127:0]; out wl_ready; per carrier x: in wt_x_req (toggle), wt_x_row[7:0] (held), wt_x_pass (toggle); out wt_x_ack (toggle), wt_x_data[127:0] (held); in last_written_x, last_dropped_x; out slot_open_x. Contains u_weight_a and u_weight_b (kd_sram_256x128).
- kd_equalizer (u_equalizer_a/_b, carrier clock): in clk_car, car_rst, fifo_valid, fifo_data[79:0]; out fifo_ready; in cfg_qm[1:0], cfg_layers, cfg_cinit[30:0], cfg_cb_count[6:0], cfg_e_small[13:0], cfg_e_large[13:0], cfg_n_small[6:0] (committed set, core registers); out set0_qm[1:0], set0_layers, set0_cinit[30:0], set0_cb_count[6:0], set0_e_small[13:0], set0_e_large[13:0], set0_n_small[6:0] and the same set1_*; out wt_req, wt_row[7:0], wt_pass; in wt_ack, wt_data[127:0]; in down_holds[1:0] (bit p: a later stage still holds an item or an unfinished block of slot parity p); out eq_valid, eq_sym, eq_first, eq_end, eq_parity, eq_i[15:0], eq_q[15:0], eq_scale[15:0]; in eq_ready; out busy.
- kd_demapper (u_demapper_a/_b): in clk_car, car_rst, eq_valid, eq_sym, eq_first, eq_end, eq_parity, eq_i[15:0], eq_q[15:0], eq_scale[15:0], set0_qm[1:0], set1_qm[1:0]; out eq_ready; out dm_valid, dm_sym, dm_first, dm_end, dm_parity, dm_llr[63:0] (LLR i in bits 8i+7:8i, lanes >= Qm zero); in dm_ready; out holds[1:0], busy.
- kd_descrambler (u_descrambler_a/_b): in clk_car, car_rst, dm_* as above, set0_qm, set1_qm, set0_cinit[30:0], set1_cinit[30:0]; out dm_ready; out ds_valid, ds_sym, ds_first, ds_end, ds_parity, ds_llr[63:0]; in ds_ready; out holds[1:0], busy.
- kd_staging (u_staging_a/_b): in clk_car, clk_core, car_rst, ds_* as above, set0_qm, set0_cb_count, set0_e_small, set0_e_large, set0_n_small and the same set1_*; out ds_ready; core side out st_valid, st_word[127:0], st_index[9:0], st_last, st_drop, st_cb[6:0], st_words[9:0], st_pages[5:0], st_tail[4:0], st_parity; in st_ready; out holds[1:0], busy (carrier side), not_empty (core side), discarded_count[15:0], dropped_count[15:0] (carrier registers, cleared by car_rst). An entry with st_drop = 1 carries no word: it says the carrier's filling block is dropped (short slot).
- kd_bank_ctrl (u_bank_ctrl): in clk_core, rst_core, car_rst_a, car_rst_b, st_a_* and st_b_* (same fields as the staging outputs; out st_a_ready, st_b_ready); out cmp_a_valid, cmp_a_desc[1:0], cmp_b_valid, cmp_b_desc[1:0]; descriptor view out desc_pages[1119:0] (descriptor d, page slot k at bits 7*(40*d+k)+6 : 7*(40*d+k)), desc_words[39:0] (10 bits per descriptor), desc_tail[19:0] (5), desc_cb[27:0] (7), desc_carrier[3:0], desc_parity[3:0]; in rd_enable, rd_bank[2:0], rd_row[7:0] (the drain's request register, straight to the bank pins, drain first); out bank_rdata[1023:0] (bank n at bits 128n+127:128n); in free_valid, free_page[6:0], release_valid, release_desc[1:0]; out free_pages[7:0]. Contains u_bank_0 .. u_bank_7 (kd_sram_256x128), reached as u_bank_ctrl.u_bank_N.
- kd_cb_arbiter (u_cb_arbiter): in clk_core, rst_core, cmp_a_valid, cmp_a_desc[1:0], cmp_b_valid, cmp_b_desc[1:0], q_pop; out q_valid, q_desc[1:0], queued[2:0].
- kd_drain (u_drain): in clk_core, rst_core, car_rst_a, car_rst_b, q_valid, q_desc[1:0], desc_* (as above), bank_rdata[1023:0], dq_ready; out q_pop, rd_enable, rd_bank[2:0], rd_row[7:0], free_valid, free_page[6:0], release_valid, release_desc[1:0], dq_valid, dq_llr[127:0], dq_tag[15:0], blocks_a[15:0], blocks_b[15:0] (blocks whose last beat has left, cleared by that carrier's reset).
- kd_apb_regs (u_apb_regs): in apb_pclk, apb_presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0], apb_pstrb[3:0], apb_pprot[2:0]; out apb_prdata[31:0], apb_pready, apb_pslverr; in clk_core, rst_core; out cfg_x_qm[1:0], cfg_x_layers, cfg_x_cinit[30:0], cfg_x_cb_count[6:0], cfg_x_e_small[13:0], cfg_x_e_large[13:0], cfg_x_n_small[6:0] (committed sets, core registers); out srst_req_a, srst_req_b (core-side synchronized levels); in srst_ack_a, srst_ack_b (core levels); status in (core or carrier registers, sampled into a core snapshot): blocks_a[15:0], blocks_b[15:0], discarded_a[15:0], dropped_a[15:0], discarded_b[15:0], dropped_b[15:0], free_pages[7:0], active_a, active_b, in_reset_a (= car_rst_a), in_reset_b, queued[2:0].
- kahala_demap (top): ports exactly as doc/interface.rst, plus wiring above; act_x = fifo not_empty | equalizer busy | demapper busy | descrambler busy | staging busy; down_holds_x = demapper holds | descrambler holds | staging holds; scan_out = 16'b0 in the RTL; scan_en and scan_in unread in the RTL.
