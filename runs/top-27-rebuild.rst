=====================================
top-27 Top from synthesis, not kept
=====================================

This run laid out the top again from synthesis on the present RTL (the
RTL of commit 54c10bf; the repository at commit 03e5f4d, whose flow is
that of commit 2ecaaa6) into an empty build folder, with the make
defaults (10 threads). The slice was laid out again beside it from
synthesis with the settings of run 018 (``SLICE_THREADS=8``), so that the
top read the slice's views of the present tree.

==================  ===========  ===============================================
Stage               Elapsed (s)  Note
==================  ===========  ===============================================
synthesis           296
floorplan           14.5
grid (pdn)          127.6
placement           1,614
tree (cts)          not ended    running when the build folder was lost
==================  ===========  ===============================================

The elapsed times are those that the stage logs gave. No report was
read from these stages, and the slice's final report and its whole
sign-off run, which had passed its first checks (size, structure, grid,
placement, crossings, drc), were not read to their end either.

The build folder and its logs were lost with the machine before the tree
stage ended, so nothing of this run is kept but the figures above. Run
top-28 (record ``runs/top-28-rebuild.rst``) starts again from synthesis.
