.. ====================================================================
.. 034_latency_register.rst: a bench of the LATENCY register
.. ====================================================================

######################################################################
Run 034: LATENCY register bench
######################################################################

1 Cause
=======

A one-line change of the register file's clear of ``LATENCY``::

    latency_clear <= start & ~table_space | reg_write & (offset == OFFSET_LATENCY);

in place of ``start & ~table_space & reg_write & (offset ==
OFFSET_LATENCY)``, clears the register on every access start and on
every write at offset bits 0x00C, table window included. Every target
of CI passed with it. The testbench ``svx_tb`` reads ``LATENCY`` once
per test and accepts any maximum up to 20, 0 included. No RTL, layout
or constraint changed in this run.

2 Changes
=========

==========================================  ==================================================
Change                                      File
==========================================  ==================================================
second bench of ``svx_top`` at its ports    ``tests/bench/svx_latency_register_tb.sv``
the clear above, as a patch                 ``tests/faults/latency_clear_on_access.patch``
verdict lines of another word               ``scripts/check_simulation.py``,
(``--verdict BENCH``)                       ``scripts/test_check_simulation.py``
project checks on the RTL, eight and six    ``tools/tools.mk``, ``tools/checks_top6.mk``
engines
the bench as an extra bench, the patch as   ``signoff/svx_top_1125.toml``,
a fault of both tops                        ``signoff/svx_top6.toml``
both checks in ``make project-checks`` and  ``Makefile``, ``tools/checks_top6.mk``
``project-checks-top6``
==========================================  ==================================================

3 Bench on the fault
====================

Each run below was made in a scratch worktree of commit 45b57c6 with
the new files copied in.

With the patch, ``--only design,bench`` of ``svx_top_1125`` passed all
17 items, with ``bench_latency_cycles=0`` where the RTL gives 13. With
the patch, ``--only design,coverage`` failed on the new bench::

    ERROR coverage     1 of 2 items passed, 40 s
      error run: run test=latency_register of svx_latency_register_tb
        does not pass: BENCH FAIL LATENCY reads 0x00000000 after a read
        of LATENCY; 0x0000000d was recorded ...

That was the bench's first version, which then reported every later
access too (18 lines); the committed version judges each read against
the one before it and reports one line. The sign-off's faults check
takes only a failing item, and the coverage check reports the failing
extra run as an error, so a fault entry with ``fails = "coverage"``
did not count as caught ("no item of coverage went from pass to fail").
The fault entry therefore runs the project check on the RTL in the
simulator; with ``--only design,faults`` on a configuration holding
that entry alone, it passed clean and exited 2 with the expected line
on the patched copy.

The project check with four narrower clears, each given through
``--replace`` in the simulator, failed at the access named in the
verification document, section 10.3.

4 Function
==========

In the working checkout, with the layouts being built beside them
(``-j 6``):

==========================  ===============================================
Target                      Result
==========================  ===============================================
``make function``           lock, design, bench (17 of 17), coverage (lines
                            99.4%, branches 99.1%), mutants 28 of 30 and 19
                            of 20, survivors as in run 032; 431 s
``make function-top6``      lock, design, bench (17 of 17), coverage,
                            mutants 29 of 30 and 19 of 20, survivors as in
                            run 033; 356 s
==========================  ===============================================

The extra bench ran in both coverage checks (``check: LATENCY
0x0000000d after one track``, ``BENCH PASS``, 491 ns at eight engines).
With it the mutant draws caught the same mutants as in runs 032 and
033.

5 Sign-off and project checks
=============================

``make signoff`` in the working checkout, with ``build/`` linked to an
empty folder, built both levels of the grade and the derivative from
the RTL and exited 0 after 3,734 s (62.2 minutes)::

    svx_top_1125: PASS  bench        17 of 17 items passed, 61 s
    svx_top6: PASS  bench        17 of 17 items passed, 62 s
    SIGNOFF PASS svx_engine_1125: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS svx_top_1125: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS svx_top6: 32 passed; not applicable: frozen, antenna
    PASS: all 25 files equal runs/032_handoff_3.1.digest, GDS dates and checkout paths aside
    PASS: all 25 files equal runs/033_handoff_2.1.digest, GDS dates and checkout paths aside

The benches took 22.4 s and 14.2 s of simulation, timed alone. Each
top's faults check passed both of its items::

    latency_clear_on_access: the command exited with 2 and printed
      'LATENCY reads 0x00000000 after a read of LATENCY'
    engine_strap_short_triage: the command exited with 1 and printed
      'VSS to VDD on M6 at (80.416, 8.388) um'

Both records compared (20 of 20 items each). The figures equal those of
runs 032 and 033: grade top setup +5.0 ps and hold +0.45 ps, 201.2 mW;
derivative +32.4 ps and +7.5 ps, 152.5 mW; engine +19.2 ps and +5.7 ps,
23.8 mW. Every project check passed, ``latency_register`` among them at
both engine counts, with the flat, skew, SLVT, IR and pin figures of
those runs.

6 Release bars
==============

``signoff run signoff/NAME.toml --release -j 12``, each with the machine
to itself, after ``make signoff``::

    svx_top_1125: SIGNOFF PASS, 32 passed, 1,028 s
    svx_top6:     SIGNOFF PASS, 32 passed, 836 s

Each faults check passed three items: ``latency_clear_on_access``
(exit 2 with the expected line), the triage of the planted short and
the planted short itself (``caught by lvs:shorts: 1 shorts: VDD to
VSS``). The mutant bars gave 28 of 30 and 19 of 20 (grade) and 29 of 30
and 19 of 20 (derivative), and the records compared. At a release the
coverage check ran the design's bench alone, without the extra bench.

7 Not checked
=============

The bench runs on the RTL only. The sign-off's bench and gate-level
checks do not run it, and at a release its coverage and mutants checks
run the design's bench alone; the fault entry runs at a release as in a
whole run (verification document, section 10.4).

8 CI
====

``.ci/run`` passed in a fresh clone of commit 3b9d3cc, which adds this
record, with an empty HOME and the machine to itself: ``ci: 8 passed,
0 failed`` in 713 s. The coverage checks of ``function`` and
``function-top6`` ran the extra bench at eight and six engines, and it
ended with ``BENCH PASS``.
