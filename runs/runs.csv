run,date,commit,engines,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-e6,2026-12-21,4eeade1,6,synthesis,126813,-159,,,,,34278,2026-12-21-first-synthesis.rst
synth-e4,2026-12-21,4eeade1,4,synthesis,101404,-225,,,,,29736,2026-12-21-first-synthesis.rst
synth-e3,2026-12-21,4eeade1,3,synthesis,89997,16,,,,,27569,2026-12-21-first-synthesis.rst
