=============================================
002 Slice power grid: vias onto the banks
=============================================

The first power grid of ``ddu_slice`` placed the bank pairs so that the outer
channels were a quarter and the middle channel half of the free width, and
laid the M5 straps from the platform's offset of 0.3 um. One strap pair then
fell across the west end of bank 0's M4 supply stripes, which start 0.048 um
inside the bank, and pdngen dropped every via there:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M4 and M5 at (18.1380, 0.5760) - (18.1800, 0.6720) on VSS
   [WARNING PDN-0110] No via inserted between M4 and M5 at (18.1380, 1.3440) - (18.1800, 1.4400) on VSS

The log held 110 such warnings, all at x = 18.138 um on VSS, that is every VSS
stripe of bank 0 lost its via to that strap.

Two changes fixed it. Each bank pair is now centred in its half of the slice,
so the pairs lie exactly S/2 (6 P7) apart and meet the M5 pattern alike; the
middle channel stays twice as wide as the outer ones. The M5 offset is taken
from the west bank's position, so each strap pair sits 2.16 um past a pair's
west edge, over 2 um from the nearest stripe end. The counts before and after
are given in the following table (same netlist, 12 P7).

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
West bank pair x (um)              18.09       17.82
East bank pair x (um)              86.67       86.94
M5 strap offset from core (um)     0.30        2.16
PDN-0110 warnings                  110         0
=================================  ==========  ==========

The "before" count comes from a rerun of the grid script with the old bank
positions and offset on a copy of the floorplan, made after the change. The
grid check and static IR drop were not run on the old positions. With the new
ones, ``check_power_grid`` reports both nets connected.
