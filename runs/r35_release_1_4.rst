r35 Sign-off of release 1.4
===========================

``make signoff-release`` on the build of r34: the clean clone of commit
06324fe on which ``make signoff LP_SIGNOFF_ARGS=--record`` had ended with
``signoff: 44 passed, 0 failed`` (``runs/r34_clean_signoff.rst``). Before
the run, the clone was brought forward to commit 1ec71a1, whose changes
after 06324fe are the README, the specification's text, tools/README.rst
and runs/ (r34's record, its rows of runs.csv and the revision's rows of
runs/signoff.csv as r34 recorded them), so the build and every input of
sign-off but the record file are those of 06324fe. The record file equals
what r34 wrote. The run started at 18:31 and ended at 21:19 (168 minutes),
on a machine that ran other jobs beside it for part of the time (r36).

1 Release bars
--------------

``make signoff-release`` ran ``signoff run --release`` on the six
configurations of release 1.4:

::

    signoff run signoff/evp.toml --release               SIGNOFF PASS evp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff run signoff/evp_eco.toml --release           SIGNOFF PASS evp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/evp_compact_fix.toml --release   SIGNOFF PASS evp_compact_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/evp_fast_fix.toml --release      SIGNOFF PASS evp_fast_fix: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/evp_compact_lp.toml --release    SIGNOFF PASS evp_compact_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff run signoff/evp_fast_lp.toml --release       SIGNOFF PASS evp_fast_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff release: 6 passed, 0 failed

The lock check is not applicable in a clone with no lock folder beside it;
``signoff lock`` in the working checkout gives LOCK PASS. The record check
passed in every configuration (17 of 17 items, 18 of 18 at
115.2 MHz, where the pixel rate is recorded too), so the figures of
the revision's two configurations that r33 and r34 gave hold at the
release: at 102.4 MHz setup +1.553 ns at ss, hold +0.106 ns at ff,
73.45 mW with the macros at 35.53 mW (goals at most 84.0 and 40.0 mW); at
115.2 MHz setup +0.468 ns, hold +0.106 ns, 76.72 mW with the
macros at 35.65 mW (goals at most 88.0 and 40.0 mW), 921.6 Mpixel/s. The four configurations of release 1.3 keep their
figures (r31).

At a release, sign-off leaves out the extra benches (tests/abort_fix, with
the port clock check bound in the revision's configurations), and its
mutant count reads the design's own bench alone: 27 of 30 (90.0%) in
evp_compact_lp and in evp_fast_lp, against at least 85%. The runs of those
benches on the revision's RTL and netlists are the project's own, and
passed in r34.

2 Times
-------

The time of each configuration, from the times of its log, is listed below.

=================  ===============  ==========
Configuration      Ended            Minutes
=================  ===============  ==========
evp                18:52            21
evp_eco            19:18            26
evp_compact_fix    19:44            26
evp_fast_fix       20:18            34
evp_compact_lp     20:49            31
evp_fast_lp        21:19            30
=================  ===============  ==========

r34's ``make signoff`` took 158 minutes, so a clean build and its release
bars take about five and a half hours on this machine.
