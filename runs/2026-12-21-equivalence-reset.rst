Equivalence of the first full-size netlist
==========================================

The first check of the 3-engine netlist against the RTL ran the job as the
reference's notes give it (mode ``replace``, ``golden_x: free``, registers
free, ``scan_en`` held at 0). It gave no answer after 15 minutes::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
  was found; name the reset, which may be rst_n=0
  diagnosis: registers without partner (none found): golden _13848_[32] ...

Two things were missing. The RTL's registers only take known values after the
reset has passed the synchronizer and the registered copies in the clock and
reset unit, so the job now holds ``rst_n`` low for 8 clk cycles. The
reference's findings also list x values, from reads that can pass the end of
``rec_free`` (correlator), ``res`` (accumulator) and ``pivot_row`` (engine),
so the job takes ``golden_x: dont_care``, as the reference's notes ask for such
findings.

=======================  ==========================  ====================
job                      verdict                     time
=======================  ==========================  ====================
no reset, x free         inconclusive (exit 2)       15 min 3 s
reset 8 cycles, x any    equivalent (exit 0)         54 s
the same, from make      equivalent (exit 0)         46 s
placed netlist, as was   refused (exit 3)            3 s
placed netlist, fixed    equivalent (exit 0)         7 min 54 s
=======================  ==========================  ====================

The placed netlist (scan flops swapped and the 16 chains stitched, written
from the placed DEF) was refused at first::

  Verdict: REJECTED (exit 3): candidate-multi-driver in/net.v:34: scan_out[0]
  has two sources: ... instance _3962_ (BUFx8_ASAP7_75t_R); ... the assign

The stitching hangs each chain's last flop on the ``scan_out`` port by an
``assign``, while the tie and port buffer that drove the port before are still
in the layout, on a net of the same name. With the port taken off the copy,
the ``assign`` lines are only a second driver, so the copy now drops them. The
old tie and buffers are left for the floorplan scripts to remove.

The pass covers 22 SRAM instances at their pins. It leaves out glitches on
clocks and resets (``control_rule`` off for the two clock domains), and what
the netlist does where the RTL reads past an array's end. The RTL owners can
remove those x values with arrays of 2^n entries or a default, after which
``golden_x`` can go back to ``free``.
