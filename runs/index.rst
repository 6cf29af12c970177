Runs
====

One line per run that decided something. WNS and TNS are setup at SS in func mode, hold is the worst
hold slack at FF; figures come from the run's own reports unless the record says otherwise.

=== ======================== ============ ======== ========= ======== ========= ===== ========= =======
Run Purpose                  Stage        WNS ps   TNS ns    Hold ps  Overflow  DRC   Area um2  Commit
=== ======================== ============ ======== ========= ======== ========= ===== ========= =======
001 channel count            synthesis    n/a      n/a       n/a      n/a       n/a   16,728    292a77c
003 four channels, first     placement    -31.1    -0.358    n/a      n/a       n/a   22,357    292a77c
004 three channels           placement    -20.9    -0.159    n/a      n/a       n/a   16,757    2d506eb
005 channel fences (stopped) global place n/a      n/a       n/a      0.69      n/a   16,757    2d506eb
006 first clock tree         clock tree   -2.0     -0.002    -75.0*   n/a       n/a   n/a       see rec
007 global route             global route -1.1     -0.004    -20.9*   0         n/a   n/a       see rec
008 sign-off rehearsal       unrouted     n/a      n/a       n/a      n/a       n/a   17,864    975686b
009 full pass, first route   global route -11.1    -0.016    +8.9*    0         n/a   n/a       975686b
009 full pass, layer adjust  global route +0.1     0.000     +6.5*    0         n/a   n/a       98084ae
009 first detailed iteration detail route n/a      n/a       n/a      n/a       37k   n/a       98084ae
010 windows, first route     detail route n/a      n/a       n/a      n/a       n/a   n/a       98084ae
010 tree BUFx4 to BUFx12f    global route +0.2     0.000     +10.0*   0         n/a   n/a       aecc514
011 first whole sign-off     detail route -18.4    -0.091    -2.4     0         4,053 16,104    d4c9ae6
013 converged route          detail route -2.3*    n/a       +1.5*    0         0     n/a       see rec
014 ECO stage on run 013     ECO          +19.9*    0.000     +5.1*    n/a       0     n/a       1d0898f
015 release run              sign-off     +12.3     0.000     +5.2     0         0     15,930    50ea285
016 names, slew margin       global route +21.5*    0.000     +8.9*    0         n/a   n/a       3d6de6f
018 release run              sign-off     +13.0     0.000     -0.03    0         0     15,966    868e5a8
020 ECO same-size hold cell  sign-off     +13.0     0.000     -21.3    0         0     15,966    64186ea
020 ECO clock leaf, PASS     sign-off     +13.0     0.000     +2.4     0         0     15,966    4f9bd00
021 release run, PASS        sign-off     +13.0     0.000     +2.4     0         0     15,966    5bc9691
022 windows, clock rules     detail route n/a      n/a       n/a      n/a       n/a   n/a       488a7e6
022 release 1.1 build, PASS  sign-off     +18.5     0.000     +5.1     0         0     15,968    009fa3c
023 spares on clk_regs       global route -25.8*    -0.054    +7.7*    0         n/a   n/a       92aa934
023 spares' own branch       global route +20.0*    0.000     +8.4*    0         n/a   n/a       550e8bc
023 release 1.2 build, FAIL  sign-off     +9.6      0.000     +5.1     0         0     16,046    ea732a2
024 1.2 build, stale row     sign-off     +11.8    0.000     +5.1     0         0     16,133    a19c40d
024 1.2 sign-off, PASS       sign-off     +11.8    0.000     +5.1     0         0     16,133    fd5de19
024 release 1.2, PASS        sign-off     +11.8    0.000     +5.1     0         0     16,133    4b85096
025 metal-only change, PASS  sign-off     +3.8     0.000     +5.4     n/a       0     16,133    4b85096
026 1.3 ECO hold round stops ECO          +26.3    0.000     +4.7     n/a       n/a   n/a       dbe936f
026 1.3 sign-off, PASS       sign-off     +26.3    0.000     +4.7     0         0     16,092    8825da3
026 release 1.3, PASS        sign-off     +26.3    0.000     +4.7     0         0     16,092    3a3e1ff
=== ======================== ============ ======== ========= ======== ========= ===== ========= =======

Records: ``001_channel_count.rst``, ``002_mutants.rst`` (bench only), ``003_place_four_channels.rst``,
``004_place_three_channels.rst``, ``005_channel_fences.rst``, ``006_clock_tree.rst``, ``007_global_route.rst``,
``008_signoff_rehearsal.rst``, ``009_full_pass.rst``, ``010_detailed_route.rst``,
``011_first_signoff.rst`` (signoff's own timing on extracted parasitics; DRC is the router's count),
``012_survivors_and_faults.rst`` (bench only), ``013_converged_route.rst``, ``014_eco_stage.rst``
(ECO script's figures on sign-off's extraction, worst of SS and FF), ``015_release_signoff.rst``, ``016_names_and_slew_margin.rst`` (8 threads, judging only),
``017_eco_slew_round.rst``, ``018_release_signoff.rst``, ``019_survivor_27_proof.rst`` (proof only), ``020_eco_one_corner.rst`` (ECO stage onward on run 018's
routed database; the first pass opened a net, lvs and routing failed), ``021_release_run.rst`` (release
run: one ``make signoff SIGNOFF_MODE=--release`` from a clean clone), ``022_router_load_and_eco_round.rst``
(windows of 1.0's databases routed alone, release 1.1's ``make signoff`` from a clean clone, and the ECO
stage's routed round on its layout), ``023_spares_and_release_build.rst`` (spare cells, version ties,
leaf buffers moved; the first ``make signoff`` of release 1.2 from a clean clone failed the port
registers' arrival), ``024_release_1_2.rst`` (release 1.2: ``make signoff`` from a clean clone of
a19c40d, which failed only on a stale pending row, then ``make signoff-checks`` and ``signoff run
--release`` on the same layout), ``025_metal_only_change.rst`` (the metal-only change on
release 1.2's final database, signed off with ``signoff/rdu_eco.toml``; its round has no global-route overflow figure),
``026_busy_release.rst`` (BUSY at the core reset release: the failing test on 1.2's RTL, the RTL
change, and the build of release 1.3, whose ECO hold round stopped before the ECO passes, finish and
sign-off ran on in the same clone).
(*) Hold with both corners loaded in the flow's session, not at FF alone; for 013 and 014, the ECO
script's reading of sign-off's extraction, worst of SS and FF.
