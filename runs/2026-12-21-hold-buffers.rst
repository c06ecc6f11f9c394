Hold buffers by class
=====================

The routed three-engine layout of e672668 carries 7,182 hold buffers
(580.0 um2, 3.85% of the 15,063.8 um2 of standard cells, 55% of the 7%
limit), against 1.4% right after the clock tree. We wanted to know which
paths hold them, which corner needs them and which step of the flow put them
in, before changing the flow.

``make hold-classes`` runs ``flow/hold_classes.tcl`` on the detailed route's
database and parasitics. A chain is a tree of hold buffers behind one driver,
and the layout has 3,632 of them. For each load of a chain we take the worst
hold path through it and up to ten endpoints beyond it, and subtract the
chain's own delay on that path. That bypassed slack is what the path would
have without the chain. SS and FF are timed in a session each, and once more
together as the flow's repairs see them. Buffer names are compared with the
clock tree's and the global route's databases to find the step that inserted
them. The buffers a chain still needs are estimated from its bypassed slack
and its delay per buffer, at the flow's 10 ps margin and at 5 and 0 ps. The
report is ``build/pnr/reports/hold_classes.rpt``, and the chains, with their
endpoints, are in ``build/pnr/reports/hold_chains.tsv``. The script stops on a
missing session table, on a chain with no hold path and on a stage with no
hold buffers (seen on ``3_cts_tree``, which has none).

Classes
-------

By cause (``need`` is what the final layout calls for at a margin of 10 ps)::

    class                        chains buffers   3_cts area_um2  cells%  limit% need@10ps need@5ps need@0ps
    clock skew, tree imbalance     2000    4794    1933   381.69    2.53    36.2      2308     1027      648
    estimates before routing       1261    1444     101   119.78    0.80    11.4         0        0        0
    clock skew, derates             234     603     292    51.87    0.34     4.9       327      229      165
    port budget                     122     323     283    25.40    0.17     2.4       280      215      187
    short path                       15      18       6     1.34    0.01     0.1        15        5        0

A chain counts as clock skew when the tree's imbalance on its path (the two
clock arrivals without the 5% derates) would cover its need, and as derates
when only the derates on the unshared part of the tree do. Port budget means
a path from an input port or to an output port. Estimates before routing are
chains that neither corner needs on the routed layout.

By the corner that needs the chain::

    class            chains buffers   3_cts area_um2  cells%  limit% need@10ps
    FF                  705    3296    1148   268.77    1.78    25.5      1109
    margin only        1568    2147    1112   168.38    1.12    16.0      1568
    neither            1275    1461     103   121.11    0.80    11.5         0
    SS and FF            84     278     252    21.81    0.14     2.1       253

By clock pair, and the endpoint groups that hold most of them::

    class             chains buffers   3_cts area_um2  cells%  limit% need@10ps
    clk to clk          3384    4880    2016   401.70    2.67    38.1      2495
    ctl_clk to clk       222    2266     565   175.66    1.17    16.7       401
    ctl_clk to ctl_clk    25      35      33     2.64    0.02     0.3        33
    clk to ctl_clk         1       1       1     0.07    0.00     0.0         1

    u_re_in             1275    3572     884   283.77    1.88    26.9       700
    u_accum             1050    1230     679    94.51    0.63     9.0      1068
    g_engine[2]          316     521     199    45.71    0.30     4.3       231
    g_engine[0]          314     511     241    42.89    0.28     4.1       261

The SRAM data pins hold none. The output ports hold 6 buffers and the input
ports 317. Of the 7,182 buffers, 2,615 came from the clock tree step and
4,567 from the global route, and the final layout needs about 2,930 of them.

Causes
------

The divided clock at the wrong corner accounts for none. With SS loaded
beside it, FF moves a chain's bypassed slack by 0.4 ps at most. ``ctl_clk``
is generated on the divider gate's output with the clock port as its source,
so its latency up to the gate is traced at each corner on its own. Hold
repair in a session with FF alone would save nothing on this layout.

Most of the excess comes from the global route step. Its parasitic estimate
prices the clock trunk about 65 ps late at FF, while the placement estimate
is within 3 ps of the extracted trunk (late arrival at FF, ps)::

    buffer output            placement   global route   extracted
    clk_spine                   62.9          91.3         61.6
    clk_spine_east              99.1         136.7        102.8
    clk_tap_engines_north      158.1         225.4        160.8

Every ``clk`` register behind the trunk is then captured late against the
``ctl_clk`` registers, whose branch leaves at the root, and against the west
tap. The step found 1,538 endpoints failing at FF and inserted 4,522
buffers::

    [INFO RSZ-0046] Found 1538 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -53.305 | -39981.027 | u_re_in.queue_q\[0\]\[55\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 4522 hold buffers.

The routed layout does not keep that skew. Of those buffers, 1,358 sit on
chains that neither corner needs, and most of the rest lengthen chains that
need one or two buffers. The ``ctl_clk`` to ``clk`` chains, from
``u_regs.committed_q`` into the RE input's window queue on the engines' north
tap, carry 2,266 buffers where about 400 would do. The excess also costs
setup. With the constraints read after the extracted parasitics (as sign-off
reads them) the worst SS path is ``u_regs.committed_q[145]`` to
``scan_out[4]`` at -3.1 ps, through six hold buffers that take 279 ps at SS.
The route's own report reads the constraints first and gives +7.2 ps.

What the routed layout needs is mostly clock skew at FF. The ``ctl_clk``
registers sit 54 ps (mean imbalance on the binding paths) ahead of the north
tap's ``clk`` registers they feed. The divider's branch is balanced at SS by
five RVT delay cells, which lose more than half their delay at FF (24.6 ps at
SS, 10.8 ps at FF), while the trunk is mostly wire (45.0 and 39.6 ps on the
spine). The clock report shows the same thing as register means of 323.3 and
327.5 ps at SS but 197.2 and 228.5 ps at FF. The north tap's free branch also
ends 19.8 ps above the 330 ps target at SS, because its one delay cell took
33.5 ps against a gap of 13.7 ps. Inside the accumulator, the closed-set and sum gates'
registers lead and trail each other by 12 to 13 ps in both directions, which
is spread within the gates and not an offset of either.

The 1,568 margin-only chains meet 0 ps on the routed layout but not 10. The
port budget chains are needed, because the input delays count from the mean
arrival with a minimum of 0, and the limits allow no more. The 15 short-path
chains are real.

Trials
------

Each trial reran the steps from the clock tree's database in a build folder
of its own, with the scripts changed only there, through detailed routing
(no router violations in any). The last two rows start from the tree of
98b30d1, whose delay cells are SLVT, and were routed on four threads. Hold
and setup are from one session a corner, with the constraints read after
the extracted parasitics.

=========================================  =======  =====  ======  =======  =======  ========
run                                        hold     cells  share   hold FF  hold SS  setup SS
                                           buffers  (%)    of 7%   (ps)     (ps)     (ps)
=========================================  =======  =====  ======  =======  =======  ========
as built (e672668)                         7,182    3.85   55.0%   +10.0    +28.5    -3.1
A: global route hold on placement          2,660    1.44   20.6%   +4.6     +25.0    +43.9
estimates, margin 10 ps
B: as A, margin 15 ps                      3,428    1.86   26.6%   +8.7     +29.9    +45.0
C: as B, divider branch +46 ps at SS       3,097    1.65   23.6%   +8.2     +37.3    +40.2
tree of 98b30d1, flow as it stands         6,767    3.64   52.1%   +11.0    +34.1    +24.3
tree of 98b30d1, global route as in B      3,619    1.95   27.8%   +7.7     +33.7    +25.2
=========================================  =======  =====  ======  =======  =======  ========

In A and B only ``estimate_parasitics -placement`` goes in ahead of the
global route step's ``repair_timing -hold``. The placement estimates lose
about 5 ps of FF hold by the routed layout (10 ps at the tree, +4.6 ps
routed), which B's margin of 15 ps covers. In C the divider's branch is
padded to the register target plus 60 ps at SS and ends 46 ps later than in
B. The ``ctl_clk`` to ``clk`` chains fall from 598 buffers to 250, and the
clock report's skew of ``clk`` at FF from 68.3 to 57.0 ps. At SS, however,
that report counts the ``ctl_clk`` registers among the ``clk`` sinks, and the
skew of ``clk`` rises to 68.5 ps (accumulators 68.5, pilot ring 64.2), each
over the 60 ps limit.

The tree of 98b30d1 takes 415 buffers off. The global route step still
inserts 3,847 of the 6,767, and the ``ctl_clk`` registers still
lead: register means of 339.4 and 341.8 ps at SS, but 219.3 and 248.2 ps at
FF (the last row). The north tap's free branch now lands 5 ps below the
target without a delay cell.

Changes for the flow
--------------------

In order of what they save:

1. Estimates before routing. In ``flow/route.tcl``'s global step, repair
   hold on placement estimates with a margin of 15 ps
   (``estimate_parasitics -placement`` and then ``repair_timing -hold
   -hold_margin 15.0``). Measured, it saves 3,754 buffers on the tree of
   e672668 (3.85% to 1.86%) and 3,148 on the tree of 98b30d1 (3.64% to
   1.95%), and gives back 48 ps of setup at SS on the first.
2. Clock skew at the divided clock. Pad the divider's branch in
   ``flow/clock_balance.tcl`` 27 ps above the register target at SS, which
   puts its registers at about the latest ``clk`` sink at SS (366.2 ps on
   the tree of 98b30d1). On the last row the script estimates that this
   saves about 215 of the 405 buffers still needed between ``ctl_clk`` and
   ``clk`` (``HOLD_SHIFTS='u_clk_rst.u_divider.u_icg {ss 27 ff 15}'``, the
   FF share from the SLVT cells' ratio). The 46 ps of C saved 331 buffers,
   but only with a clock report that counts each register in its own
   domain.
3. Divided clock at the wrong corner and hold repair with FF alone: nothing
   to save here.
4. A smaller margin would save about 1,230 of the needed buffers at 5 ps,
   but the placement estimates already lose 5 ps by routing, so we do not
   propose it while hold is repaired before routing.

Port budgets (323 buffers, 2.4% of the limit) and short paths (18) stay.

Not checked
-----------

The needed counts and the saving of change 2 are estimates from the
buffers' delay on each chain's binding path. They do not see paths that have
no chain now and would fail after a shift, but the six ``clk`` to
``ctl_clk`` endpoints hold 47.5 ps at SS and 43.4 ps at FF in B. Change 2 at
27 ps was not run, and sign-off was run on none of the trials. The trials on
the tree of 98b30d1 were routed on four threads, not the flow's eight. The
1.4% after the clock tree is a placement estimate with both corners in one
session.

Applied
-------

Two changes went into the flow, on top of the clock tree of commit 98b30d1
(engine buffers on gate copies, SLVT delay cells):

* the global route step repairs hold on placement estimates, with a margin
  of 15 ps (trial B);
* the divided clock's branch aims 27 ps late at SS, where the records put its
  registers 29 ps ahead of the ``clk`` registers they feed at FF.

The whole flow from the placement of e672668 through detailed routing, with
``make hold-classes`` on the result (router on 8 threads, the other stages on
4)::

    class                          chains buffers   3_cts area_um2  cells%  limit% need@10ps
    clock skew, tree imbalance       1920    2286    1817   178.27    1.21    17.3      2254
    clock skew, derates               429     633     591    52.33    0.36     5.1       620
    port budget                       121     306     289    25.11    0.17     2.4       256
    estimates before routing          203     205      40    15.09    0.10     1.5         0
    short path                         24      26      26     2.16    0.01     0.2        24

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
hold buffers                7,182        3,456
share of cell area          3.85%        1.85%
``ctl_clk`` to ``clk``      2,266        312
hold, FF (flow, ps)         +10.0        +8.5
setup, SS (flow, ps)        +7.2         +18.5
``clk`` skew at FF (ps)     68.3         56.7
==========================  ===========  ===========

The remaining buffers are mostly the tree's imbalance at FF (the
accumulator's closed-set and sum gates against each other, the divided clock
and the west branch against the engines' north tap) and the 10 ps margin.
Sign-off's figures for this layout are in the run record of the whole
sign-off run.
