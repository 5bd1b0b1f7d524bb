Hand-off SDC check in the shift mode
====================================

Run handoff-sdc-1 ran ``make handoff-sdc-check`` on the layouts, sign-off runs
and hand-off views of release 1.1 (make-signoff-6, commit 0673643), with the
change of commit 930208e: the hand-off SDCs and the check's OpenSTA sessions
read the kit's sequential views as ``scripts/icg_views.py`` writes them. Only
the hand-off SDCs and the eighteen sessions were redone; the layouts, the
sign-off runs and the other hand-off views are make-signoff-6's. It took 7.5
minutes at six sessions side by side.

The cause
---------

In make-signoff-6 the check missed in ``scan_shift`` alone: the OpenSTA
session read output setup up to 121 ps above sign-off with the hand-off SDC
and with the committed one alike. Sign-off's worst output there is
``scan_out[14]``, launched in the tile ``u_tile_n3`` from its ``scan_out[2]``.
In the session ``report_checks -to [get_ports {scan_out[14]}]`` found no path
at all. The tile's clock pin carries ``core_clk``, through the top's clock gate
``g_tile_clock[7].g_north.u_gate.u_icg`` (ICGx2), but no rising edge: the
kit's view of the gate gives CLK to GCLK three times, a falling arc with
``when : "(ENA) + (!ENA * SE)"``, a falling arc with ``when : "(!ENA * !SE)"``
and an arc without a condition that carries both edges. With ``scan_en`` and
``scan_mode`` held at 1 the first condition always holds, and OpenSTA takes
it in place of the arc without one. OpenSTA's variable
``sta_cond_default_arcs_enabled`` did not mend it: at 0 every output went
untimed, at 1 (its default) nothing changed.

Sign-off reads its own copy of each sequential view of the kit, which differs
from the kit's only in lacking that one ``when`` line in each of the ten ICG
cells (read by ``diff``). ``scripts/icg_views.py`` writes such a copy: it drops
the condition of each CLK-to-GCLK arc that holds whenever the test enable is 1,
and stops with an error on a view without a clock gate or with a gate that has
no such arc (plants icg-none and icg-arc in ``make handoff-plants``, both seen
failing).

Result
------

``handoff ports: PASS, 0 differences over 5.0 ps``. In ps, hand-off SDC,
committed SDC and sign-off; sign-off gives no input figures::

  mode            corner figure         hand-off  committed  sign-off
  func            SS     output_setup       50.1       45.8      46.3
  func            SS     output_hold       102.4       98.7      98.9
  func            FF     output_setup      280.9      279.9     279.1
  func            FF     output_hold        49.3       49.6      49.6
  func_north_off  SS     output_setup      180.2      175.9     176.4
  scan_shift      FF     input_hold          8.0        9.4         -
  scan_shift      FF     output_setup     4655.9     4654.0    4654.1
  scan_shift      FF     output_hold        51.0       49.6      49.5
  scan_shift      SS     input_hold         29.1       33.2         -
  scan_shift      SS     output_setup     4425.1     4420.4    4424.8
  scan_shift      SS     output_hold       102.4       98.2     102.4
  scan_shift      TT     output_setup     4572.5     4569.6    4569.7
  scan_shift      TT     output_hold        70.1       67.2      67.1

(excerpt of 36 rows). The largest difference is 4.7 ps, between the hand-off
and committed SDCs at SS in ``scan_shift`` (output setup); the 6.0 ps of
make-signoff-6 there came from the untimed paths. ``func`` and
``func_north_off`` read as in make-signoff-6, since no test enable is held
there. The hand-off SDC of ``scan_shift`` names the same reference pin as
before, ``u_clamp.g_tile[6].u_sub_capture.skid_data[52]$_DFFE_PP_/CLK``.

The check still holds port paths to 5 ps, tighter than the record tolerance
of the sign-off command (2% of the 1.25 ns period, 25 ps).
