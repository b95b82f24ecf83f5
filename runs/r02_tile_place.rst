.. ----------------------------------------------------------------
.. r02_tile_place.rst    First tile placement
.. ----------------------------------------------------------------

=============================
R02 First tile placement
=============================

The first synthesis of the full tile (R01, RTL of commit 8ef9a80) was placed on
the designed floorplan with scan flip-flops swapped in and clock gates
present, and timed at SS with ideal clocks. It came within the 44 ps
allowed at placement, but the worst paths all ended in the interpolator's
output stage, which must keep 50 ps of setup margin for the rounding
change.

The placement report gave::

    WNS (SS, setup)                   -19.9 ps
    TNS (SS, setup)                  -160.0 ps
    cells without taps                40223
    utilization with taps              53.2 %
    SLVT share of cells                 7.2 %

The worst path ran from ``u_interpolator.row_fraction_v[0]`` through two
placement buffers (fan-out 10 and 38, 143 ps together) into a ripple carry
chain that ABC had built from the hand-written adder, ending at
``u_interpolator.interpolated[31]`` with 840 ps of arrival against 820 ps
required. A separate quick placement of the same RTL showed the same two
causes in other stages: fraction and select registers driving 192 to 1,024
loads, and long adders in the projection and view sums.

The fix was made in the RTL (commit acc4aa6): registered copies of every
wide select and fraction, each driving a bounded group; the column blend
registered in carry-save form so that the interpolator's output stage
holds only a 16-bit adder; the view sum split over two stages. Latency
from offset read to winner write rose from 34 to 36 cycles, within the
limit of 44, and the result schedule did not move. R05 placed the result.

==============================  ==========  ==========
Figure                          R02         R05
==============================  ==========  ==========
WNS at SS (ps)                  -19.9       +47.4
TNS at SS (ps)                  -160.0      0.0
Cells without taps              40,223      37,446
Utilization with taps (%)       53.2        53.4
SLVT share of cells (%)         7.2         7.5
==============================  ==========  ==========

Not checked in this run: hold, clock tree, routing congestion.
