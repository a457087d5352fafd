Run r16: ECO swap report and the views of release 1.0.1 on run r15's database
==============================================================================

Run r16 reran the ECO stage of run r15 with the corrected swap report (commit e260f86) and built the hand-off views of release 1.0.1 from the result, in r15's clone and build folder, after the clone had taken main up to commit 53b072b.
It made no new layout: the final stage's DEF, netlist and SDC came out byte for byte as r15's, and the SPEF differs only in its date line.

The swap session's setup figure
-------------------------------

Run r15's hold swap session at FF printed a setup worst of -504.3 ps after its four swaps, with no endpoint below 0 ps, where a fresh session of the same database read +219.0 ps::

   [INFO FLW-0950] func at FF, after 4 swaps: hold worst 6.6 ps (0 endpoints below 0, 0 below 5 ps), setup worst -504.3 ps (0 below 0)

The smallest sessions that show the cause, each on r15's database before the hold step (``5_6_eco_vt_slew_func_SS.odb``) with the FF libraries, the routed SPEF and the functional constraints:

- The four swaps made by ``replace_cell`` alone, with the tool's worst slack (``sta::worst_slack_cmd``) read after each, gave +219.0 ps after every swap.
- The hold step itself, unchanged, printed -504.3 ps after its swaps, and in the same session ``report_checks`` and ``find_timing_paths`` gave +219.0 ps as the worst path (``u_drain.buffer_count[1]``). The figure stayed at -504.3 ps when read again.
- The hold step with the worst slack read before and after every swap printed +219.0 ps at the end.

The running worst slack is therefore stale when several swaps are made between two of its reads, and path enumeration in the same session is not. The swap guard reads ``get_property slack_max`` on pins. Its eight reads in r15's session were compared with fresh sessions that made the same swaps before reading, and every one agreed to 0.001 ps:

==============  ===============  ===========  ==============
Pin             Swaps before it  In session   Fresh session
==============  ===============  ===========  ==============
``_137192_/Y``  0                445.843 ps   445.843 ps
``_137191_/Y``  0                445.843 ps   445.843 ps
``place15702/Y`` 0               686.283 ps   686.283 ps
``_138110_/Y``  1                330.928 ps   330.928 ps
``_138109_/Y``  1                421.272 ps   421.272 ps
``place13448/Y`` 2               608.789 ps   608.789 ps
``_137192_/Y``  3                445.843 ps   445.843 ps
``_137191_/Y``  3                445.843 ps   445.843 ps
==============  ===============  ===========  ==============

So the guard read true figures and made the same decisions that a fresh session would have made. ``sta::network_changed``, tried as a full update, left every slack infinite and was not used.
Commit e260f86 takes the printed worst slack from the worst path of each group instead. The release's other ECO scripts (``flow/eco_hold.tcl``, ``flow/eco_setup.tcl``) still print the tool's running worst slack in their report lines, which decide nothing, and were left as they are.

The ECO stage rerun with the corrected script made the same swaps as r15 in every session (none for slew, four for hold in func mode at FF, ten for setup in func mode at SS), and the hold session now prints::

   [INFO FLW-0950] func at FF, after 4 swaps: hold worst 6.6 ps (0 endpoints below 0, 0 below 5 ps), setup worst 219.0 ps (0 below 0)

The four checks passed with no slew or capacitance violation.

Views
-----

``make views`` wrote every view of release 1.0.1 from the rerun's final database: the abstract over the whole die, the netlists, three SPEF files, six timing views (no register without a clock edge), and the plain hand-off SDC of each mode (36 commands in shift mode).
``make check-views`` was stopped in its first minutes to give the ECO's detailed route the memory, and ran in full at commit 802de1f (about 13 minutes at two jobs of four threads). Every check passed and every wrong input was rejected on its comparison:

=========================================  ==============================================================================
Check                                      Result
=========================================  ==============================================================================
timing views against flat timing           1,056 port checks (func) and 1,114 (shift) within tolerance at SS and FF, and within the margin column against derated flat timing
wrong views (one SDC, two corners)         rejected: 1,048 and 525 of 1,056 checks over tolerance (43 and 182 over the margin)
margin column set to 0 ps                  rejected
hand-off SDC against the project's SDC     86,787 slacks (func) and 128,273 (shift) within 0.568 to 1.489 ps at SS and FF
``wl_ready`` budget moved by 10 ps         rejected on that one slack (``FAIL check_handoff_sdc: 1 slacks ... in func at SS``)
abstract against the die                   ``PASS check_abstract: every used layer (23) is obstruction or pin over the whole die``
release 1.0's abstract                     rejected: 23 of 23 layers open over part of the die
pin moved off its edge                     rejected
=========================================  ==============================================================================

What went wrong
---------------

A ``make eco`` from the main checkout on r15's build folder started the flow again at the floorplan, because the stage sums hold the absolute path of the previous stage's sum and r15's were written from its clone.
It was stopped during global placement. The floorplan stage's databases and the first two steps of global placement had been written again by the same scripts from the same inputs, and the floorplan stamp then held the checkout's path.
The stamp was set back to the sum that r15's clone computes (the same hashes, its own path), and the stamp dates were put back in stage order, which also had to be done for the ECO and final sums, whose content had changed.
The rerun then started at the ECO stage. No later stage's database was touched, and the rerun's final files equal r15's.
