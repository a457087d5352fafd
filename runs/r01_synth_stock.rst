r01: first synthesis of the full design
=======================================

The whole RTL (both carriers, eight banks, two weight SRAMs, drain, APB) was synthesized with the stock ORFS synthesis script at the slow corner, LVT first, with an empty adder map.

=====================  ===========
Figure                 Value
=====================  ===========
Cells                  144,028
Buffers and ties       11,687
Flip-flops             19,538
Area (with macros)     31,535 um2
Macro area             14,045 um2
=====================  ===========

The count is nearly three times the planned 50,000 and close to the sign-off ceiling of 150,000 logic cells.
The kit has no flop with an enable, so each of the roughly 19,500 registers that hold data (FIFO entries, staging accumulators and fragments, page maps, output buffer) costs a flop and a multiplexer, which ABC builds from two or three cells.
The equalizers' sixteen 12 by 16 multipliers and the staging's merge and read multiplexers make up most of the rest.

Fix that followed: registers that share an enable in groups of eight or more are clock-gated in synthesis (r02).
The RTL tree of this run was the working tree at commit 92d6ce3, before the bank controller's last edits.
