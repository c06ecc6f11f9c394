CI with the six-engine derivative
=================================

``.ci/run`` on a clean clone of commit 3ca9462, with an empty home folder,
ran the flat block's 14 steps and the derivative's 18 side by side and
passed all 32 in 26 min 38 s of wall time (241 min of CPU)::

   tni6-bench         pass         746
   engine-route       pass          53
   engine-layout      pass         381
   tni6-place         pass         126
   tni6-early         pass         187
   tni6-equiv         pass          63
   tni6-route         pass         786
   tni6-equiv-routed  pass           3
   tni6-layout        pass         619
   32 of 32 steps passed

The derivative's steps are its source groups on the copy (``tni6-bench``
with coverage and mutants, ``engine-bench``), the engine's flow to its views
and the top's flow through detailed routing and the final DEF, early
sign-off on both placed DEFs, sign-off's layout groups on both routed DEFs
(placement, macros, grid, routing, constraints, exceptions and slack, all
passing), the floorplan and scan check of the top, and each level's
netlist proved against its RTL in two steps. The builds in the clone gave
the same final DEFs as the working builds: ``tni6`` 1612b4d6...,
``tni_engine`` 8eaf89ec..., and release 1.1's base a5179ff6..., the
checksum in ``eco/base.sha256``.

An earlier run on commit da64397 passed 31 of 32 in 29 min 26 s. The top's
routed-against-placed proof found no definition of ``tni_engine`` until the
engine's Liberty view was given to the checker, and then needed that view's
real path, since the checker runs in its own folder.
