=============================================
003 Slice side from the first placement
=============================================

The slice side must be a whole number of strap pitches P7 (11.52 um), and is
set so that the routed slice lands at 54% utilization, counting the SRAMs
(Distinct-key deduplicator specification, section 9.3). One netlist, with 32
front-table entries (19,294 cells and 8,319 um\ :sup:`2` after synthesis, of
which 5,618 um\ :sup:`2` are the four SRAMs), was placed at 11 P7 and at 12 P7
with the same scripts:

.. code-block:: text

   make slice-report SLICE_PITCHES=11 SLICE_BUILD=build/ddu_slice/trial-11p7
   make slice-report

The placed figures are given in the following table (slow corner setup, fast
corner hold, both with ideal clocks and placement parasitics).

=======================================  ============  ============
Figure                                   11 P7         12 P7
=======================================  ============  ============
Side (um)                                126.72        138.24
Core area (um\ :sup:`2`)                 15,770        18,813
Cell area, taps excluded (um\ :sup:`2`)  3,139         3,136
Utilization placed                       56.0%         47.0%
Setup WNS (ps)                           -15.9         -5.3
Setup TNS (ps)                           -1,253        -47
Hold WNS, fast corner (ps)               -2.4          -5.2
Cells placed (taps excluded)             19,155        19,122
=======================================  ============  ============

From synthesis to placement the standard cells grew by 16% (2,701 to
3,136 um\ :sup:`2`): the scan swap added 292 um\ :sup:`2` (4,010 flops at
0.073 um\ :sup:`2` each) and port buffers and repair the rest. From the scan
netlist to routing, ASAP7 blocks of this size grew by 8% to 24%, and the
specification adds 161 um\ :sup:`2` of hold buffers at the SRAM inputs. The
routed estimate that follows is given in the next table.

====================================  ==============  ==============
Estimate                              11 P7           12 P7
====================================  ==============  ==============
Cells routed (um\ :sup:`2`)           3,394 to 3,872  3,394 to 3,872
Utilization routed                    57.7% to 60.7%  48.4% to 50.9%
====================================  ==============  ==============

The side stays at 12 P7 (138.24 um). It is the nearest to 54% across the whole
growth range and leaves room for the clock tree, while 11 P7 would be above
54% even at the lowest growth and missed setup by three times as much at
placement. The specification's estimate for 12 P7 was 51% to 54%; the
measured netlist is smaller than the planned 24,000 cells, which puts the
routed slice near 50%. The figure is an estimate until routing measures it.
A side of 11.5 P7 would land at 53% to 55%, but it keeps the slice offsets on
P7 only with plain gaps of P7/2 and needs a narrower spine to keep the die at
2:1, which changes the plan, so it was not tried.
