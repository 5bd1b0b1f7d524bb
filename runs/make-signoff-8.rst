Release 1.1.1 at the default settings
=====================================

A fresh clone of tag ``v1.1.1`` (commit 930208e) ran ``make signoff`` with no
setting given: the sign-off runs at their default of six cores and the flow at
eight threads, alone on the machine. It took 130 minutes, and all 15 steps
passed::

  signoff: layout-tile passed at 2:38
  signoff: layout-top passed at 7:59
  signoff: signoff-tile passed at 26:14
  signoff: signoff-top passed at 106:50
  signoff: signoff-top-north-off passed at 120:34
  ...
  signoff: handoff-sdc-check passed at 130:03
  signoff: 130:03 in all
  signoff: 15 passed, 0 failed

Every figure of the three sign-off reports equals make-signoff-7's, but the
bench's simulation time, and the hand-off SDC check passed with the same table
(``handoff ports: PASS, 0 differences over 5.0 ps``). The verdicts are the
same: the tile SIGNOFF OPEN on ``mutants:all``, the top SIGNOFF OPEN on
``levels``.

At nine sign-off cores the same commit took 115 minutes with a CI run beside
it for 26 of them (make-signoff-7), and release 1.1 took 100 minutes alone
(make-signoff-6). Release 1.0 took 88 minutes at nine (make-signoff-3), and
146 minutes at the default settings.
