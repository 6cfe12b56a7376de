Integration check of the strip's current releases
=================================================

Release 1.2 and the faster grade in the strip were checked as the chip will use them: the neighbor link timed
flat across a routed channel and by the hand-off views, each port group of one slice timed flat and by its
views, and the drop at the power of the bench's measured window. The faster grades also got reset runs of the
specification's minimum length at 833 ps, and the tall grade a self-test timed for both clocks. No layout,
netlist, limit or sign-off configuration changed.

Run ic-0 timed the pair and the port groups on the views of the earlier view script (the faster grade's views of
rel13-1, and release 1.2's written by the same script), before the change below. Run ic-1 is ``make
integration-check`` and ``make integration-faults`` on the layouts and sign-off outputs of rel12-2 and rel13-1,
which the release run rel14-1 rebuilt byte for byte, and rel14-1 repeated every figure (Release run below).

Views
-----

The pair by ic-0's views failed the rule on the view's error on every figure of release 1.2, by up to 22.1 ps.
The cause was in the output arcs. The writer sets derates aside, yet its setup and hold arcs come out of the
derated session with the receiving slice's OCV in them (23.2 ps at SS), while its clock-to-output arcs carry
none. For bit 3 of the grade, W to E, the flat path reached E's pin at 491.4 ps without derates and 515.9 ps with
them, and the view gave 497.7 ps in both.

The view script now times every port in the writer's session with the sign-off's derates and without, writes
the model once more without them, and adds to each arc the difference less what the writer carried
(``scripts/view_ocv.py``). That came to nothing on the check arcs and to the whole OCV on the output arcs:

.. code-block:: text

   corner  setup added       hold added        output late        output early      (release 1.2)
   SS      +0 (had 23.2)     +0 (had 23.3)     +23.9 (17 to 29)   -23.0 (16 to 28)
   FF      +0 (had 13.2)     +0 (had 13.3)     +13.6 (10 to 16)   -13.1 (10 to 15)

The views also read the sign-off's parasitics now. With the layout flow's own, ic-0's views put core inputs up
to 4.8 ps above flat at setup. The LEF, GDS, netlist, SPEF and SDC views are unchanged, and ``make
handoff-check`` and its faults pass on the spare-cell base, release 1.2 and the grade.

Neighbor link
-------------

The router joined the 64 nets as straight M4 wires of 42.471 um with no marker and no via, 0.765 kOhm and
2.837 fF each. The links lie 0.48 um apart with nothing else in the channel, so they carry no coupling.

.. code-block:: text

   release 1.2 (941 ps)   flat (ps)   worst path                                           views-flat  ic-0  written
   SS setup W to E        504.885     W/u_input.nbe_tx[3] to E/u_window.s2_sample[3]          -2.152  +17.93  +21.628
   SS setup E to W        529.036     E/u_input.nbw_tx[9] to W/u_window.s2_sample[57]         -2.800  +14.20  +20.860
   SS hold W to E         183.906     W/u_input.nbe_tx[24] to E/u_window.s2_sample[72]        -2.193  +22.13  +19.157
   SS hold E to W         180.723     E/u_input.nbw_tx[22] to W/u_window.s2_sample[118]       -2.304  +21.36  +19.356
   FF hold W to E          82.641     W/u_input.nbe_tx[24] to E/u_window.s2_sample[72]        -1.761  +12.37  +10.719
   FF hold E to W          84.648     E/u_input.nbw_tx[0] to W/u_window.s2_sample[48]         -1.786  +12.98  +10.674

   faster grade (833 ps)
   SS setup W to E        381.977     W/u_input.nbe_tx[3] to E/u_window.s2_sample[3]          -2.605  +19.81  +23.255
   SS setup E to W        329.830     E/u_input.nbw_tx[5] to W/u_window.s2_sample[53]         -3.065   -0.17  +21.331
   SS hold W to E         159.477     W/u_input.nbe_tx[15] to E/u_window.s2_sample[15]        -2.505  +19.69  +18.555
   SS hold E to W         159.720     E/u_input.nbw_tx[1] to W/u_window.s2_sample[49]         -2.495  +23.14  +19.025
   FF hold W to E          71.621     W/u_input.nbe_tx[13] to E/u_window.s2_sample[13]        -1.904  +10.34  +10.606
   FF hold E to W          74.642     E/u_input.nbw_tx[4] to W/u_window.s2_sample[52]         -1.804  +13.36  +10.736

Every register name ends in ``$_DFF_P_`` (``/QN`` at the start, ``/D`` at the end). The written views are the
writer's own output with the sign-off's parasitics. The nominal channel delay was 1.6 ps each way for release
1.2, and 1.7 ps W to E and 5.2 ps E to W for the grade, whose view gives ``nbw_tx`` a weak driver (126 ps slew).
Every rule passed on the final views, and on every bit. The grade's SS setup E to W by ic-0's views passed as a
figure, but 31 of its 32 bits read over 1 ps above flat, which is why the check judges each bit too. With OCV off
in both runs the written views read 11 to 50 ps below flat, because their check arcs keep the OCV that the
session had.

.. code-block:: text

   link check: PASS                                                         (make link-eco2, ic-1)
   Skew allowance between neighbors: 82.641 ps, the smallest flat figure (ff hold west_to_east).
   link check: PASS                                                         (make link-sfast, ic-1)
   Skew allowance between neighbors: 71.621 ps, the smallest flat figure (ff hold west_to_east).

``make link-eco2-faults`` and ``make link-sfast-faults`` failed as they should. Net ``west_to_east[7]`` at 50
times its resistance and capacitance took the flat setup W to E to -2,520.969 ps (release 1.2) and -2,682.071 ps
(the grade). ``nbw_rx[7]``'s setup lowered by 20 ps moved that bit from -2.461 to +17.539 ps over flat, and
failed the rule on each bit.

Port groups
-----------

View minus flat, worst slack of the group and then the largest excess of one port, in ps. Only the groups that
moved are shown; the rest read within 1 ps of flat, or below it, in every column.

.. code-block:: text

   release 1.2          ic-0            written         final
   cr SS setup          -10.5 / -0.7     0.1 / 0.8       0.1 / 0.8
   nbe_rx SS setup        0.0 / 2.9      0.8 / 0.8       0.8 / 0.8
   llr SS setup           4.4 / 5.1      1.1 / 1.1     -27.2 / -26.2
   apb_out SS setup      -2.4 / 0.8     11.7 / 11.7    -16.9 / -15.7
   cr SS hold             5.4 / 9.5     -0.9 / 1.1     -0.9 / 1.1    margin 2
   llr SS hold           -3.3 / 8.3     -3.7 / 2.5    -25.0 / -24.8
   apb_in SS hold         2.5 / 21.8     4.1 / 12.6      4.1 / 12.6   margin 13
   apb_out SS hold        6.2 / 24.8     0.8 / 8.4     -15.5 / -15.4
   apb_in FF hold         2.2 / 12.2     3.1 / 8.6       3.1 / 8.6    margin 9
   apb_out FF hold        3.2 / 11.2     0.8 / 3.9      -9.1 / -9.1

   faster grade
   nbe_rx SS setup      -15.9 / 4.8     -0.9 / 0.8      -0.9 / 0.8
   apb_out SS setup       3.0 / 3.0     13.1 / 13.1    -15.5 / -15.0
   nbe_rx SS hold         2.9 / 13.2    -1.0 / 0.3      -1.0 / 0.3
   apb_in SS hold         2.5 / 22.1     0.9 / 10.4      0.9 / 10.4   margin 11
   apb_out SS hold       10.3 / 33.0     3.6 / 13.1    -13.7 / -13.6
   apb_in FF hold         2.5 / 14.6     0.8 / 7.1       0.8 / 7.1    margin 8
   apb_out FF hold        5.2 / 15.0     2.5 / 6.6      -7.8 / -7.8

The input holds that stay high track the pin's capacitance (correlation 0.93 over the ports): a Liberty pin
lumps its net, which the outside ``BUFx2`` charges more slowly than the flat RC net, so the data arrive late and
hold reads high. No change of the view script removes that without the driver in the arcs, so the check holds
these groups to the margins that the Integration notes give the chip. With the early output groups taken out
as a trial, ``apb_pslverr`` read 170 to 180 ps above flat at SS hold, so the writer's early groups are needed.
The planted view (``nbw_rx[0]``'s setup 20 ps short) failed ``make ports-eco2-faults`` and ``make
ports-sfast-faults``, and that pin's slack moved by 20.0 ps.

Drop at the window's power
--------------------------

``make eco2-power-941`` (run e2p-1) gave release 1.2 76.75 mW against the sign-off's 76.66 mW, every group
within 5%, and 83.31 mW over the measured window (cycles 20,719 to 24,815). The grade's dump of run sfp-1 was
taken again byte for byte (85.70 and 94.29 mW). The grid was solved at the sign-off's feed points with the
instance power of each dump, the specification's macro estimates added as the sign-off adds them.

.. code-block:: text

   rail  phase  activity  own mV  sign-off mV  ratio   corrected mV  to 12.6  to 14.0       (drop-eco2)
   VDD   46:0   whole     10.703  10.688       0.9986  10.688        +1.91    +3.31
   VDD   46:0   window    11.453  -            0.9986  11.437        +1.16    +2.56
   VSS   46:0   whole     10.194  10.190       0.9996  10.190        +2.41    +3.81
   VSS   46:0   window    10.928  -            0.9996  10.924        +1.68    +3.08

   rail  phase  activity  own mV  sign-off mV  ratio   corrected mV  to 12.6  to 14.0       (drop-sfast)
   VDD   46:0   window    11.208  -            0.9996  11.203        +1.40    +2.80
   VSS   46:0   window    11.861  -            0.9998  11.858        +0.74    +2.14
   VDD   4:0    window    12.192  -            0.9998  12.189        +0.41    +1.81
   VDD   96:0   window    12.198  -            0.9998  12.195        +0.40    +1.80
   drop-sfast: PASS every rail within 5% of the sign-off at the whole run, and under 14.0 mV at the window's power

The sign-off's drop at 4:0 and 96:0 comes from ``make sfast-phase-sweep`` narrowed to those two phases (11.7 mV
on VDD at both, as in sfast-1's sweep). The layout tool's grid solver read VDD at 46:0 8.0% over the sign-off
(11.162 against 10.340 mV, ``DROP_GRID=layout``), beyond the 5% the check allows, because it meets each M1 to M2
via array at one node of the rail. OpenROAD's solver, which reproduced 10.340 mV, takes the step. The planted
inputs of ``make drop-eco2-faults`` and ``make drop-sfast-faults`` (a sign-off figure 10% high, window figures
scaled by 1.3 to 14.2 to 15.9 mV, a missing report) each failed.

Resets and self-test
--------------------

``make fast-reset-min-833`` and ``make sfast-reset-min-833`` passed 3 of 3 each, with every reset at 49 core
cycles (40.8 ns) but the start-up reset (52) and the long APB reset of ``reset_both``. ``make
fast-selftest-833`` passed at 833 and 941 ps, and its faults target failed on the planted group 2. The length
check of the faults targets found every earlier run at 833 ps short, start-up included:

.. code-block:: text

   build/sfast/cases_833/reset_core.core: FAIL core reset at cycle 0 lasts 46 cycles (38.318 ns), under the minimum of 49 (40.817 ns)
   build/sfast/cases_833/reset_core.core: FAIL core reset at cycle 12371 lasts 43 cycles (35.819 ns), under the minimum of 49 (40.817 ns)

Times
-----

In ic-1, with 4 threads a check, ``make integration-check`` took 11.0 minutes, most of it the two-phase sweep
(7.4 minutes alone) and the grade's twelve grid solves, since the vectors of the minimum resets and the power
dumps were already written.
``make integration-faults`` then took 1.2 minutes, because it reads the checks' own outputs.

Release run
-----------

Run rel14-1 cloned commit e30749b into a clean folder beside the checkout, with an empty build folder, and ran
one command, which ended with exit status 0 after 114 minutes (the integration check took about 20 of them, and
its faults 1):

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=12                                        exit 0   (6,849 s)

.. code-block:: text

   SIGNOFF OPEN sdm_slice (not signed off): 28 passed; open: routing
   SIGNOFF OPEN sdm_slice_eco1 (not signed off): 28 passed; open: routing
   SIGNOFF PASS sdm_slice_tall: 29 passed
   SIGNOFF PASS sdm_slice_tall_fast: 30 passed
   SIGNOFF PASS sdm_slice_split: 30 passed
   SIGNOFF PASS sdm_slice_split_spare: 30 passed
   SIGNOFF PASS sdm_slice_split_eco2: 30 passed
   SIGNOFF PASS sdm_slice_split_fast: 30 passed
   PASS  record       18 of 18 items passed                                      (each of the eight levels)

The routed DEFs and synthesized netlists of all eight levels have the sha256 of rel13-1, and so the figures
of every level are its recorded ones. The link tables, port-group reports and drop tables of rel14-1 equal
ic-1's byte for byte, and so do the Liberty views and LEFs of the spare-cell base, release 1.2 and the grade.
Every check of ``make integration-check`` passed, with the listed hold margins, and every target of ``make
integration-faults`` failed its planted input as it should.

.. code-block:: text

   link check: PASS                                       (link-eco2 and link-sfast)
   port check: PASS, 3 group(s) over the rule by listed margins                       (ports-eco2)
   port check: PASS, 2 group(s) over the rule by listed margins                       (ports-sfast)
   drop-eco2: PASS every rail within 5% of the sign-off at the whole run, and under 14.0 mV at the window's power
   drop-sfast: PASS every rail within 5% of the sign-off at the whole run, and under 14.0 mV at the window's power
   fast reset min 833: 3 of 3 pass
   sfast reset min 833: 3 of 3 pass
   fast selftest 833: 1 of 1 pass
   fast selftest 941: 1 of 1 pass

Not run or not checked
----------------------

- Release 1.2's drop was solved at its signed-off phase only. Its own layout was not swept.
- The window dumps are zero-delay, so glitch power is not counted, as in the sign-off.
- The channel is bare. With the chip's wires or straps over it, its capacitance would rise toward 8 fF a net,
  which still adds only a few ps.
- The flat port runs differ from the sign-off's port figures by -1.0 to +2.3 ps on inputs and 5 to 29 ps on
  outputs, because the layout tool picks other reference registers for the port budgets.
- ECO 2's early check was run again with the sign-off command 1.6d (``make eco2-early``) and its 'tool:' row
  stands: 2 of 14 exceptions match no path, both scan-port bounds of ``constraints/scan.tcl``.
