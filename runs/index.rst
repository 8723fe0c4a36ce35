Runs
====

One row a run that decided something. Slack is at SS in the functional mode,
from placement parasitics until the block is routed. Area is the standard-cell
area without macros. Overflow and DRC need a routed block and read "n/r"
(not reached) before it. DRC is the router's count, with the sign-off deck's
markers in parentheses. From r05 on, slack is after extraction and hold is at
the worst corner.

=====  =======  ================  =========  ==========  =========  ========  =========  =========  ======  ==========================
Run    Commit   Stage reached     WNS (ps)   TNS (ps)    Hold (ps)  Overflow  DRC        Area um2   Cells   Record
=====  =======  ================  =========  ==========  =========  ========  =========  =========  ======  ==========================
r01    f2f7330  synthesis         n/r        n/r         n/r        n/r       n/r        ~7,900     63,877  r01_first_synthesis.rst
r02    f2f7330  detailed place    -59.9      -1750.5     17.5       n/r       n/r        8,968.7    72,298  r02_trial_placement.rst
r03    f3609e6  detailed place    +7.5       0.0         17.5       n/r       n/r        8,905.7    71,295  r03_rtl_timing_fixes.rst
r04    378e403  detailed place    +27.9      0.0         17.5       n/r       n/r        8,905.7    71,295  r04_committed_placement.rst
r05    ad9d3b7  GDS, sign-off     +28.2      0.0         7.0        0         0 (138)    9,562.7    70,462  r05_first_full_pass.rst
r06    e97fcba  ECO, stopped      n/r        n/r         n/r        0         623        9,562.7    70,462  r06_clock_slew_eco.rst
r07    cbf053b  GDS, sign-off     +11.6      0.0         3.9        0         0 (0)      9,639.0    71,181  r07_second_pass.rst
r08    c25336b  clock tree        +10.1      0.0         6.8        n/r       n/r        n/r        n/r     r08_clock_tree_trial.rst
r09    f21f505  GDS, sign-off     +18.7      0.0         10.1       0         0 (0)      9,241.9    68,178  r09_closing_pass.rst
r10    2883ee3  GDS, sign-off     +20.4      0.0         5.5        0         0 (0)      9,220.3    67,974  r10_closing_pass.rst
r11    823cf19  GDS, sign-off     +10.2      0.0         8.0        0         0 (0)      9,222.2    68,010  r11_closing_pass.rst
r12    aeb01fa  hand-off views    +10.2      0.0         8.0        0         0 (0)      9,222.2    68,010  r12_handoff_models.rst
r13    781184d  GDS, sign-off     +7.9       0.0         7.5        0         0 (0)      9,053.3    66,742  r13_error_crossing.rst
r14    dfdd6f9  GDS, ECO, views   +6.7       0.0         7.4        0         0 (0)      9,025.3    66,463  r14_wire_rc_eco.rst
r15    d1cc362  GDS, ECO, views   +5.2       0.0         1.5        0         0 (0)      9,008.6    66,258  r15_margins_cfg_tree.rst
r16    8f1253f  ECO, sign-off     +5.2       0.0         8.3        0         0 (0)      9,008.7    66,259  r16_eco_hold.rst
r17    8c5e56a  GDS, ECO, views   +6.9       0.0         9.4        0         0 (0)      9,060.7    66,667  r17_core_reset_errors.rst
=====  =======  ================  =========  ==========  =========  ========  =========  =========  ======  ==========================

Run r12 rebuilt r11's database bit for bit on a new machine and changed the hand-off
views alone, so its figures are r11's. Run r13 carries the error crossing's change and
Booth multipliers, at 12 threads; a run of the change without the Booth
multipliers was stopped at the tree stage (-43.9 ps) and is described in its
record. Run r14 carries the recentred wire RC table and the ECO stage's setup
repair; its flow ran at 99efa24, its ECO stage at bc18a10 and its hand-off
views at dfdd6f9, the stages in between redone by the digest of their inputs,
and before the ECO stage's repair it missed setup by 0.5 ps. Run r15 carries
the placement stage's 40 ps margin and the ``cfg_clk`` tree's ``BUFx16f``
upper levels; it reused r14's synthesis, floorplan and global placement by
the digest of their inputs, missed setup by 12.1 ps before the ECO stage and
was not released. Run r16 is r15's routed block through the ECO stage again,
now on sign-off's constraints with hold repair; it has no hand-off views.
Run r17 is the whole flow again for the RTL whose core-reset flag clears the
error crossing's control side, with M6's recentred table factor. It is the
hand-off of release 1.5.
