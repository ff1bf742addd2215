r06: make signoff from a clean checkout
=======================================

``make signoff`` ran twice from a clean clone of main, each time with
``build/`` linked to an empty folder, in one invocation
(``make signoff THREADS=4 SIGNOFF_THREADS=8``). It rebuilds both levels from
synthesis to GDS, runs the sign-off command whole on the partition and then on
the top with ``--record``, and ends with the project's own checks.

Run 1, at commit ``097a420``, failed at both levels, and the own checks passed:

::

    FAIL  crossings    3 of 4 items passed, 51 s
            fail unlisted/shift: 727 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_vert_filter.word_valid[1] (clk_core)
    SIGNOFF FAIL scaler_channel (not signed off): 28 passed; failed: crossings
    FAIL  antenna      0 of 1 items passed, 38 s
            fail nets: 1 nets break an antenna rule: net3774 on Metal3 at u_channel0/coef_wdata[17] (ratio 568.24, at most 200.00)
    FAIL  slack        44 of 45 items passed, 58 s
            fail setup/shift/slow_1p08V_125C: -0.078511 ns (at least 0), scan_en to u_reg_crossing.held_wdata[4]$_DFFE_PP_/SCE
    SIGNOFF FAIL scaler_engine (not signed off): 26 passed; failed: crossings, antenna, slack, levels

All three came from this round's changes. The partial runs made on the way
had left out crossings and antennas, and had timed an earlier layout of the
top, on which the scan enable path below still met by 0.296 ns:

* Crossings. With ``scan_en`` free in shift mode, the data paths behind the
  scan muxes count there, and the reset pins, which ``scan_mode`` routes
  around the synchronizers in shift, reach them directly. The reset entries
  were for functional mode only. Each level now has a shift-mode entry for its
  reset pins (scheme ``other``, with the reason).
* Antenna. A rebuffered wire into a partition pin ran 1.2 mm on Metal3 before
  it met its diode. The router's own check passed it, because the
  partition's abstract ties each pin's gate area to the layer that reaches the
  gate inside (``ANTENNAGATEAREA ... LAYER Metal5``), and that check counts the
  gate only from that layer. OpenROAD's check, which the sign-off command
  runs, counts it on every layer and reported the same net on the same
  database. The top's flow now reads a run-time copy of the abstract with the
  layer taken off each gate area, and its repair protects the wire.
* Slack. The scan enable counted from ``clk_core`` alone, so its paths to the
  register-port chain fell under the 10 ns crossing bound of the shift
  constraints. The crossing bounds of shift mode now start at registers, and
  ``scan_en`` counts from both clocks, so each clock's registers see it
  against the 40 ns shift cycle, setup and hold.

Run 2, at commit ``8e358e1``, took 2,570 s and passed:

::

    SIGNOFF PASS scaler_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS scaler_engine: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat_timing: PASS (unannotated 0, setup_slow 0.590 ns, hold_slow 0.300 ns, setup_fast 4.110 ns, hold_fast 0.090 ns)
    clock_tree: PASS (slow insertion 2.880 ns skew 0.271 ns, fast insertion 1.250 ns skew 0.145 ns; limits 5.1 ns and 0.7 ns)
    hold_buffer_area: PASS (scaler_channel 4.36%, scaler_engine 1.46%, limit under 10.0%)
    ir_total: PASS, partition and top together 0.709% of the supply (limit 3%)
    tm2_spacing: PASS, 0 wide TopMetal2 runs over 50 um closer than 5 um
    xstate_sim: PASS, unknown control outputs 0 over 466 core cycles
    scan_shift_channel: PASS, scaler_channel: 4 chains shift 3368 flops without a bit wrong
    scan_shift_engine: PASS, scaler_engine: 19 chains shift 15469 flops without a bit wrong
    signoff: PASS at both levels and in the own checks

``make handoff`` then ran in the same clone and passed, with the engine's
slow model within 0.36% of the routed top on all six port paths.
``runs/signoff.csv`` holds run 2's figures. The partition's layout is the
same as in r05 (the same DEF), so its timing, clock and drop figures are too.

A stricter variant of the kit's antenna deck, made from the kit's deck at run
time and not kept in the project, gave 0 markers on run 2's top GDS in 8
minutes, and also 0 on run 1's top GDS, rebuilt from its commit, which held the
violation above. It does not see that kind of violation here and stands in
for nothing.

The kit's extra DRC rules ran on the top's GDS from the same DEF as run 2
through ``signoff/scaler_engine_extra_rules.toml`` (``make drc-extra-engine``),
apart from ``make signoff``, on one core for the extra rules. Its main rules
finished in 65 minutes, and the run gives no verdict before the extra rules
end. The extra rules (``sg13g2_maximal.drc``) had not finished after 3 hours 7 minutes, at 27 GB,
when the run was left, so the top has no extra-rule result. The partition
passes all rules in its own sign-off run.

==================================  ==============================  ==============================
Item                                Before (r05)                    After (r06, run 2)
==================================  ==============================  ==============================
locked planned cells                36,000 and 22,000               18,000 and 11,000
outline goals                       none                            1,561,000 and 7,559,000 um2;
                                                                    1,560,647 and 7,558,085 um2
planned size of the top             about 11,000                    about 7,600 (7,585 at synthesis)
workload                            factor 1, 256 pixels a line,    1,280 to 1,920 pixels a line,
                                    1,536-cycle window              peaking on, 5,760-cycle window
throughput                          400.0 Mpixel/s                  400.0 Mpixel/s
power, engine on the workload       84.1 mW                         142.5 mW
power, partition copy               18.77 mW                        32.68 mW
top IR drop and its feed            0.051%, every TopMetal2 strap   0.637%, strap ends on the
                                                                    ring's west and east sides
partition IR drop (TopMetal1 pins)  0.055%                          0.072%
IR drop of both levels              0.106%                          0.709% (limit 3%)
scan_en in shift                    case constant                   timed, top setup +2.872 ns,
                                                                    hold +0.129 ns
top setup, functional, slow         +1.028 ns                       +0.591 ns (partition models on
                                                                    sign-off's corner wires)
coverage in CI                      no                              yes, both levels
ERROR[11:8] and ERROR[16]           never provoked                  ``errors`` run
extra DRC rules on the top          not run on the final GDS        not finished after 3 h 7 min
make signoff                        pieces run apart                one invocation, 2,570 s
==================================  ==============================  ==============================
