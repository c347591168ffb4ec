Sign-off report excerpts
========================

Lines from the sign-off command's reports in a clean-checkout run of the
test command (``make test``, 11 steps passed, 0 failed, about 20 minutes
on 8 threads) on commit 45c90cc, before the whole runs of r09 and r10.

Matcher, function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 24 s
    PASS  mutants      2 of 2 items passed, 189 s
            note: survivor 18 (all): rtl/tme_list.sv:916: '(stop_pointer[ROW_BITS-1:0] == start_pointer[ROW_BITS-1:0]) & (stop_pointer[ROW_BITS] != start_pointer[RO
            note: survivor 95 (control): rtl/tme_list.sv:290: u_prq.walk_active stuck at 1 in '~stop_next & walk_active', in the logic of u_prq.take_walk
            note: survivor 106 (control): rtl/tme_list.sv:368: '~compact_active' stuck at 1, in the logic of u_umq.walk_start

Top, function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 644 s
            note: survivor 10 (all): rtl/tme_clock_gate.sv:9: ...test_enable stuck at 1 at pin SE of ...u_clock_gate.u_icg
            note: survivor 14 (all): rtl/tme_sram_256x64.sv:21: ...address[4] inverted at pin addr_in of ...u_ram
            note: survivor 17 (all): rtl/tme_sram_256x128.sv:21: ...address[2] inverted at pin addr_in of ...u_ram
            note: survivor 19 (all): rtl/tme_list.sv:915: 'stop_pointer[...] < start_pointer[...]' stuck at 0, in u_matcher_3.u_prq.wraps_ring

Early constraint checks, matcher (placed DEF) and top (synthesized netlist)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 8 s
    PASS  exceptions   3 of 3 items passed, 72 s
    PASS  constrained  19 of 19 items passed, 72 s
    PASS  sdc          20 of 20 items passed, 72 s
    N/A   placement    a netlist has no taps to judge
    PASS  lock         2 of 2 items passed, 0 s
    PASS  constrained  19 of 19 items passed, 37 s
    PASS  exceptions   3 of 3 items passed, 37 s
    PASS  sdc          23 of 23 items passed, 38 s

Figures from the top's workload run::

    bench_hit_rate_pct=100
    bench_hit_latency_cycles=9
    bench_drain_rate_pct=100

Of the survivors, matcher 18, 95 and 106 and top 10, 14 and 17 change nothing that the
specification fixes at the ports (a wrap flag read where both values give the
same row, candidates that are zero outside a walk, a clock gate held open, a
fixed reordering of one SRAM's rows). For the three matcher survivors this
was argued from the RTL and from scratch simulations with each mutant built
in, which found no input sequence that makes them visible; no tool proved
it. Top 19, which delayed an early read by a cycle at the ring's wrap, is
caught since by the overflow run's burst of hits over emptied rows (the
top's mutant run then caught 27 of 30 and 20 of 20).

The whole runs of both levels are in r09 (matcher, SIGNOFF PASS), r10
(top, SIGNOFF FAIL, with causes and changes) and r11 (top, SIGNOFF PASS).
The top's whole run of r11 ended::

    PASS  ir           2 of 2 items passed, 3949 s
            note: static, with ideal supplies: VDD at the 1890 points of power.sources; VSS at the 1560 points of power.sources
    PASS  routing      6 of 6 items passed, 4281 s
    PASS  drc          3 of 3 items passed, 4372 s
            note: the deck ran on 648 of the die's 3240 windows; --seed draws others
            note: 239130 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Run r15, one ``make signoff RECORD=1`` from a clean checkout of commit
712b0fb. The matcher's whole run ended::

    PASS  slack        36 of 36 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 1314 s
    SIGNOFF PASS tme_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run ended::

    PASS  slack        36 of 36 items passed, 4828 s
            note: timed by the project's Liberty views as given, not flat: tme_matcher
    PASS  ir           2 of 2 items passed, 5288 s
            note: static, with ideal supplies: VDD at the 1890 points of power.sources; VSS at the 1560 points of power.sources
    PASS  routing      6 of 6 items passed, 6304 s
    PASS  drc          3 of 3 items passed, 6428 s
            note: the deck ran on 648 of the die's 3240 windows; --seed draws others
            note: 222331 markers lie in 12 rules that stock blocks break too, and are not judged
    SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the script's summary::

    tme_matcher: SIGNOFF PASS tme_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    tme_top: SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    19 passed, 0 failed

In r15 the mutant survivors were unchanged. Matcher 95 is since proved
equal to the RTL under every reachable state (checks/proofs), 18 and 106
stay undecided, and top 10, 14 and 17 are caught by the bound checkers in
the project's own runs.

Run r17, one ``make signoff RECORD=1`` from a clean checkout of commit
a60035a, with the ECO of release 1.1. The 1.1 top's whole run gave::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 61 changes
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS tme_top-1_1: 30 passed; not applicable: antenna, rebuilt, faults, record

and the script's summary::

    tme_matcher: SIGNOFF PASS tme_matcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    tme_top: SIGNOFF PASS tme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    tme_top_1_1: SIGNOFF PASS tme_top-1_1: 30 passed; not applicable: antenna, rebuilt, faults, record
    31 passed, 0 failed

Run r18, the sign-off command on both levels of release 1.2 on the working
build (not a clean checkout). The matcher's whole run gave::

    PASS  equiv        6 of 6 items passed, 305 s
    PASS  frozen       7 of 7 items passed, 395 s
            note: clock_tree: frozen.except allows 94 changes
    PASS  drc          3 of 3 items passed, 1893 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tme_matcher-1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the top's::

    PASS  equiv        6 of 6 items passed, 151 s
    PASS  frozen       7 of 7 items passed, 561 s
            note: clock_tree: frozen.except allows 100 changes
    PASS  ir           2 of 2 items passed, 5367 s
    PASS  drc          3 of 3 items passed, 7209 s
            note: the deck ran on 648 of the die's 3240 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS tme_top-1_2: 30 passed; not applicable: antenna, rebuilt, faults, record

Run r19, one ``make signoff RECORD=1`` from a clean checkout of commit
ecc4952, which signed release 1.2 off. The matcher's whole run gave::

    PASS  frozen       7 of 7 items passed, 621 s
            note: clock_tree: frozen.except allows 94 changes
    PASS  drc          3 of 3 items passed, 1802 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others
            note: 23622 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tme_matcher-1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

the top's::

    PASS  frozen       7 of 7 items passed, 373 s
            note: clock_tree: frozen.except allows 100 changes
    PASS  ir           2 of 2 items passed, 5267 s
            note: static, with ideal supplies: VDD at the 1890 points of power.sources; VSS at the 1560 points of power.sources
    PASS  drc          3 of 3 items passed, 6455 s
            note: the deck ran on 648 of the die's 3240 windows; --seed draws others
            note: 224036 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS tme_top-1_2: 30 passed; not applicable: antenna, rebuilt, faults, record

and the script's summary::

    tme_matcher_1_2: SIGNOFF PASS tme_matcher-1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    tme_top_1_2: SIGNOFF PASS tme_top-1_2: 30 passed; not applicable: antenna, rebuilt, faults, record
    42 passed, 0 failed

Run r20, the whole sign-off of ``tme_top-1_3`` on the working build
(design of commit a6625f0)::

    PASS  equiv        6 of 6 items passed, 83 s
    PASS  rtl          6 of 6 items passed, 102 s
    OPEN  frozen       11 of 12 items passed, 360 s
            fail layer/M1: 97 changes: _07958_ (VIA12 new at 331.317 5.211), _07959_ (VIA12 new at 380.727 18.243), ... and 92 more [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1183 s
    FAIL  electrical   11 of 13 items passed, 3489 s
            fail slew/func/SS: 7 pins over; worst _27455_/A3 0.3333 ns (at most 0.32), _27455_/A2 0.3333 ns (at most 0.32)
            fail slew/shift/SS: 7 pins over; worst _27455_/A3 0.3333 ns (at most 0.32), _27455_/A2 0.3333 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 3491 s
    PASS  ir           2 of 2 items passed, 5074 s
    PASS  drc          3 of 3 items passed, 7630 s
            note: the deck ran on 648 of the die's 3240 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tme_top-1_3: run once with --record, and commit it
    SIGNOFF FAIL tme_top-1_3 (not signed off): 28 passed; failed: electrical, record; open: frozen; not applicable: antenna, rebuilt, faults

Run r20-fix, partial runs on the fixed patch (commit fc56745)::

    PASS  equiv        6 of 6 items passed, 121 s
    PASS  rtl          6 of 6 items passed, 150 s
    OPEN  frozen       11 of 12 items passed, 392 s
            fail layer/M1: 100 changes: _07958_ (VIA12 new at 331.317 5.211), _07962_ (VIA12 new at 352.701 4.203), ... [open: tool: ...]
    PASS  parasitics   3 of 3 items passed, 1534 s
    PASS  electrical   13 of 13 items passed, 1535 s
    PASS  slack        36 of 36 items passed, 1536 s
    PASS  corners      11 of 11 items passed, 1536 s
    SIGNOFF PARTIAL tme_top-1_3 (not signed off): 6 passed; open: frozen; not run: lock, design, bench, ...

Run r21, the clean-checkout ``make signoff RECORD=1`` of commit e14e374,
the top's run (the lock line shortened here: no lock lay beside the
clone)::

    N/A   lock         there is no [lock beside the clone], so nothing was compared
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  rtl          6 of 6 items passed, 255 s
    OPEN  frozen       11 of 12 items passed, 366 s
            fail layer/M1: 100 changes: _07958_ (VIA12 new at 331.317 5.211), _07962_ (VIA12 new at 352.701 4.203), ... [open: tool: ...]
    PASS  electrical   13 of 13 items passed, 1995 s
    PASS  slack        36 of 36 items passed, 1996 s
    PASS  ir           2 of 2 items passed, 3203 s
    PASS  drc          3 of 3 items passed, 3700 s
            note: the deck ran on 648 of the die's 3240 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tme_top-1_3 (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults, record

the lock alone, afterwards, with the lock beside the clone::

    PASS  lock         1 of 1 items passed, 0 s
    SIGNOFF PARTIAL tme_top-1_3 (not signed off): 1 passed; not run: design, bench, ...

and the script's summary::

    tme_matcher_1_2: SIGNOFF PASS tme_matcher-1_2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    tme_top_1_3: SIGNOFF OPEN tme_top-1_3 (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults, record
    failed steps: signoff-top-1-3
    58 passed, 1 failed

Run r23, the clean-checkout ``make signoff RECORD=1`` of commit 5fb83ba,
the top's run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  rtl          6 of 6 items passed, 98 s
    OPEN  frozen       11 of 12 items passed, 388 s
            fail layer/M1: 7 changes: _09774_ (VIA12 new at 360.099 397.359), eco_1_3_1_core_running (VIA12 new at 351.513 412.713), ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 3322 s
    PASS  electrical   13 of 13 items passed, 3481 s
    PASS  slack        36 of 36 items passed, 3482 s
    PASS  drc          3 of 3 items passed, 3795 s
            note: the deck ran on 648 of the die's 3240 windows; --seed draws others
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tme_top-1_3_1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

and the script's summary::

    tme_matcher_1_2: SIGNOFF PASS tme_matcher-1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    tme_top_1_3_1: SIGNOFF OPEN tme_top-1_3_1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
    failed steps: signoff-top-1-3-1
    57 passed, 1 failed
