Release runs
============

Release 1.0 was judged by ``signoff run CONFIG --release`` on both
configurations, each run with its own output folder and 6 jobs, on the
layouts of the whole runs at commit ``fb0fc74`` (see "Runs"). A release run
makes every check of a whole run, compares the main figures with
``runs/signoff.csv`` and allows nothing open.

=========================  ===========  ============  ==============================================
Configuration              Commit       Verdict       Checks
=========================  ===========  ============  ==============================================
``needlefish_na``          ``4711a66``  PASS          30 passed; not applicable: frozen, rebuilt,
                                                      levels, faults
``needlefish_na_eco``      ``97e0873``  PASS          31 passed; not applicable: rebuilt, levels,
                                                      faults
=========================  ===========  ============  ==============================================

The record check passed in both (24 and 25 figures within 2% of
``runs/signoff.csv``). The closing lines of the two runs::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS needlefish_na: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS needlefish_na_eco: 31 passed; not applicable: rebuilt, levels, faults

A first base release run, started beside the ECO's release run and an
exposure run, was ended by the machine's out-of-memory killer during its
checks and gave no verdict. It was run again alone. The pending row
``global_route_overflow`` is the project's own figure, which the sign-off
command does not judge, so it did not hold the release back; it stays open
in the README.

``make signoff`` on a fresh clone at commit ``556d635`` then built both
revisions from the RTL to GDS, ran the project's checks on both, and ran both
configurations: ``SIGNOFF PASS`` for ``needlefish_na`` (30 passed) and
``needlefish_na_eco`` (31 passed), each with its record check within 2% of
``runs/signoff.csv``, in 4,579 s with exit status 0.

A second rehearsal of CI (``HOME= CI=true bash .ci/run``) on a fresh clone
at commit ``ec94a67``, in an empty build folder, ended with exit status 0 in
1,364 s. It built the base to its final layout and the ECO from it, and
passed every check that ``make ci`` names, the ECO's routed-layout gate and
equivalence check among them. Its hold-cell figure on the base's final layout
was the same as the README gives: 701 cells (256 SRAM delay cells), 0.49% of
1,691,429 um2 of cells.

Release 1.1
-----------

Release 1.1 adds the compact derivative. Its release run, ``signoff run
signoff/needlefish_na_compact.toml --release -j 6 --out
build/signoff/needlefish_na_compact_release``, judged run 5's layout
(``compact.rst``) with the inputs of commit ``fcdaf05`` and the record that
commit ``b1135dc`` holds (run 5's whole run had written it to
``runs/signoff.csv`` just before).

===========================  ===========  ============  ==============================================
Configuration                Commit       Verdict       Checks
===========================  ===========  ============  ==============================================
``needlefish_na_compact``    ``b1135dc``  PASS          30 passed; not applicable: frozen, rebuilt,
                                                        levels, faults
===========================  ===========  ============  ==============================================

The record check passed (24 figures within 2% of ``runs/signoff.csv``). The
closing lines::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS needlefish_na_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending row ``compact_global_route_overflow`` is the project's own
figure, which the sign-off command does not judge, so it did not hold the
release run back. It is a target of the derivative that is missed (5 tracks
over on 5 gcell edges against zero), so the derivative is released from its
best routed layout and is not signed off against that target.

``make signoff`` on a fresh clone at commit ``b1135dc`` then built both
revisions and the derivative from the RTL to GDS, ran the project's checks on
each, and ran all three configurations: ``SIGNOFF PASS`` for
``needlefish_na`` (29 passed), ``needlefish_na_eco`` (30 passed) and
``needlefish_na_compact`` (29 passed), each with its record check within 2%
of ``runs/signoff.csv`` (24, 25 and 24 figures), in 6,031 s with exit status
0. The three final DEFs it built have the SHA-256 recorded in
``compact.rst``. The lock check was not applicable in that clone, which has
no locked limits beside it to compare against; ``signoff lock`` passes in the
working repository.

Release 1.2
-----------

Release 1.2 adds the third stepping. Its release run, ``signoff run
signoff/needlefish_na_third.toml --release --out
build/signoff/needlefish_na_third_release``, judged the layout of run 3 of
``third.rst`` at commit ``0a6f56b``, which holds the record that the whole
run had written to ``runs/signoff.csv`` just before, in 26 minutes.

===========================  ===========  ============  ==============================================
Configuration                Commit       Verdict       Checks
===========================  ===========  ============  ==============================================
``needlefish_na_third``      ``0a6f56b``  PASS          31 passed; not applicable: rebuilt, levels,
                                                        faults
===========================  ===========  ============  ==============================================

The record check passed (25 figures within 2% of ``runs/signoff.csv``). The
closing lines::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS needlefish_na_third: 31 passed; not applicable: rebuilt, levels, faults

The third stepping has no row in ``signoff/pending``: it has no global route
of its own, since the ECO routes only the nets that it touches.

``make signoff`` on a fresh clone at commit ``0a6f56b`` then built the base,
the second stepping, the derivative and the third stepping from the RTL to
GDS, ran the project's checks on each, and ran all four configurations:
``SIGNOFF PASS`` for ``needlefish_na`` (29 passed), ``needlefish_na_eco``
(30), ``needlefish_na_compact`` (29) and ``needlefish_na_third`` (30), each
with its record check within 2% of ``runs/signoff.csv`` (24, 25, 24 and 25
figures), in 8,400 s with exit status 0. The four final DEFs it built have
the SHA-256 ``d419f080...`` (base), ``860139b3...`` (second stepping),
``85e69b5f...`` (derivative) and ``dddff8c3...`` (third stepping), the first
three as recorded for releases 1.0 and 1.1. The lock check was not
applicable in that clone, as before.

Release 1.3
-----------

Release 1.3 adds the fourth and fifth steppings. Their release runs,
``signoff run signoff/needlefish_na_fourth.toml --release --out
build/signoff/needlefish_na_fourth_release`` and the same for
``needlefish_na_fifth``, judged the layouts of the final runs of
``fourth_fifth.rst`` at commit ``f23584b``, which holds both records that the
whole runs had written to ``runs/signoff.csv`` just before. The fourth
stepping's release run ran beside a rehearsal of CI and took 28 minutes.

===========================  ===========  ============  ==============================================
Configuration                Commit       Verdict       Checks
===========================  ===========  ============  ==============================================
``needlefish_na_fourth``     ``f23584b``  PASS          31 passed; not applicable: rebuilt, levels,
                                                        faults
``needlefish_na_fifth``      ``f23584b``  PASS          31 passed; not applicable: rebuilt, levels,
                                                        faults
===========================  ===========  ============  ==============================================

The record check passed in both (25 figures within 2% of
``runs/signoff.csv``). The closing lines::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS needlefish_na_fourth: 31 passed; not applicable: rebuilt, levels, faults

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS needlefish_na_fifth: 31 passed; not applicable: rebuilt, levels, faults

The fifth stepping's release run ran alone and took 28 minutes. Neither
stepping has a row in ``signoff/pending``.

``make signoff`` on a fresh clone at commit ``28cd9cb`` (``git clone`` of
the repository, an empty build folder, then ``make signoff``) built all six
revisions from the RTL to GDS, ran the project's checks on each, and ran the
six configurations one at a time. Each gave ``SIGNOFF PASS`` with its record
check within 2% of ``runs/signoff.csv``, and the command ended with exit
status 0 in 12,542 s (the builds took 61 minutes and each whole run 19
to 30, by the times of its run folders). The lock check was not applicable
in that clone, as before. The closing lines of the six runs::

    SIGNOFF PASS needlefish_na: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_third: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_fourth: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_fifth: 30 passed; not applicable: lock, rebuilt, levels, faults

with record checks of 24, 25, 24, 25, 25 and 25 figures. The six final DEFs
that it built:

===================  ========================
Revision             Final DEF SHA-256
===================  ========================
Base                 ``d419f0804a2ac2b8...``
Second stepping      ``860139b3a2af455e...``
Compact derivative   ``85e69b5f3afc226f...``
Third stepping       ``dddff8c3b18fc1f9...``
Fourth stepping      ``ab63ebe4a4350e4a...``
Fifth stepping       ``d6f3fbd0a21449ac...``
===================  ========================

A rehearsal of CI (``HOME= CI=true bash .ci/run``) on a fresh clone at commit
``16b11c7`` with an empty build folder had already ended with exit status 0
in 2,220 s (37 minutes, beside the fourth stepping's release run) and built
the same six final DEFs.

A later rehearsal of CI on a fresh clone at commit ``398f13a``, which adds the
fifth stepping's mutant check, the equivalence proof of a mutant and their
self-tests, ended with exit status 0 in 2,404 s (40 minutes, alone) and built
the same six final DEFs. A first try at that commit stopped when the disk was
full (``No space left on device`` as the third stepping's DEF was written,
beside the clone of the ``make signoff`` run); it passed once that clone's
build folder was removed.

The first four are as recorded for releases 1.0 to 1.2, and the last two are
the layouts that the whole and release runs above judged.

Sign-off order under ``make -j``
--------------------------------

Every ``make signoff`` above ran without ``-j``. Under ``make -j2`` its
prerequisites would have run side by side. ``layout-report`` had no
prerequisite, so it could start before synthesis ended. The placed DEF that
``check-floorplan`` reads is made by a sub-make, which in a fresh clone runs
synthesis and the floorplan and placement stages in the same folders as
``final``. The check views need ``6_final.odb``, which has no rule, so make
stops if it reaches them before ``final`` has written it. The flow's own make
also shared the job slots, and its step targets (``do-6_report do-gds``, and
the steps inside ``do-place``) carry no order among themselves.

``layout-report`` now depends on the stage target that writes
``REPORT_STAGE`` (``final`` for ``6_final``), and an unknown stage is an
error. ``.NOTPARALLEL: signoff`` builds the sign-off's prerequisites one at a
time in the order listed, the compact derivative's sub-make in its recipe
runs ``-j1``, and every call of the flow's make runs ``-j1``.

``make -j2 -n --trace signoff`` on a fresh clone at commit ``fc84873`` lists
the base's stages, then ``layout-report``, then the placed DEF's sub-make to
its end, and only then the checks (paths shortened)::

    tools/tools.mk:133: update target 'final' due to: target is .PHONY
    tools/tools.mk:164: update target 'layout-report' due to: target is .PHONY
    tools/tools.mk:186: update target 'build/needlefish_na/needlefish_na_placed.def' due to: target does not exist
    make -f tools/tools.mk LAYOUT_VARIANT=base placed-report
    make[1]: Leaving directory '.'
    Makefile:62: update target 'check-floorplan' due to: target is .PHONY
    Makefile:90: update target 'check-routed' due to: target is .PHONY

Before and after, each on a fresh clone (the second row from ``make -j2 -n
--trace layout-report``):

=====================  ================================  ================================
Dry run                Commit ``e1e74a1``                Commit ``fc84873``
=====================  ================================  ================================
Placed DEF sub-make    Printed after ``check-routed``    Ends before ``check-floorplan``
                       and the first error, since it
                       ran beside them
``layout-report``      Itself only                       Synthesis and the six stages
                                                         first
Flow calls             ``make --no-print-directory -C``  ``make --no-print-directory
                                                         -j1 -C``
=====================  ================================  ================================

Both sign-off dry runs stop at ``No rule to make target
.../base/6_final.odb``, which only a real ``final`` writes. With ``-k`` the
other prerequisites follow in the order listed, up to ``fifth-masks``, but the
recipe and its compact sub-make are not reached. A dry run finishes each command at once,
so it shows the order in which make takes the targets, not how real jobs
would overlap, and it does not reach the flow's step targets. A real ``make
-j2 signoff`` was not run.

CI with the low-power revision
------------------------------

A rehearsal of CI (``HOME= CI=true bash .ci/run``) on a fresh clone at
commit ``e885eda``, which adds the low-power revision as a third stream,
ended with exit status 0 in 2,010 s (34 minutes), within the 75 minutes
allowed. Its streams built the six released final DEFs as recorded
(``make released-layouts``: ``d419f080``, ``860139b3``, ``85e69b5f``,
``dddff8c3``, ``ab63ebe4``, ``d6f3fbd0``) and the low-power revision's final
DEF as its whole sign-off run judged it (``011d93af``). In the low-power
stream the early sign-off, the routed-layout gate, the checks, the bench (14
runs), the lock-step test (15 runs), the 33 mutants and the three gate proofs
passed, and every self-test failed its bad input, as it must. A first
rehearsal at ``567bb99`` stopped on the compact stream's
``released-layouts-self``, whose bad list then changed only the base's hash;
its other two streams passed.

Release run of the low-power revision
-------------------------------------

``signoff run signoff/needlefish_na_lp.toml --release`` on the layout of the
whole run (final DEF ``011d93af...``), with the inputs of commit ``cde0ad5``,
gave ``SIGNOFF PASS`` with 31 checks passed, its record check holding all 24
figures within 2% of ``runs/signoff.csv``::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS needlefish_na_lp: 31 passed; not applicable: rebuilt, levels, faults

Release 1.4: ``make signoff`` with seven configurations
-------------------------------------------------------

``make signoff`` on a fresh clone at commit ``892b0ad`` (``git clone`` of the
repository, an empty build folder, then ``make signoff`` without ``-j``)
built all seven revisions from the RTL to GDS, ran the project's checks on
each (for the low-power revision ``lp-routed``, ``lp-checks``, ``lp-bench``,
``lp-lockstep`` and ``lp-equiv``), checked the six released final DEFs
against their recorded SHA-256 (``make released-layouts``, 6 passed), and ran
the seven configurations one at a time. Each gave ``SIGNOFF PASS`` with its
record check within 2% of ``runs/signoff.csv``, and the command ended with
exit status 0 in 12,350 s: the builds and checks took 60 minutes, and the
whole runs 15 to 22 minutes each, by the times of their run folders. The
lock check was not applicable in that clone, as before. The closing lines of
the seven runs::

    SIGNOFF PASS needlefish_na: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_third: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_fourth: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_fifth: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS needlefish_na_lp: 30 passed; not applicable: lock, rebuilt, levels, faults

with record checks of 24, 25, 24, 25, 25, 25 and 24 figures. The seven final
DEFs that it built:

===================  ========================
Revision             Final DEF SHA-256
===================  ========================
Base                 ``d419f0804a2ac2b8...``
Second stepping      ``860139b3a2af455e...``
Compact derivative   ``85e69b5f3afc226f...``
Third stepping       ``dddff8c3b18fc1f9...``
Fourth stepping      ``ab63ebe4a4350e4a...``
Fifth stepping       ``d6f3fbd0a21449ac...``
Low-power revision   ``011d93afa8c6cfdc...``
===================  ========================

The first six are the released layouts as recorded for releases 1.0 to 1.3,
and the seventh is the layout that the low-power revision's whole and release
runs judged. The low-power revision's hand-written power-logic mutants
(``make lp-mutants``) are not part of ``make signoff``; CI runs them, and
they were killed 33 of 33 in the rehearsal at ``e885eda`` above and again in
the rehearsal below. Release 1.4 is complete.

A rehearsal of CI (``HOME= CI=true bash .ci/run``) on a fresh clone at commit
``69c5312``, which adds only this record and the README's release 1.4 text
to ``892b0ad``, ended with exit status 0 in 1,986 s (33 minutes) with an
empty build folder. It built the six released final DEFs as recorded and the
low-power revision's ``011d93af...``, and its low-power stream killed 33 of
33 power-logic mutants.

A rehearsal of CI on a fresh clone of commit ``cca9368`` (the reset assertion
check outside CI, the documents corrected) with an empty home folder ended
with exit 0 in about 45 minutes; it rebuilt the six released final DEFs as
recorded.

Release 1.5: release runs
-------------------------

The release runs of release 1.5, ``signoff run signoff/CONFIG.toml --release
-j 12 --out build/signoff/CONFIG_release``, judged the seven layouts that
commit ``ccadb5d`` builds (the final DEFs that ``tests/cases/released_layouts.sha256``
records, and the low-power revision's ``e8fe24b5...``) with the inputs of
commit ``5c581b5`` and the record that release 1.5's whole runs wrote to
``runs/signoff.csv``. They ran one at a time, and all seven passed:

=========================  ==========  ================================================  ========
Configuration              Verdict     Checks                                            Time
=========================  ==========  ================================================  ========
``needlefish_na``          PASS        30 passed; not applicable: frozen, rebuilt,       1,977 s
                                       levels, faults
``needlefish_na_eco``      PASS        31 passed; not applicable: rebuilt, levels,       1,886 s
                                       faults
``needlefish_na_compact``  PASS        30 passed; not applicable: frozen, rebuilt,       1,410 s
                                       levels, faults
``needlefish_na_third``    PASS        31 passed; not applicable: rebuilt, levels,       1,742 s
                                       faults
``needlefish_na_fourth``   PASS        31 passed; not applicable: rebuilt, levels,       1,943 s
                                       faults
``needlefish_na_fifth``    PASS        31 passed; not applicable: rebuilt, levels,       1,995 s
                                       faults
``needlefish_na_lp``       PASS        31 passed; not applicable: rebuilt, levels,       1,844 s
                                       faults
=========================  ==========  ================================================  ========

The record check passed in each, with 24, 25, 24, 25, 25, 25 and 24 figures
within 2% of ``runs/signoff.csv``. The closing lines of the base's run::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS needlefish_na: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending rows of global-route overflow are the project's own figures,
which the sign-off command does not judge, so they did not hold the runs
back; they stay open in the README. ``make signoff`` on a fresh clone was
not run for release 1.5.

A rehearsal of CI on a fresh clone of commit ``73ead63`` (the reset
assertion repair, the sign-off runs' records and the new released-layout
list) with an empty home folder ended with exit 0 in 3,009 s (50 minutes).
It rebuilt the six released final DEFs as recorded in that list, ran
``check-reset-paths`` on the base, second stepping, compact derivative and
low-power layouts with the figures of ``reset_paths.rst``, saw
``check-reset-paths-self`` fail at a 5.0 ns period (-2.743 and -2.591 ns),
and passed ``xreset`` and its three companions.

A second rehearsal of CI, on a fresh clone of commit ``81a4ba2`` (the
free-space check, the wider reset bench and the clock-gate notes of the
reset path check) with an empty home folder, ended with exit 0 in 3,167 s.
It read 67 GB free against the 45 GB it asks for, rebuilt the six released
final DEFs as recorded, gave the clock-gate figures of ``reset_paths.rst``
on the layouts it checks, and passed ``xreset`` with 491 checks and
``xreset-cover`` with 717 of 717 registers.
