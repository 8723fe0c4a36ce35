r17: core reset without error bits, and M6's table recentred
============================================================

This run is ``make flow-eco NUM_CORES=12`` at commit 8c5e56a on a clean
clone with an empty build folder, so every stage from synthesis on ran. In
the same clone, pulled to commit a4e231e (documents, sign-off notes and the
two-engine script only), ``signoff run signoff/sce.toml``, ``make handoff``,
``make own-checks`` and the bad inputs ran side by side on the result, and
``make two-engines`` after them. The locked limits were beside the clone.

Change
------

Error crossing
  A core reset cleared the core's error toggles within a ``core_clk`` cycle,
  while the control side's change detector was cleared only through the
  core-reset flag's own synchronizer. Where the toggles' first stage resolved
  one ``cfg_clk`` edge before the flag's, every kind whose toggle stood at 1
  was set in STATUS. The flag, set at once by the pin, now clears the four
  error synchronizers and the detector's previous values asynchronously
  (``sce_sync`` gained ``clear_n``). The bench's ``core_reset_after_errors``
  run and ``make core-reset-errors``, which holds the flag synchronizer's
  first stage through one edge, show it: the RTL of fc9c8de reads STATUS
  0x00000F0C during each of three resets with the flag at the third edge,
  and this RTL reads no error bit at 4.002, 10 and 20 ns. The 12 flip-flops
  are ``DFFASRHQN`` and stay off the scan chains.
M6 table factor
  0.868 to 0.856, the mean of M6's six readings from r09 to r15 (-1.4%)
  (Sokolovite-SCE flow set-up, Wire RC table).

Stages
------

.. code-block:: text

   flow: yosys took 172 s on 12 threads
   flow: global_place took 385 s on 12 threads
   [INFO RSZ-0099] Repairing 2767 out of 2767 (100.00%) violating endpoints...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   flow: place took 186 s on 12 threads
   [INFO RSZ-0046] Found 2424 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 746 hold buffers.
   worst slack max 10.33
   worst slack min 9.41
   flow: cts took 175 s on 12 threads
   [INFO RSZ-0032] Inserted 185 hold buffers.
   worst slack max 7.36
   worst slack min 14.83
   flow: grt took 496 s on 12 threads
   [INFO DRT-0199]   Number of violations = 22179.
   [INFO DRT-0199]   Number of violations = 0.
   flow: route took 1692 s on 12 threads
   flow: final took 247 s on 12 threads
   eco: extracted setup wns 6.9 ps, hold wns 2.8 ps, slew or capacitance miss no
   eco: after repair, before routing: setup wns 6.9 ps, hold wns 9.3 ps
   eco: 1 cells added or resized, 4 nets to route
   flow: eco took 1182 s on 12 threads

The worst slack lines of the tree stage and the global route are margined
(10 ps and 7 ps of setup, 15 ps of hold). The tree stage's hold repair read
2,424 endpoints under its margin, worst on the weight port's entry registers,
and inserted 746 buffers (278 at r15), many of them on input-port paths.

=================  ====================  ===================  ==========================
Stage              Setup at SS           Hold                 Other
=================  ====================  ===================  ==========================
placement          +13.4 ps (r15:        +18.3 ps             71,698 cells with the scan
                   +34.5 ps)                                  ties, 54.3%
clock tree         +9.5 ps               +12.0 ps at FF       66,403 cells, 746 hold
                                                              buffers
global route       +7.36 ps with the     +14.83 ps with the   no overflow, M2 34.13%,
                   margin (corrected     margin               M7 0.19%
                   estimate)
detailed route     n/r                   n/r                  22,179 to 0 in seven
                                                              passes, 1,692 s
final (OpenRCX)    +6.9 ps               +2.8 ps at SS        9,060 um2
ECO (OpenRCX)      +6.9 ps               +9.3 ps at SS        one hold buffer, 4 nets
                                                              routed again
=================  ====================  ===================  ==========================

.. image:: img/r17_final.png
   :width: 600

.. image:: img/r17_congestion.png
   :width: 600

.. image:: img/r17_clock.png
   :width: 600

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 244 s
   PASS  crossings    7 of 7 items passed, 147 s
   PASS  gatesim      24 of 24 items passed, 955 s
   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1554 s
   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +6.9 ps at SS (``g_requant[1].u_requant.partial_high[31]``), hold
+9.4 ps at SS (``scan_in[2]`` into ``u_fetch.act_values_next[45]``'s SI),
+12.8 ps at TT and +11.6 ps at FF. The new asynchronous clears have +83.7 ps
of removal at SS from the flag's second stage. The worst data slew is
294.4 ps at SS, the clock slew 32.8 ps at TT, the port skew 17.7 ps, and the
static drop 1.26% on VDD and 1.38% on VSS at 105.8 mW. The block has 66,667
cells, 9,060.7 um2 of cells and 8.4% SLVT. Coverage is 99.6% of lines and
99.2% of branches, and 29 of 30 mutants are caught (the clock gate's test
enable survives, as before).

Project checks
--------------

.. code-block:: text

   FAIL layer_rc_M2 -5.9% (5%)
   FAIL layer_rc_M5 -7.9% (5%)
   PASS layer_rc_M6 +0.7%
   FAIL layer_rc_M7 0 nets (at least 20 nets of 5.0 um with 90% on the layer)
   PASS correlation_median 2.6%
   PASS correlation_p95 3.5%
   FAIL stage_margins_place max 231.6 ps, median 13.8 ps, 8 of 200 outside (60 ps)
   FAIL stage_margins_cts max 52.8 ps, median 5.3 ps, 1 of 200 outside (40 ps)
   PASS stage_margins_grt max 23.5 ps, median 9.1 ps, 0 of 200 outside

M6 reads +0.7% with the recentred factor (184 nets, sampling interval 4.5%).
M2 and M5 now miss (188 and 81 nets, intervals 5.6% and 6.9%, against +1.4%
and -1.1% at r15 with the same factors). ``make layer-segments``, which
charges every signal net's unmerged RC segments to their layers, reads M2
+10.4%, M3 +4.0%, M4 -1.1%, M5 +3.2%, M6 +3.5% and M7 -9.6% against the same
table. The two measures disagree most on M2, and the table has not been
refitted.

Placement's spread fails on input-port paths that the tree stage's hold
repair lengthens. ``s_wgt_tdata[41]`` into ``u_wgt_unpack.entry_data[0][41]``
has a data path of 80.3 ps at placement, 316.7 ps at the tree stage and
318.0 ps at sign-off, and placement reads it 231.6 ps beyond its margin.
The tree stage's one outlier is ``u_act_unpack.first_bytes[10]``, whose
launch it reads 13.3 ps late. SLVT share 8.4%, utilization 54.7% and the
clock insertion and skew pass at both views (``core_clk`` 279.1 to 345.0 ps
at SS and 172.3 to 215.2 ps at FF extracted, ``cfg_clk`` 160.6 to 186.7 ps
and 94.5 to 110.6 ps). ``make own-checks-bad`` rejected every bad input.

Hand-off
--------

``make handoff`` built the views from the ECO database (sha256
b20313b2089f). The models lie within -0.2 to +0.2 ps of the block at the
constraints' conditions in both modes and at every corner, and within -1.2 to
+1.4 ps at 45 ps inputs and 10 fF loads. The LEF pin check passed 517 pins.
``make handoff-bad`` rejected the four bad abstracts and both bad models
(+224.2 ps with 364 checks outside, +37.9 ps with 1,121). The floorplan and
scan rules pass, a broken chain is rejected, and the shift simulation passes
through 8,815 scan flip-flops and rejects its bad inputs. The tables of
Sokolovite-SCE integration were printed from these views by
``flow/handoff/doc_tables.py``.

``make two-engines`` on these views reads the links at most 0.9 ps
optimistic (the first engine's ``m_out`` into the slice, hold at SS) and up
to 16.9 ps pessimistic (the slice into the second engine's ``s_act``, hold at
SS). The 3.8 ps of release 1.4 were not traced.

Release
-------

``signoff run signoff/sce.toml --release`` on this database from a clone of
commit 98099c6 gave SIGNOFF PASS (29 passed, the locked limits and r14's
recorded figures compared, 1,047 s): release 1.5 is commit 98099c6. ``signoff
run signoff/sce.toml --record`` at the same commit then gave SIGNOFF PASS (28
passed) and wrote ``runs/signoff.csv``. CI was rehearsed on a clean clone of
6aafbe4 with an empty HOME: 13 passed, 0 failed, in 15.4 minutes on 6
threads.

Open after this run
-------------------

* Layer RC: M2 and M5 miss (new), M7 is not measurable (``signoff/pending``).
* Stage spreads at placement and the tree stage (new, ``signoff/pending``).
* Hold at +9.4 ps at SS, less than the 10 ps a flat top may want.
* The tree stage's hold repair on the input ports tripled against r15. On
  the routed block at FF, ``s_wgt_tdata[41]``'s budget counts from the port
  budgets' reference register (``g_lane[4].u_lane.next_chunk_match[16]``,
  behind a gate copy, clocked at 166.2 ps early), while its capturing
  register on the ungated tree (``u_wgt_unpack.entry_data[1][41]``) is
  clocked at 208.4 ps late, so the path carries a hold buffer (38.2 ps at
  FF). The reference is chosen at the mean arrival at SS, and the gated and
  ungated branches lie differently about the mean at FF. Why r17 needed
  three times r15's buffers was not traced further.
