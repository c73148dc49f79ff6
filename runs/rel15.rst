Run rel15
=========

``make signoff SIGNOFF_RECORD=--record ECO_THREADS=8`` in a fresh clone of 7ced465 with an empty
build folder: synthesis, the base flow to GDS, the base sign-off, the eco revision's synthesis,
ECO and GDS, the eco sign-off, the project's own checks on both layouts and the views of both
revisions. While the base's routed repair ran, the clone was moved to 93a0d0c, which empties
``signoff/pending`` and adds a paragraph to the specification; no input of the flow or of the
ECO changed.

The run is the first of one commit from an empty build folder since rel13a, and the first whose
eco revision passes. It repeats rel14a and rel14b exactly: the base's final DEF and the eco
revision's final DEF are byte for byte those of rel14a and rel14b, and so is the ECO's log.

Times, from the run's own files::

    start                          22:28
    synthesis                      22:29
    global placement               22:41
    detailed route                 23:37
    base GDS                       00:35
    eco GDS                        01:03
    base sign-off done             01:09
    eco sign-off done, all checks  01:36   (real 187m50s)

Sign-off in the clone (no lock there to compare)::

    SIGNOFF PASS sqm_array-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... power_mw=149.64 period_ns=12.218 setup_slack_ns=0.32584 hold_slack_ns=0.061785 ...
    SIGNOFF PASS sqm_array-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    figures: ... power_mw=153.17 period_ns=12.218 setup_slack_ns=0.20222 hold_slack_ns=0.061803 ... cells_added_or_resized=0
    make signoff: every check passed

Scan shift (8 chains of 1,516 flops, 0 of 3,200 bits wrong in each, on both netlists), four-state,
clock insertion on both layouts, the floorplan check on the routed database (45.2% at floorplan,
49.4% placed, aspect 1.500), ``check-frozen-grid``, ``mask-diff``, ``spare-report`` and the views
of both revisions passed. Clock insertion of the base::

    ss_100C_1v60  func     3.335    2.687  0.648  12147/12147  0.543/0.750  PASS
    ss_100C_1v60  shift    3.335    2.687  0.648  12147/12147  0.543/0.750  PASS

``runs/signoff.csv`` holds the run's record; only the eco setup slack changed (0.210 to 0.202 ns).

``signoff run --release`` on each layout from a checkout of 18ab7b3, where the lock is compared
(with this run's record in ``runs/signoff.csv``), ran side by side in about 35 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm_array-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sqm_array-eco: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` in a clean clone of ab6db78, which records this run, with an empty home folder passed
in 31 minutes.
