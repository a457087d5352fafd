r07: full run on the tree of r05, stopped at the tree stage
===========================================================

``make signoff`` was started from a clean clone of commit b2eccf1 in an empty build folder, at eight threads, to reach routing and sign-off with the tree settings of r05 while the own clock script was written.
Synthesis, floorplan and placement ran as in r04 (22:00 to 22:48).

The timing repair after the tree could not close setup against the skew of that tree:

::

    [INFO RSZ-0094] Found 6585 endpoints with setup violations.
        final |       4 |     257 |       42 |     22 |     0 |    +0.0% | -223.308 |   -44415.2 |  -292140.1 |   4703 | u_apb_regs.u_commit_ack_sync_a.stage2_q$_SDFF_PP0_/SE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 32291 endpoints with hold violations.

Hold repair then worked through the 32,291 endpoints, most of them scan-enable pins whose clock came up to 250 ps after the tree's mean, and stood at a worst hold slack of -415 ps after 11,340 iterations.
The run was stopped there, 70 minutes into the tree stage, because run r08 with the own tree of r06 had started from a clean clone and needed the cores.
Nothing after the tree stage ran: no routing, GDS or sign-off.

=========================  =====================
Figure                     After the tree (r07)
=========================  =====================
Setup WNS, SS              -223 ps
Setup TNS, SS              -44,415 ps
Setup violating endpoints  4,703
Hold violating endpoints   32,291 before repair
=========================  =====================
