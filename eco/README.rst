Register revision 2
===================

Revision 2 of the register file adds ``STATUS.DROPPED`` and reads ``ID`` as
0x544E4902 (Poggibonsix-TNI interface, section "Registers"). It reaches the
silicon as a metal-only ECO, so ``rtl/``, ``tb/`` and ``tests/`` stay at
revision 1 and make can still rebuild the frozen database from them. The
change is kept here as patches, and make applies them to a copy under the
build folder.

==========================  ==================================================================
file                        contents
==========================  ==================================================================
``rev2-rtl.patch``          the RTL change in ``tni_re_in``, ``tni_regs`` and ``tni``
``rev2-bench.patch``        the top-level testbench, and the unit tests of the register file
                            and the RE input
``eco.mk``                  the rules for the copy below, included by the Makefile
``design_json.py``          writes the copy's ``design.json``
``layout.mk``               the rules of the layout's ECO below, included by the Makefile
``base.sha256``             checksum of the release 1.1 final DEF, the ECO's start
``rev2_nets.py``            finds what revision 2 changes and the nets that the patch reads
``rev2.tcl``                builds the patch from spares, stitches it into the chains and routes it
``compare_layout.py``       compares the ECO's DEF with the frozen one
``timing.tcl``              times one layout in one mode at one corner
==========================  ==================================================================

Targets
-------

==================  ===========================================================================
target              what it does
==================  ===========================================================================
``eco-src``         copies ``rtl/``, ``tb/``, ``tests/`` and ``model/`` to ``BUILD/eco/src``,
                    applies both patches without fuzz, and writes a ``design.json`` whose RTL,
                    bench and data paths point into the copy
``eco-unit``        the unit tests of the register file and the RE input, in the copy
``eco-bench``       sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
                    groups on the copy, with ``signoff/tni_rev2.toml``
==================  ===========================================================================

The copy is made afresh whenever a patch or a base file changes. A patch that
no longer applies exactly stops the build, because the revision 1 sources
must not move under the ECO.

The copy's ``design.json`` names its files as seen from the repository root,
so it holds ``BUILD`` as given. ``signoff/tni_rev2.toml`` finds it through its
variable ``build``, which is ``build`` unless the run gives
``-D build=PATH``. ``make eco-bench`` passes its own ``BUILD`` this way. CI and
release runs use the default, ``build``.

New logic
---------

The ECO has to build exactly this state and the gates around it, all with a
synchronous reset:

======================================  ===========  ======================================
flop                                    clock        reset, and what loads it
======================================  ===========  ======================================
``u_re_in.dropped_hold_q``              ``clk``      ``rst_proc``; ``drop``
``u_re_in.dropped_event_q``             ``clk``      ``rst_proc``; ``drop || dropped_hold_q``
``u_regs.dropped_q``                    ``ctl_clk``  ``rst_ctl``; ``dropped_event ||
                                                     (dropped_q && !status_clear_dropped)``
======================================  ===========  ======================================

``drop`` already exists in revision 1 (``accept && !active_q && !in_user_q``)
and only gains two loads. ``status_clear_dropped`` is ``write_take``, the
``STATUS`` address decode and ``wstrb[0]``, as for ``FRAMING``, with
``wdata[2]``. ``dropped_q`` drives bit 2 of the ``STATUS`` read value, and
``ID_VALUE`` changes in bits 1 and 0 only (0x544E4901 to 0x544E4902).

Layout targets
--------------

The layout's ECO works on ``BUILD/pnr``, the release 1.1 layout that make
has rebuilt, and writes to ``BUILD/eco``. The physical document, section
"Metal-only ECO", describes each step.

=======================  ======================================================================
target                   what it does
=======================  ======================================================================
``eco``                  every step below from ``eco-base-check`` on, and fails if any fails
``eco-base-check``       stops unless the base's final DEF matches ``base.sha256``
``eco-base-checksum``    writes ``base.sha256``, and refuses to replace it unless ``ECO_BASE_RENEW=1``
``eco-synth``            synthesizes the patched copy as the base is synthesized
``eco-nets``             runs ``rev2_nets.py`` (the difference, the roles, the check of the patch)
``eco-patch``            runs ``rev2.tcl`` (the patch, its scan stitching and route, the views)
``eco-gds``              the ECO's GDS, merged as the flow's
``eco-compare``          ``compare_layout.py`` on the two final DEFs
``eco-chains``           the floorplan check's scan rules on the ECO's connections
``eco-timing``           ``timing.tcl`` on both layouts, ``func`` and ``shift`` at SS, TT and FF
``eco-clock-report``     the flow's clock report on the ECO
``eco-equiv``            the final netlist against the synthesized patched one, and that
                         against the patched RTL
``eco-scan``             the scan shift check through all 16 chains, with the new order
=======================  ======================================================================
