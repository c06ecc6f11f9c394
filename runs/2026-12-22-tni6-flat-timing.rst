Flat timing and scan shift of tni6 across both levels
======================================================

The six-engine top is signed off one level at a time, and the top sees each
engine only through its Liberty view. ``make tni6-flat-timing`` times both
levels as one design. It reads the top's netlist and the engine's final
netlist, links the top with its six ``g_engine[e].u_engine`` instances as real
logic, and reads the top's parasitics and each engine's own SPEF under its
instance path. Every mode (``func``, ``shift``) is timed at SS, TT and FF, one
session each, with the committed ``constraints/func.sdc`` and
``constraints/shift.sdc`` and propagated clocks. The top's netlist and SPEF
are written from its final DEF by the router, with the kit's extraction
rules. The kit has one set of rules, so the same extraction serves all three
corners. A session stops when it cannot read or link its inputs. The
summary (``tni6/checks/flat/summary.txt``) fails on a missing session or
report line, a loaded net without parasitics or a register without a clock,
and passes only when every setup and hold slack is at least 0.

``make tni6-scan`` shifts patterns through all 16 chains of the same
two-level netlist in the simulator, with the engine's final netlist as
``tni_engine``. It reuses ``tests/scan/tni_scan_tb.sv``, and
``derivative/checks/scan_chains.py`` builds the chain table from both order
files. Each engine segment in the top's order counts at the length that the
engine's own order gives it.

The run
-------

The inputs were the top's first routed layout (``6_final.def`` of 03:24,
107,480 instances) and the engine's views of 02:56, from the working tree at
commit 28c983a with the derivative's layout scripts. The flat design has
142,008 leaf cells (six engines of 13,793). Its 23,826 registers are all
clocked, and 12,684 of them are in the engines. Of 479 drivers without
parasitics, none has a load. All six sessions took 26 s on four threads.

::

   mode  corner setup wns   setup tns  fails  hold wns    hold tns  fails
   func  ss     -34.9       -94.0      7      38.8         0.0      0
   func  tt     138.3         0.0      0      11.3         0.0      0
   func  ff     202.9         0.0      0     -11.1       -40.3      8
   shift ss    4714.5         0.0      0      38.9         0.0      0
   shift tt    5019.5         0.0      0      11.6         0.0      0
   shift ff    5183.0         0.0      0     -11.1       -40.3      8

   flat timing func ss: setup worst slack -34.9 ps, total -94.0 ps, 7 failing endpoints (limit: slack >= 0) FAIL
   flat timing func ff: hold worst slack -11.1 ps, total -40.3 ps, 8 failing endpoints (limit: slack >= 0) FAIL
   flat timing shift ff: hold worst slack -11.1 ps, total -40.3 ps, 8 failing endpoints (limit: slack >= 0) FAIL
   flat timing: 3 misses  FAIL

Paths inside the engines and across their edges all meet timing. The misses
are in the top's own logic and at its ports.

============================  ======  ======  ======
worst slack (ps), ``func``    SS      TT      FF
============================  ======  ======  ======
setup inside the engines      23.0    307.2   454.5
setup, top to engine          95.7    338.3   463.8
setup, engine to top          36.1    274.5   410.0
hold inside the engines       41.8    26.8    13.9
hold, top to engine           158.3   88.1    41.8
hold, engine to top           83.9    54.6    34.8
============================  ======  ======  ======

The engine alone had 23.0 ps of setup slack inside at SS, the same figure as
here, and hold inside the engines comes out at 13.9 ps at FF.

Causes
------

Both misses come from the top's clock tree, which the clock report of the
same layout shows in full (2026-12-22-tni6-clock-report). The clock pins of
engines 1, 2, 4 and 5 see the clock about 238 ps after the edge at SS,
against 180 ps for engines 0 and 3 and the plan's 195 ps. Their registers
then land at about 397 ps, while the top's own registers spread from 317 to
376 ps.

* Setup at SS: the worst path, ``u_rank.issue_rank[0]`` to
  ``u_rank.issue_tile[4]``, runs within the top, and its launch clock
  arrives 49 ps after its capture clock (397.7 against 348.8 ps, OCV
  included). Paths 2 to 4, in ``u_accum`` and ``u_pilot``, lose 33 to 38 ps
  the same way. The fifth (-5.1 ps) has no such skew.
* Hold at FF: all failing endpoints are ``scan_out`` ports, from
  ``u_rank.mk[5]`` to ``scan_out[1]`` (-11.1 ps) down to -1.9 ps. The port
  budget refers to the register nearest the mean clock arrival, and in a flat
  session that mean takes in the engines' late registers: 246.2 ps over both
  levels at FF, against 228.8 ps over the top's registers alone. With a
  reference register nearest the top's own mean (``u_accum.energy[254]``),
  the same port has 13.3 ps of hold slack. The top's own sign-off, which sees
  no register inside the engines, cannot show this.

The hold misses should go once the engine pins are taken off the trunk at
the planned 195 ps, and the setup misses once the top's own registers are
balanced. Until then ``tni6-flat-timing`` is a listed miss.

Cross-check
-----------

One ``func`` SS session was repeated in OpenSTA on the same netlists and
parasitics.

=====================================  ========  =========
figure at SS (ps)                      router    OpenSTA
=====================================  ========  =========
worst setup slack                      -34.9     -34.1
worst hold slack                       38.8      40.5
mean clock arrival, top's registers    342.4     342.5
mean clock arrival, engine 0           339.4     327.0
mean clock arrival, engine 4           399.3     387.0
=====================================  ========  =========

The two agree on slack and on the top's tree. Inside an engine the router's
timer reads the tree about 12 ps later, and it reads the engine alone the
same way (a late arrival of 186.3 against 172.8 ps at one register, with or
without the instance path). That difference leaves every verdict here unchanged. A flat
session took 5 s in the router and 98 s in OpenSTA.

Scan shift
----------

The order check and the shift both passed on the same layout. All 11,124 of
the top's scan flops and both engine segments of 1,056 flops are listed once,
and each of the 12 engine segments sits in a chain of its own::

   scan order: 11124 scan flops in the top's netlist, 11124 listed, 0 listed twice, 0 listed but absent PASS
   scan order: 12 engine segments of 12 placed, each once, in 12 different chains                       PASS
   scan order: chain lengths 1487 to 1488, spread 0.1% of the mean 1487.2
   scan shift: chain  4     clk arrived after 1487 shifts (order file 1487), 0 known early, 0 of 258 bits wrong  PASS
   scan shift: chain 12     clk arrived after 1488 shifts (order file 1488), 0 known early, 0 of 257 bits wrong  PASS
   SCAN PASS

Deliberate failures
-------------------

Each check was also run on broken inputs in the build folder, and each
failed with exit status 2 from make.

* Engine views without SPEF files: every session stops with
  ``flat: no FLAT_ENGINE_SPEF file``, and the summary fails on six missing
  reports.
* Engine SPEF files cut off at 6 MB: ``STA-1670 ... syntax error at the end
  of the file`` in every session.
* Engine SPEF files cut after the first 250,000 lines at a net's end, which
  reads without an error::

     flat timing func ss: 53825 drivers without parasitics, 53346 of them loaded, 0 partly annotated (limit 0 and 0) FAIL

* Reports with the hold line removed, and with a garbled line added::

     flat timing func tt: sections missing: hold                                                          FAIL
     flat timing shift tt: unparsed line: flat: setup wns garbled                                         FAIL

* A missed limit: the real layout above.
* For the scan check, an engine netlist in which flop 501 of segment 0 takes
  its scan input from the net that feeds flop 500. The six chains that hold a
  segment 0 failed::

     scan shift: chain  4     clk arrived after 1486 shifts (order file 1487), 1 known early, 127 of 258 bits wrong  FAIL

  A missing order file, an order file with a garbled line and one with an
  engine segment given as 1,055 places also failed, the last with
  ``index 1271 where 1270 was due``.

Not checked
-----------

The top's extraction sees each engine as its LEF abstract, so coupling
between the top's M6 and M7 wires and the engine's own wiring below them is
not counted. The engines' SPEF is their own extraction, and the top's wires
that cross them add no load to it. The shift runs without delays, so shift
timing rests on the ``shift`` sessions above. The SRAMs are timed by their
typical views at every corner, and slack on their paths is an estimate.

On the layout of the first pass
-------------------------------

``make tni6-checks`` on the layout of the run record "First pass of the
six-engine top" (final DEF sha256 1612b4d6..., the layout that the top's
sign-off read) gave one miss in flat timing and a passing scan shift::

   flat timing func ss: setup worst slack -2.2 ps, total -4.4 ps, 3 failing endpoints (limit: slack >= 0) FAIL
   flat timing func ff: hold worst slack 7.3 ps, total 0.0 ps, 0 failing endpoints (limit: slack >= 0)  PASS
   flat timing shift ff: hold worst slack 4.8 ps, total 0.0 ps, 0 failing endpoints (limit: slack >= 0) PASS
   SCAN PASS

=======================  ==================  ==================
mode, corner             setup WNS           hold WNS
=======================  ==================  ==================
func, SS                 -2.2 ps (3 ends)    +28.9 ps
func, TT                 +135.7 ps           +18.2 ps
func, FF                 +194.9 ps           +7.3 ps
shift, SS                +4,770.0 ps         +29.2 ps
shift, FF                +5,213.6 ps         +4.8 ps
=======================  ==================  ==================

The three misses run from ``m_axis_res_tready`` into ``u_res_out.out_data``.
The flat session counts port budgets from the mean clock arrival over both
levels' registers (336.7 ps at SS), which the engines' registers put 7 ps
later than the top's own mean (329.5 ps), so the port's 500 ps budget
arrives later than in the top's sign-off, where these paths pass. Inside the
engines the worst setup slack is +23.0 ps, and into and out of them +144.0
and +13.8 ps. The miss stands in the pending list. The scan shift put all
16 chains through with 1,487 or 1,488 shifts, the 12 engine segments of
1,056 in 12 chains.
