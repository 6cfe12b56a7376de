Pin access of the turned delay line
===================================

The delay line (``u_delay.u_ram.u_macro``, ``fakeram7_2048x39``) stands turned by R90 at (70.448, 57.120) um,
with its 92 signal pins on its south edge. Each pin is a 24 x 24 nm square of M4 between y = 57.120 and
57.144 um, centred on an M5 track. The kit's LEF puts an M4 obstruction over the whole macro, pin areas
included, and its M4 supply stripes, 96 nm wide, begin 24 nm behind the pins. M4 is horizontal, with
RIGHTWAYONGRIDONLY and RECTONLY, and the M4 shape of VIA45 is 46 x 24 nm. A via on a pin therefore reaches
11 nm into the obstruction on either side, and the router adds a patch for the M4 minimum area, which lies in
the obstruction too.

Runs pins-1 to pins-6 start from the same netlist and scripts as the committed flow (back-1), and pins-7
from those of back-2. Runs pins-1 to pins-5 change only the routing stage on its clock tree database, pins-6
moves the delay line in the floorplan, and pins-7 stands it upright in a trial core. The router's markers are
those of its own report, and the sign-off figures come from the routing check (and for pins-4 the drc check)
on the run's DEF and GDS.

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
  fails on every stub in the windows that it drew, with 64 M4.W.5 markers in the 50 of 248 windows:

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

Attempt 3, the delay line upright
---------------------------------

Run pins-7 stands the delay line upright in a trial core, to find out whether the turn alone causes the
markers. The trial is a setting of the flow (``FLOW_DELAY_LINE=upright`` with a taller ``FLOW_CORE_SIZE``),
not a second floorplan, and its figures are not the design's. The netlist of back-2 was taken through every
stage to detailed routing, and the routed DEF through the sign-off routing check alone, on 4 threads:

.. code-block:: text

   make FLOW_OUT=build/trial_upright/layout FLOW_NETLIST=build/trial_upright/sdm_slice.synth.v \
     FLOW_DELAY_LINE=upright FLOW_CORE_SIZE="305.424 172.800" LAYOUT_THREADS=4 route
   signoff run signoff/sdm_slice.toml -D layout=build/trial_upright/layout -D stage=final \
     --only routing --out build/trial_upright/signoff -j 4

The delay line stands unrotated (R0) at (143.640, 7.248) um, centred along x against the north edge, with its
pins on its west edge. The logic on its nets lies in both halves (in back-2 the median of its cells is 2.6 um
west of the centre), so the west side was taken. The tables and count stores keep their rows. The delay
line's 166.600 um, a halo of 1.080 um at each end and one 3.996 um channel make 172.756 um, which rounds up
to 640 rows of 0.270 um, or 172.800 um. The channel lies under the delay line, where the LLR and decided-bit
pins at the centre of the south edge come in. The macro's lower edge is placed on a multiple of 48 nm, so its
top stands 32 nm under the core edge and the channel is 5.088 um. The floorplan stops with an error for a core
under 171.720 um, where the channel would be narrower than 3.996 um.

The router reaches each of the 89 connected pins with a right-way M4 wire along the pin's own track from the
west (for example ``( 142140 7308 ) ( 143652 * )``), as it does at the tables and count stores. Detailed
routing ended without a marker, and every item of the sign-off routing check passed (no rule violation, no
short, none of 25,590 signal nets open):

.. code-block:: text

   global route overflow: 1 gcells
   router markers: 0

   FAIL  routing      6 of 7 items passed, 261 s
           fail pending/rules/*: nothing fails under the pending row sdm_slice:routing:rules/*: remove the row

The one failure is the pending row of the design's own markers, which has nothing to hold in the trial. The
row stays, because the design's layout still has those markers.

.. list-table::
   :header-rows: 1

   * - Figure
     - back-2 (turned)
     - pins-7 (upright, trial)
   * - core
     - 305.424 x 76.410 um
     - 305.424 x 172.800 um
   * - aspect
     - 4.00
     - 1.77
   * - utilization (cells and macros over the core)
     - 52.00%
     - 22.99%
   * - global route overflow
     - 8 gcells
     - 1 gcell
   * - router markers
     - 190
     - 0
   * - sign-off routing markers
     - 268
     - 0
   * - worst setup at SS, routed
     - 32.9 ps
     - 49.6 ps
   * - worst hold at FF, routed
     - 8.0 ps
     - 7.3 ps

The upright arrangement does not fit the requirements' outline of about 4:1 at a starting utilization of
52%. At 52% a core 172.8 um tall would be about 135 um wide (aspect 0.78), and the south row, about 158 um
long with its channels, would not fit in it.

No GDS was made of pins-7, and no sign-off check other than routing, nor the floorplan check, was run on it.
It ran with the pin script of back-2, before the east edge's transmit pins were moved ahead of its receive
pins, and before the sign-off configuration read the ECO stage's output by default (hence ``stage=final``
above, which names the routed DEF that the trial has).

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
     - 64 (M4.W.5) in 50 of 248 windows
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
   * - pins-7
     - delay line upright (R0) in a trial core 172.8 um tall
     - 0
     - 0
     - not run

Conclusion
----------

The turn is the whole cause. In a FinFET process the gates and fins of a memory run one way, so a real macro
stands only in R0, MX, MY or R180. The kit's abstract of ``fakeram7_2048x39`` declares R90 symmetry, but
turned by R90 its 24 nm M4 pins lie on a horizontal edge under a blanket M4 obstruction, and then admit no
access within the technology LEF and the deck. Any M4 that joins such a pin merges with it into one shape,
which RECTONLY requires to be a rectangle and which may not reach beyond the pin inside the macro. The only
such shape is a wrong-way M4 rectangle 24 nm wide, and the deck forbids M4 narrower than 44 nm (M4.W.5). No
router setting, track offset or other turned orientation changes that, and upright (pins-7) the netlist of
back-2 routes without a marker. The stubs are not part of the flow, because they trade 268 routing markers for 64
M4.W.5 markers in the 50 of 248 windows that the drc check drew.

Upright, the delay line needs a core at least 171.7 um tall, which the 4:1 outline at 52% cannot give. The way
out is a view of the 2048x39 memory from the SRAM release with its long side horizontal and its pins on that
edge, which the project cannot make. A memory of another shape would change the macro list. Either changes the
plan and is not decided here.

The drc check of pins-4 ran on 50 of the die's 248 windows. No other sign-off check was run on pins-1 to
pins-6, and pins-7 had the routing check alone. Three outputs of the delay line (``rd_out[36]`` to
``rd_out[38]``) have no load and carry no wire in any run.
