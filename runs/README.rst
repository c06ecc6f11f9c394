Runs
====

One row for each run that decided something, with its record beside this
file. Timing is at SS in ``func``. Before the clock tree it uses ideal clocks
and placement parasitics. Area is the placed cells and macros, and overflow
is that of a global route.

==============================  ==============  ============  ==============  ========  ==========  =====  ==========  =======================
run                             stage reached   WNS, ps       TNS, ps         hold      overflow    DRC    area, um2   record
==============================  ==============  ============  ==============  ========  ==========  =====  ==========  =======================
trial netlist, six engines      placement       -191.3 (clk)  -21,633 (clk)   not run   203         --     37,427      ``2_place_trial.rst``
three engines                   placement       -247.1 (clk)  -89,717 (clk)   not run   198         --     29,559      ``2_place_e3.rst``
==============================  ==============  ============  ==============  ========  ==========  =====  ==========  =======================
