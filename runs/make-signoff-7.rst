Release 1.1.1: make signoff from a fresh clone
==============================================

A fresh clone of commit 930208e ran ``make signoff SIGNOFF_CORES=9`` in an empty
build folder, with the flow at its default of eight threads, beside a CI run
(ci-10) for its first 26 minutes. It took 115 minutes, and all 15 of its steps
passed::

  signoff: layout-tile passed at 2:57
  signoff: layout-top passed at 7:47
  signoff: signoff-tile passed at 21:31
  signoff: signoff-top passed at 86:37
  signoff: signoff-top-north-off passed at 103:28
  ...
  signoff: handoff passed at 108:20
  signoff: handoff-sdc-check passed at 114:45
  signoff: 114:45 in all
  signoff: 15 passed, 0 failed

Commit 930208e differs from release 1.1 (0673643) only in the hand-off SDCs
and their check, which read the kit's sequential views as
``scripts/icg_views.py`` writes them (run record handoff-sdc-1), and in the
plants and hand-off list that go with it. Nothing that the layouts read
changed. The tile's and the top's DEF, the tile's routed netlist and every
figure of the three sign-off reports equal those of make-signoff-6, byte for
byte and figure for figure, but the bench's simulation time.

Verdicts
--------

::

  SIGNOFF OPEN cabac_tile (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN gisors_cabac (not signed off): 28 passed; open: levels
  SIGNOFF PARTIAL gisors_cabac-north_off (not signed off): 2 passed

As in make-signoff-6: the tile misses only ``mutants:all`` (25 of 30 against
26), and the top only its level check, which waits for the tile's PASS. Both
stand in ``signoff/pending``. ``signoff run --release`` was run at neither
level. The record check passed at both levels.

Hand-off SDC check
------------------

``handoff ports: PASS, 0 differences over 5.0 ps``, with the same figures as
handoff-sdc-1. The largest difference is 4.7 ps (``scan_shift``, SS, output
setup, hand-off against committed SDC); against sign-off it is at most 4.3 ps
(``func``, SS, output setup 50.1 ps against 46.3 ps)::

  scan_shift      FF     output_setup     4655.9     4654.0    4654.1
  scan_shift      FF     output_hold        51.0       49.6      49.5
  scan_shift      SS     output_setup     4425.1     4420.4    4424.8
  scan_shift      SS     output_hold       102.4       98.2     102.4
  scan_shift      TT     output_setup     4572.5     4569.6    4569.7
  scan_shift      TT     output_hold        70.1       67.2      67.1
  handoff ports: PASS, 0 differences over 5.0 ps

The hand-off holds 27 files with ``kit/icg_views.py`` among them, listed with
their checksums in ``build/handoff/MANIFEST.csv``.

Own checks
----------

As in make-signoff-6: flat timing passes in all nine mode and corner sessions
(+8.1 ps of setup at SS, +5.5 ps of hold at FF), the routed targets, the
header write, the scan flush, the power intent check and every plant, the two
new ones of ``scripts/icg_views.py`` (icg-none, icg-arc) among them.
