Integration notes
=================

These notes are for the chip team that places 64 slices (``LANES = 2``) between carrier recovery and the FEC
decoder. The slice's function is in the Rosalind-SDM slice specification and its ports and registers in the
Interface specification.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``: GDS, LEF, Liberty at SS and FF (each written in a
session with one corner loaded), the routed netlist, SPEF, and the SDC of each mode. The table map gives each
table entry's macro, row and half.

Slice chain
-----------

Slices are placed west to east in symbol order. A slice's ``nbe_tx`` drives the east neighbor's ``nbw_rx``, and
its ``nbw_tx`` drives the west neighbor's ``nbe_rx``. Each link is a register-to-register path that must fit
one core cycle: the slice's constraints give the transmit side 302 ps inside the slice (output delay 611 ps)
and the receive side 583 ps (input delay 330 ps), so the wire between two slices has what is left after the
chip's clock skew between them.

The two ends of the chain are not a ring. In one chip cycle *n* the last slice (63) needs, as the next neighbor
of its lane 1, the lane 0 sample of slice 0 from cycle *n* + 1, and slice 0 needs, as the previous neighbor of
its lane 0, the lane 1 sample of slice 63 from cycle *n* - 1. So:

- carrier recovery drives slice 63's ``nbe_rx`` with the lane 0 sample that it drives onto slice 0's
  ``cr_data[31:0]`` in the same cycle, within the 330 ps input budget;
- slice 63's ``nbe_tx`` reaches slice 0's ``nbw_rx`` through one extra register on ``core_clk``.

A plain ring connection would give two wrong windows in every 128 symbols of each polarization.

Clocks and resets
-----------------

``core_clk`` enters at the north edge, centre, and ``apb_pclk`` at the west edge. The two are asynchronous. The
slice is timed with ``apb_pclk`` at 100 MHz, which is its upper limit. In functional mode the period of
``apb_pclk`` must also be at least eight periods of ``core_clk``, so with the APB clock at 100 MHz the core
clock must run at 800 MHz or faster, bring-up included. The core takes a handshake's held data within six core
cycles, and after an APB reset the APB side holds that data for one ``apb_pclk`` period only. Both resets are asynchronous
at the pins and may be released in any order. Their minimum lengths are given in the
specification (Resets). After releasing them, software waits until status shows the core ready and then follows
the start-up sequence.

The slice's port budgets count from the mean clock arrival at its registers. The chip's clock tree must
deliver ``core_clk`` to neighbouring slices with a skew that fits the neighbor links above.

Power
-----

The slice's grid ends in a mesh on M8 and M9 and is fed from the chip's micro-bump array (50 um pitch, VDD and
VSS alternating). The static drop inside the slice is part of the chip's budget; the chip adds its own. The
Physical design document gives the slice's share and its bump sites.

The slice's drop figure holds only for the bump phase that the Physical design document gives: seven columns
from x = 3.8 um to 303.8 um of the slice's own origin, in two rows, so that each end cluster of macros has a
bump of each rail over it. The outer columns stand on the slice's east and west edges and are shared with the
neighbors. With the earlier phase of six columns from x = 28.8 um, the same grid reads 13.4 mV on VDD, above
the 12.6 mV (2% of 0.63 V) that the power plan allows.
