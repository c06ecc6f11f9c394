Clock report of tni6 over both levels
=====================================

The specification's clock targets hold over every register and SRAM clock
pin of the block, so for the six-engine derivative they are measured over
both levels together. ``make tni6-clock-report`` links the top's netlist with
the engine's final netlist six times, reads the top's parasitics and each
engine's own SPEF under its instance path, as the flat timing does, and
reports insertion and skew at SS and FF in ``func``, one corner a session.
``derivative/checks/clock_report.tcl`` follows the flat block's clock report.
A sink's arrival is taken midway between its early and late arrival. An SRAM
pin counts with its internal delay added (40 ps single-port, 70 ps for the
engines' two-port buffers). Each domain's skew is the spread of all its
sinks. A group's or an engine's skew is the larger distance from its own
sinks to the earliest and latest ``clk`` register. The limits are 380 ps of
insertion on ``clk``, 450 ps on ``ctl_clk`` and 60 ps of skew. The report
also fails when a level has no clock tree, when a group lacks an SRAM, or
when an engine has no registers or buffer pins on ``clk``.

The run
-------

The inputs were the same as for the flat timing (2026-12-22-tni6-flat-timing):
the top's first routed layout and the engine's views of 02:56. The two
corners took 10 s. The report fails with 28 misses::

   clock-ss-clk-insertion                          401.7 ps  limit  380.0  MISS
   clock-ss-clk-skew                                94.7 ps  limit   60.0  MISS
   clock-ss-ctl_clk-insertion                      358.1 ps  limit  450.0  ok
   clock-ss-ctl_clk-skew                             7.5 ps  limit   60.0  ok
   clock-ss-engine1-pin                            239.6 ps  limit         ok
   clock-ss-engine1-registers-mean                 398.6 ps  limit         ok
   clock-ss-engine1-insertion                      400.9 ps  limit  380.0  MISS
   clock report: 28 misses  FAIL

=====================================  =======  =======  =====
figure (ps)                            SS       FF       limit
=====================================  =======  =======  =====
``clk`` registers, mean                361.1    246.2
``clk`` insertion                      401.7    301.5    380
``clk`` skew                           94.7     97.6     60
``ctl_clk`` insertion                  358.1    232.1    450
``ctl_clk`` skew                       7.5      7.8      60
top's registers, mean                  342.4    228.8
input buffer insertion                 314.1    218.2    380
input buffer skew                      88.6     66.4     60
pilot ring insertion                   316.0    221.3    380
pilot ring skew                        89.8     64.3     60
accumulators insertion                 320.2    222.1    380
accumulators skew                      94.7     72.8     60
C/I buffers insertion                  351.5    263.6    380
C/I buffers skew                       62.0     59.8     60
engine buffers insertion               391.4    301.5    380
engine buffers skew                    74.6     97.6     60
=====================================  =======  =======  =====

By engine, where the pin is the arrival at the engine's ``clk`` pin and the
offset is its buffers' pins (with the 70 ps model) against its registers:

======  ======  =========  ======  =====  ======  =========  ======  =====
engine  pin SS  registers  offset  skew   pin FF  registers  offset  skew
                SS         SS      SS             FF         FF      FF
======  ======  =========  ======  =====  ======  =========  ======  =====
0       180.8   339.5      -8.4    71.2   123.4   227.9      19.9    58.9
1       239.6   398.6      -8.4    84.0   175.9   280.5      19.9    96.8
2       235.3   394.3      -8.4    79.7   171.5   276.1      19.9    92.5
3       179.6   338.3      -8.4    72.4   122.2   226.7      19.9    60.1
4       240.4   399.4      -8.4    84.8   176.7   281.3      19.9    97.6
5       236.2   395.1      -8.4    80.5   172.5   277.0      19.9    93.3
======  ======  =========  ======  =====  ======  =========  ======  =====

Cause
-----

The engine itself behaves as planned. From its pin to its registers it
takes 159 ps at SS and 105 ps at FF, and its buffers land 8 ps before its
registers at SS and 20 ps after them at FF, where the plan reckoned with
about 20 ps either way. The top's tree is what misses. Engines 0 and 3, on
the west column, see the clock at 180 ps, and engines 1, 2, 4 and 5 at
236 to 240 ps, against the plan's 195 ps. Those four engines' registers
then land at about 397 ps at SS, 55 ps after the top's mean, and set the
insertion and most of the skew. The top's own registers also spread from
317 to 376 ps. The single-port SRAMs land about 47 ps before the mean of all
``clk`` registers, and since a group's skew is taken against every register,
the late engines make the SRAM groups miss as well.

The fix belongs to the top's tree: the eastern engine pins must come off the
trunk as early as the western ones. Until then ``tni6-clock-report`` is a
listed miss.

The router's timer reads the tree inside an engine about 12 ps later than
OpenSTA does on the same files, and the top's tree the same as OpenSTA (see
the flat timing record). In OpenSTA the engines' figures above would be about
12 ps lower, which still leaves ``clk`` at about 390 ps of insertion and
83 ps of skew at SS.

Deliberate failures
-------------------

Each was run in the build folder and failed:

* The synthesized netlists of both levels, which have no tree::

     Error: clock_report.tcl, 86 clock report: engine 0 has 1 clock leaf nets, so no tree to report

* Engine SPEF files cut off at 6 MB: ``STA-1670 ... syntax error at the end
  of the file`` at both corners, and the summary fails on the missing
  reports.
* A report with one figure taken out, and one with a garbled line added::

     clock report ss: 45 figures, 1 missing (first engine3-skew), 0 unknown                               FAIL
     clock report ff: unparsed line: clock-ff-engine3-skew   about 60 ps                                  FAIL

* Missed limits: the real layout above.

Not checked
-----------

The SRAMs' internal clock delays are the specification's model, not a
measurement, so every figure that includes an SRAM pin is an estimate. The
report covers ``func`` only. The top's parasitics come from its extraction
with the engines as abstracts, so the top's clock wires over the engines see
none of the engines' own wiring below them.

On the layout of the first pass
-------------------------------

On the layout of the run record "First pass of the six-engine top", with the
two-pass clock balance, the report over both levels gave::

   clock report ss: clk-insertion                  368.1 ps (limit 380)                                 PASS
   clock report ss: clk-skew                        74.0 ps (limit 60)                                  FAIL
   clock report ss: ci_buffers-skew                 74.0 ps (limit 60)                                  FAIL
   clock report ff: clk-skew                        63.0 ps (limit 60)                                  FAIL
   clock report ff: engine_buffers-skew             63.0 ps (limit 60)                                  FAIL
   clock report ff: engine5-skew                    63.0 ps (limit 60)                                  FAIL

=============================  ============  ============
figure (ps)                    SS            FF
=============================  ============  ============
``clk`` insertion              368.1         262.3
``clk`` skew                   74.0          63.0
``ctl_clk`` insertion / skew   368.1 / 26.6  250.4 / 26.9
top's registers, mean          329.5         219.2
engines' pins                  165.6-183.6   113.0-124.5
engines' registers, mean       332.7-353.5   224.5-242.2
C/I buffers' offset            -37.1         -1.3
engine buffers' offset         -2.2          +25.9
=============================  ============  ============

Against the first layout the engine pins moved from 235 to 240 ps down to
166 to 184 ps and insertion met its limit. Skew still misses at both corners.
At SS the C/I buffers' clock pins come 37 ps before the registers' mean, and
at FF the engines' two-port buffers come 26 ps after it, because their 70 ps
internal model does not shrink with the tree as the registers' delay does.
Both stand in the pending list.
