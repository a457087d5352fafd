kahala-demap interface
======================

This is what is seen at the ports and registers of ``kahala_demap``.
Every output is driven straight from a register.
Every interface but APB4 and test is on the core clock, with a transfer on each rising edge of ``clk_core`` where ``valid`` and ``ready`` are both high.
No port accepts a transfer while the logic behind it is in reset: its ``ready`` is low.

Ports
-----

==================  =====  ======  ======  ===========================================================
Port                Dir    Width   Clock   Description
==================  =====  ======  ======  ===========================================================
``clk_core``        in     1       --      core clock, 909 ps
``rst_core_n``      in     1       core    synchronous reset of core, carA and carB, active low
``re_a_valid``      in     1       core    RE of carrier A offered
``re_a_ready``      out    1       core    carrier A takes an RE
``re_a_data``       in     80      core    RE of carrier A, fields below
``re_b_valid``      in     1       core    RE of carrier B offered
``re_b_ready``      out    1       core    carrier B takes an RE
``re_b_data``       in     80      core    RE of carrier B
``wl_valid``        in     1       core    weight row offered
``wl_ready``        out    1       core    weight row taken
``wl_carrier``      in     1       core    0 for carrier A, 1 for carrier B
``wl_first``        in     1       core    first row of the carrier's slot
``wl_addr``         in     8       core    row, PRB index / 2
``wl_data``         in     128     core    weights and SINR scales, fields below
``dq_valid``        out    1       core    decoder queue beat offered
``dq_ready``        in     1       core    decoder takes the beat
``dq_llr``          out    128     core    16 LLRs, lane k in bits 8k+7 to 8k, two's complement
``dq_tag``          out    16      core    beat tag, fields below
``apb_pclk``        in     1       --      APB clock, 10 ns
``apb_presetn``     in     1       pclk    synchronous reset of the APB domain, active low
``apb_psel``        in     1       pclk    APB4
``apb_penable``     in     1       pclk    APB4
``apb_pwrite``      in     1       pclk    APB4
``apb_paddr``       in     12      pclk    byte address, bits 1 to 0 ignored
``apb_pwdata``      in     32      pclk    APB4
``apb_pstrb``       in     4       pclk    byte strobes of a write
``apb_pprot``       in     3       pclk    ignored
``apb_prdata``      out    32      pclk    APB4
``apb_pready``      out    1       pclk    APB4, low for wait states
``apb_pslverr``     out    1       pclk    APB4, error with the last cycle of a transfer
``test_mode``       in     1       --      0 in functional mode, 1 in shift mode
``scan_en``         in     1       scan    shift enable
``scan_in``         in     16      scan    chain inputs
``scan_out``        out    16      scan    chain outputs, inverted data (low in the RTL)
==================  =====  ======  ======  ===========================================================

RE input
--------

==========  ==============================================
Bits        Field
==========  ==============================================
15:0        antenna 0 I, signed
31:16       antenna 0 Q, signed
47:32       antenna 1 I, signed
63:48       antenna 1 Q, signed
72:64       PRB index, 0 to 272 (A) or 0 to 269 (B)
76:73       OFDM symbol index, 0 to 13
77          DMRS
78          first RE of the slot
79          last RE of the slot
==========  ==============================================

REs of a slot are sent in symbol order and, within a symbol, in ascending PRB order.
A DMRS RE without a slot flag is taken and dropped, and one with a flag is taken as a marker that produces no LLR.
Between slots, that is after any reset and after a last-of-slot RE, REs are taken and discarded until one carries the first-of-slot flag.
After a carrier soft reset, the last-of-slot flag of a discarded RE still closes the weights of the slot that the reset interrupted.
After ``rst_core_n``, which empties the weights, it has no effect.
``re_x_ready`` is low during ``rst_core_n``, and during the carrier's soft reset and for one core cycle after it, 13 core cycles in all.

Once a carrier's FIFO is full, an RE is taken exactly when the carrier's equalizer takes one.
The equalizer takes an RE on every carrier cycle in a one-layer slot and on every second carrier cycle in a two-layer slot, unless a later stage holds it (a weight row not yet loaded, no free page or block descriptor, or a stalled decoder queue).
With REs of a slot offered on every core cycle and nothing holding the equalizer, carrier A therefore takes an RE exactly every 2 core cycles in a one-layer slot and every 4 in a two-layer slot, and carrier B every 4 and every 8.
At ``EQ_CMULT`` = 1 (kahala-demap specification, Equalizer) the equalizer takes an RE half as often, so each of these spacings doubles.

Weight load
-----------

==========  ======================================================
Bits        Field
==========  ======================================================
23:0        w00, layer 0 antenna 0 (I in 11:0, Q in 23:12), signed
47:24       w01, layer 0 antenna 1
71:48       w10, layer 1 antenna 0
95:72       w11, layer 1 antenna 1
111:96      SINR scale of layer 0, unsigned
127:112     SINR scale of layer 1, unsigned
==========  ======================================================

The estimator sends a slot's rows for a carrier with ``wl_first`` high on the first of them.
That row is taken into the port register and held there while the carrier's previous slot is still open, that is until its last-of-slot RE has passed the weight fetch or been discarded.
``wl_ready`` is low for the rows behind it, for either carrier, because loads are taken in order.
A row sent with ``wl_first`` low while no slot of that carrier is open is taken and discarded.
An RE waits at the weight fetch until its row has been loaded in the open slot.
A DMRS marker does not wait.
``wl_ready`` is low during ``rst_core_n``, while a load is held, and for single core cycles in which a load waits behind an equalizer read.
It stays high through a carrier soft reset.
``rst_core_n`` discards every row taken before it, a held first row included, so after it the estimator sends each slot's rows from its first row.

Decoder queue
-------------

The queue takes one beat per core cycle.
A block's words leave in order, word 0 first, and the blocks leave in the order in which they completed.
When blocks of both carriers complete in one core cycle, carrier A's goes first.
The last word is padded with zeros beyond the block's E LLRs.

========  ====================================================
Bits      Field
========  ====================================================
0         carrier, 0 for A and 1 for B
1         first beat of the block
2         last beat of the block
7:3       valid LLRs in the beat, 1 to 16
14:8      code-block index within the slot
15        slot parity, which alternates from slot to slot and is 0 for the first slot after ``rst_core_n`` or the carrier's soft reset
========  ====================================================

``dq_valid``, ``dq_llr`` and ``dq_tag`` hold while ``dq_ready`` is low.
``dq_ready`` may fall at any time, with reads in flight; no beat is lost or repeated.
The read latency from the drain's request to ``dq_valid`` is three core cycles.

APB4 registers
--------------

The register file is on ``apb_pclk``.
Carrier A's registers start at 0x000 and carrier B's at 0x040.
A write to a shadow register takes no wait state, except while its carrier's commit is pending, when ``apb_pready`` stays low until the commit has been taken in core.
A read of a status register waits a few pclk cycles for a snapshot from core.
An access to an unmapped address, or a write to a read-only register, completes with ``apb_pslverr`` high and changes nothing.
Byte strobes apply to every writable register.

========  ============  ======  ===========================================================
Offset    Name          Access  Fields
========  ============  ======  ===========================================================
+0x00     CTRL          RW      bit 0 COMMIT: writing 1 commits the shadow set, reads 1 until
                                it is taken in core. bit 1 SOFT_RESET: writing 1 resets the
                                carrier, reads 1 until the reset has ended. Writing both bits
                                commits the shadow set and then resets the carrier
+0x04     MOD           RW      bits 1:0 QM (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM), bit 8 LAYERS
                                (0 one layer, 1 two layers)
+0x08     CINIT         RW      bits 30:0 c_init
+0x0C     CB_SIZE       RW      bits 13:0 E_SMALL, bits 29:16 E_LARGE
+0x10     CB_COUNT      RW      bits 6:0 CB_COUNT, bits 22:16 N_SMALL
+0x20     BLOCKS        RO      bits 15:0 code blocks queued to the decoder since reset, wraps
                                at 16 bits
+0x24     ERRORS        RO      bits 15:0 layer-symbols discarded beyond the slot's blocks,
                                bits 31:16 blocks dropped at a short slot's end, each field
                                stops at 65,535
========  ============  ======  ===========================================================

========  ============  ======  ===========================================================
Address   Name          Access  Fields
========  ============  ======  ===========================================================
0x080     ID            RO      0x4B440100
0x084     STATUS        RO      bits 7:0 free pages, bit 8 carrier A clock enabled, bit 9
                                carrier B clock enabled, bit 10 carrier A in reset, bit 11
                                carrier B in reset, bits 14:12 blocks queued or draining
========  ============  ======  ===========================================================

Shadow and CTRL registers reset to zero with ``apb_presetn``.
The committed set resets with ``rst_core_n`` to QPSK, one layer, c_init 0, ``CB_COUNT`` 1, ``E_SMALL`` and ``E_LARGE`` 2 and ``N_SMALL`` 0.
The status counters reset with ``rst_core_n``, and a carrier's counters also with its soft reset.

Requests that meet
------------------

==============================================================  ===============================================================
Case                                                            Outcome
==============================================================  ===============================================================
Weight load and equalizer read on one weight SRAM               The read goes first. The load waits one core cycle, and ``wl_ready`` can be low for that cycle.
Load for a carrier whose previous slot is open (``wl_first``)   Held in the port register, with every load behind it held at the port, until that slot closes.
Load for a carrier in soft reset                                Taken as usual. Row bits and the slot flag survive the reset.
A and B staging writes and a drain read on one bank             Drain read first, then carrier A, then carrier B.
Two blocks complete in one core cycle                           Carrier A's block is queued first.
Both carriers admit a block in one core cycle                   Carrier A reserves first, then B against what is left.
APB write to a carrier's registers while its commit is pending  ``apb_pready`` low until the commit is taken, then written.
Commit while the carrier takes a set at first-of-slot           The carrier gets either the whole old or the whole new set.
``dq_ready`` falls with reads in flight                         The output buffer holds them; beats leave once, in order.
``rst_core_n`` during an APB commit or soft-reset request       The request is carried out after the reset.
``apb_presetn`` during a pending commit                         The commit is abandoned or completed whole, never in part.
Soft reset of a carrier while its block drains                  The drain completes; only the filling block is dropped.
==============================================================  ===============================================================
