Pin access of the turned delay line
===================================

The delay line (``u_delay.u_ram.u_macro``, ``fakeram7_2048x39``) stands turned by R90 at (70.448, 57.120) um,
with its 92 signal pins on its south edge. Each pin is a 24 x 24 nm square of M4 between y = 57.120 and
57.144 um, centred on an M5 track. The kit's LEF puts an M4 obstruction over the whole macro, pin areas
included, and its M4 supply stripes, 96 nm wide, begin 24 nm behind the pins. M4 is horizontal, with
RIGHTWAYONGRIDONLY and RECTONLY, and the M4 shape of VIA45 is 46 x 24 nm. A via on a pin therefore reaches
11 nm into the obstruction on either side, and the router adds a patch for the M4 minimum area, which lies in
the obstruction too.

Every run below starts from the same netlist and scripts as the committed flow (back-1). Runs pins-1 to
pins-5 change only the routing stage on its clock tree database, and pins-6 moves the delay line in the
floorplan. The router's markers are those of its own report, and the sign-off figures come from the routing
check (and for pins-4 the drc check) on the run's DEF and GDS.

Starting point
--------------

The committed flow (pins-0) leaves 190 router markers and 268 sign-off markers, all on M4 along y = 57.1 um:

.. code-block:: text

   fail rules/Short/M4: 178 ... inst:u_delay.u_ram.u_macro and macro_clock_branch_4_net at 72.331 57.132 um
   fail rules/Metal_Spacing/M4: 78 ... VDD and macro_clock_branch_4_net at 72.319 57.156 um
   fail rules/Corner_Spacing/M4: 11 ... VDD and macro_clock_branch_4_net at 72.319 57.156 um
   fail rules/Lef58EolKeepOut/M4: 1 ... inst:u_delay.u_ram.u_macro and u_delay._0107_ at 237.048 57.120 um

The shorts are the via overhangs and patches in the obstruction. The spacing markers lie between the top of
those shapes and the wide stripes, where the wide-metal rule asks for 72 nm.

Attempt 1, escape stubs
-----------------------

The only M4 that may lie inside the macro is the pin itself. A stub of wrong-way M4, exactly as wide as the
pin, from the pin to outside the macro edge keeps every net shape inside the macro within the pin, so the
via can stand outside the obstruction. Each stub ran from the pin centre to the M4 track at y = 57.036 um,
with its via on the pin's M5 track.

- pins-1: The stubs were drawn as net wiring after the repairs, just ahead of detailed routing. The router
  discarded them and routed as before.
- pins-2: The same stubs were drawn ahead of global routing. The router kept them and ended its routes on
  their vias. The shorts and the spacing to the stripes disappeared. VIA45's 46 nm M4 shape across the
  24 nm stub forms a T, which breaks RECTONLY at every stub, and the router flags each stub as
  RightWayOnGridOnly.
- pins-3: The via at the stub's end was given an M4 shape turned to 24 x 46 nm (cut and M5 as VIA45), defined in
  the design, so that stub and via form one rectangle of 24 x 131 nm. The router keeps a stub only when its end
  lies on an M4 track and nothing runs on past the via. It discarded the variants with the via at y = 57.047 um,
  off the tracks, and with the stub running on past the via. In 34 places it joined a right-way M4 wire to the end
  of the stub instead of using the via, which again breaks RECTONLY.
- pins-4: As pins-3, with the delay line's nets held to M5 to M7 apart from their pin access. The router's
  only markers are the 89 stubs as RightWayOnGridOnly. The sign-off routing check passes, and the drc check
  fails on every stub in the windows that it drew:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 164 s
   FAIL  drc          3 of 4 items passed, 437 s
           fail rule/M4.W.5: 64 of 'Min. horizontal width of M4 : 44nm' at (78.70, 57.08) in sdm_slice, ...

The router and the sign-off routing check read RIGHTWAYONGRIDONLY differently. The router counts every
wrong-way M4 rectangle as a RightWayOnGridOnly marker, and the sign-off check holds only right-way wires to
the tracks. The kit's DRC deck settles the question with M4.W.5, which asks for 44 nm of M4 between vertical
edges. A test layout with a single 24 x 120 nm vertical piece of M4 breaks that rule twice, and a right-way
wire ending in a VIA45 does not. Setup at SS in pins-4 stayed at 25.7 ps, against 26.8 ps in pins-0.

A variant with the stubs as special wiring of the signal nets was kept by the router, which still put its own
via on every pin (553 markers). OpenROAD's checker, which the sign-off routing check runs, no longer reported
the shorts of those vias in a 20 um window of that layout, although they were still there. Special wiring on
signal nets hides markers and must not be used to clear them.

Attempt 2, pin access options and grid offset
---------------------------------------------

- pins-5: Detailed routing with the vias held inside the pins on M4 and M5
  (``detailed_route -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``) gave the same 190 markers. No
  via of the kit fits in a 24 nm pin, because the M4 shape is 46 nm long for VIA45 and 40 nm for VIA34.
- pins-6: The delay line was placed 24 nm higher (y = 57.144 um), so that the first M4 track below it
  (y = 57.132 um) carries a wire that touches the macro edge from outside. The router found no access point
  on 89 pins and stopped. The same touching connection, a VIA45 at y = 57.108 um drawn by hand on one pin of
  the routed pins-0 layout and checked with OpenROAD's checker, shorts with the obstruction, which it
  touches, breaks RECTONLY together with the pin and keeps the spacing marker at the stripe.

A shift along the edge takes the pins off the M5 tracks and leaves the 11 nm overhang on either side of the
pin, so it was not run.

Attempt 3, another arrangement
------------------------------

No run was made. The core is 76.4 um tall and the delay line 166.6 um long, so within the outline it can only
stand turned. Every turned orientation (R90, R270 and their mirrors) puts its M4 pins on a horizontal edge,
inside the same obstruction and 24 nm in front of the same stripes. A wider channel in front of the pins gives
more room for wires and changes nothing at the pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers
     - Sign-off routing
     - Sign-off drc
   * - pins-0
     - committed flow
     - 190 (89 Short, 78 Metal Spacing, 11 Corner Spacing, 11 end of line, 1 keep-out)
     - 268
     - not run
   * - pins-1
     - stubs before detailed routing
     - 190
     -
     -
   * - pins-2
     - stubs before global routing, VIA45
     - 179 (89 Rect Only, 89 RightWayOnGridOnly, 1 keep-out)
     -
     -
   * - pins-3
     - turned via at the stub's end
     - 125 (88 RightWayOnGridOnly, 34 Rect Only, 3 others)
     -
     -
   * - pins-4
     - as pins-3, nets on M5 to M7
     - 89 (RightWayOnGridOnly)
     - 0
     - 64 (M4.W.5)
   * - pins-5
     - vias held inside the pins
     - 190
     -
     -
   * - pins-6
     - delay line 24 nm higher
     - route stopped, 89 pins without access
     -
     -

Conclusion
----------

Any M4 that joins a pin of the turned delay line merges with the pin into one shape, which RECTONLY requires
to be a rectangle, and inside the macro that rectangle may not reach beyond the pin. The only such shape is a
wrong-way M4 rectangle 24 nm wide, and the kit's deck forbids M4 narrower than 44 nm. The turned
``fakeram7_2048x39`` therefore cannot be connected within the rules, whatever the router's settings, the
position on the track grid or the orientation. The stubs are not part of the flow, because they trade 268
routing markers for about two drc markers on each of the 89 connected pins.

The delay line has to stand upright, with its pins on a vertical edge as the tables and count stores have
them, which needs a core taller than 166.6 um plus its halos and so a new outline. The other way is a memory
whose pins suit the turned position, which changes the macro list. Both change the plan and are not decided
here.

The drc check of pins-4 ran on 50 of the die's 248 windows, and no other sign-off check was run on
pins-1 to pins-6. Three outputs of the delay line (``rd_out[36]`` to ``rd_out[38]``) have no load and carry
no wire in any run.
