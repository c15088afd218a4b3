============
Release 1.1
============

Release 1.1 adds the 1.6 GHz speed grade to the same macro. Commit 465700a
was cloned into a new folder with an empty ``build/`` and signed off there,
with ``THREADS = 8``:

- ``make signoff``: synthesis, the layout to GDS with the ECO stage, the whole
  sign-off run of both configurations, the project checks at both grades, the
  hand-off views and their checks. The routed DEF is that of ``grade-final``
  in ``runs/grade_1600.rst``, byte for byte (SHA-256 ``ba1c6085...``).
  Sign-off gave SIGNOFF PASS with 29 checks passed in each configuration,
  the record of ``runs/signoff.csv`` compared (``signoff/release11_make.txt``,
  ``signoff/release11_1600_make.txt``), and all thirteen project checks
  passed (``signoff/release11_checks.txt``).
- ``signoff run signoff/prairie_cmb.toml --release -j 8 --out
  build/signoff/release11`` and then the same with
  ``signoff/prairie_cmb_1600.toml`` and ``--out build/signoff/release11_1600``
  on the same build: SIGNOFF PASS for each, with 29 checks passed, nothing
  left out and ``release`` set in the report (``signoff/release11.txt``,
  ``signoff/release11_1600.txt``). ``signoff/pending`` is empty.

::

    PASS  slack        42 of 42 items passed, 188 s
    PASS  drc          3 of 3 items passed, 616 s
            note: the deck ran on 64 of the die's 320 windows; --seed draws others
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prairie_cmb_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs give the figures of ``grade-final``: setup +42.5 ps at 1.5 GHz and
+16.8 ps at 1.6 GHz in ``func`` at SS, hold +7.9 ps at FF, 51,695 cells
against the ceiling of 104,000 and ``die_area_um2`` 31,335 against its goal.
The DRC deck ran on its 64 windows in each run. No further seeded DRC runs
were made on this layout, unlike release 1.0.

A CI run (``.ci/run``, ``make test``) in another clean clone of the same
commit, with an empty ``HOME``, gave ``test: 8 passed, 0 failed``. It ran
beside the release build, so its 33 minutes say little about its time alone.

The worst paths of each grade are those of ``grade-final``, since the layout
is the same (``runs/grade_1600.rst``, Worst paths of the grade).

What the grade needed, and where it stands:

- The first timing of release 1.0 at 625 ps, sorted by class, and the
  reference of the fill inputs' minimum delay are in ``runs/grade_1600.rst``.
- The layout is built for 625 ps with a post-route ECO stage and signs off at
  both grades. One RTL change was made, in the fill port, with the reason
  from those reports (``doc/design_review.rst``, G2). No stage boundary moved.
- Every project check ran at both grades, and each hand-off SDC at each grade
  matches sign-off's timing endpoint by endpoint, shift mode included.
- The LEF equals release 1.0's outline and 827 pins.
