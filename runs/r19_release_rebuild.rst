r19: release 1.0 rebuilt from a clean clone
===========================================

Release 1.1 is an ECO on the released databases, so the released RTL and
scripts must still rebuild them. A clean clone of commit ``881923b``, whose
RTL, constraints, scripts, settings and sign-off files equal those of the
release commit ``f465072`` (the commits between them change only ``runs/``
and the README), was built with ``make final twoclass-final`` into an empty
build folder at the pinned 6 threads. Synthesis, floorplan, placement,
clock tree, routing, the ECO rounds and the GDS of both revisions ran in 19
minutes.

The rebuilt files were compared with the release's, byte for byte:

============================================  ==============  ==============
file                                          base            two-class
============================================  ==============  ==============
final DEF (``results/final.def``)             identical       identical
final netlist (``6_final.v``)                 identical       identical
final database (``6_final.odb``)              identical       identical
GDS (``results/final.gds``)                   differs         differs
============================================  ==============  ==============

The GDS files differ only in the dates of the library and of each
structure, which the stream writer stamps. With those two records cleared
the streams are identical (4,540,995 and 5,540,985 records).

The same check found a weakness of the flow's stage hashing. After a fresh
checkout every file of the repository is newer than a kept build folder,
and the flow's own makefile, which judges its stages by date, then redoes
the floorplan although no input changed. The floorplan it wrote was
identical to the release's, and the stages were set back in order by their
dates. A clean build, as in CI and here, is not affected.

Not checked here: the sign-off of the rebuilt databases, which are the same
files that the whole sign-off runs of r20 judge.
