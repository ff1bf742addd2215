r09: release 1.1 from a clean checkout
======================================

``make signoff THREADS=4 SIGNOFF_THREADS=8`` ran twice from a clean clone of
main, each time with ``build/`` linked to an empty folder, as in r06. It
rebuilds both levels from synthesis to GDS, runs the sign-off command whole on
the partition and then on the top with ``--record``, and ends with the
project's own checks. ``make handoff``, ``make pictures`` and the two ECO
trials followed in the same checkout, and the kit's extra DRC rules ran on the
top's GDS beside the top's sign-off run (record r08).

Run 1, at commit ``53fb945``, took 3,120 s. Both levels passed the sign-off
command, and every own check passed but one:

::

    SIGNOFF PASS scaler_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    spares_engine: FAIL (log build/checks/spares_engine.log)
    spare_report: inv: a logic cell at (4277.3, 183.3) is 200.8 um from the nearest

The top's line of spare clusters stood at a 250 um pitch, spread evenly over
the band, so each end of the band kept up to half a pitch beyond the last
cluster, and a kind at the cluster's far edge lay half a cluster further. A
hold buffer in the band's southeast corner (``hold5142``) came out 0.8 um
beyond the 200 um reach once the repair of ``scan_mode`` had moved the band's
cells. At a
240 um pitch the band holds 18 clusters and the register port's channel 7,
and the reach on that layout is 191.6 um.

Run 1 also gave the top a setup slack of +0.287 ns at slow, on the same
register-read path as in release 1.0 (+0.591 ns), and a core-clock skew of
0.549 ns from the corner pin, both within their limits. On run 2's layout the same path had +0.627 ns and the skew was 0.429 ns.

Run 2, at commit ``975d733``, took 2,994 s and passed:

::

    SIGNOFF PASS scaler_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat_timing: PASS (unannotated 0, setup_slow 0.640 ns, hold_slow 0.280 ns, setup_fast 4.110 ns, hold_fast 0.070 ns)
    clock_tree: PASS (slow insertion 2.917 ns skew 0.429 ns, fast insertion 1.306 ns skew 0.180 ns; limits 5.1 ns and 0.7 ns)
    hold_buffer_area: PASS (scaler_channel 4.28%, scaler_engine 2.09%, limit under 10.0%)
    ir_total: PASS, partition and top together 0.730% of the supply (limit 3%)
    tm2_spacing: PASS, 0 wide TopMetal2 runs over 50 um closer than 5 um
    xstate_sim: PASS, unknown control outputs 0 over 466 core cycles
    scan_shift_channel: PASS, scaler_channel: 4 chains shift 3432 flops without a bit wrong
    scan_shift_engine: PASS, scaler_engine: 19 chains shift 15775 flops without a bit wrong
    spares_channel: PASS
    spares_engine: PASS
    signoff: PASS at both levels and in the own checks

Release 1.0 against 1.1
-----------------------

============================================  =========================  =========================
Figure                                        1.0 (r06, run 2)           1.1 (r09, run 2)
============================================  =========================  =========================
partition setup, slow / fast (sign-off)       +0.733 / +2.789 ns         +0.689 / +2.757 ns
top setup, slow / fast (sign-off)             +0.591 / +4.118 ns         +0.627 / +4.070 ns
flat setup, slow / fast (own)                 +0.590 / +4.110 ns         +0.640 / +4.110 ns
hold at fast: partition, top, flat            +0.096, +0.129, +0.090 ns  +0.070, +0.111, +0.070 ns
shift setup at slow: partition, top           +4.697, +2.872 ns          +5.350, +2.087 ns
clock insertion / skew at slow (own)          2.880 / 0.271 ns           2.917 / 0.429 ns
hold buffers: partition, top                  4.36%, 1.46%               4.28%, 2.09%
power (typical, workload): partition, engine  32.68 mW, 142.5 mW         33.59 mW, 146.6 mW
IR drop: partition, top, sum                  0.072%, 0.637%, 0.709%     0.074%, 0.656%, 0.730%
placed cells: partition, top                  23,236, 12,493             24,132, 13,182
cell area: partition, top                     426,086, 219,903 um2       435,904, 228,478 um2
partition utilization, final (flow)           61.2%                      62.6%
wire length: partition, top                   1,578,973, 2,204,839 um    1,623,696, 2,168,543 um
spare clusters: partition, top                none                       32 (2.04%), 25 (3.40%)
scan flops: partition, all chains             3,368, 15,469              3,432, 15,775
die area: partition, engine                   1,560,647, 7,558,085 um2   the same
mutants, all / control: partition, top        86.7/90%, 86.7/95%         90/95%, 86.7/100%
make signoff, wall time                       2,570 s                    2,994 s
============================================  =========================  =========================

The spare clusters take 2.04% of the partition's cell area and 3.40% of the
top's; the rest of the growth in cells and area was not broken down by cause.
The spare flops are clocked, so they draw clock power in every cycle. The
top's worst shift-mode setup path at slow is now ``rst_core_n`` to
``u_channel0/rst_core_n`` (+2.087 ns), the reset pin that ``scan_mode`` routes
around the synchronizer. Both levels met every limit again.
