r18: release 1.2 from a clean checkout, and the CI time
=======================================================

CI time
-------

A clone of commit c79442b (the 1.2 tree, before its last documents) was
given an empty HOME and a new Python environment and ran ``.ci/run``::

    CI passed in 1431 s

That is 23.9 minutes, against the aim of 30, with a two-core sign-off run
of the ECO's constraint figures beside it for the whole time. The ECO's
steps (its stage, its synthesis, ``signoff run --only lock,design,bench``
of the ECO configuration, the ECO netlist's proof against the patched RTL
in 37 s, and the reserved-index runs with their expected failures on
release 1.1) ran beside the layout's sign-off run, which stays the longest
step. The ECO layout that CI built has the same SHA-256 as the working
build's. Release 1.0's landing took 1,509 s in CI; 1.1's was not measured
before it landed (review finding R1).

Release run
-----------

A clone of commit 8cd7840 ran ``make -j3 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=7 THREADS=8`` with an empty HOME. It rebuilt release 1.1 from
the RTL to GDS, applied the ECO, remade both hand-off folders and passed
every own check on both layouts (views, stacked instances, floorplan,
threshold share, scan flush of all 16 chains, reset, clock insertion at
each corner, equivalence of both netlists, the ECO's bench cases and their
expected failures). Then the two whole sign-off runs started side by side
and the machine's memory guard killed release 1.1's::

    make[1]: *** [Makefile:517: signoff-base-run] Error 137

The sign-off command's own process held 10 GB and each routing tile 7.6 GB
at that point. The ECO's run went on and ended, after 2,885 s of checks::

    PASS  frozen       14 of 14 items passed, 755 s
    PASS  drc          3 of 3 items passed, 2771 s
    PASS  mutants      2 of 2 items passed, 2885 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS helike_sc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1's run was started again in the same clone, alone apart from
the ECO's, with three cores (``make signoff-base-run
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3``). It took 5,203 s and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS helike_sc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A memory watch stood ready to stop that run below 5 GB free; the least
free memory it saw was 15 GB.

``make signoff`` now runs the two whole runs one after the other.

Every figure of both runs equals those of runs r14 and r17: setup +25.9 ps
at SS, hold +11.9 ps at FF, 111.95 mW, IR drop 2.03% and 1.66%, coverage
99.29% of lines and 98.33% of branches, mutants 29 of 30 and 19 of 20, and
for the ECO cells_added 3, cells_removed 0, cells_moved 0, nets_rerouted 9.
The clone's routed databases of 1.1 and of the ECO have the same SHA-256
as the working build's. The own checks printed, among others::

    exit 0 after 41 s                      (release 1.1's netlist against its RTL)
    exit 0 after 38 s                      (the ECO netlist against the patched RTL)
    16 points reported; exit 1 after 7 s   (the ECO netlist against 1.1's synthesis)
    release 1.1's RTL and netlist and the two decode faults failed in the reserved-index cases as expected

What was not run: a whole ``make signoff`` with the two runs one after the
other, as the Makefile now has them; the two verdicts above come from the
same clone and commit.

Addendum: the sequential form
-----------------------------

After the Makefile ran the two whole sign-off runs one after the other, a
clean clone of 9a8ce19 with an empty HOME ran ``make signoff
SIGNOFF_FLAGS=--release`` end to end. It ended with exit 0 in 3,013 s, with
SIGNOFF PASS for helike_sc (29 passed) and helike_sc_eco1 (30 passed), and
every README figure equal: setup +25.9 ps at SS, hold +11.9 ps, power_mw
111.95, insertion 325.3 ps and skew 51.1 ps, views and stacked chains as in
run r17.
